# Quarter macro placement

source $::env(LBM_FLOW_SCRIPTS)/lbm_flow.tcl

# Collect the line macros
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[lbm::is_macro $inst]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 6} {
  error "the quarter needs six macros, found [llength $macros]"
}

# Place facing macro pairs
# The fakeram has all its pins on its west edge. Each pair stands MY then R0
# around a channel, so both pin edges face the logic in the channel, and the
# backs of neighboring pairs touch.
set core [$block getCoreArea]
set core_left [lbm::to_microns [$core xMin]]
set core_right [lbm::to_microns [$core xMax]]
set core_top [lbm::to_microns [$core yMax]]
set master [[lindex $macros 0] getMaster]
set macro_width [lbm::to_microns [$master getWidth]]
set macro_height [lbm::to_microns [$master getHeight]]
set pair_width [expr {($core_right - $core_left) / 3.0}]
set macro_y [lbm::snap_down [expr {$core_top - $macro_height}] 0.048]

for {set pair 0} {$pair < 3} {incr pair} {
  set left [expr {$core_left + $pair * $pair_width}]
  set right [expr {$core_left + ($pair + 1) * $pair_width}]
  set west [lindex $macros [expr {2 * $pair}]]
  set east [lindex $macros [expr {2 * $pair + 1}]]
  set west_x [lbm::snap_up $left 0.054]
  set east_x [lbm::snap_down [expr {$right - $macro_width}] 0.054]
  place_macro -macro_name [$west getName] -location [list $west_x $macro_y] -orientation MY
  place_macro -macro_name [$east getName] -location [list $east_x $macro_y] -orientation R0
  lbm::log [format "pair %d: %s MY at %.3f, %s R0 at %.3f, channel %.2f um" $pair \
    [$west getName] $west_x [$east getName] $east_x [expr {$east_x - $west_x - $macro_width}]]
}
