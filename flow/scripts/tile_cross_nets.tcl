# Tile nets across the south quarters

source $::env(LBM_FLOW_SCRIPTS)/lbm_flow.tcl

# Find the band of the south quarters
# Returns its bottom and top and the middle of the vertical channel, in
# microns.
proc lbm::south_band {} {
  set boxes {}
  foreach inst [[lbm::block] getInsts] {
    if {[lbm::master_of $inst] eq "lbm_quarter"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  if {[llength $boxes] != 4} {
    error "found [llength $boxes] quarters, not 4"
  }
  set south [lsort -integer -index 0 [lrange [lsort -integer -index 2 $boxes] 0 1]]
  set bottom [lbm::to_microns [lindex $south 0 2]]
  set top [lbm::to_microns [lindex $south 0 3]]
  set middle [lbm::to_microns [expr {([lindex $south 0 1] + [lindex $south 1 0]) / 2}]]
  return [list $bottom $top $middle]
}

# Locate a pin in microns
proc lbm::pin_point {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [lbm::to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [lbm::to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set average [$term getAvgXY]
  if {[llength $average] == 3 && [lindex $average 0]} {
    return [list [lbm::to_microns [lindex $average 1]] [lbm::to_microns [lindex $average 2]]]
  }
  lassign [lbm::center_of [$term getInst]] x y
  return [list [lbm::to_microns $x] [lbm::to_microns $y]]
}

proc lbm::side_of {y bottom top} {
  if {$y > $top} {
    return north
  }
  if {$y < $bottom} {
    return south
  }
  return band
}

# Tell the side of a pin
# A south quarter's pins count with the strip, since its crossbar pins stand
# in the vertical channel just above it.
proc lbm::term_side {term y bottom top} {
  if {[string match *dbITerm* $term] && [lbm::master_of [$term getInst]] eq "lbm_quarter"} {
    set box [[$term getInst] getBBox]
    if {[lbm::to_microns [$box yMin]] < $bottom + 1.0} {
      return south
    }
  }
  return [lbm::side_of $y $bottom $top]
}

# Take out the repeaters in the band
# Placement buffers long nets of the north quarters where the estimate
# wants them, over the south quarters, and legalization then piles them
# into the vertical channel beside those quarters, whose buses then turn
# sideways where no layer runs horizontal (tile run 25).
proc lbm::clear_band {bottom top} {
  set names {}
  foreach inst [[lbm::block] getInsts] {
    if {![string match BUF* [lbm::master_of $inst]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set y [lbm::to_microns [lindex [lbm::center_of $inst] 1]]
    if {$y >= $bottom && $y <= $top} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

# Drive a group of loads from a new buffer
proc lbm::split_loads {net loads master x y {stem lbm_cross_net}} {
  variable cross_index
  set block [lbm::block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "lbm_cross_buffer_$cross_index"]
  set out [odb::dbNet_create $block "${stem}_$cross_index"]
  incr cross_index
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation [lbm::to_dbu $x] [lbm::to_dbu $y]
  $buffer setPlacementStatus PLACED
  return [list $buffer $out]
}

# Pick the buffer for a span
proc lbm::cross_master {span} {
  set strength [expr {$span > $::env(LBM_CROSS_STRONG_SPAN) ? "BUFx12f" : "BUFx6f"}]
  return "${strength}_ASAP7_75t_$::env(LBM_CROSS_VT)"
}

proc lbm::farthest {x y loads} {
  set span 0.0
  foreach load $loads {
    lassign [lbm::pin_point $load] load_x load_y
    set span [expr {max($span, abs($load_x - $x) + abs($load_y - $y))}]
  }
  return $span
}

# Find the groups of loads across the band
# Returns a dict of counts and a list of groups, each a net, its driver, the
# driver's side and the loads across. A net from the north forms one group,
# a net from the strip one group per column. Groups of more loads than
# LBM_CROSS_FANOUT, such as resets and test controls, are left to repair.
proc lbm::cross_groups {bottom top middle} {
  set fanout_limit $::env(LBM_CROSS_FANOUT)
  set counts [dict create wide 0 band 0]
  set groups {}
  foreach net [[lbm::block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set loads {}
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {clk CLK} || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clocked 1
      }
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      } else {
        lappend loads $bterm
      }
    }
    if {$clocked || $driver eq "" || [llength $loads] == 0} {
      continue
    }
    if {[string match *dbITerm* $driver] && [string match TIE* [lbm::master_of [$driver getInst]]]} {
      continue
    }
    lassign [lbm::pin_point $driver] driver_x driver_y
    set driver_side [lbm::term_side $driver $driver_y $bottom $top]
    set far [dict create]
    foreach load $loads {
      lassign [lbm::pin_point $load] x y
      set side [lbm::term_side $load $y $bottom $top]
      if {$side ne $driver_side && $side ne "band"} {
        set column [expr {$x < $middle ? "west" : "east"}]
        dict lappend far $column $load
      }
    }
    if {[dict size $far] == 0} {
      continue
    }
    if {$driver_side eq "band"} {
      dict incr counts band
      continue
    }
    if {$driver_side eq "north"} {
      set far [dict create all [concat {*}[dict values $far]]]
    }
    dict for {column group} $far {
      if {[llength $group] > $fanout_limit} {
        dict incr counts wide
        continue
      }
      lappend groups [list $net $driver $driver_side $group]
    }
  }
  return [list $counts $groups]
}

# Buffer each net across the band at its edges
# A net from the north gets one buffer in the horizontal channel below its
# driver. A net from the strip gets one buffer a column at the strip's top,
# below the column's loads, and a second in the horizontal channel when the
# loads lie further up. The wire across the band is kept from later repair,
# because any buffer on it would land in the vertical channel again.
proc lbm::buffer_cross_nets {bottom top middle} {
  variable cross_index 0
  set gap $::env(LBM_CROSS_GAP)
  set reach $::env(LBM_CROSS_REACH)
  lassign [lbm::cross_groups $bottom $top $middle] counts groups
  dict set counts north 0
  dict set counts south 0
  dict set counts stacked 0
  foreach entry $groups {
    lassign $entry net driver driver_side group

    # Buffer below a north driver
    if {$driver_side eq "north"} {
      lassign [lbm::pin_point $driver] driver_x driver_y
      set y [expr {$top + $gap}]
      set master [lbm::cross_master [lbm::farthest $driver_x $y $group]]
      lassign [lbm::split_loads $net $group $master $driver_x $y] buffer out
      $out setDoNotTouch 1
      dict incr counts north
      continue
    }

    # Buffer a column of a strip driver's loads
    set sum 0.0
    set highest $top
    foreach load $group {
      lassign [lbm::pin_point $load] x y
      set sum [expr {$sum + $x}]
      set highest [expr {max($highest, $y)}]
    }
    set x [expr {$sum / [llength $group]}]
    set y [expr {$bottom - $gap}]
    if {$highest - $top > $reach} {
      set upper_y [expr {$top + $gap}]
      set master [lbm::cross_master [lbm::farthest $x $upper_y $group]]
      lassign [lbm::split_loads $net $group $master $x $upper_y] upper upper_out
      set master [lbm::cross_master [expr {$upper_y - $y}]]
      lassign [lbm::split_loads $net [list [$upper findITerm A]] $master $x $y] buffer out
      dict incr counts stacked
    } else {
      set master [lbm::cross_master [lbm::farthest $x $y $group]]
      lassign [lbm::split_loads $net $group $master $x $y] buffer out
    }
    $out setDoNotTouch 1
    dict incr counts south
  }
  global_connect
  return $counts
}

# Cut the south quarters into crossing columns
# Each column is LBM_CROSS_COLUMN um wide and takes as many crossings as
# LBM_CROSS_TRACK_SHARE of its M7 tracks. Returns a list of columns, each
# its left and right edge in microns and its capacity.
proc lbm::cross_columns {bottom} {
  set width $::env(LBM_CROSS_COLUMN)
  set pitch [lbm::to_microns [[[ord::get_db_tech] findLayer M7] getPitch]]
  set capacity [expr {int($::env(LBM_CROSS_TRACK_SHARE) * $width / $pitch)}]
  set columns {}
  foreach inst [[lbm::block] getInsts] {
    if {[lbm::master_of $inst] ne "lbm_quarter"} {
      continue
    }
    set box [$inst getBBox]
    if {abs([lbm::to_microns [$box yMin]] - $bottom) > 1.0} {
      continue
    }
    set left [expr {[lbm::to_microns [$box xMin]] + 1.0}]
    set right [expr {[lbm::to_microns [$box xMax]] - 1.0}]
    set count [expr {int(($right - $left) / $width)}]
    set left [expr {($left + $right - $count * $width) / 2}]
    for {set i 0} {$i < $count} {incr i} {
      set x [expr {$left + $i * $width}]
      lappend columns [list $x [expr {$x + $width}] $capacity]
    }
  }
  return [lsort -real -index 0 $columns]
}

# Find the rows beside one edge of the band
# Returns the rows above the band (upper) or below it (lower), nearest
# first, each its bottom, left and right in DBU and its orientation, and
# notes the fixed cells of those rows as taken.
proc lbm::edge_rows {edge bottom top depth} {
  variable taken
  set rows {}
  foreach row [[lbm::block] getRows] {
    set box [$row getBBox]
    set row_bottom [lbm::to_microns [$box yMin]]
    set row_top [lbm::to_microns [$box yMax]]
    if {($edge eq "upper" && $row_bottom >= $top && $row_bottom < $top + $depth)
        || ($edge eq "lower" && $row_top <= $bottom && $row_top > $bottom - $depth)} {
      lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    }
  }
  set rows [lsort -integer -index 0 -increasing $rows]
  if {$edge eq "lower"} {
    set rows [lreverse $rows]
  }
  set heights [dict create]
  foreach row $rows {
    dict set heights [lindex $row 0] 1
  }
  foreach inst [[lbm::block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [lbm::is_macro $inst]} {
      continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    if {[dict exists $heights $y]} {
      lbm::take $y [$box xMin] [$box xMax]
    }
  }
  return $rows
}

# Note a span of a row as taken
# The spans are kept in buckets of 8 um along the row.
proc lbm::take {y left right} {
  variable taken
  for {set bucket [expr {$left / 8000}]} {$bucket <= $right / 8000} {incr bucket} {
    dict lappend taken "$y,$bucket" [list $left $right]
  }
}

# Find the free site nearest a point of a row
# Returns the left edge in DBU, or an empty string when the window holds no
# free span of the width.
proc lbm::nearest_site {y row_left row_right target width window} {
  variable taken
  set site 54
  set low [expr {max($row_left, $target - $window)}]
  set high [expr {min($row_right, $target + $window)}]
  set spans {}
  for {set bucket [expr {$low / 8000}]} {$bucket <= $high / 8000} {incr bucket} {
    if {[dict exists $taken "$y,$bucket"]} {
      lappend spans {*}[dict get $taken "$y,$bucket"]
    }
  }
  set spans [lsort -integer -index 0 [lsort -unique $spans]]
  set best ""
  set start $low
  foreach span [concat $spans [list [list $high $high]]] {
    lassign $span span_left span_right
    set x [expr {$row_left + (($start - $row_left + $site - 1) / $site) * $site}]
    set last [expr {min($span_left, $high) - $width}]
    set last [expr {$row_left + (($last - $row_left) / $site) * $site}]
    if {$x <= $last} {
      set pick [expr {min(max($target - $width / 2, $x), $last)}]
      set pick [expr {$row_left + (($pick - $row_left) / $site) * $site}]
      if {$best eq "" || abs($pick + $width / 2 - $target) < abs($best + $width / 2 - $target)} {
        set best $pick
      }
    }
    set start [expr {max($start, $span_right)}]
  }
  return $best
}

# Take a site for a crossing buffer
# The row nearest the band with a free site within 3 um of the column's
# middle wins. Returns the location in DBU and the row's orientation.
proc lbm::take_slot {edge column width} {
  variable edge_rows
  set target [lbm::to_dbu [expr {([lindex $column 0] + [lindex $column 1]) / 2}]]
  foreach row [dict get $edge_rows $edge] {
    lassign $row y row_left row_right orient
    set x [lbm::nearest_site $y $row_left $row_right $target $width 3000]
    if {$x ne ""} {
      lbm::take $y $x [expr {$x + $width}]
      return [list $x $y $orient]
    }
  }
  error "no room for a crossing buffer in the $edge rows at [lbm::to_microns $target] um"
}

# Find the widest buffer
proc lbm::widest_buffer {} {
  set widest 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match BUF* [$master getName]]} {
        set widest [expr {max($widest, [$master getWidth])}]
      }
    }
  }
  return $widest
}

# Place and fix a crossing buffer
# Each buffer takes a site as wide as the widest buffer, so that repair may
# size it up in place.
proc lbm::fix_cross_buffer {buffer edge column} {
  variable slot_width
  lassign [lbm::take_slot $edge $column $slot_width] x y orient
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
}

# Plan each net across the band
# A net crosses a south quarter in a column of its own, on M7, the only
# free vertical layer over the quarters: a buffer at each edge of the band,
# both fixed in that column in the rows nearest the band, and the wire
# between them kept from repair. The wires from the driver to the first
# buffer and from the second to the loads stay open to repair. A column
# between the driver's and the loads' x costs no extra wire; a net whose
# ends both stand in or beside the vertical channel detours twice the
# column's distance from its span.
proc lbm::plan_cross_nets {bottom top middle} {
  variable cross_index 0
  variable edge_rows
  variable taken [dict create]
  variable slot_width [lbm::widest_buffer]
  set gap $::env(LBM_CROSS_GAP)
  lassign [lbm::cross_groups $bottom $top $middle] counts groups
  set columns [lbm::cross_columns $bottom]
  set depth $::env(LBM_CROSS_DEPTH)
  set edge_rows [dict create upper [lbm::edge_rows upper $bottom $top $depth] lower [lbm::edge_rows lower $bottom $top $depth]]
  set room [lmap column $columns {lindex $column 2}]

  # Find each group's span between driver and loads
  set spans {}
  foreach entry $groups {
    lassign $entry net driver driver_side group
    set driver_x [lindex [lbm::pin_point $driver] 0]
    set sum 0.0
    foreach load $group {
      set sum [expr {$sum + [lindex [lbm::pin_point $load] 0]}]
    }
    set load_x [expr {$sum / [llength $group]}]
    lassign [expr {$driver_side eq "north" ? [list $driver_x $load_x] : [list $load_x $driver_x]}] north_x south_x
    lappend spans [list $entry [expr {min($driver_x, $load_x)}] [expr {max($driver_x, $load_x)}] \
      [expr {abs($driver_x - $load_x)}] $north_x $south_x]
  }

  # Give each group the cheapest column with room
  # A column costs the wire from the net's north end along the horizontal
  # channel, LBM_CROSS_CHANNEL_WEIGHT times over, and the wire from its south
  # end along the strip. The channel is 12 um high, while the strip has
  # room: tile run 38 took the emptiest column between the ends, and global
  # routing left 10,000 places of horizontal overflow around the channels'
  # meeting after five extra iterations. The narrowest spans go first, and
  # among columns of equal cost the one with the most room wins.
  set centers [lmap column $columns {expr {([lindex $column 0] + [lindex $column 1]) / 2}}]
  set channel_weight $::env(LBM_CROSS_CHANNEL_WEIGHT)
  set choice {}
  set jogs [dict create over_20 0 over_50 0]
  foreach record [lsort -real -index 3 $spans] {
    lassign $record entry low high width north_x south_x
    set best -1
    set best_cost 0.0
    for {set i 0} {$i < [llength $columns]} {incr i} {
      if {[lindex $room $i] <= 0} {
        continue
      }
      set x [lindex $centers $i]
      set cost [expr {$channel_weight * abs($x - $north_x) + abs($x - $south_x)}]
      if {$best < 0 || $cost < $best_cost || ($cost == $best_cost && [lindex $room $i] > [lindex $room $best])} {
        set best $i
        set best_cost $cost
      }
    }
    if {$best < 0} {
      error "[llength $groups] crossings need more room than [llength $columns] columns of [lindex $columns 0 2] give"
    }
    lset room $best [expr {[lindex $room $best] - 1}]
    set jog [expr {abs([lindex $centers $best] - $north_x)}]
    foreach limit {20 50} {
      if {$jog > $limit} {
        dict incr jogs over_$limit
      }
    }
    lappend choice [list $entry $best [expr {2.0 * max(0.0, max($low - [lindex $centers $best], [lindex $centers $best] - $high))}]]
  }

  # Buffer each group at both edges of its column
  set planned [dict create north 0 south 0 over_100 0 over_200 0 worst 0.0]
  foreach item $choice {
    lassign $item entry i cost
    lassign $entry net driver driver_side group
    set column [lindex $columns $i]
    set x [expr {([lindex $column 0] + [lindex $column 1]) / 2}]
    set upper_y [expr {$top + $gap}]
    set lower_y [expr {$bottom - $gap}]
    if {$driver_side eq "north"} {
      lassign [list lower $lower_y upper $upper_y] far_edge far_y near_edge near_y
    } else {
      lassign [list upper $upper_y lower $lower_y] far_edge far_y near_edge near_y
    }
    set master [lbm::cross_master [lbm::farthest $x $far_y $group]]
    lassign [lbm::split_loads $net $group $master $x $far_y] far far_out
    set master [lbm::cross_master [expr {$upper_y - $lower_y}]]
    lassign [lbm::split_loads $net [list [$far findITerm A]] $master $x $near_y lbm_cross_span] near span
    $span setDoNotTouch 1
    lbm::fix_cross_buffer $far $far_edge $column
    lbm::fix_cross_buffer $near $near_edge $column
    dict incr planned $driver_side
    if {$cost > 100.0} {
      dict incr planned over_100
    }
    if {$cost > 200.0} {
      dict incr planned over_200
    }
    dict set planned worst [expr {max([dict get $planned worst], $cost)}]
  }

  global_connect
  return [dict merge $counts $planned [dict create columns [llength $columns] capacity [lindex $columns 0 2] \
    jog_20 [dict get $jogs over_20] jog_50 [dict get $jogs over_50]]]
}

# Spread the channel's cross buffers over the quarters' outer parts
# The north quarters' crossbar pins and the north pin stage stand in the
# vertical channel, so their buffers at the band's edges stood there too,
# and their wires came down the channel beside the south quarters'
# crossbar pins, where the inner halves' M7 tracks are full of the data
# buses (tile run 27: 7,388 units of vertical overflow, most within 40 um
# of the channel's foot). Each such buffer moves into the outer part of
# its side, where M7 is free over the south quarters; the wire then turns
# along the horizontal channel and the strip, which have tracks to spare.
proc lbm::spread_channel_buffers {span} {
  set block [lbm::block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[lbm::master_of $inst] eq "lbm_quarter"} {
      set box [$inst getBBox]
      lappend boxes [list [lbm::to_microns [$box xMin]] [lbm::to_microns [$box xMax]]]
    }
  }
  set boxes [lsort -real -index 0 $boxes]
  set outer_left [lindex $boxes 0 0]
  set channel_left [lindex $boxes 1 1]
  set channel_right [lindex $boxes 2 0]
  set outer_right [lindex $boxes end 1]
  set middle [expr {($channel_left + $channel_right) / 2}]
  set moved [dict create west 0 east 0]
  set nets [dict create]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match lbm_cross_buffer_* [$inst getName]]} {
      continue
    }
    lassign [lbm::center_of $inst] x y
    set x [lbm::to_microns $x]
    if {$x < $channel_left - 4.0 || $x > $channel_right + 4.0} {
      continue
    }

    # Keep the buffers of one net in one column
    set net [[$inst findITerm A] getNet]
    set key [$net getName]
    set driver [lbm::driver_of $net]
    if {$driver ne "" && [string match lbm_cross_buffer_* [[$driver getInst] getName]]} {
      set key [[[$driver getInst] findITerm A] getNet]
      set key [$key getName]
    }
    if {![dict exists $nets $key]} {
      set side [expr {$x < $middle ? "west" : "east"}]
      set index [dict get $moved $side]
      dict incr moved $side
      set offset [expr {4.0 + fmod($index * 0.618034, 1.0) * $span}]
      dict set nets $key [expr {$side eq "west" ? $outer_left + $offset : $outer_right - $offset}]
    }
    $inst setLocation [lbm::to_dbu [dict get $nets $key]] [lindex [$inst getLocation] 1]
    dict lappend moved insts $inst
  }
  return $moved
}

