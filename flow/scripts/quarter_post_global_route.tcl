# Figures after global routing

source $::env(LBM_FLOW_SCRIPTS)/stage_figures.tcl

# Report the routed estimate
# The stage has read the global routes' parasitics; the SDC written after
# the tree already counts port budgets from the registers' mean arrival.
lbm::report_added grt $::lbm_cells_before_route
lbm::report_slack grt
lbm::report_violations grt
lbm::report_clock_tree grt core_clk
lbm::report_skew grt core_clk
lbm::report_clock_cells grt
lbm::report_area grt
