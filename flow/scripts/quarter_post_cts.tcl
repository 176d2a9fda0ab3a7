# Macro clocks and repair after the tree

source $::env(LBM_FLOW_SCRIPTS)/stage_figures.tcl
source $::env(LBM_FLOW_SCRIPTS)/clock_tree.tcl

# Hang the macros back
if {![info exists ::lbm_macro_clock_nets]} {
  error "no macro clock pins were detached before the tree"
}
lbm::hang_macro_clocks $::lbm_macro_clock_nets $::env(LBM_MACRO_CLOCK_LEVELS)

# Time against the built tree
# The port budgets count from the registers' mean clock arrival, which
# exists only now, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(LBM_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lbm::report_clock_tree cts core_clk
lbm::report_skew cts core_clk
lbm::report_clock_cells cts
lbm::report_slack "cts before repair"
lbm::report_violations "cts before repair"

# Repair setup and hold
set before_repair [lbm::instance_names]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired tree
lbm::report_added cts $before_repair
lbm::report_slack cts
lbm::report_violations cts
lbm::report_clock_tree "cts after repair" core_clk
lbm::report_area cts
