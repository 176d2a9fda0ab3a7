# Clock tree adjustments

source $::env(LBM_FLOW_SCRIPTS)/lbm_flow.tcl

# Find the register tree's leaf nets
# Walks down from a net through buffers only, so that the branches behind
# clock gates stay out, and keeps each net that clocks a register.
proc lbm::register_leaf_nets {root} {
  set leaves {}
  set seen {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set clocks_register 0
    foreach iterm [lbm::loads_of $net] {
      set inst [$iterm getInst]
      set master [lbm::master_of $inst]
      if {[regexp {^BUF} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
        set clocks_register 1
      }
    }
    if {$clocks_register && [lbm::driver_of $net] ne ""} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Climb the tree
# Returns the net that feeds the buffer driving net, levels buffers up, or
# the highest net reached.
proc lbm::feed_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [lbm::driver_of $net]
    if {$driver eq "" || ![regexp {^BUF} [lbm::master_of [$driver getInst]]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Hang a macro on the register tree
# The macro gets a buffer of the leaf buffer's kind, fed from the net levels
# buffers above the nearest leaf; at one level its clock passes as many
# stages as the registers' and no leaf takes its load. The buffer is put
# beside the pin edge for the legalizer to settle.
proc lbm::hang_macro_clock {inst leaves levels} {
  set iterm [$inst findITerm clk]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach net $leaves {
    lassign [lbm::center_of [[lbm::driver_of $net] getInst]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[lbm::driver_of $best] getInst]
  set feed [lbm::feed_above $best $levels]

  set buffer [lbm::new_inst [lbm::master_of $leaf_buffer] lbm_macro_clock_buffer]
  set net [lbm::new_net lbm_macro_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Place it off the pin edge
  set macro_box [$inst getBBox]
  set gap [lbm::to_dbu 3.0]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $gap - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  lbm::log [format "%s clk on %s from %s, %d level(s) above leaf %s (%.1f um away)" [$inst getName] \
    [$buffer getName] [$feed getName] $levels [$leaf_buffer getName] [lbm::to_microns $best_distance]]
}

# Hang the detached macros back
# detached maps each macro to the clock net that it left.
proc lbm::hang_macro_clocks {detached levels} {
  set leaves_by_root {}
  dict for {name root_name} $detached {
    set inst [[lbm::block] findInst $name]
    if {![dict exists $leaves_by_root $root_name]} {
      set root [[lbm::block] findNet $root_name]
      if {$root eq "NULL"} {
        error "the clock net $root_name of $name is gone after the tree"
      }
      set leaves [lbm::register_leaf_nets $root]
      if {![llength $leaves]} {
        error "no register leaf below $root_name"
      }
      dict set leaves_by_root $root_name $leaves
      lbm::log "[llength $leaves] register leaf nets below $root_name"
    }
    lbm::hang_macro_clock $inst [dict get $leaves_by_root $root_name] $levels
  }
}
