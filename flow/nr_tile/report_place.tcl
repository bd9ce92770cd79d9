# Placed timing of nr_tile at the slow corner, and its cells by kind and Vt
#
#   NR_TILE_ODB=build/nr_tile/nr_tile_placed.odb openroad -exit flow/nr_tile/report_place.tcl

set odb_file build/nr_tile/nr_tile_placed.odb
if {[info exists ::env(NR_TILE_ODB)]} {
  set odb_file $::env(NR_TILE_ODB)
}
set platform $::env(FLOW_HOME)/platforms/asap7

# Slow corner alone, as sign-off reads it

foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_db $odb_file
read_sdc [file join [file dirname [info script]] constraints.sdc]
source $platform/setRC.tcl
estimate_parasitics -placement

# Slack

report_tns
report_worst_slack -max
report_worst_slack -min
puts "setup violating endpoints: [sta::endpoint_violation_count max]"
puts "hold violating endpoints: [sta::endpoint_violation_count min]"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Worst setup paths by register group, bits folded

set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 3000 -unique_paths_to_endpoint] {
  set ends {}
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    lappend ends [regsub {/\w+$} [regsub -all {\[\d+\]} [get_full_name $pin] {[*]}] {}]
  }
  set key [join $ends " -> "]
  if {![dict exists $groups $key]} {
    dict set groups $key [list [get_property $path slack] 0]
  }
  dict set groups $key [list [lindex [dict get $groups $key] 0] [expr {[lindex [dict get $groups $key] 1] + 1}]]
}
puts "slack  paths  from -> to"
foreach key [lrange [dict keys $groups] 0 14] {
  puts [format "%6.1f %5d  %s" {*}[dict get $groups $key] $key]
}

# Cells

set counts {}
set vts {}
set area {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z]+)[^_]*_ASAP7_75t_(\w+)$} $master -> family vt]} {
    continue
  }
  switch -glob $master {
    SDF* - DFF* { set kind flop }
    ICG* { set kind icg }
    TAPCELL* { set kind tap }
    BUF* - HB* { set kind buffer }
    INV* { set kind inverter }
    TIE* { set kind tie }
    default { set kind logic }
  }
  dict incr counts $kind
  if {$kind ne "tap"} {
    dict incr vts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $vts]]
puts "cells by kind: $counts"
foreach vt {L R SL} {
  puts [format "Vt %-2s %6d  %5.1f%%" $vt [dict get $vts $vt] [expr {100.0 * [dict get $vts $vt] / $total}]]
}
puts "cells without taps: $total"
report_design_area

# Picture without the supply grid

save_image -width 400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file rootname $odb_file].png
