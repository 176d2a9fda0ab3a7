# Stage figures

source $::env(LBM_FLOW_SCRIPTS)/lbm_flow.tcl

# Load the clock arrival procedures
# The SDC sources them; a stage that reads the flow's written SDC has not.
if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Log and keep a figure
# Each line also goes to lbm_figures.rpt in the reports folder, so that the
# figures of every stage stand in one file.
proc lbm::figure {stage text} {
  lbm::log "$stage: $text"
  set handle [open [file join $::env(REPORTS_DIR) lbm_figures.rpt] a]
  puts $handle "$stage: $text"
  close $handle
}

proc lbm::ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Report slack by corner
proc lbm::report_slack {stage} {
  foreach scene [sta::scenes] {
    set setup_worst [sta::worst_slack_scene [sta::find_scene $scene] max]
    set setup_total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]
    set hold_worst [sta::worst_slack_scene [sta::find_scene $scene] min]
    set hold_total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] min]
    lbm::figure $stage [format "%s setup WNS %s ps TNS %s ps, hold WNS %s ps TNS %s ps" $scene \
      [lbm::ps [expr {min(0.0, $setup_worst)}]] [lbm::ps $setup_total] \
      [lbm::ps [expr {min(0.0, $hold_worst)}]] [lbm::ps $hold_total]]
    lbm::figure $stage [format "%s worst setup slack %s ps, worst hold slack %s ps" $scene \
      [lbm::ps $setup_worst] [lbm::ps $hold_worst]]
  }
}

# Count violating endpoints
proc lbm::report_violations {stage} {
  foreach side {max min} {
    set count [sta::endpoint_violation_count $side]
    lbm::figure $stage "$side violations $count"
  }
}

# Report clock arrivals
# Gives the registers' insertion delay (least, mean, most) per corner and,
# unless with_macros is 0, each macro's clock arrival against that mean.
# Needs the SDC's sdc.tcl.
proc lbm::report_clock_tree {stage clock_name {with_macros 1}} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies $clock_name]} {
    lbm::figure $stage "$clock_name reaches no register through a built tree"
    return
  }
  set by_corner {}
  dict for {pin corners} [dict get $latencies $clock_name] {
    dict for {corner time} $corners {
      dict lappend by_corner $corner $time
    }
  }
  set means {}
  dict for {corner times} $by_corner {
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $corner $mean
    lbm::figure $stage [format "%s %s insertion least %s mean %s most %s ps, spread %s ps over %d registers" \
      $clock_name $corner [lbm::ps $least] [lbm::ps $mean] [lbm::ps $most] [lbm::ps [expr {$most - $least}]] \
      [llength $times]]
  }
  if {!$with_macros} {
    return
  }
  foreach inst [[lbm::block] getInsts] {
    if {![lbm::is_macro $inst]} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/clk"]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrival $clock_name]} {
      lbm::figure $stage "[$inst getName] clk has no $clock_name arrival"
      continue
    }
    set parts {}
    dict for {corner time} [dict get $arrival $clock_name] {
      lappend parts [format "%s %s ps (%+.1f against the mean)" $corner [lbm::ps $time] \
        [expr {($time - [dict get $means $corner]) * 1e12}]]
    }
    lbm::figure $stage "[$inst getName] clk at [join $parts {, }]"
  }
}

# Report skew
proc lbm::report_skew {stage clock_name} {
  foreach scene [sta::scenes] {
    foreach side {setup hold} {
      sta::redirect_string_begin
      report_clock_skew -$side -scenes $scene
      set text [sta::redirect_string_end]
      if {[regexp "Clock $clock_name\n(.*?)(\[-0-9.\]+) $side skew" $text -> lines skew]} {
        lbm::figure $stage "$scene $clock_name $side skew $skew ps"
      }
    }
  }
}

# List cell names
proc lbm::instance_names {} {
  set names {}
  foreach inst [[lbm::block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Count added cells
# Groups the cells that are not in before by name stem, such as hold or
# rebuffer, and gives each group's count and area.
proc lbm::report_added {stage before} {
  set groups {}
  foreach inst [[lbm::block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      continue
    }
    regsub {[0-9_]+$} $name "" stem
    set master [$inst getMaster]
    set area [expr {[lbm::to_microns [$master getWidth]] * [lbm::to_microns [$master getHeight]]}]
    dict update groups $stem group {
      if {![info exists group]} {
        set group {0 0.0}
      }
      lassign $group count total
      set group [list [incr count] [expr {$total + $area}]]
    }
  }
  if {![dict size $groups]} {
    lbm::figure $stage "no cells added"
  }
  dict for {stem group} $groups {
    lassign $group count total
    lbm::figure $stage [format "added %d %s cells, %.2f um2" $count $stem $total]
  }
}

# Report cell area
proc lbm::report_area {stage} {
  lassign [lbm::instance_area] cells macros
  lassign [lbm::slvt_share] slvt total
  set core [[lbm::block] getCoreArea]
  set core_area [expr {[lbm::to_microns [$core dx]] * [lbm::to_microns [$core dy]]}]
  lbm::figure $stage [format "%d instances, cell area %.1f um2, utilization %.1f%%, SLVT %.1f%%" \
    $total $cells [expr {100.0 * ($cells + $macros) / $core_area}] [expr {100.0 * $slvt / max(1, $total)}]]
}

# Report the clock buffers
proc lbm::report_clock_cells {stage} {
  set count 0
  set area 0.0
  foreach net [[lbm::block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [lbm::driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      incr count
      set area [expr {$area + [lbm::to_microns [$master getWidth]] * [lbm::to_microns [$master getHeight]]}]
    }
  }
  lbm::figure $stage [format "clock buffers %d, %.2f um2" $count $area]
}
