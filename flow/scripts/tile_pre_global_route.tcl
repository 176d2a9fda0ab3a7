# Cell list before global routing

source $::env(LBM_FLOW_SCRIPTS)/stage_figures.tcl

# Keep the names for the count of repair cells
set ::lbm_cells_before_route [lbm::instance_names]
