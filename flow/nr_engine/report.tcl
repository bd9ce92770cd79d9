# Cell count, area and setup timing of one stage of nr_engine

source $::env(SCRIPTS_DIR)/load.tcl

# The flow's own SDC, or with SIGNOFF_MODE set, the committed one as sign-off reads it

set stage $::env(NR_ENGINE_STAGE)
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$stage.odb
  set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
  read_sdc $::env(NR_ENGINE_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
} else {
  set mode flow
  load_design $stage.odb $stage.sdc
}
set report $::env(REPORTS_DIR)/${stage}_$mode.rpt

# Cells of the top itself, by kind

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kinds {macro 0 flop 0 buffer 0 inverter 0 tie 0 physical 0 logic 0}
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr kinds macro
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set std_area [expr {$std_area + $area}]
  switch -glob $name {
    TAPCELL* - FILLER* - DECAP* { dict incr kinds physical }
    DFF* - SDF* - DHL* - DLL* - ICG* { dict incr kinds flop }
    BUF* - HB* { dict incr kinds buffer }
    INV* { dict incr kinds inverter }
    TIE* { dict incr kinds tie }
    default { dict incr kinds logic }
  }
}
set cells [expr {[dict get $kinds flop] + [dict get $kinds buffer] + [dict get $kinds inverter] \
  + [dict get $kinds tie] + [dict get $kinds logic]}]
set logic_cells [expr {$cells - [dict get $kinds buffer] - [dict get $kinds tie]}]

set out [open $report w]
puts $out "stage $stage, $mode constraints"
puts $out [format "cells %d (logic %d without buffers and ties)" $cells $logic_cells]
dict for {kind count} $kinds {
  puts $out [format "  %-9s %6d" $kind $count]
}
puts $out [format "standard cell area %.1f um2, macro area %.1f um2" $std_area $macro_area]

# Outline and utilization

if {[$block getDieArea] ne "NULL" && [[$block getDieArea] dx] > 0} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set free_area [expr {$core_area - $macro_area}]
  puts $out [format "die %.2f x %.2f um, core %.2f x %.2f um" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
  puts $out [format "utilization %.1f%% of the core less macros (%.0f um2)" \
    [expr {100 * $std_area / $free_area}] $free_area]
}

# Setup timing at the slow corner

if {[string index $stage 0] >= 3} {
  estimate_parasitics -placement
  puts $out [format "wns %.1f ps, tns %.1f ps (worst corner)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}
close $out

if {[string index $stage 0] >= 3} {
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format end >> $report
  report_checks -path_delay max -scenes slow -group_path_count 5 \
    -fields {fanout capacitance slew} -digits 1 >> $report
}
puts [exec cat $report]
