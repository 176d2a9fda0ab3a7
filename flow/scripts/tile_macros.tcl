# Tile macro placement

source $::env(LBM_FLOW_SCRIPTS)/lbm_flow.tcl

# Collect the macros
set block [ord::get_db_block]
set quarters {}
set rams {}
foreach inst [$block getInsts] {
  if {![lbm::is_macro $inst]} {
    continue
  }
  if {[lbm::master_of $inst] eq "lbm_quarter"} {
    if {![regexp {([0-3])$} [$inst getName] -> index]} {
      error "cannot tell the index of quarter [$inst getName]"
    }
    dict set quarters $index $inst
  } else {
    lappend rams $inst
  }
}
if {[dict size $quarters] != 4 || [llength $rams] != 2} {
  error "the tile needs four quarters and two halo macros, found [dict size $quarters] and [llength $rams]"
}
set rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams]

# Place the quarters
# Quarter k sits in column k mod 2 and row k div 2; the east column is the
# MY copy, so its crossbar pins face the vertical channel as well. Both
# columns start on a multiple of 48 nm, which with the quarter's width keeps
# the pins of either copy on the M5 tracks. Snapping narrows the channels, so
# that neither exceeds LBM_CHANNEL.
set core [$block getCoreArea]
set core_left [lbm::to_microns [$core xMin]]
set core_right [lbm::to_microns [$core xMax]]
set core_bottom [lbm::to_microns [$core yMin]]
set core_top [lbm::to_microns [$core yMax]]
set quarter_master [[dict get $quarters 0] getMaster]
set quarter_width [lbm::to_microns [$quarter_master getWidth]]
set quarter_height [lbm::to_microns [$quarter_master getHeight]]
set channel $::env(LBM_CHANNEL)
set north_y [lbm::snap_down [expr {$core_top - $quarter_height}] 0.048]
set south_y [lbm::snap_up [expr {$north_y - $channel - $quarter_height}] 0.048]
set west_x [lbm::snap_up $core_left 0.048]
set east_x [lbm::snap_down [expr {$west_x + $quarter_width + $channel}] 0.048]
if {$east_x + $quarter_width > $core_right + 1e-6} {
  error "the east quarters do not fit in the core"
}
dict for {index inst} $quarters {
  set east [expr {$index % 2}]
  set north [expr {$index / 2}]
  set x [expr {$east ? $east_x : $west_x}]
  set y [expr {$north ? $north_y : $south_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$east ? "MY" : "R0"}]
  lbm::log [format "quarter %d %s at %.3f %.3f %s" $index [$inst getName] $x $y [expr {$east ? "MY" : "R0"}]]
}
lbm::log [format "channels: vertical %.3f um, horizontal %.3f um" \
  [expr {$east_x - $west_x - $quarter_width}] [expr {$north_y - $south_y - $quarter_height}]]

# Stand the halo macros
# Both face inward, MY at the west end and R0 at the east end, flush with
# the core's bottom edge.
set ram_master [[lindex $rams 0] getMaster]
set ram_width [lbm::to_microns [$ram_master getWidth]]
set ram_height [lbm::to_microns [$ram_master getHeight]]
set ram_y [lbm::snap_up $core_bottom 0.048]
if {$ram_y + $ram_height > $south_y - 2.0} {
  error "the halo macros do not fit below the quarters"
}
place_macro -macro_name [[lindex $rams 0] getName] -location [list [lbm::snap_up $core_left 0.054] $ram_y] -orientation MY
place_macro -macro_name [[lindex $rams 1] getName] -location [list [lbm::snap_down [expr {$core_right - $ram_width}] 0.054] $ram_y] -orientation R0
lbm::log [format "halo macros %s MY and %s R0 at y %.3f" [[lindex $rams 0] getName] [[lindex $rams 1] getName] $ram_y]

# Keep the placer out of the channels
# Cells in the channels pull the north quarters' buses sideways over the south
# quarters, where M7 runs vertical and no layer runs horizontal. Soft
# blockages leave the channels to the routes, taps and late repair buffers.
set west_right [expr {$west_x + $quarter_width}]
set south_top [expr {$south_y + $quarter_height}]
foreach {x0 y0 x1 y1} [list \
    $west_right $south_y $east_x $core_top \
    $west_x $south_top [expr {$east_x + $quarter_width}] $north_y] {
  set blockage [odb::dbBlockage_create $block \
    [lbm::to_dbu $x0] [lbm::to_dbu $y0] [lbm::to_dbu $x1] [lbm::to_dbu $y1]]
  $blockage setSoft
  lbm::log [format "soft placement blockage %.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
}
