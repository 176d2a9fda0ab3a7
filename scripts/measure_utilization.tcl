# Core utilization

source [file join [file dirname [info script]] measure_common.tcl]

measure::run measure_utilization [list utilization_pct [measure::setting LIMIT 52]] {
  set limit [measure::limit 52]
  set block [measure::read_database]
  set dbu [$block getDbUnitsPerMicron]

  # Sum cell and macro area
  # Taps count as cells, since they take row space; fill and decap do not.
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [measure::master_area $master]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller] && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }

  # Measure the free core area
  # Rows leave out the macros and their halos, so their area is the core
  # that standard cells can use.
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$rows <= 0.0 || $cells <= 0.0} {
    error "the database has no rows or no cells"
  }

  measure::note [format "utilization_pct: %.1f um2 of cells in %.1f um2 of rows (core %.1f um2, macros %.1f um2, halos and row ends %.1f um2)" \
    $cells $rows $core_area $macros [expr {$core_area - $macros - $rows}]]
  measure::note [format "utilization_pct: cells and macros fill %.2f%% of the core, the measure the floorplan is sized by" \
    [expr {100.0 * ($cells + $macros) / $core_area}]]
  measure::figure utilization_pct [expr {100.0 * $cells / $rows}] $limit
}
