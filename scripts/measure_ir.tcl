# Static supply drop

source [file join [file dirname [info script]] measure_common.tcl]

# Pick the case
# The peak case runs the functional mode at 1.25 times full-load power with
# 1.5 mW in each macro. The shift case runs the shift mode with every flop
# toggling in half its cycles, every gate open and 0.1 mW in each macro.
set mode [measure::setting MODE func]
set case [expr {$mode eq "shift" ? "shift" : "peak"}]
set default_limit [expr {[measure::setting LEVEL quarter] eq "tile" ? 1.8 : 0.6}]
set expected [list "ir_${case}_VDD_pct" [measure::setting LIMIT $default_limit] "ir_${case}_VSS_pct" [measure::setting LIMIT $default_limit]]

measure::run measure_ir $expected {
  set limit [measure::limit $default_limit]
  if {$mode ni {func shift}} {
    error "MEASURE_MODE is '$mode', not func or shift"
  }
  set corner [measure::setting POWER_CORNER typ]
  set share [measure::setting ACTIVITY 0.5]
  if {$case eq "peak"} {
    set scale [measure::setting POWER_SCALE 1.25]
    set macro_mw [measure::setting MACRO_MW 1.5]
  } else {
    set scale [measure::setting POWER_SCALE 1.0]
    set macro_mw [measure::setting MACRO_MW 0.1]
  }
  measure::database_path

  measure::read_libraries $corner
  set block [measure::read_database]
  set joined [measure::join_supply_pins $block]
  if {$joined} {
    measure::note "ir_$case: $joined cells had open supply pins and were joined to the grid for this measurement; the flow must join them before sign-off"
  }
  if {[measure::tree_buffers] == 0} {
    measure::note "ir_$case: no clock tree exists yet, so each clock gate carries the switching power of the whole unbuffered net it drives, and the drop around it is overstated"
  }
  measure::read_constraints $mode
  if {$mode eq "shift"} {
    measure::note "scan enable held at [measure::hold_scan_enable_at_flops] scan flops rather than at its ports"
  }
  measure::note "parasitics [measure::read_parasitics $corner]"
  set_propagated_clock [all_clocks]

  # Set the activity
  lassign [measure::set_activity $share {}] registers open shut
  measure::note "ir_$case: every net but the clocks toggles in $share of the cycles of [join [lsort -unique [lmap clock [all_clocks] {get_name $clock}]] {, }] in mode $mode, $registers register outputs among them; all $open clock gates open"

  # Scale the instance power
  # The solver adds a power set for an instance to the one OpenSTA gives it,
  # so each cell gets the share of its own power that scaling adds, and each
  # macro the difference to its fixed power. At the tile each quarter takes
  # MEASURE_QUARTER_MW, the quarter's total in the same case.
  measure::progress "setting instance power"
  set scene [sta::find_scene $corner]
  set cells_watts 0.0
  set macros 0
  set quarters 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL" || $sta_inst eq ""} {
      error "OpenSTA does not find instance [$inst getName]"
    }
    set watts [lindex [sta::instance_power $sta_inst $scene] 3]
    if {[$master getName] eq "lbm_quarter"} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {[measure::required_setting QUARTER_MW] * 1e-3 - $watts}]
      incr quarters
    } elseif {[$master isBlock]} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_mw * 1e-3 - $watts}]
      incr macros
    } else {
      set cells_watts [expr {$cells_watts + $watts}]
      if {$scale != 1.0} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {($scale - 1.0) * $watts}]
      }
    }
  }
  if {$cells_watts <= 0.0} {
    error "standard-cell power is $cells_watts W"
  }
  measure::note [format "ir_%s: standard cells %.3f mW at that activity, times %s is %.3f mW; %d macros at %s mW each" \
    $case [expr {$cells_watts * 1e3}] $scale [expr {$scale * $cells_watts * 1e3}] $macros $macro_mw]
  if {$quarters} {
    measure::note "ir_$case: $quarters quarters at [measure::setting QUARTER_MW] mW each"
  } else {
    measure::note [format "ir_%s: total %.3f mW, the figure a parent level takes as this block's power" \
      $case [expr {$scale * $cells_watts * 1e3 + $macros * $macro_mw}]]
  }

  # Solve each supply
  foreach net {VDD VSS} {
    lassign [measure::supply_drop $net $corner] percent volts
    measure::figure "ir_${case}_${net}_pct" $percent $limit [format "(%.2f mV) at corner %s" [expr {$volts * 1e3}] $corner]
  }
}
