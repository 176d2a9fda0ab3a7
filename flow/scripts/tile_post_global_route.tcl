# Figures after global routing

source $::env(LBM_FLOW_SCRIPTS)/tile_clock.tcl

# Report the routed estimate
# The stage has read the global routes' parasitics; the SDC written after
# the tree already counts port budgets from the registers' mean arrival.
lbm::report_added grt $::lbm_cells_before_route
lbm::report_slack grt
lbm::report_violations grt
foreach clock_name {core_clk ring_clk} {
  lbm::report_clock_tree grt $clock_name [expr {$clock_name eq "core_clk"}]
  lbm::report_skew grt $clock_name
}
lbm::report_quarter_clocks grt core_clk
lbm::report_clock_cells grt
lbm::report_area grt
