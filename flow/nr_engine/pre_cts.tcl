# Clock wires on M5

# The platform estimates clock wires at 51 ohm/um, and M5, where the trees run, has 19.
set_wire_rc -clock -layer M5

# Tile clock pins off the builder's net

# The tiles get their own trunk along the south strip after the builder has made the tree
# of the top's registers (post_cts.tcl). Left on the net, the builder puts the tiles and the
# RAM gates on one macro tree and clocks the tiles well after the top's flops.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set count 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nr_tile"} {
    continue
  }
  set iterm [$inst findITerm clk]
  $iterm disconnect
  incr count
}

utl::info FLW 950 "$count tile clock pins kept off [$clock_net getName] for the trunk."

# Core clock gate in eight copies

# The run gate drives 2,650 flops across the feeder band, and its one tree took nine
# buffers (290 ps at SS). Eight copies, each for an eighth of the flops taken from west to
# east, leave each tree a narrow region.
set gate [$block findInst core_gate.gate]
set gate_net [[$gate findITerm GCLK] getNet]
set copies 8

set sinks {}
foreach iterm [$gate_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
  }
}
set sinks [lsort -integer -index 0 $sinks]
set per_copy [expr {([llength $sinks] + $copies - 1) / $copies}]
set loads {}
set index 0
foreach sink $sinks {
  dict lappend loads [expr {$index / $per_copy}] [lindex $sink 1]
  incr index
}

foreach part [lsort -integer [dict keys $loads]] {
  set copy [odb::dbInst_create $block [$gate getMaster] core_gate.gate_$part]
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block core_clock_$part]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  set sum_x 0
  set sum_y 0
  foreach iterm [dict get $loads $part] {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    $iterm disconnect
    $iterm connect $net
  }
  set count [llength [dict get $loads $part]]
  $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $copy setPlacementStatus PLACED
  utl::info FLW 959 "core_gate.gate_$part drives $count flops."
}
odb::dbInst_destroy $gate
odb::dbNet_destroy $gate_net

# RAM clock gates

# A RAM's clock pin loads its gate with about 25 fF, which took an ICGx1 204 ps at SS.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set gate [[[$inst findITerm clk] getNet] getFirstOutput]
  [$gate getInst] swapMaster $strong_gate
}

# Roots of the top's own tree

# The top's registers sit in three places: the decoder's column west of tile 0, the
# merger's column east of tile 7, and the feeder band above the tiles. Left to itself, the
# builder spans one tree over the whole die from the clock pin and lands the merger's
# registers 200 ps after the band's. Each place gets a root of its own instead, reached
# from the clock pin by repeaters along the south strip and up the middle channel, and the
# builder makes the tree below each root. A place's clock gates and its plain registers
# hang on separate roots, so that post_cts.tcl can delay the plain registers by the gate
# and the tree below it.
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

# A repeater at most every 100 um along a path of corners; the last one drives the end.
proc repeat_along {name master corners input_net} {
  set net $input_net
  set index 0
  set previous [lindex $corners 0]
  foreach corner [lrange $corners 1 end] {
    lassign $previous x0 y0
    lassign $corner x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / 100.0)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
      set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
      set net [new_buffer ${name}_$index $master $x $y $net]
      incr index
    }
    set previous $corner
  }
  return $net
}

set root_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set tile_left {}
set tile_right {}
set tile_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nr_tile"} {
    set box [$inst getBBox]
    lappend tile_left [ord::dbu_to_microns [$box xMin]]
    lappend tile_right [ord::dbu_to_microns [$box xMax]]
    lappend tile_bottom [ord::dbu_to_microns [$box yMin]]
  }
}
set west_edge [tcl::mathfunc::min {*}$tile_left]
set east_edge [tcl::mathfunc::max {*}$tile_right]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set strip_y [expr {($core_bottom + [tcl::mathfunc::min {*}$tile_bottom]) / 2.0}]
set pin_x [ord::dbu_to_microns [[[$block findBTerm clk] getBBox] xCenter]]

set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  if {$x < $west_edge} {
    set place west
  } elseif {$x > $east_edge} {
    set place east
  } else {
    set place band
  }
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "register"}]
  dict lappend sinks $place [list $iterm $kind $x $y]
}

set top_root [new_buffer top_clock_root $root_master $pin_x $strip_y $clock_net]
set root_nets {}
foreach place {band west east} {
  if {![dict exists $sinks $place]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach sink [dict get $sinks $place] {
    set sum_x [expr {$sum_x + [lindex $sink 2]}]
    set sum_y [expr {$sum_y + [lindex $sink 3]}]
  }
  set count [llength [dict get $sinks $place]]
  set place_x [expr {$sum_x / $count}]
  set place_y [expr {$sum_y / $count}]

  # The band is reached up the middle channel, the two columns along the strip.
  if {$place eq "band"} {
    set corners [list [list $pin_x $strip_y] [list $pin_x $place_y] [list $place_x $place_y]]
  } else {
    set corners [list [list $pin_x $strip_y] [list $place_x $strip_y] [list $place_x $place_y]]
  }
  set place_net [repeat_along ${place}_clock_repeater $root_master $corners $top_root]

  foreach kind {gate register} {
    set members {}
    foreach sink [dict get $sinks $place] {
      if {[lindex $sink 1] eq $kind} {
        lappend members [lindex $sink 0]
      }
    }
    if {[llength $members] == 0} {
      continue
    }
    set root_net [new_buffer ${place}_${kind}_root $root_master $place_x $place_y $place_net]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $root_net
    }
    lappend root_nets [$root_net getName]
    utl::info FLW 963 [format "%s %s root at (%.1f, %.1f) um: %d sinks." \
      $place $kind $place_x $place_y [llength $members]]
  }
}

# With a list of nets, the builder makes a tree only for the nets listed, so every gate's
# output net is listed too.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend root_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $root_nets { }]}"
