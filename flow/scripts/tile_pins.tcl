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

# Find the vertical channel between the quarters
set block [ord::get_db_block]
set quarter_edges {}
foreach inst [$block getInsts] {
  if {[lbm::is_macro $inst] && [lbm::master_of $inst] eq "lbm_quarter"} {
    set box [$inst getBBox]
    lappend quarter_edges [lbm::to_microns [$box xMin]] [lbm::to_microns [$box xMax]]
  }
}
if {[llength $quarter_edges] != 8} {
  error "the pin script needs the four placed quarters"
}
set quarter_edges [lsort -real $quarter_edges]
set channel_middle [expr {([lindex $quarter_edges 3] + [lindex $quarter_edges 4]) / 2.0}]
set north_span $::env(LBM_NORTH_PIN_SPAN)

# Constrain the edges
# The north pins sit above the vertical channel, next to the pin stage.
dict for {side names} $sides {
  if {$side eq "top"} {
    set low [expr {$channel_middle - $north_span / 2.0}]
    set high [expr {$channel_middle + $north_span / 2.0}]
    set_io_pin_constraint -pin_names $names -region [format "top:%.3f-%.3f" $low $high]
    lbm::log [format "pins: %d on the top edge from x %.3f to %.3f" [llength $names] $low $high]
  } else {
    set_io_pin_constraint -pin_names $names -region $side:*
    lbm::log "pins: [llength $names] on the $side edge"
  }
}
