# Tile hooks after global placement

source $::env(LBM_FLOW_SCRIPTS)/tile_north_stage.tcl

# Move the north pin stage
# Buffers that global placement put on the stage's nets for its old place
# are dropped, and the resizer buffers the nets again. A dropped buffer can
# hide a companion gate behind it, so the search runs again until no
# buffer is left.
set lbm_stage_cells [lbm::north_stage_cells]
for {set round 1} {$round <= 4} {incr round} {
  set lbm_stage_cells [lbm::with_companions $lbm_stage_cells]
  lbm::stack_in_channel $lbm_stage_cells
  set lbm_stage_buffers [lbm::stage_buffers $lbm_stage_cells]
  lbm::log "north stage: round $round removes [llength $lbm_stage_buffers] buffers on its data nets"
  if {[llength $lbm_stage_buffers] == 0} {
    break
  }
  remove_buffers {*}$lbm_stage_buffers
}
