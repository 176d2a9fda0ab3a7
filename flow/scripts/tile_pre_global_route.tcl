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

# Open the horizontal layers
# At the platform's 25%, global routing of tile runs 44 and 46 still
# overflowed after 20 and 15 extra iterations, almost only horizontally,
# over the quarters beside the vertical channel, where M6 alone runs
# horizontally, and in the strip below them. With 15% on M4 and 10% on M6
# it converged in 16 extra iterations (tile run 47).
set_global_routing_layer_adjustment M4 $::env(LBM_GRT_ADJUST_M4)
set_global_routing_layer_adjustment M6 $::env(LBM_GRT_ADJUST_M6)

# Keep the clock trunk on the clock layers
set trunk [lbm::mark_clock_trunk {clk ring_clk scan_clk*}]
lbm::log [format "clock trunk: %d nets given the clock type" $trunk]

# Hold the planned crossings to M7
if {[lbm::env_or LBM_CROSS_PLAN 0]} {
  lbm::log [format "cross nets: %d planned crossings held to the clock layers" [lbm::hold_cross_spans]]
} else {
  # Move the channel's cross buffers outward
  set moved [lbm::spread_channel_buffers $::env(LBM_CROSS_SPREAD)]
  lbm::log [format "cross nets: the buffers of %d nets moved west and of %d east of the vertical channel" \
    [dict get $moved west] [dict get $moved east]]

  # Pin the crossings and repair the wires beyond the band
  # The move comes after the last repair, so the nets from the buffers' old
  # places to their columns, and from the columns back to the channel's
  # loads, have no repeaters (tile run 30). With LBM_CROSS_PIN at 1, each
  # moved crossing gets a buffer at the band's other edge (tile run 35).
  # With LBM_CROSS_PIN at all, so does every crossing with a single buffer
  # whose farthest load lies more than LBM_CROSS_PIN_REACH um from the point
  # straight across the band: the kept wire then only spans the band, and
  # the wire on to the loads is open to repair. Without it, tile run 47's
  # global routing gave one kept wire of 102.9 fF 1,280 ps at SS, and on
  # tile run 49's placement 1,407 of 3,340 kept nets reach over 200 um from
  # their buffer. The pinned and lengthened nets are repaired on placement
  # estimates.
  set pin_mode [lbm::env_or LBM_CROSS_PIN 0]
  if {$pin_mode ni {0 1 all}} {
    error "LBM_CROSS_PIN is '$pin_mode', not 0, 1 or all"
  }
  if {$pin_mode ne "0"} {
    lassign [lbm::south_band] band_bottom band_top band_middle
    if {$pin_mode eq "all"} {
      set pinned [lbm::pin_band_crossings [lbm::cross_buffers] $band_bottom $band_top $::env(LBM_CROSS_PIN_REACH)]
    } else {
      set pinned [lbm::pin_band_crossings [expr {[dict exists $moved insts] ? [dict get $moved insts] : {}}] $band_bottom $band_top]
    }
    lbm::log [format "cross nets: %d crossings pinned by a buffer at the band's other edge" $pinned]
    set_dont_use $::env(DONT_USE_CELLS)
    estimate_parasitics -placement
    repair_design -verbose
  }
}
set detours [lbm::cross_detours]
lbm::log [format "cross nets: %d cross buffers, %d detour over 100 um, %d over 200 um and %d over 300 um" \
  [dict get $detours buffers] [dict get $detours over_100] [dict get $detours over_200] [dict get $detours over_300]]

detailed_placement {*}$::env(LBM_DETAIL_PLACEMENT_ARGS)
check_placement -verbose
