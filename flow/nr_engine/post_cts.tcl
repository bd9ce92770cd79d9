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

# A line of buffers from (x0, y0) to (x1, y1), along x and then y, at most 70 um apart. The
# first buffer stands at the start, and the last one's output net is returned.
proc repeater_line {prefix master x0 y0 x1 y1 input_net} {
  set run_x [expr {abs($x1 - $x0)}]
  set length [expr {$run_x + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / 70.0)))}]
  set net $input_net
  for {set index 0} {$index < $steps} {incr index} {
    set distance [expr {$length * $index / $steps}]
    if {$distance <= $run_x} {
      set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * $distance}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($distance - $run_x)}]
    }
    set net [new_buffer ${prefix}_$index $master $x $y $net]
  }
  return $net
}

# One delay buffer ahead of an input pin; returns the new buffer's input pin.
proc add_delay {iterm name master x y} {
  set delayed [new_buffer $name $master $x $y [$iterm getNet]]
  $iterm disconnect
  $iterm connect $delayed
  return [[[ord::get_db_block] findInst $name] findITerm A]
}

proc is_clock_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]]
    && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"}]
}

# A net is ungated when buffers alone lie between it and the clock pin.
proc ungated {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![is_clock_buffer $inst]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}

# Tree buffers left without loads once their sinks have moved, removed up the tree
proc remove_unloaded {nets} {
  set removed 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
      continue
    }
    set inst [$driver getInst]
    lappend nets [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

# Far leaves of the builder's tree

# In the first top of the structure change (run 24), the builder hung one leaf of 14 decoder
# registers at the west edge on a node 691 um east of it, where its other leaves stand 150 to
# 290 um from their nodes. The clock-net repair strung five buffers along that wire, the leaf
# came 225 ps after the other top flops at SS, and hold from the decoder's skid registers
# into it missed by 106 ps at FF with only 77 ps of setup slack at SS to give. A leaf more
# than 400 um from its tree node is hung instead on the input net of the nearest leaf of the
# same tree, and the early groups' balancing below brings it to the mean if it comes early.
set far_leaf_limit 400.0

# The first builder buffer above an instance, past the clock-net repair's buffers
proc tree_node {inst} {
  set net [[$inst findITerm A] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set up [$driver getInst]
    if {[string match clkbuf_* [$up getName]] || ![is_clock_buffer $up]} {
      return $up
    }
    set net [[$up findITerm A] getNet]
  }
  return ""
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree] && [is_clock_buffer $inst]} {
    dict lappend leaves $tree $inst
  }
}
set far_leaves 0
dict for {tree insts} $leaves {
  set near {}
  set far {}
  foreach leaf $insts {
    set node [tree_node $leaf]
    if {$node eq ""} {
      continue
    }
    if {[distance $leaf $node] > $far_leaf_limit} {
      lappend far [list $leaf $node]
    } else {
      lappend near $leaf
    }
  }
  foreach entry $far {
    lassign $entry leaf node
    set best ""
    set best_distance 1e9
    foreach other $near {
      set d [distance $leaf $other]
      if {$d < $best_distance} {
        set best $other
        set best_distance $d
      }
    }
    if {$best eq ""} {
      utl::warn FLW 981 [format "Leaf %s stands %.1f um from its node %s, and its tree has no other leaf." \
        [$leaf getName] [distance $leaf $node] [$node getName]]
      continue
    }
    set old_net [[$leaf findITerm A] getNet]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect [[$best findITerm A] getNet]
    set removed [remove_unloaded [list $old_net]]
    utl::info FLW 982 [format "Leaf %s moved from node %s (%.1f um) beside leaf %s (%.1f um), %d buffers removed." \
      [$leaf getName] [$node getName] [distance $leaf $node] [$best getName] $best_distance $removed]
    incr far_leaves
  }
}
utl::info FLW 983 "$far_leaves far leaves of the builder's trees moved."

# Long clock leaves

# The builder and its clock-net repair hang a few sinks on wires of over 100 um (run_local in
# the south strip, 164 um and 186 ps of slew at TT on the placement estimate), against
# sign-off's 60 ps clock slew at TT. Each such register or gate gets a repeater line from its
# driver. The lines go in before any balancing: in run 29 they came after it, and the 333
# flops behind core_gate.gate_0 then arrived 120 ps after the other top flops at SS.
proc long_clock_leaves {limit} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
        || [string match tile_trunk* [[$driver getInst] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [is_clock_buffer [$iterm getInst]]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {[microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $limit} {
        lappend leaves [list $iterm [microns $driver_x] [microns $driver_y] [microns $x] [microns $y]]
      }
    }
  }
  return $leaves
}

set long_leaves [long_clock_leaves 100.0]
set index 0
foreach leaf $long_leaves {
  lassign $leaf iterm driver_x driver_y x y
  set line_net [repeater_line clock_leaf_$index $buffer_master $driver_x $driver_y $x $y [$iterm getNet]]
  $iterm disconnect
  $iterm connect $line_net
  incr index
}
utl::info FLW 973 "[llength $long_leaves] clock pins over 100 um from their driver got a repeater line."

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

