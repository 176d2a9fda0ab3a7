# Ammanford-LBM build targets

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= $(ROOT)/build
PYTHON ?= python3

# Run settings
# Each flow run keeps to four threads on the CPUs named in CPUS.
NUM_CORES ?= 4
CPUS ?= 0-3

# The platform assigns DONT_USE_CELLS with '=', so only the command line
# can add DFFHQx4, which has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

QUARTER_WORK := $(BUILD)/flow_quarter
TILE_WORK := $(BUILD)/flow_tile
QUARTER_RESULTS := $(QUARTER_WORK)/results/asap7/lbm_quarter/base
TILE_RESULTS := $(TILE_WORK)/results/asap7/lbm_tile/base
# Repair rounds on the routed database
# A round reads the variant LBM_ECO_FROM and writes LBM_ECO_VARIANT: base to
# eco is the first round, eco to eco2 the second.
LBM_ECO_FROM ?= base
LBM_ECO_VARIANT ?= eco
QUARTER_ECO_SOURCE := $(QUARTER_WORK)/results/asap7/lbm_quarter/$(LBM_ECO_FROM)
TILE_ECO_SOURCE := $(TILE_WORK)/results/asap7/lbm_tile/$(LBM_ECO_FROM)
QUARTER_ECO_RESULTS := $(QUARTER_WORK)/results/asap7/lbm_quarter/$(LBM_ECO_VARIANT)
TILE_ECO_RESULTS := $(TILE_WORK)/results/asap7/lbm_tile/$(LBM_ECO_VARIANT)
QUARTER_VIEWS := $(QUARTER_WORK)/views

