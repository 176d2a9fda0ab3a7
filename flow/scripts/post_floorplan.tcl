# SLVT cap after the floorplan

source $::env(LBM_FLOW_SCRIPTS)/lbm_flow.tcl

# Trade slack for LVT
# The target leaves room below the 25% limit for the later repairs.
lbm::cap_slvt $::env(LBM_SLVT_TARGET) 50
