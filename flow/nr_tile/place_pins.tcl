# Pins of nr_tile at explicit positions from pin_order.tcl

source [file join [file dirname [info script]] pin_order.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pin_length 0.2

# Every port listed once, every listed pin a port

set listed {}
foreach entry $pin_order {
  dict set listed [lindex $entry 4] 1
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $listed $name]} {
    utl::error FLW 901 "Port $name is missing from pin_order.tcl."
  }
  dict unset listed $name
}
if {[dict size $listed]} {
  utl::error FLW 902 "pin_order.tcl names pins that nr_tile lacks: [dict keys $listed]"
}

# Nearest track of a layer, in microns

proc nearest_track {block layer_name coordinate axis} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set dbu [$block getDbUnitsPerMicron]
  set target [expr {round($coordinate * $dbu)}]
  set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {double($best) / $dbu}]
}

# Placement

set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set die_urx [expr {double([$die xMax]) / $dbu}]
set die_ury [expr {double([$die yMax]) / $dbu}]

foreach entry $pin_order {
  lassign $entry side layer slot slots pin
  set layer_width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
  switch $side {
    west - east {
      set y [expr {$core_ury - ($slot + 0.5) * ($core_ury - $core_lly) / $slots}]
      set y [nearest_track $block $layer $y y]
      set x [expr {$side eq "west" ? $pin_length / 2 : $die_urx - $pin_length / 2}]
      set size [list $pin_length $layer_width]
    }
    north - south {
      set x [expr {$core_llx + ($slot + 0.5) * ($core_urx - $core_llx) / $slots}]
      set x [nearest_track $block $layer $x x]
      set y [expr {$side eq "south" ? $pin_length / 2 : $die_ury - $pin_length / 2}]
      set size [list $layer_width $pin_length]
    }
  }
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}
