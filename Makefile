# Floydada-NR: vectors, both levels through the flow, and sign-off

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PYTHON ?= python3

.DEFAULT_GOAL := place

# Cells barred at both levels

# The platform bars every xp cell, the HB delay cells among them. From the clock tree on we
# free those four, so that one delay cell serves a scan link where two buffers would.
ASAP7_XP_CELLS := $(sort $(shell sed -n 's/^MACRO \([A-Za-z0-9]*xp[0-9]*\)_ASAP7_75t_R$$/\1/p' \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef))
ASAP7_DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*
ASAP7_DONT_USE_HOLD := *x1p*_ASAP7* DFFHQx4_ASAP7_75t_* \
	$(addsuffix _ASAP7*,$(filter-out HB%,$(ASAP7_XP_CELLS)))

include flow/nr_tile.mk
include flow/nr_engine.mk

.PHONY: nr_tile-gate place cases model-check bench early early-tile early-engine floorplan-check ci signoff clean

place: nr_tile-place nr_engine-place

# Bench vectors

cases:
	$(PYTHON) model/make_cases.py

model-check:
	$(PYTHON) model/filter.py

# Sign-off

bench:
	signoff run signoff/nr_engine.toml --only lock,design,bench,mutants,coverage --out build/signoff/bench

early: early-tile early-engine

early-tile: nr_tile-place
	signoff run signoff/nr_tile.toml --early $(NR_TILE_WORK)/nr_tile_placed.odb

early-engine: nr_engine-synth
	signoff run signoff/nr_engine.toml --early $(NR_ENGINE_RESULTS)/1_2_yosys.v

# Placed-database gate: constraints that match nothing, unconstrained endpoints,
# illegal placement and unconnected supplies.
ASAP7_SLOW_LIBS = $(sort $(filter-out %SRAM%,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*)))

nr_tile-gate: nr_tile-place
	PLACED_ODB=$(NR_TILE_WORK)/nr_tile_placed.odb PLACED_SDC=flow/nr_tile/constraints.sdc \
		PLATFORM_LIBS="$(ASAP7_SLOW_LIBS)" openroad -exit -no_init flow/check_placed.tcl

floorplan-check: nr_tile-place
	$(PYTHON) flow/check_floorplan.py $(NR_TILE_WORK)/nr_tile_placed.odb $(NR_TILE_FLOW)

ci:
	bash .ci/run

# Full sign-off from a clean checkout: both levels to GDS, the sign-off command on each, and
# our own gate-level, flat and cross-level checks. Every step runs, and the target fails if
# any did. It takes hours and runs outside CI.
SIGNOFF_CORES ?= 6
NR_TILE_FINAL   = $(NR_TILE_RESULTS)/6_final.odb
NR_ENGINE_FINAL = $(NR_ENGINE_RESULTS)/6_final.odb

.PHONY: signoff-tile signoff-engine gate-scan gate-reset pin-alignment pictures signoff-checks

signoff:
	$(MAKE) nr_tile-final
	$(MAKE) nr_engine-final
	$(MAKE) -k signoff-tile signoff-engine signoff-checks pictures

signoff-tile:
	signoff run signoff/nr_tile.toml -j $(SIGNOFF_CORES) --record

signoff-engine:
	signoff run signoff/nr_engine.toml -j $(SIGNOFF_CORES) --record

signoff-checks: gate-scan gate-reset pin-alignment checks

gate-scan:
	$(PYTHON) tests/gate/scan_shift.py $(NR_TILE_FINAL) $(NR_ENGINE_FINAL) --work build/gate/scan

gate-reset:
	$(PYTHON) tests/gate/reset_xcheck.py $(NR_TILE_FINAL) $(NR_ENGINE_FINAL) --work build/gate/reset

pin-alignment:
	$(PYTHON) flow/check_floorplan.py --routed $(NR_TILE_FINAL) $(NR_TILE_FLOW)

# Layout pictures of both routed levels, shrunk for runs/
pictures:
	PICTURE_ODB=$(NR_TILE_FINAL) PICTURE_PNG=build/nr_tile/nr_tile_final.png \
		openroad -exit -no_init flow/picture.tcl
	PICTURE_ODB=$(NR_ENGINE_FINAL) PICTURE_PNG=build/nr_engine/nr_engine_final.png \
		openroad -exit -no_init flow/picture.tcl

clean:
	rm -rf build/nr_tile build/nr_engine build/signoff
