# Flat setup and hold of nr_engine with all eight tiles, and the tile-to-tile hops
#
#   CHECK_CORNER=slow|fast CHECK_MODE=func|shift sta -no_init -exit -threads 4 flow/checks/flat_timing.tcl

source [file join [file dirname [info script]] flat_load.tcl]

# Setup is judged at the slow corner, and hold at both.
set checks [dict get {slow {max min} fast {min}} $corner]
set check_names {max setup min hold}

# A path object lives only until the next search, so its figures are read at once.
proc worst_path {args} {
  set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set ends {}
  set estimate 0
  foreach side {startpoint endpoint} {
    set pin [get_property $path $side]
    lappend ends [get_full_name $pin]
    if {![get_property $pin is_port]
        && [get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x128"} {
      set estimate 1
    }
  }
  set words [join $ends " -> "]
  if {$estimate} {
    append words " (estimate, RAM typical view)"
  }
  return [dict create slack $slack start [lindex $ends 0] end [lindex $ends 1] words $words]
}

set ram_clocks [get_pins -of_objects $rams -filter "is_clock == 1"]
set ram_inputs [get_pins -of_objects $rams -filter "direction == input && is_clock == 0"]
if {[llength $ram_clocks] != 9} {
  fail "found [llength $ram_clocks] RAM clock pins, not 9"
}

# Registers

# A register that no rising clock edge reaches is not timed at all. OpenSTA takes the
# ASAP7 ICG's rising arc for a default arc, and drops it once SE is held at 1, so in shift
# this catches every register behind a clock gate.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    set name [get_full_name $pin]
    set level top
    regexp {^(column\[\d\]\.tile)/} $name -> level
    set kind [expr {[lsearch -exact $ram_clocks $pin] >= 0 ? "RAM" : "register"}]
    dict lappend unclocked "$level $kind" $name
  }
}
puts ""
if {[dict size $unclocked] == 0} {
  puts "every register clock pin receives the rising edge of clk"
} else {
  puts "register clock pins that no rising clock edge reaches"
  set count 0
  dict for {key names} $unclocked {
    puts [format "  %-28s %6d  e.g. %s" $key [llength $names] [lindex $names 0]]
    incr count [llength $names]
  }
  lappend failures "$count register clock pins receive no rising clock edge in $mode, so their paths are not timed"
}
set rams_clocked [expr {![dict exists $unclocked "top RAM"]}]

# Whole engine

puts ""
puts [format "%-6s %-6s %-6s %10s %12s %9s  %s" check corner mode "WNS ps" "TNS ps" violators "worst path"]
foreach check $checks {
  set name [dict get $check_names $check]
  set path [worst_path -path_delay $check]
  if {$path eq ""} {
    fail "no $name path found"
  }
  set wns [dict get $path slack]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
  set violators [sta::endpoint_violation_count $check]
  puts [format "%-6s %-6s %-6s %10.1f %12.1f %9d  %s" $name $corner $mode $wns $tns $violators [dict get $path words]]
  if {$wns < 0} {
    lappend failures "$name WNS $wns ps at $corner in $mode"
  }
}

# The RAM's view is typical only, so its paths are listed apart as estimates.
puts ""
puts "RAM paths (estimate, typical view with the SDC's 10% derate)"
foreach check $checks {
  set name [dict get $check_names $check]
  foreach {label selector} [list "from RAM" [list -from $ram_clocks] "to RAM" [list -to $ram_inputs]] {
    set path [worst_path -path_delay $check {*}$selector]
    if {$path eq ""} {
      puts [format "  %-6s %-9s %10s" $name $label none]
      if {$rams_clocked} {
        lappend failures "no $name path $label"
      }
      continue
    }
    puts [format "  %-6s %-9s %10.1f  %s" $name $label [dict get $path slack] [dict get $path words]]
  }
}

# Tile-to-tile hops

puts ""
puts "tile-to-tile hops, worst path each"
puts [format "  %-6s %-32s %10s  %s" check hop "slack ps" path]
for {set k 0} {$k < 7} {incr k} {
  set from [lindex $tiles $k]
  set to [lindex $tiles [expr {$k + 1}]]
  set launch [get_cells [string map {[ \\[ ] \\]} $from]/*]
  set capture [get_cells [string map {[ \\[ ] \\]} $to]/*]
  foreach check $checks {
    set name [dict get $check_names $check]
    set path [worst_path -path_delay $check -from $launch -to $capture]
    if {$path eq ""} {
      puts [format "  %-6s %-32s %10s" $name "$from -> $to" none]
      lappend failures "no $name path from $from to $to"
      continue
    }
    set start [dict get $path start]
    set end [dict get $path end]
    if {[string first $from/ $start] != 0 || [string first $to/ $end] != 0} {
      fail "the hop $from -> $to found a path from $start to $end"
    }
    set slack [dict get $path slack]
    puts [format "  %-6s %-32s %10.1f  %s" $name "$from -> $to" $slack [dict get $path words]]
    if {$slack < 0} {
      lappend failures "$name slack $slack ps from $from to $to at $corner in $mode"
    }
  }
}

# Verdict

puts ""
foreach note $notes {
  puts "note: $note"
}
puts "run time [expr {[clock seconds] - $started}] s"
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS flat timing at $corner in $mode"
