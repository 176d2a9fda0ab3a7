# Tile clock branches

source $::env(LBM_FLOW_SCRIPTS)/stage_figures.tcl
source $::env(LBM_FLOW_SCRIPTS)/clock_tree.tcl

proc lbm::quarters {} {
  set found {}
  foreach inst [[lbm::block] getInsts] {
    if {[lbm::master_of $inst] eq "lbm_quarter"} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Find a quarter's root gate
proc lbm::quarter_gate {quarter} {
  set net [[$quarter findITerm clk] getNet]
  if {$net eq "NULL"} {
    error "quarter [$quarter getName] has no clock net"
  }
  set driver [lbm::driver_of $net]
  if {$driver eq "" || ![string match ICG* [lbm::master_of [$driver getInst]]]} {
    error "the clock of quarter [$quarter getName] does not come from a clock gate"
  }
  return [$driver getInst]
}

# Read a quarter's inner insertion delay
# The view for a scene gives the clock pin's shortest and longest path to
# the registers; the midpoint stands for their mean. A view of a block with
# ideal clocks has a shortest path of 0 and times every arc from the pin
# itself, so its insertion counts as 0 whatever its longest path says.
proc lbm::view_insertion {scene} {
  if {[info exists ::lbm_view_insertion($scene)]} {
    return $::lbm_view_insertion($scene)
  }
  set path [file join $::env(LBM_QUARTER_VIEWS) lbm_quarter_$scene.lib]
  if {![file exists $path]} {
    error "no quarter view for the scene $scene: $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    error "$path gives no time unit"
  }
  set scale [expr {$unit eq "ps" ? 1e-12 : 1e-9}]
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "$path has no clk pin"
  }
  set times {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.e]+)"\)}]
    if {![regexp -start $start $pattern $text -> value]} {
      error "$path gives no $side clock tree path on clk"
    }
    dict set times $side [expr {$value * $scale}]
  }
  set shortest [dict get $times min]
  set longest [dict get $times max]
  if {$shortest == 0.0} {
    set insertion 0.0
    lbm::log [format "quarter view %s: clock tree path 0 to %s ps, ideal clocks inside, insertion taken as 0" \
      $scene [lbm::ps $longest]]
  } else {
    set insertion [expr {($shortest + $longest) / 2}]
    lbm::log [format "quarter view %s: clock tree path %s to %s ps, insertion taken as %s ps" \
      $scene [lbm::ps $shortest] [lbm::ps $longest] [lbm::ps $insertion]]
  }
  set ::lbm_view_insertion($scene) $insertion
  return $insertion
}

# Mean register arrival per scene
# Macros are no registers here; an unclocked tree gives an empty dict.
proc lbm::register_means {clock_name} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies $clock_name]} {
    return {}
  }
  set by_scene {}
  dict for {pin corners} [dict get $latencies $clock_name] {
    dict for {scene time} $corners {
      dict lappend by_scene $scene $time
    }
  }
  return [dict map {scene times} $by_scene {
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
  }]
}

# Arrival at a quarter's registers per scene
# The clock pin's arrival plus the view's insertion delay.
proc lbm::quarter_arrivals {quarter clock_name} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin "[$quarter getName]/clk"]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival $clock_name]} {
    error "quarter [$quarter getName] has no $clock_name arrival"
  }
  set found {}
  dict for {scene time} [dict get $arrival $clock_name] {
    dict set found $scene [list $time [expr {$time + [lbm::view_insertion $scene]}]]
  }
  return $found
}

# Register clock pins and their arrivals
# Returns a dict from each register clock pin of the clock (sta pins) to
# its arrival per scene; macros are no registers here.
proc lbm::register_latencies {clock_name} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies $clock_name]} {
    error "$clock_name reaches no register"
  }
  return [dict get $latencies $clock_name]
}

