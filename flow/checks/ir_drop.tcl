# Static IR drop of one level fed from a regular bump array, and the sum of both levels
#
#   CHECK_ODB=... [CHECK_BUMP_PITCH=50] openroad -exit -no_init -threads 4 flow/checks/ir_drop.tcl

set started [clock seconds]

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

set root [file normalize [file join [file dirname [info script]] ../..]]
set out_dir [setting CHECK_OUT $root/build/checks/ir]
set odb_file [setting CHECK_ODB]
set corner [setting CHECK_CORNER slow]
set pitch [setting CHECK_BUMP_PITCH 50]
set ram_mw [setting CHECK_RAM_MW 3.0]
if {![file readable $odb_file]} {
  fail "CHECK_ODB: $odb_file can't be read"
}
if {$corner ni {slow typical fast}} {
  fail "CHECK_CORNER is slow, typical or fast, not $corner"
}
if {![string is double -strict $pitch] || $pitch <= 0} {
  fail "CHECK_BUMP_PITCH must be a positive number of um, not $pitch"
}
file mkdir $out_dir

# Libraries

set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set supply [dict get {slow 0.63 typical 0.70 fast 0.77} $corner]
suppress_message STA 1212
source [file join [file dirname [info script]] libraries.tcl]
foreach lib [asap7_libraries $platform $corner_tag] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_db $odb_file
set block [ord::get_db_block]
set design [$block getName]
if {$design ni {nr_tile nr_engine}} {
  fail "$odb_file holds $design, not nr_tile or nr_engine"
}
set limit [dict get {nr_tile 1.0 nr_engine 2.0} $design]

# Constraints and parasitics

# A placed database has no tree, and a propagated clock there would drive its loads with
# nanosecond slews, so CHECK_CLOCKS=ideal is the setting before clock tree synthesis.
set clocks [setting CHECK_CLOCKS propagated]
if {$clocks ni {propagated ideal}} {
  fail "CHECK_CLOCKS is propagated or ideal, not $clocks"
}
set ::clock_tree_built [expr {$clocks eq "propagated"}]
set ::env(SIGNOFF_MODE) func
read_sdc [setting CHECK_SDC $root/flow/$design/constraints.sdc]
source $platform/setRC.tcl
# M8 and M9 carry the top's mesh, and the platform leaves them without resistance (PSM-0021).
if {$design eq "nr_engine"} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
set spef [setting CHECK_SPEF none]
if {$spef ne "none"} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Macro power

# The RAMs and, at the top, the tiles have no power in their views, so each instance
# gets a fixed figure.
set ram_count 0
set tile_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ram_mw * 1e-3}]
    incr ram_count
  } elseif {$master eq "nr_tile"} {
    lappend tile_insts [$inst getName]
    incr tile_count
  }
}
set tile_record $out_dir/nr_tile.ir
if {$design eq "nr_engine"} {
  if {$ram_count != 9 || $tile_count != 8} {
    fail "the top holds $ram_count RAMs and $tile_count tiles, not 9 and 8"
  }
  if {![file readable $tile_record]} {
    fail "$tile_record is missing; run the tile first"
  }
  set handle [open $tile_record]
  set tile_result [read $handle]
  close $handle
  if {![dict exists $tile_result power_mw] || ![dict exists $tile_result drop_mv]} {
    fail "$tile_record has no power_mw or drop_mv"
  }
  set tile_mw [setting CHECK_TILE_MW [dict get $tile_result power_mw]]
  foreach name $tile_insts {
    set_pdnsim_inst_power -inst $name -power [expr {$tile_mw * 1e-3}]
  }
  puts "tile power $tile_mw mW, RAM power $ram_mw mW, per instance"
}

tee -quiet -variable power_report report_power
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total]
    || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> macro]} {
  fail "unparsed power report"
}
set cell_mw [expr {($total - $macro) * 1e3}]
set level_mw [expr {$cell_mw + $ram_count * $ram_mw + ($design eq "nr_engine" ? $tile_count * $tile_mw : 0)}]
puts [format "%s power at %s: cells %.2f mW, level with macros %.2f mW" $design $corner $cell_mw $level_mw]

# Bump array

# The array starts half a pitch inside the die. Each bump lands on the nearest via between
# the net's top strap layer and the layer below, because the solver has nodes on the top
# straps only where a via drops, and a source that covers no node would not map.
proc strap_vias {net} {
  set top_level 0
  set top_name ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        set top_level [[$box getTechLayer] getRoutingLevel]
        set top_name [[$box getTechLayer] getName]
      }
    }
  }
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getTopLayer] getRoutingLevel] == $top_level} {
        lassign [$box getViaXY] x y
        lappend vias [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
    }
  }
  return [list $top_name $vias]
}

