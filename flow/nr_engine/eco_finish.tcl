# ECO on the routed top, last stage: the antenna check, fill and the routed database of the
# resized route (5_route.odb), and its timing on its own extraction.

set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_resize.odb eco_source.sdc

set ::clock_tree_built 1
source $::env(NR_ENGINE_SDC)
source $::env(PRE_FINAL_REPORT_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
source $flow_dir/eco_common.tcl

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 963 "The ECO left nets unrouted."
}
filler_placement $::env(FILL_CELLS)
global_connect

# The database goes out before the extraction, which drops the router's patch shapes: run 41
# wrote it after, and its result failed sign-off on minimum-area, enclosure and missing GDS
# shapes. Its 5_4_eco_droute.odb held 97,600 patches on 33,646 nets, its 5_route.odb none.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

read_extracted eco_after
report_state "After the ECO"
