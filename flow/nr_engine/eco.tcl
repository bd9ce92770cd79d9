# ECO on the routed top, first stage: slew, setup, hold and clock slew repair on extracted
# parasitics, legalisation, and the guides for the detailed route (5_4_eco_groute.odb).
# eco_route.tcl routes the result in detail.

set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_source.odb eco_source.sdc

set ::clock_tree_built 1
source $::env(NR_ENGINE_SDC)
source $::env(PRE_FINAL_REPORT_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

source $flow_dir/eco_common.tcl

read_extracted eco_before
report_state "Routed"

# Cells as routed

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set connections {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set connections [$net getName] [lsort $pins]
}

# Clock nets with detours

# Run 31's global route took a few short clock nets around the crowd of bank selects in the
# middle of the feeder band: decoder.staging[7]'s row clock has 147 um of wire in a 40 um
# half perimeter and reaches its sinks at 130 ps. A clock net with a pin over 55 ps at SS and more
# than twice its half perimeter in wire is routed again inside its own bounding box.
proc net_bbox {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# The global route's guides, still in the database, give the wire length.
proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr length [expr {max([$box dx], [$box dy])}]
  }
  return $length
}

set detoured {}
foreach pin [slow_clock_pins 55] {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[dict exists $detoured [$net getName]]} {
    continue
  }
  lassign [net_bbox $net] x0 y0 x1 y1
  set half_perimeter [expr {($x1 - $x0) + ($y1 - $y0)}]
  set wire [ord::dbu_to_microns [guide_length $net]]
  if {$wire > 2.0 * [ord::dbu_to_microns $half_perimeter]} {
    dict set detoured [$net getName] [list $x0 $y0 $x1 $y1]
    utl::info FLW 961 "[$net getName]: [format %.1f $wire] um of wire in a\
      [format %.1f [ord::dbu_to_microns $half_perimeter]] um half perimeter, routed again."
  }
}

# Every signal net routed globally in the session

# The resizer takes its buffered trees and its incremental reroutes from the global router,
# and without routes in the session it crashed in GlobalRouter::getPinGridPositions and
# GlobalRouter::addDirtyNet on a routed test database. The global router leaves nets with
# wires unrouted (0 um on that database), so every signal net's wire and guides go before
# it runs. The nets that the repair leaves alone get the flow's guides back afterwards (below).
remove_fillers
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
}
source $::env(FASTROUTE_TCL)
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The repair reads the extraction of the routed database on the nets it leaves alone and
# the global route on those it changes.
estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_before.spef
}

# Repair

# Slew first, with a 10% margin, since the nets it buffers are routed again in detail.
repair_design -slew_margin 10 -verbose

# Setup in func, as on the global route, with 10 ps kept for the new wires.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing_helper -setup -setup_margin 10
unset_case_analysis [get_ports {scan_en test_mode}]

