# Flat timing across both levels

source [file join [file dirname [info script]] measure_common.tcl]

# Pick the mode and corners
# Each quarter copy runs on its own scan phase in shift.
set ::env(MEASURE_LEVEL) tile
set mode [measure::setting MODE func]
set corners [measure::setting CORNERS {SS FF}]
set clocks [measure::setting CLOCKS [expr {$mode eq "func" ? "core_clk" : "scan_clk0 scan_clk1 scan_clk2 scan_clk3"}]]
set expected {}
foreach corner $corners {
  foreach clock $clocks {
    lappend expected "skew_flat_${mode}_${clock}_${corner}_ps" [measure::setting LIMIT 100]
  }
  lappend expected "setup_miss_flat_${mode}_${corner}_ps" 0 "hold_miss_flat_${mode}_${corner}_ps" 0
}

measure::run flat_timing $expected {
  set limit [measure::limit 100]
  if {$mode ni {func shift capture}} {
    error "MEASURE_MODE is '$mode', not func, shift or capture"
  }

  # Check the inputs
  # Each level's sign-off run leaves layout/final.v and parasitics/CORNER.spef.
  set tile_out [measure::setting TILE_OUT [file join $measure::root build signoff lbm_tile]]
  set quarter_out [measure::setting QUARTER_OUT [file join $measure::root build signoff lbm_quarter]]
  set tile_netlist [file join $tile_out layout final.v]
  set quarter_netlist [file join $quarter_out layout final.v]
  set missing {}
  foreach path [list $tile_netlist $quarter_netlist] {
    if {![file isfile $path]} {
      lappend missing $path
    }
  }
  foreach corner $corners {
    foreach out [list $tile_out $quarter_out] {
      set spef [file join $out parasitics $corner.spef]
      if {![file isfile $spef]} {
        lappend missing $spef
      }
    }
  }
  if {[llength $missing]} {
    error "missing [llength $missing] inputs, both levels need a routed sign-off run: [join $missing {, }]"
  }

  # Read both netlists
  # The quarter's Liberty lists hold the standard cells and the memory but no
  # view of the quarter, so the quarter is linked from its own netlist.
  measure::read_libraries $corners quarter
  measure::progress "reading $quarter_netlist"
  read_verilog $quarter_netlist
  measure::progress "reading $tile_netlist"
  read_verilog $tile_netlist
  link_design lbm_tile
  set quarters [get_cells -quiet -filter "ref_name == lbm_quarter" *]
  if {[llength $quarters] != 4} {
    error "lbm_tile holds [llength $quarters] lbm_quarter instances, not 4"
  }
  set quarter_names [lsort [lmap quarter $quarters {get_full_name $quarter}]]

  # Read the parasitics
  # Each quarter copy takes the quarter's SPEF under its instance path.
  foreach corner $corners {
    measure::read_level_spef [file join $tile_out parasitics $corner.spef] $corner ""
    foreach name $quarter_names {
      measure::read_level_spef [file join $quarter_out parasitics $corner.spef] $corner $name
    }
  }

  # Require the trees
  set top_tree [llength [get_cells -quiet clkbuf_*]]
  if {$top_tree == 0} {
    error "the tile netlist has no clock tree (no clkbuf_* cells)"
  }
  foreach name $quarter_names {
    if {![llength [get_cells -quiet $name/clkbuf_*]]} {
      error "$name has no clock tree (no clkbuf_* cells)"
    }
  }
  measure::note "clock trees: $top_tree buffers at the top, quarters [join $quarter_names {, }]"

  # Read the constraints
  # The SDC places its port budgets at the mean arrival of the built tree.
  set ::clock_tree_built 1
  measure::read_constraints $mode
  if {$mode eq "shift"} {
    measure::note "scan enable held at [measure::hold_scan_enable_at_flops] scan flops rather than at its ports"
  }
  set_propagated_clock [all_clocks]

  # Report skew and slack
  measure::progress "timing the flat design"
  measure::report_skew "flat_$mode" $clocks $corners $limit
  foreach corner $corners {
    foreach {side check} {max setup min hold} {
      set paths [find_timing_paths -path_delay $side -scene $corner -group_path_count 1]
      if {![llength $paths]} {
        measure::unmeasured "${check}_miss_flat_${mode}_${corner}_ps" 0 "no $check path"
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      measure::note [format "%s_miss_flat_%s_%s_ps: worst slack %.1f ps at %s" $check $mode $corner $slack \
        [get_full_name [get_property $path endpoint]]]
      measure::figure "${check}_miss_flat_${mode}_${corner}_ps" [expr {max(0.0, -$slack)}] 0
    }
  }
}
