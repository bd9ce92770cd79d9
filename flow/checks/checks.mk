# Flat and cross-level checks of the engine
#
#   make -f flow/checks/checks.mk checks-estimate checks-timing checks-clock checks-cells checks-ir

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

CHECKS_WORK    ?= build/checks
CHECKS_FLOW    := flow/checks
CHECKS_TIMEOUT ?= 3600
CHECKS_THREADS ?= 4

CHECKS_TOP_RESULTS  := build/nr_engine/results/asap7/nr_engine/base
CHECKS_TILE_RESULTS := build/nr_tile/results/asap7/nr_tile/base

# The latest database of each level, unless given
CHECKS_TOP_ODB  ?= $(firstword $(wildcard $(addprefix $(CHECKS_TOP_RESULTS)/,6_final.odb 5_1_grt.odb 4_cts.odb 3_place.odb)))
CHECKS_TILE_ODB ?= $(firstword $(wildcard $(addprefix $(CHECKS_TILE_RESULTS)/,6_final.odb 5_1_grt.odb 4_cts.odb)) build/nr_tile/nr_tile_placed.odb)

# Before clock tree synthesis, CHECKS_CLOCKS=ideal
CHECKS_CLOCKS ?= propagated
export CHECK_CLOCKS = $(CHECKS_CLOCKS)

# The top is fed at its bump array (flow/nr_engine/bumps.py, 40 um a rail); a tile is fed
# where the top's M7 straps cross its M6 supply pins, every 10.8 um.
CHECKS_BUMP_PITCH ?= 40
CHECKS_TILE_FEED_PITCH ?= 10.8

# A log for each run, whose last lines are shown, and the run's own exit status
checks_run = mkdir -p $(CHECKS_WORK)/logs; \
	status=0; ( $(2) ) > $(CHECKS_WORK)/logs/$(1).log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|note)' $(CHECKS_WORK)/logs/$(1).log; \
	echo "$(1): exit $$status, log $(CHECKS_WORK)/logs/$(1).log"; exit $$status

.PHONY: checks checks-estimate checks-timing checks-clock checks-cells checks-ir

checks: checks-cells checks-timing checks-clock checks-ir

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

# The tile first, since the top adds the tile's drop and takes its power
checks-ir:
	$(call checks_run,ir_tile,CHECK_ODB=$(CHECKS_TILE_ODB) CHECK_BUMP_PITCH=$(CHECKS_TILE_FEED_PITCH) \
		CHECK_OUT=$(CHECKS_WORK)/ir timeout $(CHECKS_TIMEOUT) \
		openroad -exit -no_init -threads $(CHECKS_THREADS) $(CHECKS_FLOW)/ir_drop.tcl)
	$(call checks_run,ir_top,CHECK_ODB=$(CHECKS_TOP_ODB) CHECK_BUMP_PITCH=$(CHECKS_BUMP_PITCH) \
		CHECK_OUT=$(CHECKS_WORK)/ir timeout $(CHECKS_TIMEOUT) \
		openroad -exit -no_init -threads $(CHECKS_THREADS) $(CHECKS_FLOW)/ir_drop.tcl)
