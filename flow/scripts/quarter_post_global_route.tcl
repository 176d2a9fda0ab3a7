# Figures after global routing

source $::env(LBM_FLOW_SCRIPTS)/stage_figures.tcl

# Delay the scan inputs that miss hold
# The stage's hold repair crawled on these (quarter run 13), and a larger
# margin in the tree's repair did not reach them. Each pass puts one buffer
# ahead of every scan input that misses hold, so the driver's functional
# fanout keeps its timing. The placer must hold a legal grid before
# insert_buffer, which otherwise stops in detailed placement.
detailed_placement
set scan_hold_count 0
foreach pass {1 2} {
  set scan_inputs {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] eq "SI"} {
      lappend scan_inputs $pin
    }
  }
  if {[llength $scan_inputs] == 0} {
    break
  }
  global_route -start_incremental
  foreach pin $scan_inputs {
    insert_buffer -buffer_cell $::env(LBM_SCAN_HOLD_BUFFER) -load_pins $pin \
      -buffer_name lbm_scan_hold_$scan_hold_count -net_name lbm_scan_hold_net_$scan_hold_count
    incr scan_hold_count
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  lbm::figure grt "scan hold pass $pass: buffered [llength $scan_inputs] scan inputs"
}

# Report the routed estimate
# The stage has read the global routes' parasitics; the SDC written after
# the tree already counts port budgets from the registers' mean arrival.
lbm::report_added grt $::lbm_cells_before_route
lbm::report_slack grt
lbm::report_violations grt
lbm::report_clock_tree grt core_clk
lbm::report_skew grt core_clk
lbm::report_clock_cells grt
lbm::report_area grt
