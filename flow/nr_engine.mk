# nr_engine through OpenROAD-flow-scripts, one target a stage
#
#   make nr_engine-synth nr_engine-floorplan nr_engine-place nr_engine-cts nr_engine-groute nr_engine-route
#   make nr_engine-eco nr_engine-eco-final nr_engine-final nr_engine-views

NR_ENGINE_WORK    := build/nr_engine
NR_ENGINE_RESULTS := $(NR_ENGINE_WORK)/results/asap7/nr_engine/base
NR_ENGINE_REPORTS := $(NR_ENGINE_WORK)/reports/asap7/nr_engine/base
NR_ENGINE_FLOW    := flow/nr_engine

# The platform overwrites DONT_USE_CELLS in its config.mk, so it goes on the command line.
# Without DFFHQx4, Yosys maps flops to DFFHQN, which has a scan twin. The flow's steps run
# one at a time (-j1), as in flow/nr_tile.mk.
NR_ENGINE_ORFS_BASE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(NR_ENGINE_FLOW)/config.mk) \
	WORK_HOME=$(NR_ENGINE_WORK) \
	NUM_CORES=8

NR_ENGINE_ORFS      = $(NR_ENGINE_ORFS_BASE) DONT_USE_CELLS='$(ASAP7_DONT_USE)'
NR_ENGINE_ORFS_HOLD = $(NR_ENGINE_ORFS_BASE) DONT_USE_CELLS='$(ASAP7_DONT_USE_HOLD)'

# Tile views

# The top is built against the tile's released views in views/ (LEF, Liberty at SS, TT and
# FF, and nr_tile_clock.tcl, the tile's own clock latency for the top's tree), so that the
# top's build does not wait for the tile's. make handoff writes them again from the routed
# tile, and sign-off's rebuilt check on the tile holds the committed ones to them.
NR_ENGINE_TILE_VIEWS := views
NR_ENGINE_TILE_VIEW_FILES ?= nr_tile.lef nr_tile_slow.lib nr_tile_fast.lib nr_tile_typical.lib nr_tile_clock.tcl

# The tile's views written from its routed database, in a work folder of our own, for
# make handoff. Each corner gets a session of its own, since with several loaded every view
# takes the slow clock-to-output, and the SDC loses set_driving_cell, which the timing model
# would count into every arc.
NR_TILE_VIEW_STAGE ?= 6_final
NR_TILE_VIEW_TARGET = $(if $(filter 3_place,$(NR_TILE_VIEW_STAGE)),nr_tile-place,nr_tile-final)

NR_ENGINE_TILE_RESULTS := build/nr_tile/results/asap7/nr_tile/base
NR_ENGINE_VIEWS_WORK   := $(NR_ENGINE_WORK)/views_work
NR_ENGINE_VIEWS_OUT    := $(NR_ENGINE_VIEWS_WORK)/results/asap7/nr_tile/base
NR_ENGINE_VIEWS        := $(NR_ENGINE_WORK)/views
NR_ENGINE_VIEW_ODB     := $(NR_ENGINE_TILE_RESULTS)/$(NR_TILE_VIEW_STAGE).odb

NR_ENGINE_VIEWS_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/nr_tile/config.mk) \
	WORK_HOME=$(NR_ENGINE_VIEWS_WORK) \
	NUM_CORES=4 \
	ABSTRACT_SOURCE=$(NR_TILE_VIEW_STAGE) \
	NR_TILE_CLOCK_FILE=$(abspath $(NR_ENGINE_VIEWS))/nr_tile_clock.tcl

.PHONY: nr_engine-views nr_engine-synth nr_engine-floorplan nr_engine-place nr_engine-cts
.PHONY: nr_engine-groute nr_engine-route nr_engine-eco nr_engine-final

nr_engine-views: $(NR_ENGINE_VIEWS)/nr_tile.lef

$(NR_ENGINE_VIEWS)/nr_tile.lef: $(wildcard $(NR_ENGINE_VIEW_ODB))
	test -f $(NR_ENGINE_VIEW_ODB) || $(MAKE) $(NR_TILE_VIEW_TARGET)
	mkdir -p $(NR_ENGINE_VIEWS_OUT) $(NR_ENGINE_VIEWS)
	cp $(NR_ENGINE_VIEW_ODB) $(wildcard $(NR_ENGINE_TILE_RESULTS)/$(NR_TILE_VIEW_STAGE).spef) \
		$(NR_ENGINE_VIEWS_OUT)/
	grep -v '^set_driving_cell' $(NR_ENGINE_TILE_RESULTS)/$(NR_TILE_VIEW_STAGE).sdc \
		> $(NR_ENGINE_VIEWS_OUT)/$(NR_TILE_VIEW_STAGE).sdc
	rm -f $(NR_ENGINE_VIEWS)/nr_tile_clock.tcl
	for corner in slow fast; do \
		$(NR_ENGINE_VIEWS_ORFS) CORNERS=$$corner do-generate_abstract || exit 1; \
		cp $(NR_ENGINE_VIEWS_OUT)/nr_tile_$$corner.lib $(NR_ENGINE_VIEWS)/ || exit 1; \
		if [ $(NR_TILE_VIEW_STAGE) != 3_place ]; then \
			$(NR_ENGINE_VIEWS_ORFS) CORNERS=$$corner run RUN_LOG_NAME_STEM=clock_$$corner \
				RUN_SCRIPT=$(abspath flow/nr_tile/clock_latency.tcl) || exit 1; \
		fi; \
	done
	$(NR_ENGINE_VIEWS_ORFS) CORNERS=typical TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' do-generate_abstract
	cp $(NR_ENGINE_VIEWS_OUT)/nr_tile_typical.lib $(NR_ENGINE_VIEWS)/
	cp $(NR_ENGINE_VIEWS_OUT)/nr_tile.lef $@