# Tell whether an instance is a cross buffer
proc lbm::is_cross_buffer {inst} {
  return [string match lbm_cross_buffer_* [$inst getName]]
}

# List the cross buffers, by name
proc lbm::cross_buffers {} {
  set found {}
  foreach inst [[lbm::block] getInsts] {
    if {[lbm::is_cross_buffer $inst]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Pin each moved crossing to its column
# A net that has one buffer at one edge of the band has loads, or a driver,
# back in the vertical channel at the other edge. Once the buffer stands in
# an outer column, the router may take either L-shaped path of the same
# length, and in tile run 30 it took the one back along the strip and up the
# channel on M2 and M3 (570 um in one net). A second buffer in the same
# column at the other edge makes the wire across the band straight, over
# the south quarter on M7, and leaves the wire from it to the loads open to
# repair. Nets with a buffer at each edge are in one column already. With
# a reach, a crossing is pinned only where its farthest load lies more than
# that many um from the point straight across the band.
proc lbm::pin_band_crossings {buffers bottom top {reach -1}} {
  variable cross_index
  set gap $::env(LBM_CROSS_GAP)
  set cross_index 0
  foreach inst [[lbm::block] getInsts] {
    if {[regexp {^lbm_cross_buffer_([0-9]+)$} [$inst getName] -> index]} {
      set cross_index [expr {max($cross_index, $index + 1)}]
    }
  }
  set pinned 0
  foreach buffer $buffers {
    set in [[$buffer findITerm A] getNet]
    set out [[$buffer findITerm Y] getNet]
    set driver [lbm::driver_of $in]
    if {$driver ne "" && [lbm::is_cross_buffer [$driver getInst]]} {
      continue
    }
    set loads [concat [lbm::loads_of $out] [$out getBTerms]]
    set stacked 0
    foreach load $loads {
      if {[string match *dbITerm* $load] && [lbm::is_cross_buffer [$load getInst]]} {
        set stacked 1
      }
    }
    if {$stacked || [llength $loads] == 0} {
      continue
    }
    lassign [lbm::center_of $buffer] x y
    set x [lbm::to_microns [lindex [$buffer getLocation] 0]]
    set y [lbm::to_microns $y]
    set other_y [expr {$y < ($bottom + $top) / 2 ? $top + $gap : $bottom - $gap}]
    set beyond [lbm::farthest $x $other_y $loads]
    if {$reach >= 0 && $beyond <= $reach} {
      continue
    }
    set master [lbm::cross_master $beyond]
    $out setDoNotTouch 0
    lassign [lbm::split_loads $out $loads $master $x $other_y] pin pin_out
    $out setDoNotTouch 1
    incr pinned
  }
  global_connect
  return $pinned
}

# Find the nets of the clock networks
# Walks forward from the clock ports through every cell up to the clock pins
# of registers, latches, memories and quarters; a clock gate (ICG*) passes
# its clock on through its CLK pin. Returns dbNets.
proc lbm::clock_network_nets {port_patterns} {
  set queue {}
  foreach bterm [[lbm::block] getBTerms] {
    foreach pattern $port_patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
      }
    }
  }
  if {![llength $queue]} {
    error "no port matches $port_patterns"
  }
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[lbm::is_macro $inst]} {
        continue
      }
      set gate [string match ICG* [lbm::master_of $inst]]
      set pin [[$iterm getMTerm] getName]
      if {[$inst findITerm CLK] ne "NULL" && !($gate && $pin eq "CLK")} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return [dict values $seen]
}

