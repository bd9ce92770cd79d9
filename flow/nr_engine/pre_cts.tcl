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

# The copies' enable, run_local || core_reset, came from one gate, and in run 27 the wire
# buffers from it to the far copies took 229 ps of the reset's worst path (-139.8 ps after
# the tree stage). Each copy gets its own copy of that gate beside it, fed from the same
# nets, so that the long wires lie ahead of the gate copies, where design repair builds a
# tree for them.
set enable_net [[[$block findInst core_gate.gate_0] findITerm ENA] getNet]
set enable_driver [[$enable_net getFirstOutput] getInst]
while {[regexp {^BUF} [[$enable_driver getMaster] getName]]} {
  set enable_driver [[[[$enable_driver findITerm A] getNet] getFirstOutput] getInst]
}
set enable_inputs {}
foreach iterm [$enable_driver getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    lappend enable_inputs [[$iterm getMTerm] getName] [$iterm getNet]
  }
}
if {[llength $enable_inputs] < 4} {
  utl::error FLW 988 "The core gate's enable comes from [$enable_driver getName], not a gate of two inputs."
}
foreach part [lsort -integer [dict keys $loads]] {
  set copy [$block findInst core_gate.gate_$part]
  set clone [odb::dbInst_create $block [$enable_driver getMaster] core_gate.enable_$part]
  foreach {pin net} $enable_inputs {
    [$clone findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block core_enable_$part]
  foreach iterm [$clone getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  [$copy findITerm ENA] disconnect
  [$copy findITerm ENA] connect $net
  lassign [$copy getLocation] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
}
set enable_name "[$enable_driver getName] ([[$enable_driver getMaster] getName])"
set removed 0
set net $enable_net
while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
  set inst [[$net getFirstOutput] getInst]
  set next ""
  if {$inst ne $enable_driver} {
    set next [[$inst findITerm A] getNet]
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$next eq ""} {
    break
  }
  set net $next
}
utl::info FLW 989 "$enable_name copied beside each of the\
 [dict size $loads] core gate copies; $removed unloaded cells removed."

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
