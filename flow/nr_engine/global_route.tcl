# One global route of the placed nr_engine, before the clock tree, with a layout picture

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set reports $::env(REPORTS_DIR)

# Route

# With M7 as its top layer, the global router takes M7 over the tiles as blocked, although
# their LEF obstructs only M1 to M6, and every net across the tile row detours. Offering M8
# at no capacity frees M7 there; signals stay on M2 to M7.
source $::env(FASTROUTE_TCL)
set_routing_layers -signal M2-M8
set_global_routing_layer_adjustment M8 1.0

pin_access
set start [clock seconds]
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
puts "global route took [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
set out [open $reports/5_1_grt_flow.rpt w]
puts $out [format "wns %.1f ps, tns %.1f ps (worst corner, global route parasitics)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $out
report_checks -path_delay max -scenes slow -group_path_count 5 \
  -fields {fanout capacitance slew} -digits 1 >> $reports/5_1_grt_flow.rpt

# Sign-off's func mode: the committed SDC read again on top holds scan_en and test_mode low
set ::env(SIGNOFF_MODE) func
read_sdc $::env(NR_ENGINE_SDC)
set out [open $reports/5_1_grt_func.rpt w]
puts $out [format "wns %.1f ps, tns %.1f ps (worst corner, global route parasitics)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $out
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format end >> $reports/5_1_grt_func.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 \
  -fields {fanout capacitance slew} -digits 1 >> $reports/5_1_grt_func.rpt
unset ::env(SIGNOFF_MODE)

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_guides $::env(RESULTS_DIR)/route.guide

# Pictures

set ::picture_folder $::env(WORK_HOME)
gui::show "source [file join [file dirname [info script]] pictures.tcl]" false