# Hold in both modes, with the flow's 15 ps margin over the SDC's 8 ps. The core reset
# register's first nets stay out of it, as in the earlier stages, and the buffers are capped
# as on the global route.
source $flow_dir/reset_root.tcl
set reset_root [reset_root_nets]
set_dont_touch [get_nets $reset_root]
if {[catch {repair_timing_helper -hold -max_buffer_percent 1} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  utl::warn FLW 962 "Hold repair stopped at its buffer cap: $message"
}
unset_dont_touch [get_nets $reset_root]

# The hold buffers' inputs once more
repair_design -slew_margin 10 -verbose
report_state "After the repair, estimate"

# Only new and resized cells move in legalisation, and the nets it touches are routed again.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]
      && [lindex [dict get $placed $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
if {[catch {detailed_placement} message]} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  utl::warn FLW 964 "Legalisation with the routed cells held failed ($message); it runs again with every cell free."
  detailed_placement
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets that the repair changed
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    set before ""
    if {[dict exists $placed [$inst getName]]} {
      set before [dict get $placed [$inst getName]]
    }
    if {$before ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      set moved 1
    }
  }
  if {$moved || ![dict exists $connections $name] || [dict get $connections $name] ne [lsort $pins]} {
    dict set changed $name 1
  }
}
utl::info FLW 971 "[dict size $changed] nets changed in the repair."

# The detoured clock nets get one guide over their bounding box on each clock layer, and one
# over each pin on M2 and M3 for the access.
set layers {}
foreach name {M2 M3 M4 M5} {
  dict set layers $name [[ord::get_db_tech] findLayer $name]
}
dict for {name box} $detoured {
  set net [$block findNet $name]
  $net clearGuides
  lassign $box x0 y0 x1 y1
  foreach layer {M4 M5} {
    set guide_layer [dict get $layers $layer]
    odb::dbGuide_create $net $guide_layer $guide_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
  foreach iterm [$net getITerms] {
    set pin_box [[$iterm getInst] getBBox]
    foreach layer {M2 M3} {
      set guide_layer [dict get $layers $layer]
      odb::dbGuide_create $net $guide_layer $guide_layer [odb::new_Rect \
        [expr {[$pin_box xMin] - 1080}] [expr {[$pin_box yMin] - 1080}] \
        [expr {[$pin_box xMax] + 1080}] [expr {[$pin_box yMax] + 1080}]] 0
    }
  }
}

# Guides of the flow's global route on the nets that the repair left alone

# Run 33's ECO routed every signal net again along this session's global route, and the new
# routes came out longer than the ones the repair had measured (setup -306.1 ps against
# -62.8 ps before, runs/engine_eco.rst). Runs 34 to 36 kept those nets' routed wires
# instead, and their detailed routes stopped on DRT-1231 when a later pass ripped up a kept
# wire (a pin without an access point). So each net that the repair left alone is routed
# again in detail, but along the guides of the flow's global route, copied from a second
# copy of the source database, so that it takes the path it had.
set tech [ord::get_db_tech]
set source_db [odb::dbDatabase_create]
odb::read_db $source_db $::env(RESULTS_DIR)/eco_source.odb
set source_block [[$source_db getChip] getBlock]
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $changed $name] || [dict exists $detoured $name]} {
    continue
  }
  $net clearGuides
  set source_net [$source_block findNet $name]
  if {$source_net eq "NULL" || [llength [$source_net getGuides]] == 0} {
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      utl::error FLW 973 "Net $name, left alone by the repair, has no guides in the source database."
    }
    continue
  }
  foreach guide [$source_net getGuides] {
    odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] \
      [$tech findLayer [[$guide getViaLayer] getName]] [$guide getBox] [$guide isCongested]
  }
  incr kept
}
odb::dbDatabase_destroy $source_db

# The changed nets get a guide over their bounding box, widened by 3 um and held to the
# die, on every signal layer, and one over each pin's cell on M1. The global route in this
# session did not see the flow's guides, so its guides for these nets could run through full
# regions: run 11 and run 32 routed the changed nets alone along such guides beside the kept
# wires and reached 802,266 and 1,053,609 markers in the first pass. Beside the kept wires
# of runs 34 and 35, the boxes came down to about 700 violations in two passes.
set die [$block getDieArea]
set widen [ord::microns_to_dbu 3.0]
set signal_layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  lappend signal_layers [[ord::get_db_tech] findLayer $name]
}
set m1 [[ord::get_db_tech] findLayer M1]
set boxed 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [dict exists $detoured $name]} {
    continue
  }
  $net clearGuides
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if {[llength $boxes] < 2} {
    continue
  }
  set x0 [$die xMax]
  set y0 [$die yMax]
  set x1 [$die xMin]
  set y1 [$die yMin]
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set rect [odb::new_Rect [expr {max([$die xMin], $x0 - $widen)}] \
              [expr {max([$die yMin], $y0 - $widen)}] \
              [expr {min([$die xMax], $x1 + $widen)}] \
              [expr {min([$die yMax], $y1 + $widen)}]]
  foreach layer $signal_layers {
    odb::dbGuide_create $net $layer $layer $rect 0
  }
  foreach iterm [$net getITerms] {
    set pin_box [[$iterm getInst] getBBox]
    odb::dbGuide_create $net $m1 $m1 [odb::new_Rect \
      [expr {[$pin_box xMin] - 1080}] [expr {[$pin_box yMin] - 1080}] \
      [expr {[$pin_box xMax] + 1080}] [expr {[$pin_box yMax] + 1080}]] 0
  }
  incr boxed
}
utl::info FLW 972 "$kept nets keep the flow's guides; $boxed changed nets are routed inside their boxes."

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_groute.odb