# Stages

nr_engine-synth:
	for view in $(NR_ENGINE_TILE_VIEW_FILES); do \
		test -f $(NR_ENGINE_TILE_VIEWS)/$$view || { echo "missing tile view $(NR_ENGINE_TILE_VIEWS)/$$view"; exit 1; }; done
	$(NR_ENGINE_ORFS) synth
	$(NR_ENGINE_ORFS) run RUN_SCRIPT=$(abspath $(NR_ENGINE_FLOW)/report.tcl) \
		NR_ENGINE_STAGE=1_synth RUN_LOG_NAME_STEM=1_report

# The floorplan follows the tile's LEF; a new plan redoes it. Sign-off's bump list is written
# from the floorplan's straps and committed, so a floorplan that moves the straps must come
# with a new list (run 31's die was 60.5 um wider than the list's, with no VDD bump east of
# x = 672 um).
nr_engine-floorplan: nr_engine-synth
	python3 $(NR_ENGINE_FLOW)/floorplan.py $(NR_ENGINE_TILE_VIEWS)/nr_tile.lef \
		$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(NR_ENGINE_WORK)/floorplan
	if [ $(NR_ENGINE_RESULTS)/2_1_floorplan.odb -ot $(NR_ENGINE_WORK)/floorplan/plan.tcl ]; then \
		$(NR_ENGINE_ORFS) clean_floorplan; fi
	$(NR_ENGINE_ORFS) floorplan
	openroad -python -exit $(NR_ENGINE_FLOW)/bumps.py $(NR_ENGINE_RESULTS)/2_floorplan.odb \
		$(NR_ENGINE_WORK)/floorplan/power.toml
	cmp $(NR_ENGINE_WORK)/floorplan/power.toml signoff/nr_engine.power.toml || \
		{ echo "signoff/nr_engine.power.toml does not match the floorplan: copy $(NR_ENGINE_WORK)/floorplan/power.toml"; exit 1; }

# Placed timing twice: with the flow's constraints, where scan_en and test_mode are free at
# the func period, and as sign-off's func mode reads the SDC.
nr_engine-place: nr_engine-floorplan
	$(NR_ENGINE_ORFS) place
	$(NR_ENGINE_ORFS) run RUN_SCRIPT=$(abspath $(NR_ENGINE_FLOW)/report.tcl) \
		NR_ENGINE_STAGE=3_place RUN_LOG_NAME_STEM=3_report
	SIGNOFF_MODE=func $(NR_ENGINE_ORFS) run RUN_SCRIPT=$(abspath $(NR_ENGINE_FLOW)/report.tcl) \
		NR_ENGINE_STAGE=3_place RUN_LOG_NAME_STEM=3_report_func

nr_engine-cts: nr_engine-place
	$(NR_ENGINE_ORFS_HOLD) cts

nr_engine-groute: nr_engine-cts
	$(NR_ENGINE_ORFS_HOLD) grt
	openroad -python -exit $(NR_ENGINE_FLOW)/congestion_map.py \
		$(NR_ENGINE_RESULTS)/5_1_grt.odb $(NR_ENGINE_WORK)/nr_engine_congestion.png

# Detailed routing is most of the top's run and has the machine to itself, so it takes 12
# threads. The count is fixed so that a run repeats exactly. It waits for the tile's build,
# which runs beside the top's first stages (make -j2 nr_tile-final nr_engine-final), since
# the two detailed routes would take about 44 GB together, and the top's GDS takes the
# tile's.
nr_engine-route: nr_engine-groute nr_tile-final
	$(NR_ENGINE_ORFS_HOLD) NUM_CORES=12 route

nr_engine-final: nr_engine-route
	$(NR_ENGINE_ORFS_HOLD) finish

