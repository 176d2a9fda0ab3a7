# Tile scan swap and die size

source $::env(LBM_FLOW_SCRIPTS)/lbm_flow.tcl

# Swap in the scan flops
# The top's flops shift on phase 0, so scan_en[0] enables them.
lbm::scan_swap {scan_en[0]}
set leftover [lbm::unscanned_flops]
if {[llength $leftover]} {
  error "flops without a scan twin: [join $leftover {, }]"
}

# Size the die
# Two quarter columns and the channel set the core width; the height follows
# from the aspect, and the strip below the quarters takes what is left. The
# core's west edge and width are multiples of 0.432 um.
set quarter [[ord::get_db] findMaster lbm_quarter]
if {$quarter eq "NULL"} {
  error "the quarter's LEF is not loaded"
}
set quarter_width [lbm::to_microns [$quarter getWidth]]
set quarter_height [lbm::to_microns [$quarter getHeight]]
set channel $::env(LBM_CHANNEL)
set margin_x [lbm::snap_up $::env(LBM_CORE_MARGIN) 0.432]
set margin_y [lbm::snap_up $::env(LBM_CORE_MARGIN) 0.270]
set core_width [lbm::snap_up [expr {[lbm::snap_up [expr {$quarter_width + $channel}] 0.048] + $quarter_width}] 0.432]
set die_width [expr {$core_width + 2 * $margin_x}]
set core_height [lbm::snap_up [expr {$::env(LBM_ASPECT) * $die_width - 2 * $margin_y}] 0.270]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Report the strip
lassign [lbm::instance_area] cells macros
set quarter_area [expr {4 * $quarter_width * $quarter_height}]
set strip_height [expr {$core_height - 2 * $quarter_height - $channel}]
lbm::log [format "quarter %.3f x %.3f um, die %.3f x %.3f um (height/width %.4f)" \
  $quarter_width $quarter_height $die_width $die_height [expr {$die_height / $die_width}]]
lbm::log [format "strip %.2f um tall, top cells %.1f um2, other macros %.1f um2" \
  $strip_height $cells [expr {$macros - $quarter_area}]]
if {$strip_height < 44.0} {
  error [format "the strip is %.2f um tall and cannot hold the upright halo macros" $strip_height]
}
