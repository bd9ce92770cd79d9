# Merger's own clock branch

# The builder's tree reaches the merger, east of tile 7, over a 340 um wire from the middle
# of the die, and run 8 clocked the merger's stream registers about 90 ps after the top's
# mean once routed, which broke the port-register skew limit and hold on the merger's links.
# We cut that wire at the tree buffers in the merger's column and feed them from a repeater
# line of their own along the south strip, with delay buffers at its root until the merger's
# flops meet the mean of the other top flops. Sourced by post_cts.tcl after the tiles and
# the top are balanced.

set merger_sinks {}
foreach inst [$block getInsts] {
  if {![string match merger.* [$inst getName]]} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL"} {
    lappend merger_sinks $clock_iterm
  }
}
if {[llength $merger_sinks] == 0} {
  utl::error FLW 963 "No clock pin found in the merger."
}

set merger_x_min {}
foreach iterm $merger_sinks {
  lassign [$iterm getAvgXY] ok x y
  if {$merger_x_min eq "" || $x < $merger_x_min} {
    set merger_x_min $x
  }
}

# Entry buffers: the tree's buffers in the merger's column whose input comes from outside
# it, so the long wire ends at their inputs. Gated branches move with their gates.
set merger_roots {}
foreach inst [$block getInsts] {
  if {![is_clock_buffer $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  set input [$inst findITerm A]
  set net [$input getNet]
  if {$x < $merger_x_min || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {$driver_x >= $merger_x_min} {
      continue
    }
  }
  if {[ungated $net]} {
    lappend merger_roots $input
  }
}
if {[llength $merger_roots] == 0} {
  utl::error FLW 967 "No clock buffer in the merger's column is fed from outside it."
}

# Merger pins hung straight on a wire from outside the column stay there
set direct 0
foreach sink $merger_sinks {
  set driver [[$sink getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    incr direct
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  if {$driver_x < $merger_x_min} {
    incr direct
  }
}

estimate_parasitics -placement
utl::info FLW 966 [format "Merger flops at %.1f ps before their branch, other top flops %.1f ps." \
  [mean_arrival $merger_register_pins] [mean_arrival $register_pins]]

# Repeater line from the root of the top's tree, behind any delay that balanced it against
# the tiles, along the south strip and up to the entry buffers' centre

set sum_x 0.0
set sum_y 0.0
foreach iterm $merger_roots {
  lassign [$iterm getAvgXY] ok x y
  set sum_x [expr {$sum_x + [microns $x]}]
  set sum_y [expr {$sum_y + [microns $y]}]
}
set centre_x [expr {$sum_x / [llength $merger_roots]}]
set centre_y [expr {$sum_y / [llength $merger_roots]}]

set line_net [repeater_line merger_clock_line $buffer_master $port_x $strip_y \
  $centre_x $centre_y [$tree_root_iterm getNet]]
set line_first [[$block findInst merger_clock_line_0] findITerm A]

set old_nets {}
foreach iterm $merger_roots {
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect $line_net
}
set removed [remove_unloaded $old_nets]

# Delay at the line's root

estimate_parasitics -placement
set merger_arrival [mean_arrival $merger_register_pins]
set other_arrival [mean_arrival $register_pins]
set delay_buffers 0
while {$merger_arrival < $other_arrival - 10.0} {
  set line_first [add_delay $line_first merger_clock_delay_$delay_buffers $delay_master \
    [expr {$port_x + 3.0}] [expr {$strip_y + 2.0 + $delay_buffers}]]
  incr delay_buffers
  estimate_parasitics -placement
  set merger_arrival [mean_arrival $merger_register_pins]
  set other_arrival [mean_arrival $register_pins]
  if {$delay_buffers > 40} {
    utl::error FLW 964 "The merger is still [expr {$other_arrival - $merger_arrival}] ps early after 40 delay buffers."
  }
}
utl::info FLW 965 [format "Merger branch: %d entry buffers (%d merger pins left on outside wires), %d delay buffers, %d old buffers removed; merger flops %.1f ps, other top flops %.1f ps." \
  [llength $merger_roots] $direct $delay_buffers $removed $merger_arrival $other_arrival]
