# Quarter scan swap and die size

source $::env(LBM_FLOW_SCRIPTS)/lbm_flow.tcl

# Swap in the scan flops
lbm::scan_swap scan_en
set leftover [lbm::unscanned_flops]
if {[llength $leftover]} {
  error "flops without a scan twin: [join $leftover {, }]"
}

# Size the die
lbm::size_die_from_area $::env(LBM_UTILIZATION) $::env(LBM_ASPECT) $::env(LBM_CORE_MARGIN)
