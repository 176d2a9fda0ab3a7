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

# Stack the macros in two columns
# The fakeram has all its pins on its west edge. Three stand MY against the
# west edge and three R0 against the east edge, from the top down, so every
# pin edge faces the one open logic area. Facing pairs around channels
# between the macros left the channels open only to the south, and global
# routing then ran the nets between two channels over the macros.
set core [$block getCoreArea]
set core_left [lbm::to_microns [$core xMin]]
set core_right [lbm::to_microns [$core xMax]]
set core_top [lbm::to_microns [$core yMax]]
set master [[lindex $macros 0] getMaster]
set macro_width [lbm::to_microns [$master getWidth]]
set macro_height [lbm::to_microns [$master getHeight]]
set west_x [lbm::snap_up $core_left 0.054]
set east_x [lbm::snap_down [expr {$core_right - $macro_width}] 0.054]
set top_y [lbm::snap_down [expr {$core_top - $macro_height}] 0.048]

# Leave a gap between stacked macros
# Abutting, the lower macro's M4 obstruction reaches its top edge, and the
# wire to the upper macro's lowest pin, 0.048 um above that edge, breaks the
# M4 spacing (four such violations in every quarter route from run 13 to 23).
# The gap stays a whole number of M4 pitches, so every pin keeps its track.
set gap $::env(LBM_MACRO_STACK_GAP)
if {abs($gap / 0.048 - round($gap / 0.048)) > 1e-6} {
  error "LBM_MACRO_STACK_GAP $gap um is not a whole number of M4 pitches (0.048 um)"
}

for {set row 0} {$row < 3} {incr row} {
  set y [expr {$top_y - $row * ($macro_height + $gap)}]
  set west [lindex $macros $row]
  set east [lindex $macros [expr {$row + 3}]]
  place_macro -macro_name [$west getName] -location [list $west_x $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0
  lbm::log [format "row %d at %.3f: %s MY at %.3f, %s R0 at %.3f, open width %.2f um" $row $y \
    [$west getName] $west_x [$east getName] $east_x [expr {$east_x - $west_x - $macro_width}]]
}