# A node whose loads are a single tile pin gets no buffer: its parent drives the pin. The
# branches from the root to the two halves are 155 um long, and unbuffered they routed with
# the tiles' clock pins 46 ps apart (run 14), so a branch over 100 um gets a repeater at
# its middle.
set ::trunk_buffers 0
proc build_trunk {node input_net name master y parent_x} {
  lassign $node x loads
  if {abs($x - $parent_x) > 100.0} {
    set input_net [new_buffer ${name}_repeater $master [expr {($x + $parent_x) / 2.0}] $y $input_net]
    incr ::trunk_buffers
  }
  set output [new_buffer $name $master $x $y $input_net]
  incr ::trunk_buffers
  set index 0
  foreach load $loads {
    lassign $load load_x load_loads
    if {[llength $load_loads] == 1} {
      [lindex $load_loads 0] connect $output
    } else {
      build_trunk $load $output ${name}_$index $master $y $x
    }
    incr index
  }
}
build_trunk [lindex $level 0] $port_net tile_trunk $buffer_master $strip_y [lindex $level 0 0]
utl::info FLW 952 "Tile trunk: $::trunk_buffers buffers, $depth levels, at y $strip_y um."

# Top registers against the tiles

# A tile's flops see the arrival at its clock pin plus the tile's own tree, which the tile's
# build measured (nr_tile_clock.tcl). Delay buffers go in at the root of whichever side is
# early, one at a time, until the two are within 15 ps or the early side has passed the other.
set tile_pins {}
foreach iterm $tile_clock_pins {
  lappend tile_pins [get_pins [[$iterm getInst] getName]/clk]
}
# The merger's flops get a branch of their own once the rest are balanced (merger_clock.tcl).
set register_pins {}
set merger_register_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match SDFH* $cell] && ![string match DFF* $cell]} {
    continue
  }
  if {[string match merger.* [get_full_name $pin]]} {
    lappend merger_register_pins $pin
  } else {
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
set tree_root_iterm $root_iterm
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

# Top and tile flops at SS, after each step that can move them
proc report_clock {label} {
  upvar 1 register_pins register_pins merger_register_pins merger_register_pins tile_pins tile_pins \
    tile_clock_latency_slow tile_clock_latency_slow
  estimate_parasitics -placement
  set top_pins [concat $register_pins $merger_register_pins]
  set latest 0.0
  foreach pin $top_pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  utl::info FLW 990 [format "Clock at SS %s: tile flops %.1f ps, top flops %.1f ps, latest top flop %.1f ps." \
    $label [expr {[mean_arrival $tile_pins] + $tile_clock_latency_slow}] [mean_arrival $top_pins] $latest]
}

source [file join [file dirname [info script]] merger_clock.tcl]

source [file join [file dirname [info script]] leaf_balance.tcl]
report_clock "after the groups"

source [file join [file dirname [info script]] ram_clock.tcl]
report_clock "after the RAM spine"

# Timing repair

# Placement's setup repair took out the repeaters of the reset net to the tiles (a 1.4 ns
# wire at SS), so slew and wire length are repaired again first.
repair_design_helper
report_clock "after design repair"

# The core reset register's clock comes about 60 ps before the sequencer's beside it at
# FF, and hold repair in run 25 put a 149 ps delay cell (at SS) on the register's output
# ahead of every reset path, which then missed setup by 180 ps at the global route. The
# nets from the register to the first fork of its tree are kept from the repair, which
# then delays each short path at its own end, and a scan input on them (the register is a
# link of a chain) gets a buffer of its own first.
source [file join [file dirname [info script]] reset_root.tcl]
set reset_scan_buffers [isolate_reset_scan_loads [reset_root_nets]]
set reset_root [reset_root_nets]
if {[llength [get_nets -quiet $reset_root]] != [llength $reset_root]} {
  utl::error FLW 986 "Reset nets not found by name: $reset_root."
}
utl::info FLW 985 "Kept from timing repair: [join $reset_root {, }]; $reset_scan_buffers scan inputs moved to buffers of their own."
set_dont_touch [get_nets $reset_root]

# The registers that capture a tile output get the global route's 30 ps of hold uncertainty
# here too (tile_capture.tcl). In run 29 only the global route gave it, and its hold repair
# was still at -127 ps on 2,382 endpoints when it was stopped; the repair here takes minutes.
source [file join [file dirname [info script]] tile_capture.tcl]
set capture_clock_pins [tile_capture_clock_pins]
set_clock_uncertainty -hold 30 $capture_clock_pins
estimate_parasitics -placement

# Setup in func alone, as on the global route: with scan_en free, run 29's repair here
# chased 4,768 shift paths timed at the func period and ended at -542 ps.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing_helper -setup
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing_helper -hold
unset_clock_uncertainty -hold $capture_clock_pins
report_clock "after timing repair"
unset_dont_touch [get_nets $reset_root]

# The repair must leave no new long clock leaf, since a line added now would undo the balance.
set late_leaves [long_clock_leaves 100.0]
if {[llength $late_leaves] > 0} {
  utl::warn FLW 991 "[llength $late_leaves] clock pins over 100 um from their driver after timing repair."
}

detailed_placement
report_clock "after legalization"
global_connect
