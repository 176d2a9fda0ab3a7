# Idle power share

source [file join [file dirname [info script]] measure_common.tcl]

measure::run measure_idle_power [list idle_power_pct [measure::setting LIMIT 15]] {
  set limit [measure::limit 15]
  set corner [measure::setting POWER_CORNER typ]
  set level [measure::level]
  set activity_file [measure::setting ACTIVITY_FILE]
  set netlist_only [expr {[measure::setting NETLIST] ne ""}]
  if {!$netlist_only} {
    measure::database_path
  }

  # Pick the full-load source
  # Full load is the workload's power. Sign-off's power table gives it on
  # the final netlist. Before sign-off, an activity table of the workload
  # run gives an estimate: from a gate-level run of the same netlist, or from
  # the RTL, whose register activity OpenSTA carries through the logic.
  if {$activity_file eq ""} {
    set power_file [measure::setting POWER_FILE [measure::signoff_power_file]]
    set table [measure::read_instance_power $power_file]
  } else {
    lassign [measure::read_activity_table $activity_file] activity_kind activity_source bits
    set scope [measure::setting ACTIVITY_SCOPE [expr {$level eq "quarter" && $activity_kind eq "rtl" ? "u_quarter0" : ""}]]
  }

  # Pick the gates an idle tile shuts
  # The core closes the root gates of the quarters and the crossbar when no
  # sweep runs, so an idle quarter has no clock and its cells draw only
  # leakage.
  if {$level eq "tile"} {
    set closed [measure::setting IDLE_CLOSED {*u_clock_reset*clock_gate*}]
    set quarter_idle_mw [measure::required_setting QUARTER_IDLE_MW]
    set quarter_full_mw [measure::required_setting QUARTER_FULL_MW]
    foreach value [list $quarter_idle_mw $quarter_full_mw] {
      if {![string is double -strict $value] || $value < 0.0} {
        error "a quarter's power of '$value' mW is not a number"
      }
    }
  } else {
    set closed [measure::setting IDLE_CLOSED]
  }

  # Load the design
  measure::read_libraries $corner
  if {$netlist_only} {
    measure::read_netlist
    set wires "none (netlist only)"
  } else {
    measure::read_database
  }

  # Keep the clocks ideal without a tree
  # An unbuffered clock net's slew would inflate every flop's clock power.
  set estimates {}
  set tree [expr {[measure::tree_buffers] > 0}]
  if {!$tree} {
    lappend estimates "no clock tree"
    measure::note "idle_power_pct: no clock tree exists yet, so the clocks are ideal and the tree's own power is missing"
  }
  measure::read_constraints func
  if {!$netlist_only || [measure::setting SPEF_DIR] ne ""} {
    set wires [measure::read_parasitics $corner]
  }
  measure::note "parasitics $wires"
  if {$wires ne "extracted"} {
    lappend estimates "wires $wires"
  }
  if {$tree} {
    set_propagated_clock [all_clocks]
  }

  # Check that the power table is of this netlist
  if {$activity_file eq ""} {
    set found 0.0
    foreach cell [get_cells -quiet *] {
      set name [string map {\\ {}} [get_full_name $cell]]
      if {[dict exists $table watts $name] && ![regexp {^(fakeram|lbm_quarter)} [get_property $cell ref_name]]} {
        set found [expr {$found + [dict get $table watts $name]}]
      }
    }
    if {$found < 0.95 * [dict get $table cells]} {
      error [format "the design's cells draw %.3f of the table's %.3f mW, so %s is of another netlist" \
        [expr {$found * 1e3}] [expr {[dict get $table cells] * 1e3}] $power_file]
    }
  }

  # Measure idle
  measure::progress "power at idle"
  lassign [measure::set_activity 0 $closed] registers open shut
  set idle [measure::power_groups $corner]
  if {$level eq "tile"} {
    set idle_cells [dict get $idle cells]
    measure::note "idle_power_pct: idle has the clocks running and no other net toggling, $shut clock gates shut ([join $closed {, }]) and $open open"
    measure::note "idle_power_pct: idle [measure::milliwatts $idle_cells] mW of the top's standard cells (clock [measure::milliwatts [dict get $idle clock]], sequential [measure::milliwatts [dict get $idle sequential]], combinational [measure::milliwatts [dict get $idle combinational]])"
  } else {
    set idle_cells [dict get $idle cell_leakage]
    measure::note "idle_power_pct: an idle quarter has no clock behind its shut root gate and no input toggling, so its cells draw their leakage, [measure::milliwatts $idle_cells] mW"
  }

  # Measure full load
  measure::progress "power at full load"
  set enables [dict values [measure::clock_gate_enables]]
  if {[llength $enables]} {
    unset_power_activity -pins $enables
  }
  if {$activity_file eq ""} {
    set full_cells [dict get $table cells]
    set source "sign-off's workload power in $power_file"
    measure::note [format "idle_power_pct: full load %.3f mW of standard cells, the workload power that sign-off's table gives them" [expr {$full_cells * 1e3}]]
  } else {
    set counts [measure::set_workload_activity $bits $scope]
    set full [measure::power_groups $corner]
    set full_cells [dict get $full cells]
    set source "workload activity ($activity_source)"
    dict with counts {
      measure::note "idle_power_pct: full load takes the activity of $activity_source at $ports input ports, $nets of $driven_nets driven nets and $macro_pins macro outputs; of $registers registers $by_net by their net, $by_bit by their RTL bit, $by_array by their array's mean and $by_mean by the mean of all"
    }

    # Accept 85% of a gate-level table's nets
    # The floorplan removes synthesis' buffers (9,426 in the quarter), whose
    # nets a database then lacks.
    if {$activity_kind eq "gates" && [dict get $counts nets] < 0.85 * [dict size $bits]} {
      error "the design has only [dict get $counts nets] of the [dict size $bits] nets in $activity_file, so it is of another netlist"
    }
    if {$activity_kind eq "rtl"} {
      lappend estimates "RTL activity carried through the logic, which overstates full load"
    } else {
      lappend estimates "gate-level activity on the netlist that the table names"
    }
    measure::note "idle_power_pct: full load [measure::milliwatts $full_cells] mW of standard cells (clock [measure::milliwatts [dict get $full clock]], sequential [measure::milliwatts [dict get $full sequential]], combinational [measure::milliwatts [dict get $full combinational]]), macros [measure::milliwatts [dict get $full macro]] mW"
  }
  if {$full_cells <= 0.0} {
    error "full-load standard-cell power is $full_cells W"
  }
  set basis [expr {[llength $estimates] ? "estimate: [join $estimates {, }]" : "final netlist, extracted parasitics"}]

  # Take the share
  if {$level eq "quarter"} {
    measure::note [format "idle_power: quarter cells idle %.4f mW, full load %.4f mW, the figures a parent level takes (%s)" \
      [expr {$idle_cells * 1e3}] [expr {$full_cells * 1e3}] $basis]
    measure::figure idle_power_pct [expr {100.0 * $idle_cells / $full_cells}] $limit "at corner $corner, full load from $source; $basis"
  } else {
    set quarters [llength [get_cells -quiet -filter "ref_name == lbm_quarter"]]
    if {$quarters == 0} {
      error "the tile has no lbm_quarter instance"
    }
    measure::note [format "idle_power_pct: the top's cells alone idle at %.2f%% of their full load" [expr {100.0 * $idle_cells / $full_cells}]]
    measure::note "idle_power_pct: each of $quarters quarters idles at $quarter_idle_mw mW and draws $quarter_full_mw mW at full load"
    set idle_total [expr {$idle_cells * 1e3 + $quarters * $quarter_idle_mw}]
    set full_total [expr {$full_cells * 1e3 + $quarters * $quarter_full_mw}]
    measure::note [format "idle_power_pct: both levels idle at %.3f mW of a full load of %.3f mW" $idle_total $full_total]
    measure::figure idle_power_pct [expr {100.0 * $idle_total / $full_total}] $limit "at corner $corner over the top and $quarters quarters, the top's full load from $source; $basis"
  }
}
