# Slew and wire length on the global route

# Placement's estimate takes every wire at the platform's mean resistance, but the global
# route puts many long nets on M2 and M3, and 619 pins then broke the slew limit against
# 50 on the estimate (the chain-run net to tile 0 saw a 2.6 ns slew). Design repair alone
# touches a few hundred nets, where the flow's full repair here took hours.
estimate_parasitics -global_routing
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