ORFS = taskset -c $(CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	$(if $(LBM_RTL),LBM_RTL=$(LBM_RTL))
QUARTER_FLOW = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/quarter/config.mk WORK_HOME=$(QUARTER_WORK)
TILE_FLOW = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/tile/config.mk WORK_HOME=$(TILE_WORK) \
	LBM_QUARTER_VIEWS=$(QUARTER_VIEWS) LBM_QUARTER_GDS=$(QUARTER_RESULTS)/6_final.gds

.PHONY: help
help:
	@echo "Flow targets, in order (rtl-snapshot first for a stable source):"
	@echo "  synth-quarter floorplan-quarter place-quarter views-quarter (gplace-quarter: up to global placement)"
	@echo "  synth-tile floorplan-tile place-tile"
	@echo "  check-floorplan-quarter check-floorplan-tile"
	@echo "  cts-quarter grt-quarter route-quarter finish-quarter (views-quarter then takes 6_final)"
	@echo "  cts-tile grt-tile route-tile finish-tile (the GDS takes the quarter's 6_final.gds once it exists)"
	@echo "Variables: BUILD=$(BUILD) CPUS=$(CPUS) NUM_CORES=$(NUM_CORES) LBM_RTL=<rtl folder>"

# Freeze the RTL for a run
# The flow resynthesizes whenever a source is newer than its netlist, so a
# long run reads a copy; pass LBM_RTL=$(BUILD)/rtl_snapshot to use it.
.PHONY: rtl-snapshot
rtl-snapshot:
	rm -rf $(BUILD)/rtl_snapshot
	mkdir -p $(BUILD)/rtl_snapshot
	cp $(ROOT)/rtl/*.sv $(BUILD)/rtl_snapshot/
	cd $(ROOT) && { git rev-parse HEAD; git status --short rtl; } > $(BUILD)/rtl_snapshot/SOURCE
	@echo "RTL copied to $(BUILD)/rtl_snapshot"

# Quarter partition
.PHONY: synth-quarter floorplan-quarter place-quarter gplace-quarter views-quarter
synth-quarter:
	$(QUARTER_FLOW) synth

floorplan-quarter:
	$(QUARTER_FLOW) floorplan

place-quarter:
	$(QUARTER_FLOW) place

# Stop after global placement, as CI does
gplace-quarter:
	$(QUARTER_FLOW) $(QUARTER_RESULTS)/3_3_place_gp.odb

# Write the quarter's views
# Each corner gets a session of its own, because with several corners loaded
# every view takes the slow clock to output.
# The routed database serves once it exists, else the one with the tree,
# else the placed one. LBM_VIEW_SOURCE on the command line picks a stage,
# and LBM_VIEW_VARIANT=eco the repaired database.
QUARTER_VIEW_VARIANT = $(or $(LBM_VIEW_VARIANT),base)
QUARTER_VIEW_SOURCE = $(or $(LBM_VIEW_SOURCE),$(if $(wildcard $(QUARTER_WORK)/results/asap7/lbm_quarter/$(QUARTER_VIEW_VARIANT)/6_final.odb),6_final,$(if $(wildcard $(QUARTER_RESULTS)/4_cts.odb),4_cts,3_place)))

views-quarter: $(QUARTER_RESULTS)/3_place.odb
	mkdir -p $(QUARTER_VIEWS)
	for corner in slow typ fast; do \
	  $(QUARTER_FLOW) run FLOW_VARIANT=$(QUARTER_VIEW_VARIANT) CORNERS=$$corner RUN_SCRIPT=$(ROOT)/flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner LBM_VIEWS=1 LBM_VIEW_SOURCE=$(QUARTER_VIEW_SOURCE) \
	    LBM_VIEW_DIR=$(QUARTER_VIEWS) || exit 1; \
	done

# Build the tree, routes and GDS
# Each target runs the flow's stage, which starts again from the first
# stage whose input changed. grt-quarter stops after global routing, where
# congestion is judged before hours of detailed routing; route-quarter goes
# on through detailed routing and fill cells, and finish-quarter writes the
# final report and the GDS.
.PHONY: cts-quarter grt-quarter route-quarter finish-quarter
QUARTER_LATE_FLOW = $(QUARTER_FLOW) SKIP_REPORT_METRICS=1

cts-quarter:
	$(QUARTER_LATE_FLOW) cts

grt-quarter:
	$(QUARTER_LATE_FLOW) grt

route-quarter:
	$(QUARTER_LATE_FLOW) route

finish-quarter:
	$(QUARTER_LATE_FLOW) finish

# Repair the routed level (ECO)
# route_eco.tcl repairs slew, setup and hold on the routed database with its
# extraction, reroutes what changed and writes the ECO variant's
# 6_1_fill.odb; the flow's final report and GDS steps then run on it.
# Its first round on quarter run 16 met hold but lengthened rerouted nets,
# so views and sign-off still take the base run's 6_final.
# $(1) is the level's flow, $(2) the results it starts from, $(3) its ECO
# results.
define route_eco
	rm -f $(3)/6_0_eco_grt.odb $(3)/6_1_fill.odb $(3)/6_final.odb $(3)/6_final.gds
	$(1) FLOW_VARIANT=$(LBM_ECO_VARIANT) run RUN_SCRIPT=$(ROOT)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  LBM_ECO_SOURCE=$(2)/6_final.odb LBM_ECO_SDC=$(2)/6_final.sdc LBM_ECO_SPEF=$(2)/6_final.spef
	test -f $(3)/6_0_eco_grt.odb
	$(call route_eco_drt,$(1),$(3))
endef

# Route the repaired level
# A detailed route that stops on a pin without access (DRT-1231) runs again
# with that pin's net unrouted, up to three times; each attempt keeps its log.
define route_eco_drt
	for attempt in 1 2 3; do \
	  $(1) FLOW_VARIANT=$(LBM_ECO_VARIANT) run RUN_SCRIPT=$(ROOT)/flow/scripts/route_eco_drt.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_drt_$$attempt; \
	  test -f $(2)/6_1_fill.odb && break; \
	done
	test -f $(2)/6_1_fill.odb
	cp $(2)/6_0_eco_grt.sdc $(2)/6_1_fill.sdc
	cp $(2)/6_0_eco_grt.sdc $(2)/6_final.sdc
	$(1) FLOW_VARIANT=$(LBM_ECO_VARIANT) do-6_report do-gds
	test -f $(2)/6_final.gds
endef

.PHONY: eco-quarter
eco-quarter: $(QUARTER_RESULTS)/6_final.odb
	$(call route_eco,$(QUARTER_LATE_FLOW),$(QUARTER_ECO_SOURCE),$(QUARTER_ECO_RESULTS))

# Route the repaired quarter again from its saved repair
.PHONY: eco-route-quarter
eco-route-quarter:
	rm -f $(QUARTER_ECO_RESULTS)/6_1_fill.odb $(QUARTER_ECO_RESULTS)/6_final.odb $(QUARTER_ECO_RESULTS)/6_final.gds
	$(call route_eco_drt,$(QUARTER_LATE_FLOW),$(QUARTER_ECO_RESULTS))

$(QUARTER_RESULTS)/6_final.odb:
	@echo "The routed quarter is missing: run 'make finish-quarter' first." >&2
	@exit 1

# Tile
.PHONY: synth-tile floorplan-tile place-tile
# Synthesize the tile
# The netlist needs no quarter views; reading it into a database does, and
# that happens at the floorplan.
synth-tile:
	$(TILE_FLOW) $(TILE_RESULTS)/1_2_yosys.v

floorplan-tile: $(QUARTER_VIEWS)/lbm_quarter.lef
	$(TILE_FLOW) floorplan

place-tile: $(QUARTER_VIEWS)/lbm_quarter.lef
	$(TILE_FLOW) place

$(QUARTER_VIEWS)/lbm_quarter.lef:
	@echo "The quarter's views are missing: run 'make place-quarter views-quarter' first." >&2
	@exit 1

# Floorplan and scan checks
.PHONY: check-floorplan-quarter check-floorplan-tile
check-floorplan-quarter:
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py --level quarter --build $(BUILD)

check-floorplan-tile:
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py --level tile --build $(BUILD)

# Build the tile's tree, routes and GDS
# As for the quarter: grt-tile stops after global routing, route-tile goes
# on through detailed routing and fill cells, and finish-tile writes the
# final report and the GDS.
.PHONY: cts-tile grt-tile route-tile finish-tile
TILE_LATE_FLOW = $(TILE_FLOW) SKIP_REPORT_METRICS=1

cts-tile: $(QUARTER_VIEWS)/lbm_quarter.lef
	$(TILE_LATE_FLOW) cts

grt-tile: $(QUARTER_VIEWS)/lbm_quarter.lef
	$(TILE_LATE_FLOW) grt

route-tile: $(QUARTER_VIEWS)/lbm_quarter.lef
	$(TILE_LATE_FLOW) route

finish-tile: $(QUARTER_VIEWS)/lbm_quarter.lef
	$(TILE_LATE_FLOW) finish

.PHONY: eco-tile
eco-tile: $(TILE_RESULTS)/6_final.odb
	$(call route_eco,$(TILE_LATE_FLOW),$(TILE_ECO_SOURCE),$(TILE_ECO_RESULTS))

$(TILE_RESULTS)/6_final.odb:
	@echo "The routed tile is missing: run 'make finish-tile' first." >&2
	@exit 1

# Tests
# The suite the README gives and CI runs.
.PHONY: test
test:
	bash $(ROOT)/scripts/run_tests.sh

# Sign-off
# The sign-off configurations read the layout from build/, so these targets
# take the default BUILD. Each level gets its own output folder, because a
# run empties the folder that it writes.
SIGNOFF_OUT := $(ROOT)/build/signoff
SIGNOFF_JOBS ?= 8
QUARTER_FINAL := $(ROOT)/build/flow_quarter/results/asap7/lbm_quarter/base
TILE_FINAL := $(ROOT)/build/flow_tile/results/asap7/lbm_tile/base
OPENROAD ?= openroad
# Flat timing links both levels' netlists without a technology, which
# OpenROAD's reader needs (ORD-2010), so it runs in OpenSTA.
STA ?= sta

.PHONY: quarter tile signoff signoff-quarter signoff-tile checks-quarter checks-tile flat-timing
quarter: synth-quarter floorplan-quarter place-quarter cts-quarter grt-quarter route-quarter finish-quarter

tile: synth-tile floorplan-tile place-tile cts-tile grt-tile route-tile finish-tile

signoff-quarter:
	signoff run signoff/lbm_quarter.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/lbm_quarter

signoff-tile:
	signoff run signoff/lbm_tile.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/lbm_tile

# Run the project's own checks on a routed level
# Timing figures use the sign-off run's extracted parasitics, so each
# level's checks follow its sign-off run. Every script runs even when one
# before it fails, and the target fails if any did.
MEASURE = MEASURE_DB=$(1)/6_final.odb MEASURE_LEVEL=$(2) $(OPENROAD) -exit -no_init $(ROOT)/scripts/$(3).tcl

# Take a quarter's power for the tile's drop
# The tile's drop gives each quarter the total that the quarter's own drop
# run reports for the same case; with no total the tile's run stops
# unmeasured. $(1) is the mode.
define quarter_power
	quarter_mw=$$(MEASURE_MODE=$(1) $(call MEASURE,$(QUARTER_FINAL),quarter,measure_ir) \
	  | sed -n 's/^NOTE ir_[a-z]*: total \([0-9.]*\) mW, the figure a parent level takes.*/\1/p'); \
	echo "quarter power in mode $(1): $${quarter_mw:-none} mW"; \
	export MEASURE_QUARTER_MW=$$quarter_mw; \

endef

# Take a quarter's idle and full-load power for the tile's idle share
# Both are the quarter's standard cells as its own idle-power run gives
# them; without them the tile's run stops unmeasured.
define quarter_idle_power
	quarter_idle=$$(MEASURE_SPEF_DIR=$(SIGNOFF_OUT)/lbm_quarter/parasitics \
	  $(call MEASURE,$(QUARTER_FINAL),quarter,measure_idle_power) \
	  | sed -n 's/^NOTE idle_power: quarter cells idle \([0-9.]*\) mW, full load \([0-9.]*\) mW.*/\1 \2/p'); \
	echo "quarter idle and full-load power: $${quarter_idle:-none} mW"; \
	export MEASURE_QUARTER_IDLE_MW=$${quarter_idle% *} MEASURE_QUARTER_FULL_MW=$${quarter_idle#* }; \

endef

# The level's own checks; $(1) is the results folder, $(2) the level
define run_checks
	status=0; \
	$(call MEASURE,$(1),$(2),measure_utilization) || status=1; \
	$(call MEASURE,$(1),$(2),measure_slvt) || status=1; \
	MEASURE_AFTER_CTS=1 $(call MEASURE,$(1),$(2),measure_hold_buffers) || status=1; \
	for mode in func shift; do \
	  MEASURE_MODE=$$mode MEASURE_SPEF_DIR=$(SIGNOFF_OUT)/lbm_$(2)/parasitics \
	    $(call MEASURE,$(1),$(2),measure_skew) || status=1; \
	  $(if $(filter tile,$(2)),$(call quarter_power,$$mode)) \
	  MEASURE_MODE=$$mode $(call MEASURE,$(1),$(2),measure_ir) || status=1; \
	done; \
	$(if $(filter tile,$(2)),$(call quarter_idle_power)) \
	MEASURE_SPEF_DIR=$(SIGNOFF_OUT)/lbm_$(2)/parasitics $(call MEASURE,$(1),$(2),measure_idle_power) || status=1; \
	$(PYTHON) scripts/scan_shift_sim.py --level $(2) --results $(1) --stage 6_final \
	  --work $(ROOT)/build/scan_shift/$(2) || status=1; \
	$(if $(filter tile,$(2)),$(PYTHON) scripts/reset_x_sim.py --work $(ROOT)/build/reset_x || status=1;) \
	exit $$status
endef

checks-quarter:
	$(call run_checks,$(QUARTER_FINAL),quarter)

checks-tile:
	$(call run_checks,$(TILE_FINAL),tile)

# Write the tile's scan chain and phase map for test
# The map is committed in handoff/; it reads the tile's stitched chains and
# the quarter's views in build/.
.PHONY: scan-map
scan-map:
	cd $(ROOT) && $(PYTHON) scripts/write_scan_map.py --output handoff/lbm_tile_scan_map.csv

flat-timing:
	status=0; \
	for mode in func shift capture; do \
	  for corner in SS FF; do \
	    MEASURE_MODE=$$mode MEASURE_CORNER=$$corner $(STA) -no_init -exit $(ROOT)/scripts/flat_timing.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# Hand-off views
# Each level's views come from its routed database and the extraction that
# its sign-off run judged, so the level's sign-off runs first. The timing
# models are written one corner a session and checked against the routed
# block; the constraints are written for each mode. Every view lands in
# build/handoff/<level>, and handoff/manifest.csv lists them with their sizes
# and checksums.
HANDOFF := $(ROOT)/build/handoff
HANDOFF_CHECK = MEASURE_LEVEL=$(2) MEASURE_SIGNOFF_OUT=$(SIGNOFF_OUT)/lbm_$(2) MEASURE_HANDOFF_DIR=$(HANDOFF)/lbm_$(2) \
	MEASURE_CHECK_DIR=$(ROOT)/build/handoff_check/lbm_$(2)

define handoff_level
	mkdir -p $(HANDOFF)/lbm_$(2)
	for corner in slow typ fast; do \
	  $(1) run CORNERS=$$corner RUN_SCRIPT=$(ROOT)/flow/scripts/write_handoff.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
	    LBM_HANDOFF_SOURCE=6_final LBM_HANDOFF_DIR=$(HANDOFF)/lbm_$(2) \
	    LBM_HANDOFF_SPEF_DIR=$(SIGNOFF_OUT)/lbm_$(2)/parasitics || exit 1; \
	done
	status=0; \
	for mode in func shift capture; do \
	  $(HANDOFF_CHECK) MEASURE_MODE=$$mode $(STA) -no_init -exit $(ROOT)/scripts/write_handoff_sdc.tcl || status=1; \
	done; \
	for corner in SS TT FF; do \
	  $(HANDOFF_CHECK) MEASURE_CORNER=$$corner MEASURE_SIDE=block $(STA) -no_init -exit $(ROOT)/scripts/check_handoff_model.tcl && \
	  $(HANDOFF_CHECK) MEASURE_CORNER=$$corner MEASURE_SIDE=model $(STA) -no_init -exit $(ROOT)/scripts/check_handoff_model.tcl || status=1; \
	done; \
	exit $$status
endef

.PHONY: handoff handoff-quarter handoff-tile handoff-manifest
handoff: handoff-quarter handoff-tile scan-map handoff-manifest

handoff-quarter:
	$(call handoff_level,$(QUARTER_FLOW) LBM_HANDOFF_MODELS=$(QUARTER_VIEWS),quarter)

handoff-tile:
	$(call handoff_level,$(TILE_FLOW),tile)

handoff-manifest:
	cd $(ROOT) && $(PYTHON) scripts/write_manifest.py --views $(HANDOFF) --output handoff/manifest.csv

# Rebuild and sign off every level
# This takes hours and runs outside CI.
signoff:
	$(MAKE) --no-print-directory rtl-snapshot
	$(MAKE) --no-print-directory LBM_RTL=$(ROOT)/build/rtl_snapshot quarter
	$(MAKE) --no-print-directory LBM_RTL=$(ROOT)/build/rtl_snapshot views-quarter
	$(MAKE) --no-print-directory LBM_RTL=$(ROOT)/build/rtl_snapshot tile
	$(MAKE) --no-print-directory scan-map
	status=0; \
	$(MAKE) --no-print-directory signoff-quarter || status=1; \
	$(MAKE) --no-print-directory checks-quarter || status=1; \
	$(MAKE) --no-print-directory signoff-tile || status=1; \
	$(MAKE) --no-print-directory checks-tile || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status
