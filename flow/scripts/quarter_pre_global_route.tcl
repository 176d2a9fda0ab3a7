# Cell list before global routing

source $::env(LBM_FLOW_SCRIPTS)/stage_figures.tcl

# Keep the names for the count of repair cells
set ::lbm_cells_before_route [lbm::instance_names]

# Leave hold to the tree's repair and the routed block
# Hold repair on global-route parasitics resized one cell per iteration and
# had not finished after 1 h 45 min (quarter run 13), with the worst endpoint
# 2.5 ps short. The tree's repair meets hold at SS with 8 ps of margin; what
# detailed routing leaves is repaired on the routed database.
set ::env(HOLD_SLACK_MARGIN) $::env(LBM_ROUTE_HOLD_MARGIN)
