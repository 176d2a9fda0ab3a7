# Tile pin sides

source $::env(LBM_FLOW_SCRIPTS)/lbm_flow.tcl

# Query the port groups
set sides [dict create \
  bottom [lbm::port_names {axi_* halo_s_*}] \
  top [lbm::port_names {halo_n_*}] \
  right [lbm::port_names {halo_e_*}] \
  left [lbm::port_names {halo_w_* ring_* scan_* test_mode clk rst_n}]]
set placed [concat {*}[dict values $sides]]
set others [lmap name [lbm::port_names {*}] {expr {$name in $placed ? [continue] : $name}}]
if {[llength $others]} {
  error "ports without a side: [join $others {, }]"
}

# Constrain the edges
# The north pins stay above the vertical channel, where their pin stage is
# placed. The side pins stay beside the strip, since their logic lies there
# and above it the core's margin is all that runs beside the quarters.
source $::env(LBM_FLOW_SCRIPTS)/tile_north_stage.tcl
source $::env(LBM_FLOW_SCRIPTS)/tile_cross_nets.tcl
lassign [lbm::north_channel] channel_left channel_right
set channel_middle [expr {($channel_left + $channel_right) / 2}]
set strip_top [expr {[lindex [lbm::south_band] 0] - 2.0}]
dict for {side names} $sides {
  set region $side:*
  if {$side eq "top"} {
    set region [format "top:%.3f-%.3f" [expr {$channel_middle - 40}] [expr {$channel_middle + 40}]]
  } elseif {$side in {left right}} {
    set region [format "%s:0-%.3f" $side $strip_top]
  }
  set_io_pin_constraint -pin_names $names -region $region
  lbm::log "pins: [llength $names] on the $side edge ($region)"
}
