# Hold buffer area

source [file join [file dirname [info script]] measure_common.tcl]

measure::run measure_hold_buffers [list hold_buffer_area_pct [measure::setting LIMIT 10]] {
  set limit [measure::limit 10]
  set after_tree [expr {[measure::setting AFTER_CTS 0] ni {0 no}}]
  set block [measure::read_database]
  set tree [measure::tree_buffers]

  # Require a tree when asked for the figure after it
  if {$after_tree && $tree == 0} {
    error "the database has no clock tree (no clkbuf_* cells), so it is not past the tree"
  }

  # Sum hold buffers
  # Hold repair names the buffers it inserts hold<n>.
  lassign [measure::logic_cells $block] count area
  if {$count == 0} {
    error "the database holds no logic cells"
  }
  set buffers 0
  set buffer_area 0.0
  set masters {}
  foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    incr buffers
    dict incr masters [$master getName]
    set buffer_area [expr {$buffer_area + [measure::master_area $master]}]
  }

  if {$tree == 0} {
    measure::note "hold_buffer_area_pct: no clock tree exists yet, so hold repair has not run"
  } else {
    measure::note "hold_buffer_area_pct: clock tree of $tree buffers"
  }
  set mix {}
  dict for {name used} $masters {
    lappend mix "$used $name"
  }
  measure::note [format "hold_buffer_area_pct: %d hold buffers, %.1f um2 of %.1f um2 logic cell area%s" \
    $buffers $buffer_area $area [expr {[llength $mix] ? " ([join $mix {, }])" : ""}]]
  measure::figure hold_buffer_area_pct [expr {100.0 * $buffer_area / $area}] $limit
}
