# Flat engine for one corner and one mode, sourced by flat_timing.tcl and clock_skew.tcl

set started [clock seconds]
set failures {}
set notes {}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

# Final files of a level, else the estimate that write_parasitics.tcl wrote
proc level_file {name final estimate} {
  set path [setting $name [expr {[file exists $final] ? $final : $estimate}]]
  if {![file readable $path]} {
    fail "$name: $path can't be read"
  }
  return $path
}

set root [file normalize [file join [file dirname [info script]] ../..]]
set checks_dir [setting CHECK_DIR $root/build/checks]
set estimates [setting CHECK_ESTIMATES $checks_dir/placed]
# The top's signed variant, eco unless given
set top_results $root/build/nr_engine/results/asap7/nr_engine/[setting CHECK_TOP_VARIANT eco]
set tile_results $root/build/nr_tile/results/asap7/nr_tile/base

set corner [setting CHECK_CORNER]
set mode [setting CHECK_MODE]
if {$corner ni {slow fast}} {
  fail "CHECK_CORNER is slow or fast, not $corner"
}
if {$mode ni {func shift}} {
  fail "CHECK_MODE is func or shift, not $mode"
}
set top_netlist [level_file CHECK_TOP_NETLIST $top_results/6_final.v $estimates/nr_engine.v]
set tile_netlist [level_file CHECK_TILE_NETLIST $tile_results/6_final.v $estimates/nr_tile.v]
set top_spef [level_file CHECK_TOP_SPEF $top_results/6_final.spef $estimates/nr_engine.spef]
set tile_spef [level_file CHECK_TILE_SPEF $tile_results/6_final.spef $estimates/nr_tile.spef]
set sdc [level_file CHECK_SDC $root/flow/nr_engine/constraints.sdc {}]
foreach spef [list $top_spef $tile_spef] {
  if {[string first [file normalize $checks_dir] [file normalize $spef]] == 0} {
    lappend notes "estimated parasitics: $spef"
  }
}
foreach name {top_netlist tile_netlist top_spef tile_spef sdc} {
  puts [format "  %-12s %s" $name [set $name]]
}

# Libraries

# The RAM has a typical view only, and serves both corners.
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set corner_tag [dict get {slow SS fast FF} $corner]
sta::suppress_msg 1212
source [file join [file dirname [info script]] libraries.tcl]
set libs [asap7_libraries $platform $corner_tag]
foreach lib $libs {
  read_liberty $lib
}
set ram_lib [setting CHECK_RAM_LIB $platform/lib/NLDM/fakeram_256x128.lib]
read_liberty $ram_lib
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  fail "the session's time unit is not 1 ps"
}

# Netlists

read_verilog $top_netlist
read_verilog $tile_netlist
if {![link_design -no_black_boxes nr_engine]} {
  fail "nr_engine did not link"
}
set tiles {}
foreach cell [get_cells * -filter "ref_name == nr_tile"] {
  lappend tiles [get_full_name $cell]
}
set tiles [lsort -dictionary $tiles]
set expected {}
foreach k {0 1 2 3 4 5 6 7} {
  lappend expected "column\[$k\].tile"
}
if {$tiles ne $expected} {
  fail "the top holds tiles {$tiles}, not column\[0..7\].tile"
}
foreach tile $tiles {
  set pattern [string map {[ \\[ ] \\]} $tile]
  if {![get_property [get_cells $pattern] is_hierarchical]} {
    fail "$tile is a leaf cell; the tile netlist did not link under it"
  }
}

# Parasitics

read_spef $top_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}

# A driver without parasitics but with loads means the SPEF and the netlist disagree.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
set summaries 0
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    incr summaries
    continue
  }
  if {$line eq ""} {
    continue
  }
  set pin [get_pins -quiet $line]
  if {$pin eq ""} {
    set pin [get_ports -quiet $line]
  }
  if {$pin eq ""} {
    fail "unparsed line in the parasitic annotation report: $line"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr missing
    if {$missing <= 10} {
      puts "no parasitics: $line"
    }
  }
}
if {$summaries != 2} {
  fail "the parasitic annotation report has $summaries of its 2 summary lines"
}
if {$missing > 0} {
  fail "$missing loaded driver(s) have no parasitics"
}

# Constraints

# Before the top has a tree, CHECK_CLOCKS=ideal gives figures that are worth reading.
set clocks [setting CHECK_CLOCKS propagated]
if {$clocks ni {propagated ideal}} {
  fail "CHECK_CLOCKS is propagated or ideal, not $clocks"
}
set ::clock_tree_built [expr {$clocks eq "propagated"}]
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc
foreach clock [all_clocks] {
  if {[get_property $clock is_propagated] != $::clock_tree_built} {
    fail "clock [get_name $clock] is not $clocks after the SDC"
  }
}
if {$clocks eq "ideal"} {
  lappend notes "ideal clocks, not a sign-off figure"
}

# With SE held at 1, OpenSTA passes no rising edge through the ASAP7 clock gate, and nearly
# every register in shift goes untimed. In shift we hold SE at 1 on the scan flops only and
# leave the gates' SE free, which times the same edges.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables [get_pins -hierarchical */SE]
  set flop_enables {}
  foreach pin $scan_enables {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend flop_enables $pin
    }
  }
  set_case_analysis 1 $flop_enables
  lappend notes "shift: SE held at 1 on [llength $flop_enables] scan flops, clock gates' SE free"
}

# A pin's arrival property crashes OpenSTA in a session that has not been timed yet.
sta::find_timing
puts "corner $corner, mode $mode, $clocks clocks"
puts "loaded and timed in [expr {[clock seconds] - $started}] s"

set rams [get_cells -hierarchical * -filter "ref_name == fakeram_256x128"]
if {[llength $rams] != 9} {
  fail "found [llength $rams] of 9 fakeram_256x128 instances"
}
