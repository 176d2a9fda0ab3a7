# Tile flow settings

LBM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LBM_RTL ?= $(LBM_ROOT)/rtl
LBM_QUARTER_VIEWS ?= $(LBM_ROOT)/build/flow_quarter/views
LBM_QUARTER_GDS ?= $(LBM_ROOT)/build/flow_quarter/results/asap7/lbm_quarter/base/6_final.gds
export LBM_ROOT
export LBM_QUARTER_VIEWS
export LBM_FLOW_SCRIPTS = $(LBM_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = lbm_tile
export DESIGN_NICKNAME = lbm_tile

# Sources
# Every RTL file is read, the package first. The quarter is a hardened
# block and stays a black box here.
export VERILOG_FILES = $(LBM_RTL)/lbm_pkg.sv $(filter-out $(LBM_RTL)/lbm_pkg.sv,$(sort $(wildcard $(LBM_RTL)/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = lbm_quarter
export SDC_FILE = $(LBM_ROOT)/flow/constraints/lbm_tile.sdc
export LBM_SDC_FILE = $(SDC_FILE)

# Macros and quarter views
# The views are added once they exist, so that synthesis can run before the
# quarter is placed.
QUARTER_LEF = $(LBM_QUARTER_VIEWS)/lbm_quarter.lef
FAKERAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(wildcard $(QUARTER_LEF))
export ADDITIONAL_LIBS = $(FAKERAM_LIB) $(wildcard $(LBM_QUARTER_VIEWS)/lbm_quarter_typ.lib)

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

# Corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FAKERAM_LIB) $(wildcard $(LBM_QUARTER_VIEWS)/lbm_quarter_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAKERAM_LIB) $(wildcard $(LBM_QUARTER_VIEWS)/lbm_quarter_fast.lib)
# The typical list serves the own power and drop measurements, not repair.
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(FAKERAM_LIB) $(wildcard $(LBM_QUARTER_VIEWS)/lbm_quarter_typ.lib)
# Overfix hold by 8 ps, as in the quarter
# At 20 ps the tree's repair put 15,911 hold cells (12.1% of the top's cell
# area) on tile run 44, most of them on scan inputs; at 8 ps it put 10,793
# (8.5%) on the same tree and left the same worst misses (tile run 45).
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 0

# Floorplan
# PRE_FLOORPLAN swaps in the scan flops and sizes the die from the quarter:
# two columns with a channel between, LBM_ASPECT times as tall as wide.
export LBM_ASPECT = 1.1
export LBM_CHANNEL = 12
export LBM_CORE_MARGIN = 5.4
export LBM_SCAN_CHAINS = 8
# Let the stitch run on past 700 cells a chain
# The RTL holds more flops than the chains allow; check_floorplan.py still
# holds every chain to 700, and the miss stands in signoff/pending.
export LBM_SCAN_MAX_LENGTH = 1200
export LBM_SCAN_PHASE = 0
export LBM_SCAN_GATE = test_mode
export LBM_BUMP_PITCH = 50
# Grid straps above the rows
# M7 pairs come about every LBM_M7_PITCH um with LBM_M7_PAIR_GAP um between
# the pair's centers, and each bump column has LBM_M9_GROUP M9 straps 3 um
# apart, an odd count so that the bump's center lies on a strap.
export LBM_M7_PITCH = 10.8
export LBM_M7_PAIR_GAP = 1.2
export LBM_M9_GROUP = 7
export PRE_FLOORPLAN_TCL = $(LBM_FLOW_SCRIPTS)/tile_pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(LBM_FLOW_SCRIPTS)/post_floorplan.tcl
export LBM_SLVT_TARGET = 0.22
export MACRO_PLACEMENT_TCL = $(LBM_FLOW_SCRIPTS)/tile_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(LBM_FLOW_SCRIPTS)/tile_pdn.tcl
export POST_PDN_TCL = $(LBM_FLOW_SCRIPTS)/tile_bumps.tcl
export LAYER_PARASITICS_FILE = $(LBM_FLOW_SCRIPTS)/layer_rc.tcl

# Routing layers
# Signals stay at or below M7; M8 and M9 carry power from the bumps.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LBM_FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(LBM_FLOW_SCRIPTS)/tile_post_global_place.tcl
export LBM_SIGNAL_RC_LAYERS = M4 M5 M6 M7

# Buffer the north quarters' nets at the band's edges
# The hook ahead of placement repair puts each net that crosses the south
# quarters on a buffer in the horizontal channel or at the strip's top, 1.5 um
# beyond the band, and keeps the wire across from repair. BUFx12f drives
# spans over 300 um, and a second buffer carries loads more than 150 um above
# the band. Nets that fan out to more than 16 loads across stay open to
# repair.
export PRE_RESIZE_TCL = $(LBM_FLOW_SCRIPTS)/tile_pre_resize.tcl
export LBM_CROSS_GAP = 1.5
export LBM_CROSS_REACH = 150
export LBM_CROSS_FANOUT = 16
export LBM_CROSS_STRONG_SPAN = 300
export LBM_CROSS_VT = L
# Spread the buffers of the nets from the vertical channel over the outer
# 64 um of each side before global routing
export LBM_CROSS_SPREAD = 64
# Pin crossings with a buffer at the band's other edge and repair the
# wires beyond it before global routing: 1 pins the crossings that the
# spread moved, all every crossing with a single buffer whose farthest load
# lies more than LBM_CROSS_PIN_REACH um from the point straight across the
# band. Off by default: in tile run 35 (1) global routing converged more
# slowly than without it (85 congested places after 20 extra iterations
# against 2, converged in the 26th), and its clock arrivals rose with a
# trunk net routed on M2 and M3, which the trunk's clock type now prevents.
# all has not been routed globally.
export LBM_CROSS_PIN ?= 0
export LBM_CROSS_PIN_REACH = 40
# Plan each crossing instead (1 on)
# Each net across the band gets a fixed buffer at both edges of one
# LBM_CROSS_COLUMN um column over a south quarter, placed in the rows within
# LBM_CROSS_DEPTH um of the band, and the wire between them is held to
# M7. A column takes LBM_CROSS_TRACK_SHARE of its M7 tracks. A um of wire
# along the horizontal channel counts LBM_CROSS_CHANNEL_WEIGHT times a um
# along the strip when a net's column is chosen: at 1 (tile run 38) up to
# 1,190 of the planned nets' wires crossed one point of the channel, at 3
# 506. The spread and the pinning above are then skipped. The plan stays
# off until a global routing with it converges: tile run 38's had 1,399
# places of overflow after 15 extra iterations, against 45 for tile run 36.
export LBM_CROSS_PLAN ?= 0
export LBM_CROSS_COLUMN = 2.16
export LBM_CROSS_TRACK_SHARE = 0.6
export LBM_CROSS_DEPTH = 9
export LBM_CROSS_CHANNEL_WEIGHT = 3
export PRE_IO_PLACEMENT_TCL = $(LBM_FLOW_SCRIPTS)/tile_pins.tcl
export SKIP_LAST_GASP = 1
# Let legalization move a cell far along the row
# A repair buffer left over a quarter has its nearest free site in the strip
# or a channel, further than the default displacement (DPL-0036).
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 400}
# The flow clears DETAIL_PLACEMENT_ARGS after placement; the hook ahead of
# global routing legalizes with the same arguments.
export LBM_DETAIL_PLACEMENT_ARGS = $(DETAIL_PLACEMENT_ARGS)

# Clock tree
# The halo macros' clock pins and the quarters' root gates leave the tree
# builder. The post-tree hook hangs the macros on the register tree, takes
# out the buffers that the tree builder left ahead of the detached gates'
# muxes, builds each quarter's branch from its clock mux to its gate beside
# the quarter's clock pin, and delays the register tree and the branches
# until the top's registers and each quarter's registers (the pin's arrival
# plus the insertion delay in its view) arrive together at
# LBM_BALANCE_CORNER. The tree's own repair is skipped: the hook reads the
# SDC again and repairs.
export PRE_CTS_TCL = $(LBM_FLOW_SCRIPTS)/tile_pre_cts.tcl
export POST_CTS_TCL = $(LBM_FLOW_SCRIPTS)/tile_post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Leave commutative pins unswapped
# The resizer's pin swap disconnects pins of nets that are kept from repair
# and stops on it (ODB-0372, tile run 27).
export SKIP_PIN_SWAP = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export LBM_MACRO_CLOCK_LEVELS = 1
# Space the quarters' branch buffers 120 um apart
# At 60 um each stage cost about 64 ps at SS (tile run 25: 6 buffers over
# 392 um), most of it the buffer's own delay, so fewer and longer stages
# reach the far quarters sooner.
export LBM_BRANCH_SPACING = 120
export LBM_BALANCE_CORNER = slow
# Bring each clock-gate group within 20 ps of the latest group's mean
# arrival before the quarters are balanced (lbm::balance_groups).
export LBM_GROUP_TOLERANCE = 20
# Keep each quarter's clock pin within 60 ps of slew
# The gate beside the pin takes the weakest of these that does.
export LBM_CLOCK_SLEW = 60
export LBM_QUARTER_GATES = ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R \
  ICGx5_ASAP7_75t_R ICGx8DC_ASAP7_75t_R

# Global and detailed routing
# The hooks count the repair cells and log the figures of each stage in
# lbm_figures.rpt.
export PRE_GLOBAL_ROUTE_TCL = $(LBM_FLOW_SCRIPTS)/tile_pre_global_route.tcl
# Global-route capacity kept back on the horizontal layers
export LBM_GRT_ADJUST_M4 = 0.15
export LBM_GRT_ADJUST_M6 = 0.1
export POST_GLOBAL_ROUTE_TCL = $(LBM_FLOW_SCRIPTS)/tile_post_global_route.tcl
# Leave repair after global routing to the routed ECO
# The flow's repair there buffered long wires over the quarters, and its
# detailed placement could not legalize the buffers (DPL-0036, tile run 27,
# after 80 minutes of global routing). Overflow left after the extra
# iterations is reported and passed to the detailed router.
export SKIP_INCREMENTAL_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# The router's resistance-aware mode is not used
# Global routing of tile run 30 put the band buffers' nets from the strip
# to the vertical channel on M2 and M3 (570 um of one net), and setup read
# -1,961 ps at SS on its parasitics, the band buffers' nets being kept from
# repair. The resistance-aware mode with 10% critical nets
# (ENABLE_RESISTANCE_AWARE, -critical_nets_percentage 10) tracked run 30's
# overflow through 20 extra iterations but then spent over 20 and over 50
# minutes in its 22nd (tile run 33, twice) without finishing it, where run
# 30 had converged in its 20th. The band buffers' nets stay open
# (runs/tile-first-pass.rst).
# Bound detailed routing at 24 iterations
# What the router leaves then stands in its report and in sign-off's
# routing and DRC checks.
export DETAILED_ROUTE_END_ITERATION = 24

# Repair on the routed tile (ECO)
# As in the quarter: 10 ps in hand for setup, since the rerouted nets are
# seen only as global routes, and for hold, since flat timing reads a few ps
# worse than a level alone. Slew is repaired to 10% under each limit.
export LBM_ECO_SETUP_MARGIN = 10
export LBM_ECO_HOLD_MARGIN = 10
export LBM_ECO_SLEW_MARGIN = 10

# Fill every row
# Fillers only: decap cells placed after routing can break spacing to the
# wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# Final report and GDS
# The quarter's GDS joins the tile's once the quarter is routed; until then
# its cell stays empty in the tile's GDS.
export POST_FINAL_REPORT_TCL = $(LBM_FLOW_SCRIPTS)/tile_final_report.tcl
export ADDITIONAL_GDS = $(wildcard $(LBM_QUARTER_GDS))
export GDS_ALLOW_EMPTY = $(if $(ADDITIONAL_GDS),fakeram.*,(fakeram.*|lbm_quarter))