set die [$block getDieArea]
set die_box [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set bump_size 1.0
set rail_volts [dict create VDD $supply VSS 0.0]
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    fail "$design has no net $rail"
  }
  lassign [strap_vias $net] top_layer vias
  if {[llength $vias] == 0} {
    fail "$rail has no vias under its top straps"
  }
  lassign $die_box x_min y_min x_max y_max
  set sources {}
  set farthest 0.0
  for {set x [expr {$x_min + $pitch / 2.0}]} {$x < $x_max} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$y_min + $pitch / 2.0}]} {$y < $y_max} {set y [expr {$y + $pitch}]} {
      set best ""
      set best_distance Inf
      foreach via $vias {
        set distance [expr {hypot([lindex $via 0] - $x, [lindex $via 1] - $y)}]
        if {$distance < $best_distance} {
          set best $via
          set best_distance $distance
        }
      }
      dict set sources $best 1
      set farthest [expr {max($farthest, $best_distance)}]
    }
  }
  set vsrc $out_dir/$design.$rail.vsrc
  set handle [open $vsrc w]
  foreach source [dict keys $sources] {
    puts $handle [format "%.4f,%.4f,%.3f,%.4f" {*}$source $bump_size [dict get $rail_volts $rail]]
  }
  close $handle
  dict set bumps $rail [dict size $sources]
  puts [format "%s: %d bumps on %s vias, the farthest %.1f um from its array point" \
    $rail [dict size $sources] $top_layer $farthest]
}

# Supply rails

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set drops {}
foreach rail {VDD VSS} {
  tee -variable report [list analyze_power_grid -net $rail -vsrc $out_dir/$design.$rail.vsrc \
    -voltage_file $out_dir/$design.$rail.voltage.csv -error_file $out_dir/$design.$rail.error.rpt]
  if {![regexp -line {^Worstcase IR drop\s*:\s*(\S+)\s*V} $report -> drop]} {
    fail "no worst-case IR drop for $rail in the report"
  }
  dict set drops $rail [expr {$drop * 1e3}]
}

# Verdict

set failures {}
set percent [expr {100.0 / $supply / 1e3}]
puts ""
puts [format "%-10s %-5s %10s %8s %8s" level rail "drop mV" "drop %" "limit %"]
foreach rail {VDD VSS} {
  set drop [dict get $drops $rail]
  puts [format "%-10s %-5s %10.2f %8.3f %8.1f" $design $rail $drop [expr {$drop * $percent}] $limit]
  if {$drop * $percent > $limit} {
    lappend failures [format "%s %s drops %.2f mV, %.3f%% of %.2f V" $design $rail $drop [expr {$drop * $percent}] $supply]
  }
}

# The two grids are in series, so a tile's cell sees the top's drop plus its own.
if {$design eq "nr_tile"} {
  set handle [open $tile_record w]
  puts $handle [list power_mw $level_mw drop_mv $drops corner $corner pitch_um $pitch clocks $clocks \
    odb [file normalize $odb_file]]
  close $handle
} else {
  foreach {key value} [list corner $corner clocks $clocks] {
    if {![dict exists $tile_result $key] || [dict get $tile_result $key] ne $value} {
      fail "$tile_record was not written with $key $value"
    }
  }
  foreach rail {VDD VSS} {
    set tile_drop [dict get $tile_result drop_mv $rail]
    set sum [expr {$tile_drop + [dict get $drops $rail]}]
    puts [format "%-10s %-5s %10.2f %8.3f %8.1f" "sum" $rail $sum [expr {$sum * $percent}] 3.0]
    if {$sum * $percent > 3.0} {
      lappend failures [format "tile and top together drop %.2f mV on %s, %.3f%%" $sum $rail [expr {$sum * $percent}]]
    }
  }
  puts "tile figures from $tile_record ([dict get $tile_result odb], bumps at [dict get $tile_result pitch_um] um)"
}

puts ""
puts "bumps at $pitch um on each rail ([dict get $bumps VDD] VDD, [dict get $bumps VSS] VSS), supply $supply V at $corner"
if {$spef eq "none"} {
  puts "note: cell power from placement-estimated parasitics"
}
if {$clocks eq "ideal"} {
  puts "note: cell power with ideal clocks"
}
puts "run time [expr {[clock seconds] - $started}] s"
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS static IR drop of $design"
