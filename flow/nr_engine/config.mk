export PLATFORM    = asap7
export DESIGN_NAME = nr_engine

NR_ENGINE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
NR_ROOT       := $(abspath $(NR_ENGINE_DIR)/../..)

export WORK_HOME ?= $(NR_ROOT)/build/nr_engine

# Tile and RAM views

# The tile's released views (LEF, Liberty and its clock latency), committed in views/ and
# written by make handoff from the routed tile (flow/nr_engine.mk).
export NR_TILE_VIEWS = $(NR_ROOT)/views
export NR_RAM_LEF    = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export NR_RAM_LIB    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export ADDITIONAL_LEFS = $(NR_TILE_VIEWS)/nr_tile.lef $(NR_RAM_LEF)
export ADDITIONAL_LIBS = $(NR_TILE_VIEWS)/nr_tile_slow.lib $(NR_RAM_LIB)

# Sources and constraints

# The tile and the RAM come in as cells of their Liberty, so their RTL stays out.
export VERILOG_FILES = $(sort $(wildcard $(NR_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(NR_ROOT)/rtl/top/*.sv))
export SDC_FILE      = $(NR_ENGINE_DIR)/constraints.sdc
export NR_ENGINE_SDC = $(SDC_FILE)

# Synthesis

# The first Vt gives the flops and clock buffers. DONT_USE_CELLS is set on make's command
# line (flow/nr_engine.mk), since the platform overwrites it here.
export ASAP7_USE_VT           = LVT RVT SLVT
export CORNER                 = WC
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Corners for repair

# The RAM has only a typical view, which serves both corners; the SDC derates it by 10%.
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(NR_TILE_VIEWS)/nr_tile_slow.lib $(NR_RAM_LIB)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(NR_TILE_VIEWS)/nr_tile_fast.lib $(NR_RAM_LIB)
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0

# Buffer removal in setup repair took the repeaters off the reset net to the tiles and left
# a 300 um wire with a 4 ns slew, which no later pass mended.
export SKIP_BUFFER_REMOVAL = 1

# Floorplan

# Die, core, macro places and pins come from flow/nr_engine/floorplan.py, which reads the
# tile's and the RAM's LEF; outline.mk is absent during synthesis.
-include $(WORK_HOME)/floorplan/outline.mk
export NR_ENGINE_PLAN = $(WORK_HOME)/floorplan/plan.tcl

export FOOTPRINT_TCL       = $(NR_ENGINE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(NR_ENGINE_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(NR_ENGINE_DIR)/macros.tcl
export PDN_TCL             = $(NR_ENGINE_DIR)/pdn.tcl

export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Placement

# The cells fill 5% of the free core, and a low density spreads the bus logic. The
# routability passes took 20 minutes on an estimate that the global route then cleared,
# so we judge congestion at global route.
export PLACE_DENSITY          = 0.35
export GPL_ROUTABILITY_DRIVEN = 0
# The timing-driven passes stop on scan_en (RSZ-2008, 6,500 loads from one port buffer);
# repair_design and our setup repair after placement buffer it.
export GPL_TIMING_DRIVEN      = 0
export PRE_GLOBAL_PLACE_TCL   = $(NR_ENGINE_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL  = $(NR_ENGINE_DIR)/post_global_place.tcl
export POST_RESIZE_TCL        = $(NR_ENGINE_DIR)/post_resize.tcl

# Clock tree

# The builder makes the tree of the top's registers; the tiles' trunk, the delay that
# matches the two, and the RAM clocks' lead are ours (pre_cts.tcl, post_cts.tcl). Timing
# repair runs in our hook, after the SDC is read again with clock_tree_built set.
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT buffers take a quarter off each of the tree's 15 or so levels. The clock gates are
# spread over the die, and with the stock 270 um for a cluster of them, one leaf buffer
# drove five gates through 32 fF in 120 ps. With the builder's own choice of 30 sinks in
# 50 um, leaves beside the RAMs' pin edges routed to 123 ps of clock slew at TT (run 14),
# against 60, so leaves are held to 16 sinks within 25 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL \
                  -sink_clustering_size 16 -sink_clustering_max_diameter 25 \
                  -macro_clustering_size 4 -macro_clustering_max_diameter 50
export PRE_CTS_TCL            = $(NR_ENGINE_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(NR_ENGINE_DIR)/post_cts.tcl

# Routing

# With M7 as its top layer, the global router takes M7 over the tiles as blocked, although
# their LEF obstructs only M1 to M6, and every net across the tile row detours. Offering M8
# at no capacity frees M7 there (fastroute.tcl); signals stay on M2 to M7.
export FASTROUTE_TCL        = $(NR_ENGINE_DIR)/fastroute.tcl

# Repair after global routing re-routes each changed net, and at the top it took seven
# minutes a thousand nets (about four hours in all), so the top is repaired at the tree
# stage only, design repair runs again on the global route's parasitics
# (post_global_route.tcl), and the last misses are left to an ECO on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(NR_ENGINE_DIR)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(NR_ENGINE_DIR)/pre_detail_route.tcl

# GDS

# The tile's own GDS is merged in. The RAM is an abstract of the platform with no layout,
# so its cell stays empty in the top's GDS.
export ADDITIONAL_GDS  = $(NR_ROOT)/build/nr_tile/results/asap7/nr_tile/base/6_final.gds
export GDS_ALLOW_EMPTY = fakeram_256x128

# Reports

# M8 and M9 carry only the supply mesh, and the platform gives them no resistance.
export PRE_FINAL_REPORT_TCL = $(NR_ENGINE_DIR)/layer_rc.tcl