# Trace the register tree's root
# Returns the net that most registers of the clock reach back to through
# buffers and gates, the output of the clock mux.
proc lbm::register_root_net {clock_name} {
  set counts {}
  dict for {pin corners} [lbm::register_latencies $clock_name] {
    set root [lbm::clock_root [sta::sta_to_db_pin $pin]]
    dict incr counts $root
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $counts]
  set root [lindex $ranked 0]
  if {![regexp {^cell:(.*)$} $root -> name]} {
    error "the registers of $clock_name trace back to $root, not to a cell"
  }
  set inst [[lbm::block] findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "the clock root $name drives no net"
}

# Insert a clock buffer
# The buffer takes its input from net and drives loads, a list of
# terminals on net.
proc lbm::clock_buffer {master net loads x y stem} {
  set buffer [lbm::new_inst $master $stem]
  set out [lbm::new_net ${stem}_net]
  $out setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Find a path around the macros
# Searches a grid of step microns over the core for a shortest path whose
# points all keep clearance microns from every macro, and returns its points
# in dbu from the free grid point nearest from to the one nearest to.
proc lbm::path_around_macros {from to step clearance} {
  set core [[lbm::block] getCoreArea]
  set pitch [lbm::to_dbu $step]
  set gap [lbm::to_dbu $clearance]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set columns [expr {[$core dx] / $pitch}]
  set rows [expr {[$core dy] / $pitch}]
  set boxes {}
  foreach inst [[lbm::block] getInsts] {
    if {[lbm::is_macro $inst]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
        [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
    }
  }

  # Mark the blocked points
  array set blocked {}
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x0 + $column * $pitch + $pitch / 2}]
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {$y0 + $row * $pitch + $pitch / 2}]
      foreach box $boxes {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
          set blocked($column,$row) 1
          break
        }
      }
    }
  }

  # Snap both ends to free points
  set ends {}
  foreach point [list $from $to] {
    lassign $point x y
    set best ""
    set best_distance 0
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        if {[info exists blocked($column,$row)]} {
          continue
        }
        set distance [expr {abs($x0 + $column * $pitch + $pitch / 2 - $x) + abs($y0 + $row * $pitch + $pitch / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $column $row]
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "no free point in the core"
    }
    lappend ends $best
  }

  # Search breadth first
  lassign $ends start goal
  set key [join $start ,]
  set previous($key) ""
  set queue [list $start]
  set head 0
  while {$head < [llength $queue]} {
    lassign [lindex $queue $head] column row
    incr head
    if {"$column,$row" eq [join $goal ,]} {
      break
    }
    foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
      set next_column [expr {$column + $dx}]
      set next_row [expr {$row + $dy}]
      set next "$next_column,$next_row"
      if {$next_column < 0 || $next_row < 0 || $next_column >= $columns || $next_row >= $rows
          || [info exists blocked($next)] || [info exists previous($next)]} {
        continue
      }
      set previous($next) "$column,$row"
      lappend queue [list $next_column $next_row]
    }
  }
  set key [join $goal ,]
  if {![info exists previous($key)]} {
    error "no path around the macros between $from and $to"
  }
  set points {}
  while {$key ne ""} {
    lassign [split $key ,] column row
    lappend points [list [expr {$x0 + $column * $pitch + $pitch / 2}] [expr {$y0 + $row * $pitch + $pitch / 2}]]
    set key $previous($key)
  }
  return [lreverse $points]
}

