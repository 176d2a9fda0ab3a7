# Quarter pin sides

source $::env(LBM_FLOW_SCRIPTS)/lbm_flow.tcl

# Query the port groups
set crossbar_ports [lbm::port_names {xb_*}]
set south_ports [lbm::port_names {in_* out_* ctl_* cfg_* scan_* clk rst_n}]
set all_ports [lbm::port_names {*}]
set placed [concat $crossbar_ports $south_ports]
set others [lmap name $all_ports {expr {$name in $placed ? [continue] : $name}}]
if {[llength $others]} {
  error "ports without a side: [join $others {, }]"
}

# Keep crossbar pins below macros
# The quarter's east edge faces the vertical channel in the R0 copy, and the
# MY copy turns it to the west, toward the same channel.
set block [ord::get_db_block]
set die [$block getDieArea]
set macro_bottom [$die yMax]
foreach inst [$block getInsts] {
  if {[lbm::is_macro $inst]} {
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
  }
}
set east_top [expr {[lbm::to_microns $macro_bottom] - 2.0}]
set east_bottom 2.0

set_io_pin_constraint -pin_names $crossbar_ports -region [format "right:%.3f-%.3f" $east_bottom $east_top]
set_io_pin_constraint -pin_names $south_ports -region bottom:*
lbm::log "pins: [llength $crossbar_ports] east below [format %.1f $east_top] um, [llength $south_ports] south"
