# Timing and slew repair on a routed level (ECO)
#
# Reads the routed, filled database of the base run with its extraction,
# repairs slew, setup and hold, legalizes only the new and resized cells and
# unroutes the nets whose pins changed or moved. route_eco_drt.tcl routes
# them from the database that this writes.
#
# Environment (set by the Makefile's eco targets):
#   LBM_ECO_SOURCE     routed database to start from (the base's 6_final.odb)
#   LBM_ECO_SDC        its SDC
#   LBM_ECO_SPEF       the base's extraction (its final report's SPEF)
#   LBM_ECO_SETUP_MARGIN, LBM_ECO_HOLD_MARGIN  repair margins in ps
#   LBM_ECO_SLEW_MARGIN  repair_design's slew margin in percent

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(LBM_FLOW_SCRIPTS)/stage_figures.tcl

# Load the routed level
# Every scene reads the base's extraction for itself. The base's final
# report, read so, gave the setup and hold figures that sign-off gave
# (quarter run 16: -61.6 ps at SS, -8.4 ps at FF).
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LBM_ECO_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(LBM_ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
if {![file exists $::env(LBM_ECO_SPEF)]} {
  error "no extraction: $::env(LBM_ECO_SPEF) is missing"
}
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(LBM_ECO_SPEF)
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
lbm::report_slack eco_in
lbm::report_violations eco_in

# Note every cell's master and place
# Only new and resized cells may move in legalization; every other cell is
# locked there, so the routed wires stay valid.
set block [lbm::block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# Fillers leave first, so that new cells find room. The global router's
# incremental mode keeps the routing grid current for the estimates of
# the nets that the repair makes.
remove_fillers
if {![grt::have_routes]} {
  lbm::log "the database holds no global routes: routing globally first"
  global_route -allow_congestion
}
global_route -start_incremental
repair_design -slew_margin $::env(LBM_ECO_SLEW_MARGIN) -cap_margin 10
# The margins are in the SDC's unit, ps.
repair_timing -setup -setup_margin $::env(LBM_ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(LBM_ECO_HOLD_MARGIN) -max_buffer_percent 5

# Tell a threshold-voltage swap from a resize
# The kit's flavors of one cell share its layout but for the implant, so a
# swap keeps every pin shape and needs no new wire (the first round rerouted
# the nets of 355 such swaps, a 111-load net among them, which came back
# longer).
proc lbm::vt_swap {old_name new_master} {
  set pattern {_ASAP7_75t_(L|R|SL)$}
  if {![regexp $pattern $old_name] || ![regexp $pattern [$new_master getName]]} {
    return 0
  }
  set old_master [[ord::get_db] findMaster $old_name]
  if {$old_master eq "NULL" || [$old_master getWidth] != [$new_master getWidth]} {
    return 0
  }
  return [expr {[regsub $pattern $old_name ""] eq [regsub $pattern [$new_master getName] ""]}]
}

# Legalize the new and resized cells only
set changed {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  set old_master [lindex [dict get $before $name] 0]
  if {$old_master ne [[$inst getMaster] getName]} {
    if {![lbm::vt_swap $old_master [$inst getMaster]]} {
      lappend changed $inst
      continue
    }
    incr swapped
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
lbm::figure eco "$swapped threshold-voltage swaps kept in place with their wires"
detailed_placement
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before $name]} {
    $inst setPlacementStatus PLACED
  }
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    lappend moved $inst
  }
}
lbm::figure eco "[llength $changed] new or resized cells, [llength $moved] cells moved"

# Reroute every net that touches a new, resized or moved cell
# Supply and clock-tree nets aside: the clock nets whose pins moved are
# rerouted too, since their loads are among the moved cells.
set reroute [dict create]
foreach inst [concat $changed $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    dict set reroute [$net getName] $net
  }
}
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
lbm::figure eco "[dict size $reroute] nets rerouted"
global_route -end_incremental
# Report the repair on global-route estimates
# These estimates replace the extraction for every net, so they read
# differently from the routed figures.
estimate_parasitics -global_routing
lbm::report_slack eco_grt
lbm::report_violations eco_grt
set before_names [dict create]
foreach name [dict keys $before] {
  dict set before_names $name 1
}
lbm::report_added eco $before_names

# Keep the repaired database
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco_grt.sdc
