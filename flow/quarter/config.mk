# Quarter partition flow settings

LBM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LBM_RTL ?= $(LBM_ROOT)/rtl
export LBM_ROOT
export LBM_FLOW_SCRIPTS = $(LBM_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = lbm_quarter
export DESIGN_NICKNAME = lbm_quarter

# Sources
# Every RTL file is read, the package first.
export VERILOG_FILES = $(LBM_RTL)/lbm_pkg.sv $(filter-out $(LBM_RTL)/lbm_pkg.sv,$(sort $(wildcard $(LBM_RTL)/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(LBM_ROOT)/flow/constraints/lbm_quarter.sdc
export LBM_SDC_FILE = $(SDC_FILE)

# Plane-buffer macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis
# The SDC sets its period through a variable, which the flow's own parser
# cannot read.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_SCRIPT = $(LBM_FLOW_SCRIPTS)/synth_clock_gates.tcl
export LBM_CLOCK_GATE_MIN = 8
# Keep the relax units' registers apart
# Their rate and phase registers are equal in all five units. Merged into
# one unit, they leave the other units' registers without an RTL partner in
# the RTL comparison.
export LBM_UNMERGED_REGISTERS = u_lane.g_unit*

# Corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Overfix hold by 8 ps
# Flat timing reads a block's hold 4 to 6 ps worse than the block alone. At
# 20 ps the tree's repair gave the quarter about one hold buffer for every
# scan path (15,600 to 16,500), since a scan path has about 12 ps of hold
# slack with ideal clocks.
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 0

# Floorplan
# PRE_FLOORPLAN swaps in the scan flops and then sizes the die from the cell
# area at LBM_UTILIZATION, LBM_ASPECT (height over width) and LBM_CORE_MARGIN.
export LBM_UTILIZATION = 52
export LBM_ASPECT = 0.917
export LBM_CORE_MARGIN = 1.08
export LBM_SCAN_CHAINS = 12
# Let the stitch run on past 700 cells a chain
# The RTL holds more flops than the chains allow; check_floorplan.py still
# holds every chain to 700, and the miss stands in signoff/pending.
export LBM_SCAN_MAX_LENGTH = 1400
export PRE_FLOORPLAN_TCL = $(LBM_FLOW_SCRIPTS)/quarter_pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(LBM_FLOW_SCRIPTS)/post_floorplan.tcl
export LBM_SLVT_TARGET = 0.22
export MACRO_PLACEMENT_TCL = $(LBM_FLOW_SCRIPTS)/quarter_macros.tcl
# Five M4 pitches between stacked macros, clear of the M4 spacing to the
# lower macro's obstruction
export LBM_MACRO_STACK_GAP = 0.24
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(LBM_FLOW_SCRIPTS)/quarter_pdn.tcl
export LAYER_PARASITICS_FILE = $(LBM_FLOW_SCRIPTS)/layer_rc.tcl
export LBM_VIEW_OPEN_LAYER = M6

# Routing layers
# Signals stay at or below M5; the grid owns M6 and carries the block's pins.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LBM_FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(LBM_FLOW_SCRIPTS)/quarter_pins.tcl
export SKIP_LAST_GASP = 1

# Clock tree
# The macros' clock pins leave the tree builder and go back on the register
# tree afterwards. The tree's own timing repair is skipped: the post-tree
# hook reads the SDC again, so that port budgets count from the built tree,
# and repairs then.
export PRE_CTS_TCL = $(LBM_FLOW_SCRIPTS)/quarter_pre_cts.tcl
export POST_CTS_TCL = $(LBM_FLOW_SCRIPTS)/quarter_post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Hang each macro one buffer above its nearest register leaf
# That gives it as many stages as the registers: it then arrives 13 to 48 ps
# after their mean. Two levels up it arrives 13 ps early to 18 ps late,
# which halves the macro inputs' hold shortfall but costs their setup 27 ps.
export LBM_MACRO_CLOCK_LEVELS = 1

# Global and detailed routing
# The hooks count the repair cells and log the figures of each stage in
# lbm_figures.rpt.
export PRE_GLOBAL_ROUTE_TCL = $(LBM_FLOW_SCRIPTS)/quarter_pre_global_route.tcl
# Global-route capacity kept back per layer (the platform keeps 0.25 on all)
export LBM_GRT_ADJUST_M2 = 0.45
export LBM_GRT_ADJUST_M3 = 0.35
export LBM_GRT_ADJUST_M4 = 0.2
export LBM_GRT_ADJUST_M5 = 0.1
export LBM_ROUTE_HOLD_MARGIN = -30
export LBM_SCAN_HOLD_BUFFER = BUFx2_ASAP7_75t_R

# Repair on the routed quarter (ECO)
# Setup keeps 10 ps in hand for the rerouted nets, which the repair sees
# only as global routes. Hold keeps 10 ps, since hold inside a block reads
# a few ps worse in flat timing across the hierarchy than alone. Slew is
# repaired to 10% under each limit.
export LBM_ECO_SETUP_MARGIN = 10
export LBM_ECO_HOLD_MARGIN = 10
export LBM_ECO_SLEW_MARGIN = 10
export POST_GLOBAL_ROUTE_TCL = $(LBM_FLOW_SCRIPTS)/quarter_post_global_route.tcl
# Bound detailed routing at 24 iterations
# In quarter runs 13, 16 and 17 the router left the same four violations
# from its seventh iteration to its 64th, which took about 1.3 minutes each
# in quarter run 17. What it leaves stands in its report and in sign-off's
# routing and DRC checks.
export DETAILED_ROUTE_END_ITERATION = 24

# Fill every row
# Fillers only: decap cells placed after routing can break spacing to the
# wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# Final report
export POST_FINAL_REPORT_TCL = $(LBM_FLOW_SCRIPTS)/quarter_final_report.tcl
