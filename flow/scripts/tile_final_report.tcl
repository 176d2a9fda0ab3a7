# Figures on the extracted layout

source $::env(LBM_FLOW_SCRIPTS)/tile_clock.tcl

# Read the parasitics per corner
# One read_spef for all corners left the fast corner's hold a few ps off
# from a session per corner, so each corner reads the file for itself.
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

# Report the final layout
lbm::report_slack final
lbm::report_violations final
foreach clock_name {core_clk ring_clk} {
  lbm::report_clock_tree final $clock_name [expr {$clock_name eq "core_clk"}]
  lbm::report_skew final $clock_name
}
lbm::report_quarter_clocks final core_clk
lbm::report_clock_cells final
lbm::report_area final

# Report the scan clocks
# Test mode replaces the functional constraints, so this comes last.
lbm::report_scan_clocks final
