# Static IR drop of one level at the workload's activity, and the sum of both levels
#
#   CHECK_ODB=... CHECK_ACTIVITY=....saif [CHECK_BUMP_PITCH=50] \
#     openroad -exit -no_init -threads 2 flow/checks/ir_drop.tcl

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
set activity_file [setting CHECK_ACTIVITY]
set corner [setting CHECK_CORNER slow]
set pitch [setting CHECK_BUMP_PITCH 50]
set ram_mw [setting CHECK_RAM_MW 3.0]
set annotated_limit [setting CHECK_ANNOTATED_PCT 95]
foreach input [list $odb_file $activity_file] {
  if {![file readable $input]} {
    fail "$input can't be read"
  }
}
if {$corner ni {slow typical fast}} {
  fail "CHECK_CORNER is slow, typical or fast, not $corner"
}
# One pitch for a square array, or the pitches across and up the die
if {[llength $pitch] == 1} {
  lappend pitch [lindex $pitch 0]
}
if {[llength $pitch] != 2} {
  fail "CHECK_BUMP_PITCH is one or two numbers of um, not $pitch"
}
foreach value $pitch {
  if {![string is double -strict $value] || $value <= 0} {
    fail "CHECK_BUMP_PITCH must be positive numbers of um, not $pitch"
  }
}
lassign $pitch pitch_x pitch_y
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
set tile_insts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ram_mw * 1e-3}]
    incr ram_count
  } elseif {$master eq "nr_tile"} {
    lappend tile_insts [$inst getName]
  }
}
set tile_record $out_dir/nr_tile.ir
if {$design eq "nr_engine"} {
  if {$ram_count != 9 || [llength $tile_insts] != 8} {
    fail "the top holds $ram_count RAMs and [llength $tile_insts] tiles, not 9 and 8"
  }
  if {![file readable $tile_record]} {
    fail "$tile_record is missing; run the tile first"
  }
  set handle [open $tile_record]
  set tile_result [read $handle]
  close $handle
  foreach case {workload vectorless} {
    foreach key {power_mw drop_mv} {
      if {[catch {dict get $tile_result $case $key}]} {
        fail "$tile_record has no $case $key; run the tile again"
      }
    }
  }
  foreach {key value} [list corner $corner clocks $clocks] {
    if {![dict exists $tile_result $key] || [dict get $tile_result $key] ne $value} {
      fail "$tile_record was not written with $key $value"
    }
  }
}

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
  for {set x [expr {$x_min + $pitch_x / 2.0}]} {$x < $x_max} {set x [expr {$x + $pitch_x}]} {
    for {set y [expr {$y_min + $pitch_y / 2.0}]} {$y < $y_max} {set y [expr {$y + $pitch_y}]} {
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

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Power and drop of one activity case

# Each case gets its own power report and its own solve of both rails, and the top's tiles
# draw the tile's power of the same case.
proc level_drop {case} {
  global block design out_dir ram_count ram_mw tile_insts tile_result supply
  set tile_mw 0.0
  if {$design eq "nr_engine"} {
    set tile_mw [dict get $tile_result $case power_mw]
    foreach name $tile_insts {
      set_pdnsim_inst_power -inst $name -power [expr {$tile_mw * 1e-3}]
    }
  }

  tee -quiet -variable power_report report_power
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total]
      || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> macro]
      || ![string is double -strict $total] || ![string is double -strict $macro]} {
    fail "unparsed power report with $case activity"
  }
  set cell_mw [expr {($total - $macro) * 1e3}]
  set level_mw [expr {$cell_mw + $ram_count * $ram_mw + [llength $tile_insts] * $tile_mw}]
  set line [format "%s, %s activity: cells %.2f mW, level %.2f mW" $design $case $cell_mw $level_mw]
  if {$design eq "nr_engine"} {
    append line [format " with %.1f mW a RAM and %.2f mW a tile" $ram_mw $tile_mw]
  }
  puts $line

  set result [dict create power_mw $level_mw cell_mw $cell_mw]
  foreach rail {VDD VSS} {
    set voltages $out_dir/$design.$case.$rail.voltage.csv
    file delete $voltages
    tee -quiet -variable report [list analyze_power_grid -net $rail -vsrc $out_dir/$design.$rail.vsrc \
      -voltage_file $voltages -error_file $out_dir/$design.$case.$rail.error.rpt]
    if {![regexp -line {^Worstcase IR drop\s*:\s*(\S+)\s*V} $report -> drop]
        || ![string is double -strict $drop]} {
      fail "no worst-case IR drop for $rail with $case activity in the report"
    }
    dict set result drop_mv $rail [expr {$drop * 1e3}]
    dict set result worst $rail [worst_instance $voltages $rail $supply]
  }
  return $result
}

