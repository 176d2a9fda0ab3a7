# Scan stitch after the first placement

source $::env(LBM_FLOW_SCRIPTS)/lbm_flow.tcl

# Place roughly when needed
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  lbm::log "$unplaced instances unplaced, running a placement without pins first"
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# Stitch and map chains
lbm::scan_stitch $::env(LBM_SCAN_CHAINS) [lbm::env_or LBM_SCAN_FIRST 0] \
  $::env(LBM_SCAN_MAX_LENGTH) [lbm::env_or LBM_SCAN_PHASE own] [lbm::env_or LBM_SCAN_GATE ""] \
  $::env(RESULTS_DIR)/scan_chains.json

# Write the tile's phase map
# Chains 0 to 7 are the top's own on phase 0; chain 8 + 12 k + j is chain j
# of quarter k, on phase k, with its length from the quarter's own map.
set quarter_map [file join [lbm::env_or LBM_QUARTER_VIEWS ""] lbm_quarter_scan_chains.json]
if {[lbm::env_or LBM_QUARTER_VIEWS ""] ne "" && [file exists $quarter_map]} {
  set handle [open $quarter_map]
  set text [read $handle]
  close $handle
  set lengths {}
  foreach {match index length} [regexp -all -inline {"index": ([0-9]+), [^\n]*"length": ([0-9]+)} $text] {
    dict set lengths $index $length
  }
  set quarters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lbm::master_of $inst] eq "lbm_quarter" && [regexp {([0-3])$} [$inst getName] -> k]} {
      dict set quarters $k [$inst getName]
    }
  }
  set rows {}
  set top_map [open $::env(RESULTS_DIR)/scan_chains.json]
  set top_text [read $top_map]
  close $top_map
  foreach {match index length} [regexp -all -inline {"index": ([0-9]+), [^\n]*"length": ([0-9]+)} $top_text] {
    lappend rows "  \{\"chain\": $index, \"phase\": 0, \"block\": \"lbm_tile\", \"block_chain\": $index, \"length\": $length\}"
  }
  for {set k 0} {$k < 4} {incr k} {
    for {set j 0} {$j < 12} {incr j} {
      set chain [expr {8 + 12 * $k + $j}]
      set length [expr {[dict exists $lengths $j] ? [dict get $lengths $j] : -1}]
      set instance [expr {[dict exists $quarters $k] ? [dict get $quarters $k] : ""}]
      lappend rows "  \{\"chain\": $chain, \"phase\": $k, \"block\": [lbm::json_string $instance], \"block_chain\": $j, \"length\": $length\}"
    }
  }
  set handle [open $::env(RESULTS_DIR)/tile_scan_map.json w]
  puts $handle "\{\"chains\": \[\n[join $rows ",\n"]\n\]\}"
  close $handle
  lbm::log "tile phase map: [llength $rows] chains in $::env(RESULTS_DIR)/tile_scan_map.json"
}
