export PLATFORM    = asap7
export DESIGN_NAME = nr_tile

NR_TILE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
NR_ROOT     := $(abspath $(NR_TILE_DIR)/../..)

export WORK_HOME ?= build/nr_tile

# Sources and constraints

export VERILOG_FILES = $(NR_ROOT)/rtl/tile/nr_tile_pkg.sv \
                       $(NR_ROOT)/rtl/common/nr_clock_gate.sv \
                       $(filter-out %_pkg.sv,$(sort $(wildcard $(NR_ROOT)/rtl/tile/*.sv)))
export SDC_FILE      = $(NR_TILE_DIR)/constraints.sdc
export NR_TILE_SDC   = $(SDC_FILE)

# Synthesis

# The first Vt gives the flops and clock buffers. DONT_USE_CELLS is set on make's
# command line (flow/nr_tile.mk), since the platform overwrites it here.
export ASAP7_USE_VT       = LVT RVT SLVT
export CORNER             = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =

# Corners for repair

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES)
# Scan links have 17 to 27 ps of hold slack at FF on an ideal clock, so a margin of 15 ps
# bought one delay cell for nearly every link. 10 ps still covers the few picoseconds that
# flat timing reads worse than the tile alone.
export HOLD_SLACK_MARGIN  = 10

# Floorplan

# floorplan.tcl sets DIE_AREA and CORE_AREA from the synthesized netlist
export NR_TILE_UTILIZATION = 58
export NR_TILE_ASPECT      = 2
export PRE_FLOORPLAN_TCL   = $(NR_TILE_DIR)/floorplan.tcl

export IO_CONSTRAINTS     = $(NR_TILE_DIR)/place_pins.tcl
export POST_FLOORPLAN_TCL = $(NR_TILE_DIR)/post_floorplan.tcl
export PDN_TCL            = $(NR_TILE_DIR)/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# Placement

export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(NR_TILE_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(NR_TILE_DIR)/post_detail_place.tcl

# Clock tree

# Port budgets follow the built tree, so timing repair runs in our own hook after
# the SDC is read again with clock_tree_built set.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(NR_TILE_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(NR_TILE_DIR)/post_cts.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