# Place points along a path
# Returns a point every spacing microns of path length, none within half a
# spacing of the path's end.
proc lbm::points_along {points spacing} {
  set step [lbm::to_dbu $spacing]
  set found {}
  set length 0
  set next $step
  lassign [lindex $points 0] last_x last_y
  set total 0
  foreach point [lrange $points 1 end] {
    lassign $point x y
    incr total [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }
  lassign [lindex $points 0] last_x last_y
  foreach point [lrange $points 1 end] {
    lassign $point x y
    incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
    if {$length >= $next && $length <= $total - $step / 2} {
      lappend found $point
      set next [expr {$length + $step}]
    }
    set last_x $x
    set last_y $y
  }
  return $found
}

# Put a cell just off a macro pin
# The cell goes gap microns outside the macro edge nearest to the pin,
# level with the pin.
proc lbm::beside_pin {cell macro iterm gap} {
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box [$macro getBBox]
  set offset [lbm::to_dbu $gap]
  set width [[$cell getMaster] getWidth]
  set height [[$cell getMaster] getHeight]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset - $width}] [expr {$y - $height / 2}]] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] [expr {$y - $height / 2}]] \
    [list [expr {$y - [$box yMin]}] [expr {$x - $width / 2}] [expr {[$box yMin] - $offset - $height}]] \
    [list [expr {[$box yMax] - $y}] [expr {$x - $width / 2}] [expr {[$box yMax] + $offset}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance cell_x cell_y
  $cell setLocation $cell_x $cell_y
  $cell setPlacementStatus PLACED
  return [list [expr {$cell_x + $width / 2}] [expr {$cell_y + $height / 2}]]
}

# Tell whether a clock net reaches a sink
# A sink is a register, a latch, a clock gate or a macro; other cells are
# followed through their outputs.
proc lbm::reaches_sink {net seen_name} {
  upvar 1 $seen_name seen
  if {[info exists seen([$net getId])]} {
    return $seen([$net getId])
  }
  set seen([$net getId]) 0
  foreach iterm [lbm::loads_of $net] {
    set inst [$iterm getInst]
    if {[lbm::is_macro $inst] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [lbm::master_of $inst]]} {
      set seen([$net getId]) 1
      return 1
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" && [lbm::reaches_sink [$output getNet] seen]} {
        set seen([$net getId]) 1
        return 1
      }
    }
  }
  return 0
}