# The ECO stage: repair on the routed database's extracted parasitics, legalisation and the
# guides of the changed nets (eco.tcl, 5_4_eco_groute.odb), then the flow's detailed route
# of every net, the unchanged ones along the flow's guides (eco_route.tcl,
# 5_4_eco_droute.odb). That route moves nets between layers, so its own extraction
# (eco_extract.tcl) picks the drivers still close to the slew limits, which go one size up
# with only their nets routed again (eco_resize.tcl, 5_4_eco_resize.odb). Fill and the routed
# database come last (eco_finish.tcl), then the flow's last stages, in the variant eco. Its
# result is the top that make signoff signs and hands off (NR_ENGINE_SIGNED): on run 39's
# routed top it took setup from -62.8 to +16.3 ps and hold from -16.5 to +6.2 ps, and the
# 914 slew pins to none on its own extraction (runs 40 to 43, runs/engine_eco.rst). No
# session writes a database after an extraction, which drops the detailed router's patches
# (run 41). nr_engine-final still finishes the flow's own routed database, which sign-off
# reads with -D variant=base.
NR_ENGINE_ECO_RESULTS := $(NR_ENGINE_WORK)/results/asap7/nr_engine/eco
NR_ENGINE_SIGNED      := $(NR_ENGINE_ECO_RESULTS)

.PHONY: nr_engine-eco-final

nr_engine-eco: nr_engine-route
	$(MAKE) --no-print-directory $(NR_ENGINE_ECO_RESULTS)/5_route.odb

$(NR_ENGINE_ECO_RESULTS)/5_4_eco_groute.odb: $(NR_ENGINE_RESULTS)/5_route.odb \
		$(NR_ENGINE_FLOW)/eco.tcl $(NR_ENGINE_FLOW)/eco_common.tcl
	mkdir -p $(NR_ENGINE_ECO_RESULTS)
	cp $(NR_ENGINE_RESULTS)/5_route.odb $(NR_ENGINE_ECO_RESULTS)/eco_source.odb
	cp $(NR_ENGINE_RESULTS)/5_route.sdc $(NR_ENGINE_ECO_RESULTS)/eco_source.sdc
	$(NR_ENGINE_ORFS_HOLD) NUM_CORES=12 FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath $(NR_ENGINE_FLOW)/eco.tcl) \
		RUN_LOG_NAME_STEM=5_4_eco

NR_ENGINE_ECO_ROUTE := $(NR_ENGINE_FLOW)/eco_detail_route.tcl $(NR_ENGINE_FLOW)/pre_detail_route.tcl

$(NR_ENGINE_ECO_RESULTS)/5_4_eco_droute.odb: $(NR_ENGINE_ECO_RESULTS)/5_4_eco_groute.odb \
		$(NR_ENGINE_FLOW)/eco_route.tcl $(NR_ENGINE_FLOW)/eco_common.tcl $(NR_ENGINE_ECO_ROUTE)
	$(NR_ENGINE_ORFS_HOLD) NUM_CORES=12 FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath $(NR_ENGINE_FLOW)/eco_route.tcl) \
		RUN_LOG_NAME_STEM=5_5_eco_route

$(NR_ENGINE_ECO_RESULTS)/eco_droute.spef: $(NR_ENGINE_ECO_RESULTS)/5_4_eco_droute.odb \
		$(NR_ENGINE_FLOW)/eco_extract.tcl $(NR_ENGINE_FLOW)/eco_common.tcl
	$(NR_ENGINE_ORFS_HOLD) NUM_CORES=12 FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath $(NR_ENGINE_FLOW)/eco_extract.tcl) \
		RUN_LOG_NAME_STEM=5_6_eco_extract

$(NR_ENGINE_ECO_RESULTS)/5_4_eco_resize.odb: $(NR_ENGINE_ECO_RESULTS)/5_4_eco_droute.odb $(NR_ENGINE_ECO_RESULTS)/eco_droute.spef \
		$(NR_ENGINE_FLOW)/eco_resize.tcl $(NR_ENGINE_FLOW)/eco_common.tcl $(NR_ENGINE_ECO_ROUTE)
	$(NR_ENGINE_ORFS_HOLD) NUM_CORES=12 FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath $(NR_ENGINE_FLOW)/eco_resize.tcl) \
		RUN_LOG_NAME_STEM=5_7_eco_resize

$(NR_ENGINE_ECO_RESULTS)/5_route.odb: $(NR_ENGINE_ECO_RESULTS)/5_4_eco_resize.odb \
		$(NR_ENGINE_FLOW)/eco_finish.tcl $(NR_ENGINE_FLOW)/eco_common.tcl
	$(NR_ENGINE_ORFS_HOLD) NUM_CORES=12 FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath $(NR_ENGINE_FLOW)/eco_finish.tcl) \
		RUN_LOG_NAME_STEM=5_8_eco_finish

nr_engine-eco-final: nr_engine-eco
	$(MAKE) --no-print-directory $(NR_ENGINE_ECO_RESULTS)/6_final.gds

$(NR_ENGINE_ECO_RESULTS)/6_final.gds: $(NR_ENGINE_ECO_RESULTS)/5_route.odb
	$(NR_ENGINE_ORFS_HOLD) FLOW_VARIANT=eco do-finish do-gds
