# Flat and cross-level checks of the engine
#
#   make -f flow/checks/checks.mk checks-estimate checks-timing checks-clock checks-cells checks-ir
#   make -f flow/checks/checks.mk checks-views

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

CHECKS_WORK    ?= build/checks
CHECKS_FLOW    := flow/checks
CHECKS_TIMEOUT ?= 3600
CHECKS_THREADS ?= 4

# The top's signed database is the ECO stage's result; the stages before it are the flow's.
CHECKS_TOP_RESULTS  := build/nr_engine/results/asap7/nr_engine/eco
export CHECK_TOP_VARIANT = $(notdir $(CHECKS_TOP_RESULTS))
CHECKS_TOP_STAGES   := build/nr_engine/results/asap7/nr_engine/base
CHECKS_TILE_RESULTS := build/nr_tile/results/asap7/nr_tile/base

# The latest database of each level, unless given
CHECKS_TOP_ODB  ?= $(firstword $(wildcard $(CHECKS_TOP_RESULTS)/6_final.odb \
	$(addprefix $(CHECKS_TOP_STAGES)/,5_1_grt.odb 4_cts.odb 3_place.odb)))
CHECKS_TILE_ODB ?= $(firstword $(wildcard $(addprefix $(CHECKS_TILE_RESULTS)/,6_final.odb 5_1_grt.odb 4_cts.odb)) build/nr_tile/nr_tile_placed.odb)

# Before clock tree synthesis, CHECKS_CLOCKS=ideal
CHECKS_CLOCKS ?= propagated
export CHECK_CLOCKS = $(CHECKS_CLOCKS)

# The top is fed at its bump array (flow/nr_engine/bumps.py, 40 um a rail). A tile is fed
# where the top's M7 straps cross its M6 supply pins, every 10.8 um along each of its M6
# straps, and those come every 5.4 um on each rail.
CHECKS_BUMP_PITCH ?= 40
CHECKS_TILE_FEED_PITCH ?= 10.8 5.4

# A log for each run, whose last lines are shown, and the run's own exit status
checks_run = mkdir -p $(CHECKS_WORK)/logs; \
	status=0; ( $(2) ) > $(CHECKS_WORK)/logs/$(1).log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|note)' $(CHECKS_WORK)/logs/$(1).log; \
	echo "$(1): exit $$status, log $(CHECKS_WORK)/logs/$(1).log"; exit $$status

.PHONY: checks checks-estimate checks-timing checks-clock checks-cells checks-ir checks-views

checks: checks-cells checks-timing checks-clock checks-ir checks-views

# Netlists and estimated SPEF of both levels, before the final extraction
checks-estimate:
	$(call checks_run,estimate_top,CHECK_ODB=$(CHECKS_TOP_ODB) CHECK_SDC=flow/nr_engine/constraints.sdc \
		CHECK_ESTIMATE=$(if $(filter %5_1_grt.odb,$(CHECKS_TOP_ODB)),global_routing,placement) \
		CHECK_OUT=$(CHECKS_WORK)/placed timeout $(CHECKS_TIMEOUT) \
		openroad -exit -no_init $(CHECKS_FLOW)/write_parasitics.tcl)
	$(call checks_run,estimate_tile,CHECK_ODB=$(CHECKS_TILE_ODB) CHECK_SDC=flow/nr_tile/constraints.sdc \
		CHECK_ESTIMATE=$(if $(filter %5_1_grt.odb,$(CHECKS_TILE_ODB)),global_routing,placement) \
		CHECK_OUT=$(CHECKS_WORK)/placed timeout $(CHECKS_TIMEOUT) \
		openroad -exit -no_init $(CHECKS_FLOW)/write_parasitics.tcl)

# One session for each corner and mode; setup at slow, hold at both
checks-timing: checks-timing-slow-func checks-timing-slow-shift checks-timing-fast-func checks-timing-fast-shift

checks-timing-%:
	$(call checks_run,timing_$*,CHECK_CORNER=$(word 1,$(subst -, ,$*)) CHECK_MODE=$(word 2,$(subst -, ,$*)) \
		CHECK_DIR=$(CHECKS_WORK) timeout $(CHECKS_TIMEOUT) \
		sta -no_init -exit -threads $(CHECKS_THREADS) $(CHECKS_FLOW)/flat_timing.tcl)

checks-clock: checks-clock-slow checks-clock-fast

checks-clock-%:
	$(call checks_run,clock_$*,CHECK_CORNER=$* CHECK_MODE=func CHECK_DIR=$(CHECKS_WORK) \
		timeout $(CHECKS_TIMEOUT) sta -no_init -exit -threads $(CHECKS_THREADS) $(CHECKS_FLOW)/clock_skew.tcl)

checks-cells:
	$(call checks_run,cells,timeout $(CHECKS_TIMEOUT) \
		python3 $(CHECKS_FLOW)/cell_mix.py $(CHECKS_TOP_ODB) $(CHECKS_TILE_ODB))

# The bench's workload gives each level's activity on its own netlist, and the tile runs
# first, since the top adds the tile's drop and takes its power.
CHECKS_IR_WORK := $(CHECKS_WORK)/ir
CHECKS_TILE_SPEF ?= $(if $(filter %6_final.odb,$(CHECKS_TILE_ODB)),$(wildcard $(CHECKS_TILE_RESULTS)/6_final.spef))
CHECKS_TOP_SPEF ?= $(if $(filter %6_final.odb,$(CHECKS_TOP_ODB)),$(wildcard $(CHECKS_TOP_RESULTS)/6_final.spef))

