# Tile hooks before placement repair

source $::env(LBM_FLOW_SCRIPTS)/tile_cross_nets.tcl

# Buffer the nets across the south quarters
lassign [lbm::south_band] band_bottom band_top band_middle
set removed [lbm::clear_band $band_bottom $band_top]
lbm::log [format "cross nets: removed %d buffers between %.3f and %.3f um" $removed $band_bottom $band_top]
set counts [lbm::buffer_cross_nets $band_bottom $band_top $band_middle]
lbm::log [format "cross nets: %d buffered from the north, %d columns from the strip (%d with a second buffer), %d groups left to repair, %d driven from inside the band" \
  [dict get $counts north] [dict get $counts south] [dict get $counts stacked] [dict get $counts wide] [dict get $counts band]]
