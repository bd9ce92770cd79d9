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

# Full sign-off from a clean checkout: both levels to GDS, the top built against the tile's
# committed views while the tile is built beside it, then repaired by the ECO stage on its
# routed database; their hand-off views, the sign-off command on each, and our own
# gate-level, flat and cross-level checks. The views come first because sign-off compares
# them with the committed ones, and the tile's sign-off comes before the top's, whose levels
# group reads it. Every step runs, and the target fails if any did. It takes hours and runs
# outside CI.
# The machine is free by then. The top's DRC is most of its run: it read two windows at a
# time with -j 6 in run 8, which would have taken about 4.5 hours in all.
SIGNOFF_CORES ?= 12
NR_TILE_FINAL   = $(NR_TILE_RESULTS)/6_final.odb
NR_ENGINE_FINAL = $(NR_ENGINE_SIGNED)/6_final.odb

.PHONY: signoff-tile signoff-engine gate-scan gate-reset pin-alignment pictures signoff-checks handoff

signoff:
	$(MAKE) -j2 nr_tile-final nr_engine-eco-final
	$(MAKE) -k handoff signoff-tile signoff-engine signoff-checks pictures

signoff-tile:
	signoff run signoff/nr_tile.toml -j $(SIGNOFF_CORES) --record

signoff-engine:
	signoff run signoff/nr_engine.toml -j $(SIGNOFF_CORES) --record

signoff-checks: gate-scan gate-reset gate-bench pin-alignment checks

gate-scan:
	$(PYTHON) tests/gate/scan_shift.py $(NR_TILE_FINAL) $(NR_ENGINE_FINAL) --work build/gate/scan

gate-reset:
	$(PYTHON) tests/gate/reset_xcheck.py $(NR_TILE_FINAL) $(NR_ENGINE_FINAL) --work build/gate/reset

# The bench's reset runs and the workload on the final netlists, with their figures held to
# RTL's. gate-bench-tile runs the tile's level alone, while the top has no final netlist.
.PHONY: gate-bench gate-bench-tile

gate-bench:
	$(PYTHON) tests/gate/netlist_bench.py $(NR_TILE_FINAL) $(NR_ENGINE_FINAL) --work build/gate/bench

gate-bench-tile:
	$(PYTHON) tests/gate/netlist_bench.py $(NR_TILE_FINAL) --work build/gate/bench_tile

pin-alignment:
	$(PYTHON) flow/check_floorplan.py --routed $(NR_TILE_FINAL) $(NR_TILE_FLOW)

# Hand-off views of both levels in build/handoff/LEVEL/: GDS, netlist, LEF, Liberty and SPEF
# at SS and FF, and the SDC of each mode. The tile's LEF, Liberty (SS, TT, FF) and clock
# latency are written from its routed database (nr_engine-views); make views copies them into
# views/, which the top is built against. The top's are written the same way, one corner a session,
# from an SDC without set_driving_cell, in a work folder of our own. ASAP7 has one set of
# extraction rules, so the SS and FF SPEF of a level are the same extraction.
HANDOFF        := build/handoff
HANDOFF_TILE   := $(HANDOFF)/nr_tile
HANDOFF_ENGINE := $(HANDOFF)/nr_engine
HANDOFF_WORK   := $(HANDOFF)/work
HANDOFF_ABSTRACT := $(HANDOFF_WORK)/results/asap7/nr_engine/base
HANDOFF_RAM_LIB  := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# First line of each LEF and Liberty view
handoff_note = Generated by make handoff from the routed $(1); make views copies it into views/.
handoff_liberty = printf '/* %s */\n' '$(call handoff_note,$(1))$(2)' | cat - $(3) > $(4)
HANDOFF_ENGINE_ESTIMATE := Port figures that pass through a tile or a RAM rest on the Liberty \
	view of the tile or the typical-only view of the RAM and are estimates.

# SDC of each mode from the level's constraints, read as sign-off reads them
handoff_sdc = for mode in func shift; do \
	HANDOFF_ODB=$(1)/6_final.odb HANDOFF_SPEF=$(1)/6_final.spef HANDOFF_SDC=$(2) HANDOFF_MODE=$$mode \
	HANDOFF_OUT=$(3)_$$mode.sdc $(4) openroad -exit -no_init -threads 4 flow/handoff_sdc.tcl || exit 1; done

.PHONY: handoff-tile handoff-engine views views-tile views-engine

handoff: handoff-tile handoff-engine

