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
include flow/checks/checks.mk

.PHONY: nr_tile-gate place cases model-check bench early early-tile early-engine floorplan-check ci signoff clean

place: nr_tile-place nr_engine-place

# Bench vectors

cases:
	$(PYTHON) model/make_cases.py

model-check:
	$(PYTHON) model/filter.py

# Sign-off

# The mutants repeat every bench run many times, so they get cores of their own
BENCH_CORES ?= 6

bench:
	signoff run signoff/nr_engine.toml --only lock,design,bench,mutants,coverage -j $(BENCH_CORES) \
		--out build/signoff/bench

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
# The machine is free by then. The top's DRC is most of its run: it read two windows at a
# time with -j 6 in run 8, which would have taken about 4.5 hours in all.
SIGNOFF_CORES ?= 12
NR_TILE_FINAL   = $(NR_TILE_RESULTS)/6_final.odb
NR_ENGINE_FINAL = $(NR_ENGINE_RESULTS)/6_final.odb

.PHONY: signoff-tile signoff-engine gate-scan gate-reset pin-alignment pictures signoff-checks handoff

signoff:
	$(MAKE) nr_tile-final
	$(MAKE) nr_engine-final
	$(MAKE) -k signoff-tile signoff-engine signoff-checks handoff pictures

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

# Hand-off views of both levels: GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC. The
# tile's LEF and Liberty are those the top was built with; the top's are written the same way,
# one corner a session, from an SDC without set_driving_cell.
HANDOFF := build/handoff
NR_ENGINE_HANDOFF_WORK := build/nr_engine_views
NR_ENGINE_HANDOFF_OUT  := $(NR_ENGINE_HANDOFF_WORK)/results/asap7/nr_engine/base

handoff: nr_engine-final
	mkdir -p $(HANDOFF)/nr_tile $(HANDOFF)/nr_engine $(NR_ENGINE_HANDOFF_OUT)
	cp $(NR_TILE_RESULTS)/6_final.gds $(NR_TILE_RESULTS)/6_final.v $(NR_TILE_RESULTS)/6_final.spef \
		$(NR_TILE_RESULTS)/6_final.sdc $(NR_ENGINE_VIEWS)/nr_tile.lef \
		$(NR_ENGINE_VIEWS)/nr_tile_slow.lib $(NR_ENGINE_VIEWS)/nr_tile_fast.lib $(HANDOFF)/nr_tile/
	cp flow/nr_tile/pin_order.tcl $(HANDOFF)/nr_tile/
	cp $(NR_ENGINE_RESULTS)/6_final.odb $(NR_ENGINE_RESULTS)/6_final.spef $(NR_ENGINE_HANDOFF_OUT)/
	grep -v '^set_driving_cell' $(NR_ENGINE_RESULTS)/6_final.sdc > $(NR_ENGINE_HANDOFF_OUT)/6_final.sdc
	for corner in slow fast; do \
		$(NR_ENGINE_ORFS_BASE) WORK_HOME=$(NR_ENGINE_HANDOFF_WORK) NR_TILE_VIEWS=$(abspath $(NR_ENGINE_VIEWS)) CORNERS=$$corner \
			ABSTRACT_SOURCE=6_final do-generate_abstract || exit 1; \
		cp $(NR_ENGINE_HANDOFF_OUT)/nr_engine_$$corner.lib $(HANDOFF)/nr_engine/ || exit 1; \
	done
	cp $(NR_ENGINE_HANDOFF_OUT)/nr_engine.lef $(NR_ENGINE_RESULTS)/6_final.gds $(NR_ENGINE_RESULTS)/6_final.v \
		$(NR_ENGINE_RESULTS)/6_final.spef $(NR_ENGINE_RESULTS)/6_final.sdc $(HANDOFF)/nr_engine/

# Layout pictures of both routed levels, shrunk for runs/
pictures:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(NR_TILE_FINAL) PICTURE_PNG=build/nr_tile/nr_tile_final.png \
		openroad -exit -no_init flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(NR_ENGINE_FINAL) PICTURE_PNG=build/nr_engine/nr_engine_final.png \
		openroad -exit -no_init flow/picture.tcl

clean:
	rm -rf build/nr_tile build/nr_engine build/signoff
