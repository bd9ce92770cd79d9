# Pins of nr_engine from the floorplan plan

source $::env(NR_ENGINE_PLAN)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_urx [expr {double([$die xMax]) / $dbu}]
set die_ury [expr {double([$die yMax]) / $dbu}]
set pin_length 0.4

# Ports of one name in bit order: the scalar itself, or name[0], name[1], ...

proc bus_ports {block name} {
  set found {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend found [list -1 $port]
    } elseif {[string first "$name\[" $port] == 0 && [regexp {\[(\d+)\]$} $port -> bit]} {
      lappend found [list $bit $port]
    }
  }
  if {![llength $found]} {
    utl::error FLW 920 "No port named $name."
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Placement

set placed {}
foreach row $plan_pins {
  lassign $row edge layer start pitch names
  set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
  set position $start
  foreach name $names {
    foreach port [bus_ports $block $name] {
      switch $edge {
        west  { set location [list 0 $position];         set size [list $pin_length $width] }
        east  { set location [list $die_urx $position];  set size [list $pin_length $width] }
        south { set location [list $position 0];         set size [list $width $pin_length] }
        north { set location [list $position $die_ury];  set size [list $width $pin_length] }
      }
      place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
      dict set placed $port 1
      set position [expr {$position + $pitch}]
    }
  }
}

# Every signal port placed

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed [$bterm getName]]} {
    utl::error FLW 921 "Port [$bterm getName] has no place in the plan."
  }
}
utl::info FLW 922 "Placed [dict size $placed] pins from the plan."