.PHONY: checks-ir-tile checks-ir-top

checks-ir: checks-ir-tile checks-ir-top

checks-ir-tile:
	$(call checks_run,activity_tile,timeout $(CHECKS_TIMEOUT) python3 $(CHECKS_FLOW)/ir_activity.py \
		nr_tile $(CHECKS_TILE_ODB) --saif $(CHECKS_IR_WORK)/nr_tile.saif --work $(CHECKS_IR_WORK)/activity \
		--threads $(CHECKS_THREADS) --timeout $(CHECKS_TIMEOUT))
	$(call checks_run,ir_tile,CHECK_ODB=$(CHECKS_TILE_ODB) CHECK_SPEF=$(CHECKS_TILE_SPEF) \
		CHECK_ACTIVITY=$(CHECKS_IR_WORK)/nr_tile.saif CHECK_BUMP_PITCH="$(CHECKS_TILE_FEED_PITCH)" \
		CHECK_OUT=$(CHECKS_IR_WORK) timeout $(CHECKS_TIMEOUT) \
		openroad -exit -no_init -threads $(CHECKS_THREADS) $(CHECKS_FLOW)/ir_drop.tcl)

checks-ir-top:
	$(call checks_run,activity_top,timeout $(CHECKS_TIMEOUT) python3 $(CHECKS_FLOW)/ir_activity.py \
		nr_engine $(CHECKS_TOP_ODB) --saif $(CHECKS_IR_WORK)/nr_engine.saif --work $(CHECKS_IR_WORK)/activity \
		--threads $(CHECKS_THREADS) --timeout $(CHECKS_TIMEOUT))
	$(call checks_run,ir_top,CHECK_ODB=$(CHECKS_TOP_ODB) CHECK_SPEF=$(CHECKS_TOP_SPEF) \
		CHECK_ACTIVITY=$(CHECKS_IR_WORK)/nr_engine.saif CHECK_BUMP_PITCH="$(CHECKS_BUMP_PITCH)" \
		CHECK_OUT=$(CHECKS_IR_WORK) timeout $(CHECKS_TIMEOUT) \
		openroad -exit -no_init -threads $(CHECKS_THREADS) $(CHECKS_FLOW)/ir_drop.tcl)

# Hand-off views of each level against its routed database and netlist
CHECKS_VIEWS_WORK ?= build/checks_views
CHECKS_HANDOFF    ?= build/handoff
CHECKS_TILE_VIEWS ?= views
CHECKS_RAM_LIB    := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

.PHONY: checks-views-tile checks-views-engine

checks-views: checks-views-tile checks-views-engine
checks-views-tile: checks-views-tile-lef checks-views-tile-slow checks-views-tile-fast
checks-views-engine: checks-views-engine-lef checks-views-engine-slow checks-views-engine-fast

checks-views%: CHECKS_WORK = $(CHECKS_VIEWS_WORK)

checks-views-tile-lef:
	$(call checks_run,lef_tile,timeout $(CHECKS_TIMEOUT) python3 $(CHECKS_FLOW)/views_lef.py \
		$(CHECKS_HANDOFF)/nr_tile/nr_tile.lef $(CHECKS_TILE_RESULTS)/6_final.odb --supply-layer M6 \
		--pin-order $(CHECKS_HANDOFF)/nr_tile/pin_order.tcl)

checks-views-tile-%:
	$(call checks_run,liberty_tile_$*,python3 $(CHECKS_FLOW)/views_liberty.py nr_tile $* \
		$(CHECKS_HANDOFF)/nr_tile/nr_tile_$*.lib $(CHECKS_TILE_RESULTS)/6_final.v $(CHECKS_TILE_RESULTS)/6_final.spef \
		--work $(CHECKS_WORK)/liberty --threads $(CHECKS_THREADS) --timeout $(CHECKS_TIMEOUT))

checks-views-engine-lef:
	$(call checks_run,lef_engine,timeout $(CHECKS_TIMEOUT) python3 $(CHECKS_FLOW)/views_lef.py \
		$(CHECKS_HANDOFF)/nr_engine/nr_engine.lef $(CHECKS_TOP_RESULTS)/6_final.odb --supply-layer M9)

# The top is timed with the tile's Liberty view and the RAM's typical-only view, so every
# figure through either is an estimate.
checks-views-engine-%:
	$(call checks_run,liberty_engine_$*,python3 $(CHECKS_FLOW)/views_liberty.py nr_engine $* \
		$(CHECKS_HANDOFF)/nr_engine/nr_engine_$*.lib $(CHECKS_TOP_RESULTS)/6_final.v $(CHECKS_TOP_RESULTS)/6_final.spef \
		--macro-lib $(CHECKS_TILE_VIEWS)/nr_tile_$*.lib --macro-lib $(CHECKS_RAM_LIB) \
		--estimate-cell nr_tile --estimate-cell fakeram_256x128 \
		--work $(CHECKS_WORK)/liberty --threads $(CHECKS_THREADS) --timeout $(CHECKS_TIMEOUT))
