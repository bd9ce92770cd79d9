# The flow's detailed route and its antenna repair, for the ECO stages that route

proc eco_detail_route {} {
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

  if {[env_var_equals SKIP_ANTENNA_REPAIR_POST_DRT 1]} {
    return
  }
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
