# Early register groups

# The builder balances gated branches against free ones only coarsely. At the tree stage of
# run 14 the top's flops spread from 453 to 631 ps at SS, the merger's stream registers on
# free leaves came 116 ps before the mean, and the decoder's stream registers 35 ps after it,
# which broke the port-register skew limit once routed. Each group of flops on one driver
# that arrives more than 20 ps before the mean of the top's flops gets a leaf buffer of its
# own, with delay buffers ahead of it until the group is within 20 ps of that mean. Late
# groups stay as they are. Sourced by post_cts.tcl after the merger's branch.
set leaf_tolerance 20.0
set top_pins [concat $register_pins $merger_register_pins]

estimate_parasitics -placement
set leaf_target [mean_arrival $top_pins]

set groups {}
foreach pin $top_pins {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  dict lappend groups [get_full_name $driver] $pin
}

# Group heads: the input pin of each early group's new leaf buffer
set early {}
set index 0
dict for {driver pins} $groups {
  if {[mean_arrival $pins] >= $leaf_target - $leaf_tolerance} {
    continue
  }
  set iterms {}
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lappend iterms $iterm
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  set name clock_group_$index
  set leaf_net [new_buffer $name $buffer_master $x $y [[lindex $iterms 0] getNet]]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  lappend early [list $name $pins [[$block findInst $name] findITerm A] $x $y 0]
  incr index
}

# Delay buffers ahead of each leaf buffer, a few a round, as the group's shortfall asks
set rounds 0
set added 1
while {$added > 0} {
  estimate_parasitics -placement
  set added 0
  set next {}
  foreach group $early {
    lassign $group name pins head x y count
    set short [expr {$leaf_target - $leaf_tolerance / 2.0 - [mean_arrival $pins]}]
    if {$short > $leaf_tolerance / 2.0} {
      set stages [expr {max(1, int($short / 30.0))}]
      for {set stage 0} {$stage < $stages} {incr stage} {
        set head [add_delay $head ${name}_delay_$count $delay_master $x $y]
        incr count
        incr added
      }
    }
    lappend next [list $name $pins $head $x $y $count]
  }
  set early $next
  if {[incr rounds] > 12} {
    utl::error FLW 974 "Early register groups still short after 12 rounds."
  }
}

set delay_total 0
set worst_group 0.0
foreach group $early {
  lassign $group name pins head x y count
  incr delay_total $count
  set worst_group [expr {max($worst_group, $leaf_target - [mean_arrival $pins])}]
}
utl::info FLW 975 [format "Early register groups: %d of %d moved to leaf buffers of their own, %d delay buffers; target %.1f ps, worst group %.1f ps before it." \
  [llength $early] [dict size $groups] $delay_total $leaf_target $worst_group]

# The tiles again, since the top's mean has moved later

set top_arrival [mean_arrival $register_pins]
set tile_arrival [expr {[mean_arrival $tile_pins] + $tile_clock_latency_slow}]
set tile_delays 0
while {$tile_arrival < $top_arrival - 15.0} {
  set trunk_iterm [add_delay $trunk_iterm tile_clock_delay_late_$tile_delays $delay_master \
    [expr {$port_x + 6.0}] [expr {$strip_y + 2.0 + $tile_delays}]]
  incr tile_delays
  estimate_parasitics -placement
  set tile_arrival [expr {[mean_arrival $tile_pins] + $tile_clock_latency_slow}]
  if {$tile_delays > 20} {
    utl::error FLW 976 "Tiles still [expr {$top_arrival - $tile_arrival}] ps early after 20 delay buffers."
  }
}
utl::info FLW 977 [format "Clock at SS after the groups: tile flops %.1f ps, top flops %.1f ps, %d more tile delay buffers." \
  $tile_arrival $top_arrival $tile_delays]
