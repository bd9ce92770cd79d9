# Flat clock insertion and skew of nr_engine over every register clock pin
#
#   CHECK_CORNER=slow|fast CHECK_MODE=func sta -no_init -exit -threads 4 flow/checks/clock_skew.tcl

source [file join [file dirname [info script]] flat_load.tcl]
if {$clocks ne "propagated"} {
  fail "clock arrivals need propagated clocks"
}

set insertion_limit 595.0
set skew_limit 100.0
set neighbour_plan 45.0

# Clock pins by group

# Every arrival is the late one of the clock's rising edge, so all pins carry the same derate.
set pins [all_registers -clock_pins]
foreach cell [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
  lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
}
set groups {}
set seen {}
foreach pin $pins {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set level top
  if {[regexp {^(column\[\d\]\.tile)/} $name -> tile]} {
    set level $tile
  }
  if {$cell eq "fakeram_256x128"} {
    set kind ram
  } elseif {[string match ICG* $cell]} {
    set kind gate
  } else {
    set kind flop
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "no clock arrival at $name ($arrival)"
  }
  dict lappend groups [list $level $kind] $arrival
}
if {[llength [dict get $groups {top ram}]] != 9} {
  fail "found [llength [dict get $groups {top ram}]] RAM clock pins, not 9"
}
foreach tile $tiles {
  if {![dict exists $groups [list $tile flop]]} {
    fail "no flop clock pins under $tile"
  }
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

proc print_row {label values} {
  puts [format "  %-26s %7d %9.1f %9.1f %9.1f %9.1f" $label {*}[spread $values]]
}

puts ""
puts "clock arrivals at $corner in $mode, ps (late, rising edge)"
puts [format "  %-26s %7s %9s %9s %9s %9s" group pins min mean max skew]
# A clock gate is a stage of the tree, clocked ahead of its registers by its own delay and
# the tree below it, so its pin is listed but neither sets the insertion nor the skew.
set registers {}
set gate_arrivals {}
set tile_arrivals {}
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign $key level kind
  set values [dict get $groups $key]
  print_row "$level $kind" $values
  if {$kind eq "flop"} {
    lappend registers {*}$values
  } elseif {$kind eq "gate"} {
    lappend gate_arrivals {*}$values
  }
  if {$level ne "top" && $kind eq "flop"} {
    dict lappend tile_arrivals $level {*}$values
  }
}
set ram_arrivals [dict get $groups {top ram}]
set everything [concat $registers $ram_arrivals]
puts ""
print_row "flops" $registers
print_row "clock gates" $gate_arrivals
print_row "RAM clock pins" $ram_arrivals
print_row "flops and RAM pins" $everything

lassign [spread $everything] count low mean insertion skew
lassign [spread $registers] count low register_mean
lassign [spread $ram_arrivals] count low ram_mean
puts ""
puts [format "insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), RAM pins %.1f ps ahead of the registers' mean" \
  $insertion $insertion_limit $skew $skew_limit [expr {$register_mean - $ram_mean}]]
if {$insertion > $insertion_limit} {
  lappend failures [format "insertion %.1f ps at %s" $insertion $corner]
}
if {$skew > $skew_limit} {
  lappend failures [format "skew %.1f ps at %s, RAM pins included" $skew $corner]
}

# Neighbours

# The tile's west minimum input delay covers up to 45 ps of clock lead of the west
# neighbour, so a larger figure here means the tile's constraint must change.
puts ""
puts "neighbours: latest flop in the east tile less earliest flop in the west tile, ps"
for {set k 0} {$k < 7} {incr k} {
  set west [lindex $tiles $k]
  set east [lindex $tiles [expr {$k + 1}]]
  set lead [expr {[tcl::mathfunc::max {*}[dict get $tile_arrivals $east]] - [tcl::mathfunc::min {*}[dict get $tile_arrivals $west]]}]
  puts [format "  %-32s %9.1f" "$west -> $east" $lead]
  if {$lead > $neighbour_plan} {
    lappend notes [format "%s leads %s by up to %.1f ps, more than the %.0f ps that the tile's west minimum covers" \
      $west $east $lead $neighbour_plan]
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
puts "PASS clock insertion and skew at $corner"
