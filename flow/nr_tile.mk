# nr_tile through OpenROAD-flow-scripts, one target a stage
#
#   make nr_tile-synth nr_tile-floorplan nr_tile-place nr_tile-cts nr_tile-route nr_tile-final
#   make nr_tile-place-report

NR_TILE_WORK    := build/nr_tile
NR_TILE_RESULTS := $(NR_TILE_WORK)/results/asap7/nr_tile/base
NR_TILE_FLOW    := flow/nr_tile

# The platform overwrites DONT_USE_CELLS in its config.mk, so it goes on the command line.
# Without DFFHQx4, Yosys maps flops to DFFHQN, which has a scan twin. The flow's steps run
# one at a time (-j1): under make signoff's -j2 its floorplan target stopped with "No rule to
# make target 2_1_floorplan.sdc", a file that the step before it writes.
NR_TILE_ORFS_BASE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(NR_TILE_FLOW)/config.mk) \
	WORK_HOME=$(NR_TILE_WORK) \
	NUM_CORES=8

NR_TILE_ORFS      = $(NR_TILE_ORFS_BASE) DONT_USE_CELLS='$(ASAP7_DONT_USE)'
NR_TILE_ORFS_HOLD = $(NR_TILE_ORFS_BASE) DONT_USE_CELLS='$(ASAP7_DONT_USE_HOLD)'

.PHONY: nr_tile-synth nr_tile-floorplan nr_tile-place nr_tile-cts nr_tile-route nr_tile-final
.PHONY: nr_tile-place-report

nr_tile-synth:
	$(NR_TILE_ORFS) synth

nr_tile-floorplan: nr_tile-synth
	$(NR_TILE_ORFS) floorplan

nr_tile-place: nr_tile-floorplan
	$(NR_TILE_ORFS) place
	cp $(NR_TILE_RESULTS)/3_place.odb $(NR_TILE_WORK)/nr_tile_placed.odb

# Slow-corner timing, cells by kind and Vt, the floorplan and scan checks, and a picture
nr_tile-place-report:
	NR_TILE_ODB=$(NR_TILE_WORK)/nr_tile_placed.odb QT_QPA_PLATFORM=offscreen \
		openroad -exit $(NR_TILE_FLOW)/report_place.tcl > $(NR_TILE_WORK)/nr_tile_placed.rpt
	python3 flow/check_floorplan.py $(NR_TILE_WORK)/nr_tile_placed.odb $(NR_TILE_FLOW)

nr_tile-cts: nr_tile-place
	$(NR_TILE_ORFS_HOLD) cts

nr_tile-route: nr_tile-cts
	$(NR_TILE_ORFS_HOLD) route

nr_tile-final: nr_tile-route
	$(NR_TILE_ORFS_HOLD) finish