# The tile's views must be newer than its routed database, not those of a placed one. The
# flow merges a GDS again on every call of its finish target, since the merge depends on a
# phony check, and the new file differs in its date fields alone. The top's chain calls the
# tile's target too, and make runs a phony target once, so the copy waits for it here.
handoff-tile: nr_engine-views nr_tile-final
	test $(NR_ENGINE_VIEWS)/nr_tile.lef -nt $(NR_TILE_FINAL)
	mkdir -p $(HANDOFF_TILE)
	cp $(NR_TILE_RESULTS)/6_final.gds $(HANDOFF_TILE)/nr_tile.gds
	cp $(NR_TILE_RESULTS)/6_final.v $(HANDOFF_TILE)/nr_tile.v
	cp $(NR_TILE_RESULTS)/6_final.spef $(HANDOFF_TILE)/nr_tile_slow.spef
	cp $(NR_TILE_RESULTS)/6_final.spef $(HANDOFF_TILE)/nr_tile_fast.spef
	$(PYTHON) flow/handoff_lef.py $(NR_ENGINE_VIEWS)/nr_tile.lef $(NR_TILE_FINAL) $(HANDOFF_TILE)/nr_tile.lef \
		--supply-layer M6 --obstruct M1 M2 M3 M4 M5 M6 --header "$(call handoff_note,nr_tile)"
	for corner in slow typical fast; do \
		$(call handoff_liberty,nr_tile,,$(NR_ENGINE_VIEWS)/nr_tile_$$corner.lib,$(HANDOFF_TILE)/nr_tile_$$corner.lib) \
			|| exit 1; done
	printf '# %s\n' '$(call handoff_note,nr_tile)' | cat - $(NR_ENGINE_VIEWS)/nr_tile_clock.tcl > $(HANDOFF_TILE)/nr_tile_clock.tcl
	$(call handoff_sdc,$(NR_TILE_RESULTS),flow/nr_tile/constraints.sdc,$(HANDOFF_TILE)/nr_tile)
	$(PYTHON) flow/nr_tile/pin_order.py $(HANDOFF_TILE)/pin_order.tcl
	cmp $(HANDOFF_TILE)/pin_order.tcl flow/nr_tile/pin_order.tcl

handoff-engine: nr_engine-eco-final
	mkdir -p $(HANDOFF_ENGINE) $(HANDOFF_ABSTRACT)
	cp $(NR_ENGINE_SIGNED)/6_final.odb $(NR_ENGINE_SIGNED)/6_final.spef $(HANDOFF_ABSTRACT)/
	grep -v '^set_driving_cell' $(NR_ENGINE_SIGNED)/6_final.sdc > $(HANDOFF_ABSTRACT)/6_final.sdc
	for corner in slow fast; do \
		$(NR_ENGINE_ORFS_BASE) WORK_HOME=$(HANDOFF_WORK) NUM_CORES=4 \
			CORNERS=$$corner ABSTRACT_SOURCE=6_final do-generate_abstract || exit 1; \
		$(call handoff_liberty,nr_engine, $(HANDOFF_ENGINE_ESTIMATE),$(HANDOFF_ABSTRACT)/nr_engine_$$corner.lib,\
			$(HANDOFF_ENGINE)/nr_engine_$$corner.lib) || exit 1; done
	$(PYTHON) flow/handoff_lef.py $(HANDOFF_ABSTRACT)/nr_engine.lef $(NR_ENGINE_FINAL) $(HANDOFF_ENGINE)/nr_engine.lef \
		--supply-layer M9 --obstruct M1 M2 M3 M4 M5 M6 M7 M8 M9 --header "$(call handoff_note,nr_engine)"
	cp $(NR_ENGINE_SIGNED)/6_final.gds $(HANDOFF_ENGINE)/nr_engine.gds
	cp $(NR_ENGINE_SIGNED)/6_final.v $(HANDOFF_ENGINE)/nr_engine.v
	cp $(NR_ENGINE_SIGNED)/6_final.spef $(HANDOFF_ENGINE)/nr_engine_slow.spef
	cp $(NR_ENGINE_SIGNED)/6_final.spef $(HANDOFF_ENGINE)/nr_engine_fast.spef
	$(call handoff_sdc,$(NR_ENGINE_SIGNED),flow/nr_engine/constraints.sdc,$(HANDOFF_ENGINE)/nr_engine,\
		HANDOFF_SLOW_MACROS="$(NR_ENGINE_TILE_VIEWS)/nr_tile_slow.lib $(HANDOFF_RAM_LIB)" \
		HANDOFF_FAST_MACROS="$(NR_ENGINE_TILE_VIEWS)/nr_tile_fast.lib $(HANDOFF_RAM_LIB)")

# Committed copies of the LEF and Liberty views, which sign-off compares with the build, and
# which the top is built against. A view that has not changed keeps its date, so that the
# top's stages are not redone.
views: views-tile views-engine

views-tile views-engine: views-%:
	mkdir -p views
	level=$(if $(filter tile,$*),nr_tile,nr_engine); \
	for view in .lef _slow.lib _fast.lib $(if $(filter tile,$*),_typical.lib _clock.tcl); do \
		cmp -s $(HANDOFF)/$$level/$$level$$view views/$$level$$view || \
		cp $(HANDOFF)/$$level/$$level$$view views/ || exit 1; done

# Layout pictures of both routed levels, shrunk for runs/
pictures:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(NR_TILE_FINAL) PICTURE_PNG=build/nr_tile/nr_tile_final.png \
		openroad -exit -no_init flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(NR_ENGINE_FINAL) PICTURE_PNG=build/nr_engine/nr_engine_final.png \
		openroad -exit -no_init flow/picture.tcl

clean:
	rm -rf build/nr_tile build/nr_engine build/signoff
