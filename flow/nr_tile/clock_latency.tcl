# Mean clock arrival at the routed tile's flops, for the top's tree

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ABSTRACT_SOURCE)
load_design $stage.odb $stage.sdc
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Reading a pin's arrival before the session is timed crashes OpenSTA.
sta::find_timing

set sum 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
if {$count == 0} {
  utl::error FLW 960 "No scan flops found in the tile."
}

set corner $::env(CORNERS)
set out [open $::env(NR_TILE_CLOCK_FILE) a]
puts $out [format "set tile_clock_latency_%s %.1f" $corner [expr {$sum / $count}]]
close $out
utl::info FLW 961 [format "Tile clock at %s: %.1f ps mean over %d flops." $corner [expr {$sum / $count}] $count]
