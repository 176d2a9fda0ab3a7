# Tile clock branches and repair after the tree

source $::env(LBM_FLOW_SCRIPTS)/tile_clock.tcl

# Hang the halo macros back
if {![info exists ::lbm_macro_clock_nets] || ![info exists ::lbm_quarter_gates]
    || ![info exists ::lbm_quarter_mux_inputs]} {
  error "the clock pins were not detached before the tree"
}
lbm::hang_macro_clocks $::lbm_macro_clock_nets $::env(LBM_MACRO_CLOCK_LEVELS)

# Strip the delay ahead of the quarters' muxes
lbm::figure cts "removed [lbm::strip_dead_clock_buffers] clock buffers that reached no sink"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang the quarters' clock muxes on the port
lbm::hang_quarter_muxes clk

# Build the quarter branches
set scene $::env(LBM_BALANCE_CORNER)
set clock_buffer [lindex $::env(CTS_BUF_LIST) 0]
set taps [lbm::build_quarter_branches $clock_buffer $::env(LBM_BRANCH_SPACING)]
lbm::size_quarter_gates $::env(LBM_QUARTER_GATES) $::env(LBM_CLOCK_SLEW)

# Buffer the gates' enable and test nets
# The gates moved beside the quarters' clock pins after placement, so the
# nets from their enable and reset registers in the strip are unbuffered.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
lbm::report_quarter_clocks "cts unbalanced" core_clk

# Balance the clock-gate groups, then the quarters
lbm::balance_groups cts core_clk $scene $clock_buffer [expr {$::env(LBM_GROUP_TOLERANCE) * 1e-12}]
detailed_placement
estimate_parasitics -placement
lbm::balance_quarters cts core_clk $scene $clock_buffer $taps
detailed_placement
estimate_parasitics -placement

# Time against the built tree
# The port budgets count from the registers' mean clock arrival, which
# exists only now, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(LBM_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock_name {core_clk ring_clk} {
  lbm::report_clock_tree cts $clock_name [expr {$clock_name eq "core_clk"}]
  lbm::report_skew cts $clock_name
}
lbm::report_quarter_clocks cts core_clk
lbm::report_clock_cells cts
lbm::report_slack "cts before repair"
lbm::report_violations "cts before repair"

# Repair setup and hold
# Hold repair reached the resizer's buffer limit (RSZ-0060) with 13,303
# buffers placed and the halo ports into the north pin stage still short
# (tile run 25). The buffers placed so far stay, and what still misses is
# left to the routed ECO and the pending list.
set before_repair [lbm::instance_names]
repair_timing_helper -setup
if {[catch {repair_timing_helper -hold} message]} {
  lbm::figure cts "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired tree
lbm::report_added cts $before_repair
lbm::report_slack cts
lbm::report_violations cts
lbm::report_quarter_clocks "cts after repair" core_clk
lbm::report_area cts
