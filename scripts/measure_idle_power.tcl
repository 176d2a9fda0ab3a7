# Idle power share

source [file join [file dirname [info script]] measure_common.tcl]

measure::run measure_idle_power [list idle_power_pct [measure::setting LIMIT 15]] {
  set limit [measure::limit 15]
  set corner [measure::setting POWER_CORNER typ]
  set share [measure::setting ACTIVITY 0.5]
  measure::database_path

  # Pick the gates an idle tile shuts
  # The core closes the root gates of the quarters and the crossbar when no
  # sweep runs. A quarter has none of its own, so at that level its clock is
  # taken as running and its own gates as open.
  if {[measure::level] eq "tile"} {
    set closed [measure::setting IDLE_CLOSED {*u_clock_reset*clock_gate*}]
    measure::note "idle_power_pct: the quarters count as macros here, so the figure covers the top's standard cells only"
  } else {
    set closed [measure::setting IDLE_CLOSED]
  }

  measure::read_libraries $corner
  measure::read_database
  if {[measure::tree_buffers] == 0} {
    measure::note "idle_power_pct: no clock tree exists yet, so the tree's power is missing and the slow edges of the unbuffered clock nets cap the activity of gated clocks at idle"
  }
  measure::read_constraints func
  measure::note "parasitics [measure::read_parasitics $corner]"
  set_propagated_clock [all_clocks]

  # Measure full load
  measure::progress "power at full load"
  lassign [measure::set_activity $share {}] registers open shut
  set full [measure::power_groups $corner]
  measure::note "idle_power_pct: full load has every net but the clocks toggling in $share of the core cycles, $registers register outputs among them, and all $open clock gates open"
  measure::note "idle_power_pct: full load [measure::milliwatts [dict get $full cells]] mW of standard cells (clock [measure::milliwatts [dict get $full clock]], sequential [measure::milliwatts [dict get $full sequential]], combinational [measure::milliwatts [dict get $full combinational]], leakage with macros [measure::milliwatts [dict get $full leakage]]), macros [measure::milliwatts [dict get $full macro]] mW"

  # Measure idle
  measure::progress "power at idle"
  lassign [measure::set_activity 0 $closed] registers open shut
  set idle [measure::power_groups $corner]
  measure::note "idle_power_pct: idle has the clock running and no other net toggling, $shut clock gates shut ([expr {[llength $closed] ? [join $closed {, }] : {none}}]) and $open open"
  measure::note "idle_power_pct: idle [measure::milliwatts [dict get $idle cells]] mW of standard cells (clock [measure::milliwatts [dict get $idle clock]], sequential [measure::milliwatts [dict get $idle sequential]], combinational [measure::milliwatts [dict get $idle combinational]])"

  if {[dict get $full cells] <= 0.0} {
    error "full-load standard-cell power is [dict get $full cells] W"
  }
  measure::figure idle_power_pct [expr {100.0 * [dict get $idle cells] / [dict get $full cells]}] $limit "at corner $corner"
}
