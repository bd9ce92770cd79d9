# Port budgets against the built tree

set ::clock_tree_built 1
source $::env(NR_TILE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
