# ECO on the routed top, third stage: the extraction of the detailed route (eco_droute.spef),
# which eco_resize.tcl reads. This session writes no database, since the extraction drops
# the router's patch shapes.

set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_droute.odb eco_source.sdc

set ::clock_tree_built 1
source $::env(NR_ENGINE_SDC)
source $::env(PRE_FINAL_REPORT_TCL)

set block [ord::get_db_block]
source $flow_dir/eco_common.tcl

read_extracted eco_droute
report_state "Routed in detail"
