# ECO on the routed top, fourth stage: drivers that the detailed route left close to the
# slew limits go one size up, and only their nets are routed again (5_4_eco_resize.odb).

set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_droute.odb eco_source.sdc

set ::clock_tree_built 1
source $::env(NR_ENGINE_SDC)
source $::env(PRE_FINAL_REPORT_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
source $flow_dir/eco_common.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_droute.spef
}

# Drivers to resize

# The first stage repairs slew on the flow's route, but the detailed route then moves nets
# between layers: a net's slew at its loads changed by a factor of 0.39 to 1.73 from the
# flow's route to the ECO's (run 42, nets over 85 um with a load above 100 ps), and 13 x1
# drivers ended over the limit. So the drivers are chosen again on this route's extraction.
# Signal drivers count from 90% of the SDC's 320 ps, the first stage's margin. Clock drivers
# count from the 60 ps limit itself, since the slow corner reads about 10% above TT there.
set slew_limit 320.0
set clock_slew_limit 60.0

proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set drivers {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set slew [worst_load_slew $net]
  if {$slew > 0.9 * $slew_limit} {
    dict set drivers [$driver getName] [list [$net getName] $slew]
  }
}
foreach pin [slow_clock_pins $clock_slew_limit] {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set driver [net_driver $net]
  if {$driver ne "" && ![dict exists $drivers [$driver getName]]} {
    dict set drivers [$driver getName] [list [$net getName] [worst_load_slew $net]]
  }
}

# Same function and Vt, the weakest stronger drive that the flow may use (AND4x1 to AND4x2,
# BUFx12 to BUFx16f)
proc drive_strength {cell} {
  if {![regexp {x(\d*)p?(\d*)f?_ASAP7_75t_[A-Z]+$} $cell -> whole fraction]} {
    return ""
  }
  if {[regexp {xp} $cell]} {
    return "0.$fraction"
  }
  if {$fraction ne ""} {
    return "$whole.$fraction"
  }
  return $whole
}

proc next_size {cell} {
  if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} $cell -> function vt]} {
    return ""
  }
  set strength [drive_strength $cell]
  set best ""
  foreach lib_cell [get_lib_cells */${function}x*_ASAP7_75t_$vt] {
    set name [get_name $lib_cell]
    if {![regexp "^${function}x\[0-9p\]+f?_ASAP7_75t_$vt\$" $name]} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    set candidate [drive_strength $name]
    if {$barred || $candidate <= $strength} {
      continue
    }
    if {$best eq "" || $candidate < [drive_strength $best]} {
      set best $name
    }
  }
  return $best
}

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getLocation]
}
set resized {}
dict for {name figures} $drivers {
  lassign $figures net_name slew
  set inst [$block findInst $name]
  set cell [[$inst getMaster] getName]
  set larger [next_size $cell]
  if {$larger eq ""} {
    utl::warn FLW 980 "$name ($cell) drives $net_name at [format %.1f $slew] ps and has no larger size."
    continue
  }
  if {![$inst swapMaster [[ord::get_db] findMaster $larger]]} {
    utl::error FLW 986 "$name could not take $larger."
  }
  set after [worst_load_slew [$block findNet $net_name]]
  utl::info FLW 981 "$name: $cell to $larger, $net_name at [format %.1f $slew] ps, [format %.1f $after] ps on the same wire."
  lappend resized $inst
}
utl::info FLW 982 "[llength $resized] drivers resized."
report_state "Resized, on the same wires"

# Legalisation of the resized cells alone

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $resized $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict get $placed $name] ne [$inst getLocation]} {
    if {[lsearch -exact $resized $inst] < 0} {
      utl::error FLW 983 "$name moved in the legalisation of the resized cells."
    }
    incr moved
  }
}
utl::info FLW 984 "$moved of the resized cells moved in legalisation."

# Nets of the resized cells, routed again inside their boxes

# Each one gets a guide over its pins' bounding box, widened by 3 um and held to the die, and
# one over each pin's cell for the access, as the first stage gives its changed and detoured
# nets: a signal net on every signal layer with its pins on M1, a clock net on M4 and M5
# with its pins on M2 and M3. Every other net keeps its wire and its guides.
set die [$block getDieArea]
set widen [ord::microns_to_dbu 3.0]
set tech [ord::get_db_tech]
set rerouted {}
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  if {[$net getSigType] eq "CLOCK"} {
    set box_layers {M4 M5}
    set pin_layers {M2 M3}
  } else {
    set box_layers {M2 M3 M4 M5 M6 M7}
    set pin_layers {M1}
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  set x0 [$die xMax]
  set y0 [$die yMax]
  set x1 [$die xMin]
  set y1 [$die yMin]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    foreach layer $pin_layers {
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] [odb::new_Rect \
        [expr {[$box xMin] - 1080}] [expr {[$box yMin] - 1080}] \
        [expr {[$box xMax] + 1080}] [expr {[$box yMax] + 1080}]] 0
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set rect [odb::new_Rect [expr {max([$die xMin], $x0 - $widen)}] \
              [expr {max([$die yMin], $y0 - $widen)}] \
              [expr {min([$die xMax], $x1 + $widen)}] \
              [expr {min([$die yMax], $y1 + $widen)}]]
  foreach layer $box_layers {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $rect 0
  }
}
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1
      && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
utl::info FLW 985 "[dict size $rerouted] nets routed again; $unguided other nets have no guides."

# Detailed route

source $flow_dir/pre_detail_route.tcl
source $flow_dir/eco_detail_route.tcl
eco_detail_route
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_resize.odb
