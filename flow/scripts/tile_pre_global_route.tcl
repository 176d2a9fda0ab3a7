# Cell list before global routing

source $::env(LBM_FLOW_SCRIPTS)/stage_figures.tcl
source $::env(LBM_FLOW_SCRIPTS)/tile_cross_nets.tcl

# Keep the names for the count of repair cells
set ::lbm_cells_before_route [lbm::instance_names]

# Open M7 and M5 to the global router
# Over the quarters M7 carries only straight runs between the horizontal
# channel and the strip, with no pin to reach, so it keeps 5% back instead
# of the platform's 25%, and M5 15% in the vertical channel. The north
# quarters' buses filled the M7 tracks over the inner halves of the south
# quarters in tile run 27 (13,287 units of vertical overflow after five
# extra iterations, almost all on the nets across the band).
set_global_routing_layer_adjustment M7 0.05
set_global_routing_layer_adjustment M5 0.15

# Move the channel's cross buffers outward
set moved [lbm::spread_channel_buffers $::env(LBM_CROSS_SPREAD)]
lbm::log [format "cross nets: the buffers of %d nets moved west and of %d east of the vertical channel" \
  [dict get $moved west] [dict get $moved east]]
detailed_placement {*}$::env(LBM_DETAIL_PLACEMENT_ARGS)
check_placement -verbose
