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

# Time the block on its tree
# A routed block, one with the final report's SPEF, is timed with propagated
# clocks on its extracted parasitics. A block with a built tree but no SPEF
# (4_cts) takes propagated clocks on placement estimates, so that the view
# carries the tree's insertion delay. A placed one keeps ideal clocks.
set spef $::env(RESULTS_DIR)/$::env(LBM_VIEW_SOURCE).spef
set routed [file exists $spef]
set tree_built [expr {$routed || [regexp {^(4|5|6)_} $::env(LBM_VIEW_SOURCE)]}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(LBM_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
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

# Open the grid layer to the parent
# The block's M6 holds only its grid, which the abstract carries as the
# supply pins, so the parent may route between the straps. Left as a full
# obstruction, it also halves the parent's M7 over the block in global
# routing, as a transition layer.
set open_layer $::env(LBM_VIEW_OPEN_LAYER)
set tech [[ord::get_db] getTech]
set open_level [[$tech findLayer $open_layer] getRoutingLevel]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if {$top_level >= $open_level} {
  error "signals may route on $::env(MAX_ROUTING_LAYER), so $open_layer cannot be left open"
}
set lef_file $view_dir/$::env(DESIGN_NAME).lef
set handle [open $lef_file]
set lef [read $handle]
close $handle
set pattern "\n    LAYER $open_layer ;\n     RECT \[^\n\]*;"
if {[regsub -all $pattern $lef "" lef] != 1} {
  error "expected one $open_layer obstruction in $lef_file"
}
set handle [open $lef_file w]
puts -nonewline $handle $lef
close $handle
if {[file exists $::env(RESULTS_DIR)/scan_chains.json]} {
  file copy -force $::env(RESULTS_DIR)/scan_chains.json $view_dir/$::env(DESIGN_NAME)_scan_chains.json
}
lbm::log "views of $::env(DESIGN_NAME) at $view_corner written to $view_dir from $::env(LBM_VIEW_SOURCE)[expr {$routed ? " with its extracted parasitics" : ($tree_built ? " with its tree on placement estimates" : "")}]"
