# Tile trunk, top delay, RAM offset, then timing repair on the built tree

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx12_ASAP7_75t_SL]
set delay_master [$db findMaster BUFx4_ASAP7_75t_SL]
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
source $::env(NR_TILE_VIEWS)/nr_tile_clock.tcl

set ::clock_tree_built 1
source $::env(NR_ENGINE_SDC)

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      utl::error FLW 951 "No clock arrival at [get_full_name $pin]."
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc new_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Tile trunk

# A balanced binary trunk along the south strip: the root at the clock pin, then buffers at
# the middle of each half, each quarter, and below each tile's clock pin. The strip lies
# between the core's edge and the tile row, so its y is fixed by the floorplan.
set tile_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nr_tile"} {
    lappend tile_clock_pins [$inst findITerm clk]
  }
}
set tile_y [microns [lindex [[[lindex $tile_clock_pins 0] getInst] getLocation] 1]]
set strip_y [expr {([microns [[$block getCoreArea] yMin]] + $tile_y) / 2.0}]

set pins_by_x {}
foreach iterm $tile_clock_pins {
  lassign [$iterm getAvgXY] ok x y
  lappend pins_by_x [list [microns $x] $iterm]
}
set pins_by_x [lsort -real -index 0 $pins_by_x]

set level {}
foreach entry $pins_by_x {
  lappend level [list [lindex $entry 0] [list [lindex $entry 1]]]
}

# Each pass pairs neighbours; a node holds its x and the loads that its buffer drives.
set depth 0
while {[llength $level] > 1} {
  set next {}
  foreach {left right} $level {
    set x [expr {([lindex $left 0] + [lindex $right 0]) / 2.0}]
    lappend next [list $x [list $left $right]]
  }
  set level $next
  incr depth
}

# A node whose loads are a single tile pin gets no buffer: its parent drives the pin.
set ::trunk_buffers 0
proc build_trunk {node input_net name master y} {
  lassign $node x loads
  set output [new_buffer $name $master $x $y $input_net]
  incr ::trunk_buffers
  set index 0
  foreach load $loads {
    lassign $load load_x load_loads
    if {[llength $load_loads] == 1} {
      [lindex $load_loads 0] connect $output
    } else {
      build_trunk $load $output ${name}_$index $master $y
    }
    incr index
  }
}
build_trunk [lindex $level 0] $port_net tile_trunk $buffer_master $strip_y
utl::info FLW 952 "Tile trunk: $::trunk_buffers buffers, $depth levels, at y $strip_y um."

# Top registers against the tiles

# A tile's flops see the arrival at its clock pin plus the tile's own tree, which the tile's
# build measured (nr_tile_clock.tcl). Delay buffers go in at the root of whichever side is
# early, one at a time, until the two are within 15 ps or the early side has passed the other.
set tile_pins {}
foreach iterm $tile_clock_pins {
  lappend tile_pins [get_pins [[$iterm getInst] getName]/clk]
}
set register_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match SDFH* $cell] || [string match DFF* $cell]} {
    lappend register_pins $pin
  }
}

set root_pins {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {![string match tile_trunk* [$inst getName]]} {
    lappend root_pins $iterm
  }
}
if {[llength $root_pins] != 1} {
  utl::error FLW 953 "Expected the tree's root alone beside the trunk on [$port_net getName]."
}
set root_iterm [lindex $root_pins 0]
set port_x [microns [[$clock_port getBBox] xCenter]]

set tile_arrival [expr {[mean_arrival $tile_pins] + $tile_clock_latency_slow}]
set top_arrival [mean_arrival $register_pins]
set trunk_iterm [[$block findInst tile_trunk] findITerm A]
utl::info FLW 962 [format "Clock at SS before balancing: tile flops %.1f ps, top flops %.1f ps." \
  $tile_arrival $top_arrival]
set delay_buffers 0
set top_early [expr {$top_arrival < $tile_arrival}]
while {abs($top_arrival - $tile_arrival) > 15.0 && ($top_arrival < $tile_arrival) == $top_early} {
  if {$top_early} {
    set late_iterm $root_iterm
    set name top_clock_delay_$delay_buffers
  } else {
    set late_iterm $trunk_iterm
    set name tile_clock_delay_$delay_buffers
  }
  set delayed [new_buffer $name $delay_master $port_x [expr {$strip_y + 2.0 + $delay_buffers}] \
    [$late_iterm getNet]]
  $late_iterm disconnect
  $late_iterm connect $delayed
  set new_input [[$block findInst $name] findITerm A]
  if {$top_early} {
    set root_iterm $new_input
  } else {
    set trunk_iterm $new_input
  }
  incr delay_buffers
  estimate_parasitics -placement
  set tile_arrival [expr {[mean_arrival $tile_pins] + $tile_clock_latency_slow}]
  set top_arrival [mean_arrival $register_pins]
  if {$delay_buffers > 40} {
    utl::error FLW 954 "Tiles and top still [expr {$tile_arrival - $top_arrival}] ps apart after 40 delay buffers."
  }
}
utl::info FLW 955 [format "Clock at SS: tile flops %.1f ps, top flops %.1f ps, %d delay buffers." \
  $tile_arrival $top_arrival $delay_buffers]

# RAM clocks ahead

# Each RAM's clock gate moves up the tree, one buffer at a time, until the RAM's clock pin
# is at least 50 ps ahead of the top's flops. That covers the RAM's 50 ps input hold. The
# lead is read again after every move, since a move also loads the upper net, and a move
# that lost lead is taken back.
set ram_lead_target 50.0
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend rams $inst
  }
}

proc ram_lead {ram_pin register_pins} {
  estimate_parasitics -placement
  return [expr {[mean_arrival $register_pins] - [get_property $ram_pin arrival_max_rise]}]
}

foreach inst $rams {
  set name [$inst getName]
  set ram_pin [get_pins $name/clk]
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  set gate_clock [$gate findITerm CLK]
  set lead [ram_lead $ram_pin $register_pins]
  set levels 0
  while {$lead < $ram_lead_target} {
    set driver [[[$gate_clock getNet] getFirstOutput] getInst]
    if {[$driver findITerm A] eq "NULL"} {
      break
    }
    set lower [$gate_clock getNet]
    set upper [[$driver findITerm A] getNet]
    if {$upper eq $port_net} {
      break
    }
    $gate_clock disconnect
    $gate_clock connect $upper
    set moved_lead [ram_lead $ram_pin $register_pins]
    if {$moved_lead <= $lead} {
      $gate_clock disconnect
      $gate_clock connect $lower
      break
    }
    set lead $moved_lead
    incr levels
  }
  set lead [ram_lead $ram_pin $register_pins]
  utl::info FLW 957 [format "%s: clock %.1f ps ahead of the top's flops, %d levels up." $name $lead $levels]
}

# Timing repair

# Placement's setup repair took out the repeaters of the reset net to the tiles (a 1.4 ns
# wire at SS), so slew and wire length are repaired again first.
repair_design_helper
repair_timing_helper
detailed_placement
estimate_parasitics -placement
global_connect
