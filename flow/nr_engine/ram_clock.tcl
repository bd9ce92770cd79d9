# RAM clock spine

# Each RAM's clock pin must lead the top's flops by about 60 ps to cover the RAM's 50 ps
# input hold. Moving each RAM's gate up the builder's tree gave that lead, but hung the gate
# on a wire of up to 270 um, with 343 ps of slew at SS. The gates now hang on a spine of
# their own: a repeater line north through the middle channel from the root of the top's
# tree, and from its end a line to each gate. The spine is faster than the builder's tree,
# so delay buffers, first at the spine's root and then on each gate's line, bring every RAM
# to between 50 and 80 ps ahead of the flops' mean at SS, a window wider than one buffer's
# delay. The lines have more wire than the tree, so the lead shrinks at FF (run 14: the
# control store 37 ps behind its write data's flops once routed), and no delay goes in
# where the lead at FF would fall under 62 ps. Sourced by post_cts.tcl.
set ram_lead_min 50.0
set ram_lead_max 80.0
set ram_lead_fast_min 62.0

set ram_pins {}
set ram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  if {![ungated [[$gate findITerm CLK] getNet]]} {
    utl::error FLW 968 "The clock gate of [$inst getName] is not fed from the ungated tree."
  }
  lappend ram_pins [get_pins [$inst getName]/clk]
  lappend ram_gates $gate
}

# Leads at SS, and at FF in fast_leads. Both corners are loaded, so a pin's latest arrival
# is its SS one and its earliest the FF one.
proc ram_leads {ram_pins register_pins} {
  upvar fast_leads fast_leads
  estimate_parasitics -placement
  set mean [mean_arrival $register_pins]
  set sum 0.0
  foreach pin $register_pins {
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
  }
  set fast_mean [expr {$sum / [llength $register_pins]}]
  set leads {}
  set fast_leads {}
  foreach pin $ram_pins {
    lappend leads [expr {$mean - [get_property $pin arrival_max_rise]}]
    lappend fast_leads [expr {$fast_mean - [get_property $pin arrival_min_rise]}]
  }
  return $leads
}

# Spine and lines

set sum_y 0.0
foreach gate $ram_gates {
  set sum_y [expr {$sum_y + [microns [lindex [$gate getLocation] 1]]}]
}
set spine_y [expr {$sum_y / [llength $ram_gates]}]

set spine_net [repeater_line ram_clock_spine $buffer_master $port_x $strip_y $port_x $spine_y \
  [$tree_root_iterm getNet]]
set spine_first [[$block findInst ram_clock_spine_0] findITerm A]

set old_nets {}
set line_first {}
set index 0
foreach gate $ram_gates {
  lassign [$gate getLocation] x y
  set line_net [repeater_line ram_clock_$index $buffer_master $port_x $spine_y \
    [microns $x] [microns $y] $spine_net]
  lappend line_first [[$block findInst ram_clock_${index}_0] findITerm A]
  set clock_iterm [$gate findITerm CLK]
  lappend old_nets [$clock_iterm getNet]
  $clock_iterm disconnect
  $clock_iterm connect $line_net
  incr index
}
set removed [remove_unloaded $old_nets]

# Common delay at the spine's root while every RAM leads by more than the most

set leads [ram_leads $ram_pins $register_pins]
set common 0
while {[tcl::mathfunc::min {*}$leads] > $ram_lead_max
       && [tcl::mathfunc::min {*}$fast_leads] > $ram_lead_fast_min} {
  set spine_first [add_delay $spine_first ram_clock_delay_$common $delay_master \
    [expr {$port_x - 3.0}] [expr {$strip_y + 2.0 + $common}]]
  incr common
  set leads [ram_leads $ram_pins $register_pins]
  if {$common > 40} {
    utl::error FLW 969 "The RAMs still lead by [tcl::mathfunc::min {*}$leads] ps after 40 delay buffers."
  }
}

# Then each RAM's own delay, one buffer a round on every line still over

set own [lrepeat [llength $ram_pins] 0]
set rounds 0
while 1 {
  set added 0
  for {set index 0} {$index < [llength $ram_pins]} {incr index} {
    if {[lindex $leads $index] <= $ram_lead_max
        || [lindex $fast_leads $index] <= $ram_lead_fast_min} {
      continue
    }
    set count [lindex $own $index]
    lset line_first $index [add_delay [lindex $line_first $index] ram_clock_${index}_delay_$count \
      $delay_master [expr {$port_x + 2.0 * $index}] [expr {$spine_y - 2.0 - $count}]]
    lset own $index [incr count]
    incr added
  }
  if {$added == 0} {
    break
  }
  set leads [ram_leads $ram_pins $register_pins]
  if {[incr rounds] > 40} {
    utl::error FLW 970 "RAM leads still over $ram_lead_max ps after 40 rounds."
  }
}

for {set index 0} {$index < [llength $ram_pins]} {incr index} {
  set lead [lindex $leads $index]
  utl::info FLW 957 [format "%s: clock %.1f ps ahead of the top's flops at SS, %.1f ps at FF, %d delay buffers of its own." \
    [get_full_name [lindex $ram_pins $index]] $lead [lindex $fast_leads $index] [lindex $own $index]]
  if {$lead < $ram_lead_min || [lindex $fast_leads $index] < $ram_lead_min} {
    utl::warn FLW 971 [format "%s leads by %.1f ps only at SS or %.1f ps at FF." \
      [get_full_name [lindex $ram_pins $index]] $lead [lindex $fast_leads $index]]
  }
}
utl::info FLW 972 "RAM spine: $common common delay buffers, $removed tree buffers removed."
