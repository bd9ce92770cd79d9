# ECO on the routed top: slew, setup and hold repair on extracted parasitics

set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_source.odb eco_source.sdc

set ::clock_tree_built 1
source $::env(NR_ENGINE_SDC)
source $::env(PRE_FINAL_REPORT_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Parasitics of the routed database

# One extraction serves both corners. Read once without a corner, the SPEF left the fast
# corner's hold a few ps off sign-off's, so each corner reads it.
define_process_corner -ext_model_index 0 X
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc report_state {label} {
  puts "== $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

read_extracted eco_before
report_state "Routed"
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_before_slew.rpt

# Cells as routed

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set connections {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set connections [$net getName] [lsort $pins]
}

# Repair

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# Only new and resized cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]
      && [lindex [dict get $placed $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires, and the routers redo them.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    set before [expr {[dict exists $placed [$inst getName]] ? [dict get $placed [$inst getName]] : ""}]
    if {$before ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      set moved 1
    }
  }
  if {$moved || ![dict exists $connections $name] || [dict get $connections $name] ne [lsort $pins]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
utl::info FLW 971 "$touched nets lose their wires for rerouting."

global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed route of the changed nets

source $flow_dir/pre_detail_route.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

read_extracted eco_after
report_state "After the ECO"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