# Strip dead clock buffers
# While the quarters' gates are detached, the muxes that feed them end the
# clock; the tree builder still delays their feed to the registers'
# latency. Every buffer on a clock net whose output reaches no sink is
# taken out, and its loads join its input net. Returns the count.
proc lbm::strip_dead_clock_buffers {} {
  set dead {}
  array set seen {}
  foreach inst [[lbm::block] getInsts] {
    if {![regexp {^BUF} [lbm::master_of $inst]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} {
      continue
    }
    if {$output ne "NULL" && [llength [lbm::loads_of $output]] && ![lbm::reaches_sink $output seen]} {
      lappend dead $inst
    }
  }
  foreach inst $dead {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
  }
  return [llength $dead]
}

# Detach the quarters' root gates
# Each quarter's gate drives one pin, which the tree builder skips; the
# post-tree hook builds the branch from the clock mux to the gate itself.
# The gate and the net it left are kept in ::lbm_quarter_gates until then.
proc lbm::detach_quarter_gates {} {
  set ::lbm_quarter_gates {}
  foreach quarter [lbm::quarters] {
    set gate [lbm::quarter_gate $quarter]
    set clock_pin [$gate findITerm CLK]
    set feed [$clock_pin getNet]
    if {$feed eq "NULL"} {
      error "the root gate [$gate getName] of [$quarter getName] has no clock"
    }
    dict set ::lbm_quarter_gates [$quarter getName] [list [$gate getName] [$feed getName]]
    $clock_pin disconnect
    lbm::log "detached root gate [$gate getName] of [$quarter getName] from [$feed getName]"
  }
  if {[dict size $::lbm_quarter_gates] != 4} {
    error "found [dict size $::lbm_quarter_gates] quarters, not 4"
  }
}

# Detach the quarters' clock muxes
# Each quarter's gate is fed by its clock mux, whose functional input the
# tree builder would count as a sink of the clock port's tree. With the gates
# detached that sink has no latency below it, so the builder balanced it as
# the shortest branch: in tile run 40 it put one mux behind 26 delay buffers
# meant for a neighboring sink, and routed all four from a buffer 190 um
# away, so the quarters' pins saw the clock 465 to 1,355 ps late and the
# quarter balance then delayed the whole register tree to the latest one.
# The mux input that traces back to the port through buffers leaves the net
# here; the post-tree hook hangs it on the port's first buffered net, and
# the quarter balance then adds only the delay that each quarter needs.
# The inputs are kept in ::lbm_quarter_mux_inputs as instance and pin names.
proc lbm::detach_quarter_muxes {port} {
  set ::lbm_quarter_mux_inputs {}
  dict for {quarter_name record} $::lbm_quarter_gates {
    lassign $record gate_name feed_name
    set net [[lbm::block] findNet $feed_name]
    set mux ""
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [lbm::driver_of $net]
      if {$driver eq ""} {
        error "the clock of $quarter_name ends at [$net getName] without a clock mux"
      }
      set inst [$driver getInst]
      if {![regexp {^BUF} [lbm::master_of $inst]]} {
        set mux $inst
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    if {$mux eq ""} {
      error "no clock mux found ahead of $gate_name"
    }
    set found {}
    foreach iterm [$mux getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"
          && [lbm::clock_root $iterm] eq "port:$port"} {
        lappend found $iterm
      }
    }
    if {[llength $found] != 1} {
      error "the clock mux [$mux getName] of $quarter_name has [llength $found] inputs from the port $port, not 1"
    }
    set iterm [lindex $found 0]
    lbm::log "detached [$mux getName]/[[$iterm getMTerm] getName] of $quarter_name from [[$iterm getNet] getName]"
    dict set ::lbm_quarter_mux_inputs $quarter_name [list [$mux getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}

# Hang the quarters' clock muxes on the port
# The port's net, or the output of its buffer when one buffer is its only
# load, takes each detached mux input.
proc lbm::hang_quarter_muxes {port} {
  if {![info exists ::lbm_quarter_mux_inputs] || [dict size $::lbm_quarter_mux_inputs] != 4} {
    error "the quarters' clock muxes were not detached before the tree"
  }
  set bterm [[lbm::block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on the clock port $port"
  }
  set net [$bterm getNet]
  set loads [lbm::loads_of $net]
  if {[llength $loads] == 1 && [regexp {^BUF} [lbm::master_of [[lindex $loads 0] getInst]]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  dict for {quarter_name record} $::lbm_quarter_mux_inputs {
    lassign $record mux_name pin_name
    set mux [[lbm::block] findInst $mux_name]
    if {$mux eq "NULL"} {
      error "the clock mux $mux_name of $quarter_name is gone after the tree"
    }
    [$mux findITerm $pin_name] connect $net
    lbm::log "$quarter_name: $mux_name/$pin_name on [$net getName]"
  }
}

# Build the quarter branches
# Each gate moves beside its quarter's clock pin and takes its clock from
# the net it left through a chain of buffers, spacing microns apart, on a
# path around the macros. Returns each quarter's first terminal on that net.
proc lbm::build_quarter_branches {master spacing} {
  set taps {}
  dict for {quarter_name record} $::lbm_quarter_gates {
    lassign $record gate_name feed_name
    set block [lbm::block]
    set quarter [$block findInst $quarter_name]
    set gate [$block findInst $gate_name]
    set feed [$block findNet $feed_name]
    if {$feed eq "NULL"} {
      error "the clock net $feed_name of $gate_name is gone after the tree"
    }
    lassign [lbm::beside_pin $gate $quarter [$quarter findITerm clk] 2.0] gate_x gate_y
    set clock_pin [$gate findITerm CLK]
    $clock_pin connect $feed
    lassign [lbm::center_of [[lbm::driver_of $feed] getInst]] source_x source_y
    set path [lbm::path_around_macros [list $source_x $source_y] [list $gate_x $gate_y] 4.0 1.5]
    set points [lbm::points_along $path $spacing]
    set load $clock_pin
    foreach point [lreverse $points] {
      set buffer [lbm::clock_buffer $master $feed [list $load] {*}$point lbm_quarter_clock_buffer]
      set load [$buffer findITerm A]
    }
    dict set taps $quarter_name $load
    set length 0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
      incr length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }
    lbm::log [format "%s: gate %s beside the clock pin, %d buffers over %.0f um from %s" \
      $quarter_name $gate_name [llength $points] [lbm::to_microns $length] $feed_name]
  }
  return $taps
}

# Keep the last measured stage
# One buffer's delay, as the last delay inserted measured it, or 0.
proc lbm::stage_delay {} {
  if {[info exists ::lbm::stage]} {
    return $::lbm::stage
  }
  return 0.0
}

# Delay a clock branch
# Inserts buffers of master between net and its loads, all but those in
# keep, until the command measure, which gives the branch's arrival in
# seconds, reaches target within half a buffer's delay. The first buffer
# also relieves the net's driver of the wire, which can make it gain
# nothing, so only the later ones measure a stage. Returns the count.
proc lbm::pad_clock {net keep master target measure x y stem} {
  set arrival [{*}$measure]
  set added 0
  set stage [lbm::stage_delay]
  for {set round 0} {$round < 12} {incr round} {
    set short [expr {$target - $arrival}]
    if {$short < ($stage > 0 ? $stage / 2 : 2e-12)} {
      break
    }
    set count [expr {$stage > 0 && $added > 0 ? max(1, round($short / $stage)) : 1}]
    for {set index 0} {$index < $count} {incr index} {
      set loads {}
      foreach iterm [lbm::loads_of $net] {
        if {$iterm ni $keep} {
          lappend loads $iterm
        }
      }
      lbm::clock_buffer $master $net $loads $x $y $stem
    }
    estimate_parasitics -placement
    set before $arrival
    set arrival [{*}$measure]
    set step [expr {($arrival - $before) / $count}]
    if {$added > 0} {
      if {$step <= 0} {
        error "buffers on [$net getName] did not delay it"
      }
      set stage $step
      set ::lbm::stage $stage
    }
    incr added $count
  }
  return $added
}

# Size the quarters' gates
# Each gate takes the weakest of masters that keeps its quarter's clock
# pin within limit ps of slew at the scene, or the strongest.
proc lbm::size_quarter_gates {masters limit} {
  foreach quarter [lbm::quarters] {
    set gate [lbm::quarter_gate $quarter]
    set pin [get_pins [$quarter getName]/clk]
    foreach master $masters {
      replace_cell [get_cells [$gate getName]] $master
      estimate_parasitics -placement
      set slew [get_property $pin slew_max]
      if {$slew <= $limit} {
        break
      }
    }
    lbm::log [format "%s: gate %s, clock pin slew %.1f ps%s" [$quarter getName] $master $slew \
      [expr {$slew > $limit ? ", over the limit of $limit ps" : ""}]]
  }
}

proc lbm::top_arrival {clock_name scene} {
  set means [lbm::register_means $clock_name]
  return [dict get $means $scene]
}

proc lbm::quarter_arrival {quarter clock_name scene} {
  return [lindex [dict get [lbm::quarter_arrivals $quarter $clock_name] $scene] 1]
}

# Balance the quarters and the register tree
# At the scene given, the register tree is delayed ahead of its root until
# its mean meets the latest quarter's registers, and every quarter whose
# registers then arrive earlier gets buffers ahead of its gate. taps are
# the quarter branches' terminals on the root net, which the tree's delay
# leaves out; the counts go to the figures of stage.
proc lbm::balance_quarters {stage clock_name scene master taps} {
  set root [lbm::register_root_net $clock_name]
  set top [lbm::top_arrival $clock_name $scene]
  set target $top
  set quarters [lbm::quarters]
  foreach quarter $quarters {
    set target [expr {max($target, [lbm::quarter_arrival $quarter $clock_name $scene])}]
  }
  lbm::log [format "balance at %s: register tree %s ps, target %s ps" $scene [lbm::ps $top] [lbm::ps $target]]

  lassign [lbm::center_of [[lbm::driver_of $root] getInst]] x y
  set count [lbm::pad_clock $root [dict values $taps] $master $target \
    [list lbm::top_arrival $clock_name $scene] $x $y lbm_tree_delay]
  set top [lbm::top_arrival $clock_name $scene]
  lbm::figure $stage [format "register tree: %d delay buffers ahead of %s, mean now %s ps at %s" $count \
    [$root getName] [lbm::ps $top] $scene]

  foreach quarter $quarters {
    set gate [lbm::quarter_gate $quarter]
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set keep [lsearch -all -inline -not -exact [lbm::loads_of $net] $clock_pin]
    lassign [lbm::center_of $gate] x y
    set count [lbm::pad_clock $net $keep $master $top \
      [list lbm::quarter_arrival $quarter $clock_name $scene] $x $y lbm_quarter_delay]
    lbm::figure $stage [format "%s: %d delay buffers ahead of %s, registers now at %s ps at %s" [$quarter getName] \
      $count [$gate getName] [lbm::ps [lbm::quarter_arrival $quarter $clock_name $scene]] $scene]
  }
}

# Report the quarters' clocks
# Gives, per scene, each quarter's clock pin arrival, its registers' arrival
# with the view's insertion, and that against the top registers' mean.
proc lbm::report_quarter_clocks {stage clock_name} {
  set means [lbm::register_means $clock_name]
  foreach quarter [lbm::quarters] {
    set parts {}
    dict for {scene times} [lbm::quarter_arrivals $quarter $clock_name] {
      lassign $times pin registers
      set offset [expr {[dict exists $means $scene] ? ($registers - [dict get $means $scene]) * 1e12 : 0.0}]
      lappend parts [format "%s pin %s ps, registers %s ps (%+.1f against the top's mean)" \
        $scene [lbm::ps $pin] [lbm::ps $registers] $offset]
    }
    lbm::figure $stage "[$quarter getName] $clock_name [join $parts {, }]"
  }
}

# Report the scan clocks
# Gives each scan port a clock and frees test_mode, so that every clock
# mux passes both its clocks. test_mode is not held at 1, since the root
# gates' test enable follows it and OpenSTA passes no edge through a gate
# whose enable is held at 1. The functional clocks stay, because deleting
# a clock that port delays refer to crashes OpenSTA later. Only latencies
# are reported, so the clocks take no phases. Call it last, after every
# functional report.
proc lbm::report_scan_clocks {stage} {
  unset_case_analysis [get_ports test_mode]
  foreach quarter [lbm::quarters] {
    if {![regexp {([0-3])$} [$quarter getName] -> index]} {
      error "cannot tell the index of quarter [$quarter getName]"
    }
    create_clock -name scan_clk$index -period 5000 [get_ports scan_clk$index]
  }
  set_propagated_clock [all_clocks]
  set means [lbm::register_means scan_clk0]
  dict for {scene mean} $means {
    lbm::figure $stage [format "scan_clk0 %s top registers' mean %s ps" $scene [lbm::ps $mean]]
  }
  foreach quarter [lbm::quarters] {
    regexp {([0-3])$} [$quarter getName] -> index
    set parts {}
    dict for {scene times} [lbm::quarter_arrivals $quarter scan_clk$index] {
      lassign $times pin registers
      lappend parts [format "%s pin %s ps, registers %s ps" $scene [lbm::ps $pin] [lbm::ps $registers]]
    }
    lbm::figure $stage "[$quarter getName] scan_clk$index [join $parts {, }]"
  }
}

# Find a register's clock group
# Walks up from a register's clock pin through buffers and inverters to the
# first other cell: a clock gate, the clock mux or a copy of it. Returns
# that cell, or empty at a port or an undriven net.
proc lbm::group_head {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [lbm::driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [lbm::master_of $inst]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The clock input of a group's head
# A clock gate's CLK; for another cell, the input whose net carries the
# clock, found as the input with a clock arrival.
proc lbm::head_clock_input {inst clock_name} {
  if {[string match ICG* [lbm::master_of $inst]]} {
    return [$inst findITerm CLK]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $arrival $clock_name]} {
      return $iterm
    }
  }
  return ""
}

# Group the registers of a clock by head
# Returns a dict from head cell name to the register clock pins (sta pins)
# behind it.
proc lbm::clock_groups {clock_name} {
  set groups {}
  dict for {pin corners} [lbm::register_latencies $clock_name] {
    set head [lbm::group_head [sta::sta_to_db_pin $pin]]
    dict lappend groups [expr {$head eq "" ? "" : [$head getName]}] $pin
  }
  return $groups
}

# Mean arrival of some register clock pins at a scene, in seconds
proc lbm::pins_mean {pins clock_name scene} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set total [expr {$total + [dict get $arrival $clock_name $scene]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Balance the clock-gate groups
# The tree builder balances the branches behind clock gates against the
# free branches only coarsely: in tile run 27 most groups arrived between
# 1,000 and 1,075 ps, 38 small ones between 1,100 and 1,156 ps and 134
# registers behind a copy of the clock mux at 864 ps, a spread of 330 ps.
# Each group whose mean at the scene lies more than tolerance seconds
# before the latest group's gets buffers of master ahead of its head's
# clock input, until it comes within half a buffer's delay of that mean.
# The registers of the register root (the clock mux) are padded per leaf
# net; balance_quarters then moves the whole tree. All groups are padded
# in each round, with one estimate of the parasitics a round, since one
# group at a time took over 40 minutes (tile run 31).
proc lbm::balance_groups {stage clock_name scene master tolerance} {
  set root_head [[lbm::driver_of [lbm::register_root_net $clock_name]] getInst]
  set groups [lbm::clock_groups $clock_name]
  set means {}
  dict for {head pins} $groups {
    dict set means $head [lbm::pins_mean $pins $clock_name $scene]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  foreach head [lsort [dict keys $groups]] {
    lbm::log [format "clock group %s: %d registers, mean %s ps at %s" [expr {$head eq "" ? "(none)" : $head}] \
      [llength [dict get $groups $head]] [lbm::ps [dict get $means $head]] $scene]
  }
  lbm::figure $stage [format "%d clock groups of %s, latest mean %s ps at %s" [dict size $groups] $clock_name \
    [lbm::ps $target] $scene]

  # Split the root's group by leaf net
  # Its registers hang on the leaf nets of the register tree, beside the
  # clock gates' inputs, so each leaf is padded for its registers alone.
  set root_name [$root_head getName]
  if {[dict exists $groups $root_name]} {
    foreach pin [dict get $groups $root_name] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict lappend groups "leaf:[$net getName]" $pin
    }
    dict unset groups $root_name
    dict unset means $root_name
    dict for {head pins} $groups {
      if {[string match leaf:* $head]} {
        dict set means $head [lbm::pins_mean $pins $clock_name $scene]
      }
    }
  }

  # Find the groups to delay and where their clock enters
  set todo {}
  dict for {head pins} $groups {
    if {$head eq "" || [dict get $means $head] >= $target - $tolerance} {
      continue
    }
    if {[regexp {^leaf:(.*)$} $head -> net_name]} {
      set members {}
      foreach pin $pins {
        dict set members [sta::sta_to_db_pin $pin] 1
      }
      set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
      set keep {}
      foreach iterm [lbm::loads_of $net] {
        if {![dict exists $members $iterm]} {
          lappend keep $iterm
        }
      }
      set driver [lbm::driver_of $net]
      if {$driver eq ""} {
        lbm::figure $stage "clock group $head: no driver, left alone"
        continue
      }
      set point [lbm::center_of [$driver getInst]]
    } else {
      set inst [[lbm::block] findInst $head]
      set input [lbm::head_clock_input $inst $clock_name]
      if {$input eq ""} {
        lbm::figure $stage "clock group $head: no clock input found, left alone"
        continue
      }
      set net [$input getNet]
      set keep [lsearch -all -inline -not -exact [lbm::loads_of $net] $input]
      set point [lbm::center_of $inst]
    }
    dict set todo $head [list $net $keep $point 0]
  }

  # Find each group's clock gates above it
  # A gate inside another gate's branch is delayed with it, so a group is
  # padded only once no gate above it is still being padded.
  set ancestors {}
  dict for {head entry} $todo {
    set chain {}
    if {![string match leaf:* $head]} {
      set input [lbm::head_clock_input [[lbm::block] findInst $head] $clock_name]
      set above [lbm::group_head $input]
      while {$above ne "" && [llength $chain] < 16} {
        lappend chain [$above getName]
        set input [lbm::head_clock_input $above $clock_name]
        if {$input eq ""} {
          break
        }
        set above [lbm::group_head $input]
      }
    }
    dict set ancestors $head $chain
  }

  # Pad in rounds
  # The first buffer of a group also relieves its net's driver of the
  # wire, so it measures no stage. Later rounds take the group's own gain
  # per buffer, or the median of all groups' gains, and round the count
  # down, so that a group nears the target from below.
  set stage_delay 0.0
  set gains {}
  set delayed {}
  set padded [dict size $todo]
  set buffers 0
  for {set round 0} {$round < 16 && [dict size $todo]} {incr round} {
    set counts {}
    dict for {head entry} $todo {
      lassign $entry net keep point added
      set gain [expr {[dict exists $gains $head] ? [dict get $gains $head] : $stage_delay}]
      set short [expr {$target - [dict get $means $head]}]
      if {$short < ($gain > 0 ? $gain / 2 : $tolerance)} {
        dict unset todo $head
        continue
      }
      set waiting 0
      foreach above [dict get $ancestors $head] {
        if {[dict exists $todo $above]} {
          set waiting 1
        }
      }
      if {$waiting} {
        continue
      }
      set count [expr {$gain > 0 && $added > 0 ? max(1, int($short / $gain)) : 1}]
      lassign $point x y
      for {set index 0} {$index < $count} {incr index} {
        set loads {}
        foreach iterm [lbm::loads_of $net] {
          if {$iterm ni $keep} {
            lappend loads $iterm
          }
        }
        lbm::clock_buffer $master $net $loads $x $y lbm_group_delay
      }
      dict set todo $head [list $net $keep $point [expr {$added + $count}]]
      dict set counts $head [list $count $added]
      dict incr delayed $head $count
      incr buffers $count
    }
    if {![dict size $counts]} {
      break
    }
    estimate_parasitics -placement
    dict for {head entry} $todo {
      set before [dict get $means $head]
      dict set means $head [lbm::pins_mean [dict get $groups $head] $clock_name $scene]
      if {[dict exists $counts $head]} {
        lassign [dict get $counts $head] count added
        set gain [expr {([dict get $means $head] - $before) / $count}]
        if {$added > 0 && $gain > 0} {
          dict set gains $head $gain
        }
      }
    }
    if {[dict size $gains]} {
      set values [lsort -real [dict values $gains]]
      set stage_delay [lindex $values [expr {[llength $values] / 2}]]
    }
    lbm::log [format "clock groups round %d: %d groups padded, median stage %s ps" $round [dict size $counts] \
      [lbm::ps $stage_delay]]
  }
  dict for {head pins} $groups {
    dict set means $head [lbm::pins_mean $pins $clock_name $scene]
    set over [expr {[dict get $means $head] - $target}]
    if {$over > $tolerance} {
      lbm::log [format "clock group %s: %d registers at %s ps, %s ps after the latest group's first mean, %d buffers" \
        $head [llength $pins] [lbm::ps [dict get $means $head]] [lbm::ps $over] \
        [expr {[dict exists $delayed $head] ? [dict get $delayed $head] : 0}]]
    }
  }
  set after [dict values $means]
  lbm::figure $stage [format "clock groups: %d delayed with %d buffers, group means now %s to %s ps at %s" \
    $padded $buffers [lbm::ps [tcl::mathfunc::min {*}$after]] [lbm::ps [tcl::mathfunc::max {*}$after]] $scene]
}
