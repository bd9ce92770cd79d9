# ECO on the routed top, second stage: the flow's detailed route on the first stage's
# database (5_4_eco_groute.odb) and antenna repair (5_4_eco_droute.odb). eco_finish.tcl
# checks, fills and writes the routed database.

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
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt]
foreach {variable option} {
  OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
  VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DISABLE_VIA_GEN -disable_via_gen
  REPAIR_PDN_VIA_LAYER -repair_pdn_vias DETAILED_ROUTE_END_ITERATION -droute_end_iter
} {
  if {[env_var_exists_and_non_empty $variable]} {
    lappend route_args $option $::env($variable)
  }
}
lappend route_args -drc_report_iter_step 5 -verbose 1
detailed_route {*}$route_args
if {![env_var_equals SKIP_ANTENNA_REPAIR_POST_DRT 1]} {
  set antenna_limit 5
  if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set antenna_limit $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)
  }
  set antenna_passes 0
  while {$antenna_passes < $antenna_limit && [repair_antennas]} {
    detailed_route {*}$route_args
    incr antenna_passes
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_droute.odb
