# SLVT share

source [file join [file dirname [info script]] measure_common.tcl]

measure::run measure_slvt [list slvt_share_pct [measure::setting LIMIT 25]] {
  set limit [measure::limit 25]
  set block [measure::read_database]

  # Count logic cells by threshold
  set slvt 0
  set total 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [measure::is_physical_only $master]} {
      continue
    }
    incr total
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$total == 0} {
    error "the database holds no logic cells"
  }

  measure::note "slvt_share_pct: $slvt SLVT cells of $total logic cells (taps, fill and decap left out)"
  measure::figure slvt_share_pct [expr {100.0 * $slvt / $total}] $limit
}
