# Tile north pin stage

source $::env(LBM_FLOW_SCRIPTS)/lbm_flow.tcl

# Find the north end of the vertical channel
# Returns the channel's left and right edges and the top of the north
# quarters, in microns.
proc lbm::north_channel {} {
  set quarters {}
  foreach inst [[lbm::block] getInsts] {
    if {[lbm::master_of $inst] eq "lbm_quarter"} {
      set box [$inst getBBox]
      lappend quarters [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  if {[llength $quarters] != 4} {
    error "found [llength $quarters] quarters, not 4"
  }
  set north [lrange [lsort -integer -decreasing -index 3 $quarters] 0 1]
  set north [lsort -integer -index 0 $north]
  set left [lbm::to_microns [lindex $north 0 1]]
  set right [lbm::to_microns [lindex $north 1 0]]
  set top [lbm::to_microns [lindex $north 0 3]]
  if {$right <= $left} {
    error "the north quarters leave no channel ($left to $right um)"
  }
  return [list $left $right $top]
}

# Stack cells in the channel's north end
# The stage registers the north halo port. The global placer leaves it by
# the halo unit in the strip, 400 um from the pins, so it is moved to the
# channel's north end after global placement, and the resizer buffers the
# register-to-register wires down to the strip.
proc lbm::stack_in_channel {cells} {
  lassign [lbm::north_channel] left right top
  set columns 4
  set pitch [expr {($right - $left - 2.0) / $columns}]
  set index 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
    set x [expr {$left + 1.0 + ($index % $columns) * $pitch}]
    set y [expr {$top - 1.0 - ($index / $columns) * 0.27}]
    $inst setLocation [lbm::to_dbu $x] [lbm::to_dbu $y]
    incr index
  }
  lbm::log [format "north stage: %d cells moved to the channel between %.3f and %.3f um, below %.3f um" \
    [llength $cells] $left $right $top]
}

# Find the stage's own cells
proc lbm::north_stage_cells {} {
  set cells [lmap inst [[lbm::block] getInsts] {expr {[string match u_north_stage.* [$inst getName]] ? $inst : [continue]}}]
  if {[llength $cells] == 0} {
    error "no u_north_stage cells found"
  }
  return $cells
}

# Add the companions to a cell list
proc lbm::with_companions {cells} {
  set found [dict create]
  foreach inst [concat $cells [lbm::stage_companions $cells]] {
    dict set found [$inst getName] $inst
  }
  return [dict values $found]
}

# Find the gates that synthesis and the scan swap put beside the stage
# A synchronous reset becomes a gate ahead of D, and a scan flop's QN gets
# an inverter. These carry names of their own, so they are found by
# connection, through any buffers that placement put between them: the
# driver of D when it drives nothing else, and every inverter on QN.
proc lbm::stage_companions {cells} {
  set found [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "D"} {
        set gate [lbm::driver_behind_buffers $net]
        if {$gate ne "" && ![[$gate getMaster] isSequential]} {
          dict set found [$gate getName] $gate
        }
      } elseif {$pin eq "QN"} {
        foreach gate [lbm::inverters_behind_buffers $net] {
          dict set found [$gate getName] $gate
        }
      }
    }
  }
  return [dict values $found]
}

# Trace a single-load net back through buffers to its driving gate
proc lbm::driver_behind_buffers {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [lbm::loads_of $net]] != 1} {
      return ""
    }
    set driver [lbm::driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    if {![string match BUF* [lbm::master_of $gate]]} {
      return $gate
    }
    set net [[$gate findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Follow a net forward through buffers to the inverters it reaches
proc lbm::inverters_behind_buffers {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
    set next {}
    foreach current $frontier {
      if {[llength [lbm::loads_of $current]] > 2} {
        continue
      }
      foreach load [lbm::loads_of $current] {
        set gate [$load getInst]
        set master [lbm::master_of $gate]
        if {[string match INV* $master]} {
          lappend found $gate
        } elseif {[string match BUF* $master]} {
          set out [[$gate findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Find the buffers on the stage's data nets
# Timing-driven global placement leaves buffers that it inserted while the
# stage sat in the strip. Walks from the cells' data pins through buffers'
# A and Y pins on nets of at most two loads, so the scan, reset and clock
# trees are left alone.
proc lbm::stage_buffers {cells} {
  set frontier {}
  foreach inst $cells {
    set sequential [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [lbm::loads_of $net]] > 2} {
        continue
      }
      if {$sequential && [[$iterm getMTerm] getName] ni {D Q QN}} {
        continue
      }
      lappend frontier $net
    }
  }
  set seen [dict create]
  set found [dict create]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[llength [lbm::loads_of $net]] > 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [lbm::master_of $inst]] || [dict exists $found [$inst getName]]} {
        continue
      }
      dict set found [$inst getName] 1
      foreach other [$inst getITerms] {
        if {[[$other getMTerm] getName] in {A Y} && [$other getNet] ne "NULL"} {
          lappend frontier [$other getNet]
        }
      }
    }
  }
  return [dict keys $found]
}
