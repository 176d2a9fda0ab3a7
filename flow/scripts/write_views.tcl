# Block views for the parent level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(LBM_FLOW_SCRIPTS)/lbm_flow.tcl

# Load the block
# One corner is loaded per session, and the SDC sets no driving cell, so that
# the clock driver stays out of every arc.
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "write_views.tcl takes one corner, got '$view_corner'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LBM_VIEW_SOURCE).odb
set ::env(LBM_MODE) func

# Time the routed block on its tree
# A routed block, one with the final report's SPEF, is timed with
# propagated clocks on its extracted parasitics; a placed one keeps ideal
# clocks and placement estimates.
set spef $::env(RESULTS_DIR)/$::env(LBM_VIEW_SOURCE).spef
set routed [file exists $spef]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(LBM_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Write the views
set view_dir $::env(LBM_VIEW_DIR)
file mkdir $view_dir
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner $view_dir/$::env(DESIGN_NAME)_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN_NAME).lef
if {[file exists $::env(RESULTS_DIR)/scan_chains.json]} {
  file copy -force $::env(RESULTS_DIR)/scan_chains.json $view_dir/$::env(DESIGN_NAME)_scan_chains.json
}
lbm::log "views of $::env(DESIGN_NAME) at $view_corner written to $view_dir from $::env(LBM_VIEW_SOURCE)[expr {$routed ? " with its extracted parasitics" : ""}]"
