# Cell list before global routing

source $::env(LBM_FLOW_SCRIPTS)/stage_figures.tcl

# Keep the names for the count of repair cells
set ::lbm_cells_before_route [lbm::instance_names]

# Shift the global routes off M2
# At the platform's 25% on every layer, global routing used M2 to 54% and M5
# to 26%, and the detailed router's first pass left 55,035 violations, 32,556
# of them on M2 (16,107 end-of-line keep-outs), in quarter run 23; its first
# three passes took 3 h 11 min. Keeping more of M2 and M3 back for pin access
# sends the longer routes up to M4 and M5. Set here, where the placer no
# longer reads it.
set_global_routing_layer_adjustment M2 $::env(LBM_GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(LBM_GRT_ADJUST_M3)
set_global_routing_layer_adjustment M4 $::env(LBM_GRT_ADJUST_M4)
set_global_routing_layer_adjustment M5 $::env(LBM_GRT_ADJUST_M5)

# Leave hold to the tree's repair and the routed block
# Hold repair on global-route parasitics resized one cell per iteration and
# had not finished after 1 h 45 min (quarter run 13), with the worst endpoint
# 2.5 ps short. The tree's repair meets hold at SS with 8 ps of margin; what
# detailed routing leaves is repaired on the routed database.
set ::env(HOLD_SLACK_MARGIN) $::env(LBM_ROUTE_HOLD_MARGIN)