# The instance with the worst drop, from the solver's voltage file
proc worst_instance {voltages rail supply} {
  if {![file readable $voltages]} {
    fail "the solver wrote no $voltages"
  }
  set handle [open $voltages]
  set header [gets $handle]
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    fail "unknown header in $voltages: $header"
  }
  set worst {}
  set worst_drop -1.0
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    if {![string is double -strict $volts]} {
      fail "unparsed line in $voltages: $line"
    }
    set drop [expr {$rail eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst [list $name $x $y]
    }
  }
  close $handle
  if {$worst eq ""} {
    fail "$voltages lists no instance"
  }
  return $worst
}

# Vectorless stress case

# OpenSTA's default activity, which gave the tile three times the workload's power on
# run 14, is reported as a stress case and judges nothing.
set results [dict create vectorless [level_drop vectorless]]

# Workload activity

set scope [setting CHECK_ACTIVITY_SCOPE \
  [dict get {nr_tile ir_activity/bench/dut/column[0]/tile nr_engine ir_activity/bench/dut} $design]]
if {[catch {read_saif -scope $scope $activity_file} message]} {
  fail "read_saif could not read $activity_file: $message"
}
tee -quiet -variable annotation report_activity_annotation
set origins [dict create]
foreach {-> origin count} [regexp -all -line -inline {^\s*(\w+)\s+(\d+)\s*$} $annotation] {
  dict set origins $origin $count
}
if {![dict exists $origins unannotated]} {
  fail "unparsed activity annotation report: $annotation"
}
set pin_count [tcl::mathop::+ {*}[dict values $origins]]
set annotated_pct [expr {$pin_count > 0 && [dict exists $origins saif] ? 100.0 * [dict get $origins saif] / $pin_count : 0.0}]
puts [format "activity of %.2f%% of %d pins from %s under %s" $annotated_pct $pin_count $activity_file $scope]
if {$annotated_pct < $annotated_limit} {
  fail [format "%s gives the activity of %.2f%% of the pins under %s, under %s%%" \
    $activity_file $annotated_pct $scope $annotated_limit]
}
dict set results workload [level_drop workload]

# Verdict

# Only the workload's figures judge. The two grids are in series, so a tile's cell sees the
# top's drop plus its own.
set failures {}
set percent [expr {100.0 / $supply / 1e3}]
puts ""
puts [format "%-10s %-5s %-11s %9s %8s %8s  %s" level rail activity "drop mV" "drop %" "limit %" "worst instance (x, y um)"]
foreach case {workload vectorless} {
  foreach rail {VDD VSS} {
    set drop [dict get $results $case drop_mv $rail]
    set share [expr {$drop * $percent}]
    lassign [dict get $results $case worst $rail] name x y
    puts [format "%-10s %-5s %-11s %9.2f %8.3f %8s  %s (%s, %s)" $design $rail $case $drop $share \
      [expr {$case eq "workload" ? $limit : "stress"}] $name $x $y]
    if {$case eq "workload" && $share > $limit} {
      lappend failures [format "%s %s drops %.2f mV, %.3f%% of %.2f V, at the workload's activity" \
        $design $rail $drop $share $supply]
    }
  }
  if {$design eq "nr_engine"} {
    foreach rail {VDD VSS} {
      set sum [expr {[dict get $tile_result $case drop_mv $rail] + [dict get $results $case drop_mv $rail]}]
      puts [format "%-10s %-5s %-11s %9.2f %8.3f %8s" sum $rail $case $sum [expr {$sum * $percent}] \
        [expr {$case eq "workload" ? 3.0 : "stress"}]]
      if {$case eq "workload" && $sum * $percent > 3.0} {
        lappend failures [format "tile and top together drop %.2f mV on %s, %.3f%%, at the workload's activity" \
          $sum $rail [expr {$sum * $percent}]]
      }
    }
  }
}

if {$design eq "nr_tile"} {
  set handle [open $tile_record w]
  puts $handle [list {*}$results corner $corner pitch_um $pitch clocks $clocks \
    odb [file normalize $odb_file] activity [file normalize $activity_file]]
  close $handle
} else {
  puts "tile figures from $tile_record ([dict get $tile_result odb], bumps at [dict get $tile_result pitch_um] um,\
    activity [dict get $tile_result activity])"
}

puts ""
puts "bumps at $pitch_x by $pitch_y um on each rail ([dict get $bumps VDD] VDD, [dict get $bumps VSS] VSS),\
  supply $supply V at $corner"
puts "workload activity from $activity_file"
if {$spef eq "none"} {
  puts "note: cell power from placement-estimated parasitics"
}
if {$clocks eq "ideal"} {
  puts "note: cell power with ideal clocks"
}
if {$ram_count > 0} {
  puts "note: the RAMs draw a fixed $ram_mw mW each, an estimate, since their view has no power"
}
puts "run time [expr {[clock seconds] - $started}] s"
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS static IR drop of $design"