# Give the clock trunk's nets the clock type
# Placement's repair buffers the trunk from the clock ports to the root
# gates as data, so those nets keep the signal type and the router may take
# them down to M2 and M3, where the tree's nets keep to the clock layers. In
# tile run 35 one of them ran 705 um through the vertical channel's
# congestion, 122 um of it on M2 and M3, and moved every register behind the
# top's root gate by about 900 ps at SS. Returns the number of nets changed.
proc lbm::mark_clock_trunk {port_patterns} {
  set changed 0
  foreach net [lbm::clock_network_nets $port_patterns] {
    if {[$net getSigType] ne "CLOCK"} {
      $net setSigType CLOCK
      incr changed
    }
  }
  return $changed
}

# Count the cross buffers' detours
# For each cross buffer the path from its driver through it to its farthest
# load, against the direct path from the driver to that load. Returns the
# counts over 100, 200 and 300 um and the buffer count.
proc lbm::cross_detours {} {
  set counts [dict create buffers 0 over_100 0 over_200 0 over_300 0]
  foreach inst [[lbm::block] getInsts] {
    if {![lbm::is_cross_buffer $inst]} {
      continue
    }
    set driver [lbm::driver_of [[$inst findITerm A] getNet]]
    set out [[$inst findITerm Y] getNet]
    if {$driver eq ""} {
      continue
    }
    lassign [lbm::pin_point $driver] driver_x driver_y
    lassign [lbm::center_of $inst] x y
    set x [lbm::to_microns $x]
    set y [lbm::to_microns $y]
    set detour 0.0
    foreach load [concat [lbm::loads_of $out] [$out getBTerms]] {
      lassign [lbm::pin_point $load] load_x load_y
      set through [expr {abs($x - $driver_x) + abs($y - $driver_y) + abs($load_x - $x) + abs($load_y - $y)}]
      set direct [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
      set detour [expr {max($detour, $through - $direct)}]
    }
    dict incr counts buffers
    foreach limit {100 200 300} {
      if {$detour > $limit} {
        dict incr counts over_$limit
      }
    }
  }
  return $counts
}

# Hold the planned crossings to the clock layers
# The global router keeps a per-net layer range only for clock nets that
# reach no register clock pin (set_routing_layers -clock, M4 to M7 here),
# so each planned crossing takes the clock type. Over the quarters only M7
# then runs north to south, and the router cannot take the wire down to M2
# or M3 along the strip and up the vertical channel. Returns the number of
# nets changed.
proc lbm::hold_cross_spans {} {
  set changed 0
  foreach net [[lbm::block] getNets] {
    if {[string match lbm_cross_span_* [$net getName]]} {
      $net setSigType CLOCK
      incr changed
    }
  }
  return $changed
}
