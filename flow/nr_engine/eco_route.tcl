# ECO on the routed top, second stage: the flow's detailed route on the first stage's
# database (5_4_eco_groute.odb) and antenna repair (5_4_eco_droute.odb)

set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_groute.odb eco_source.sdc

set ::clock_tree_built 1
source $::env(NR_ENGINE_SDC)
source $::env(PRE_FINAL_REPORT_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
source $flow_dir/eco_common.tcl

# Detailed route

# The flow's own detailed route: its arguments, and antenna repair after it.
source $flow_dir/pre_detail_route.tcl
source $flow_dir/eco_detail_route.tcl
eco_detail_route
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_droute.odb
