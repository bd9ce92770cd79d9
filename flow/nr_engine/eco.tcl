# ECO on the routed top: slew, setup, hold and clock slew repair on extracted parasitics

set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_source.odb eco_source.sdc

set ::clock_tree_built 1
source $::env(NR_ENGINE_SDC)
source $::env(PRE_FINAL_REPORT_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Parasitics of the routed database

# Repair estimates the nets it changes from placement and keeps the extraction on the rest.
# One extraction serves both corners. Read once without a corner, the SPEF left the fast
# corner's hold a few ps off sign-off's, so each corner reads it.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# Sign-off's clock slew limit is 60 ps at TT. The flow has no typical corner, and on these
# wires the slow corner reads within a few ps of TT, so the slow corner stands in.
proc slow_clock_pins {limit} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

proc report_state {label} {
  puts "== $label"
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  puts "setup in func"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  unset_case_analysis [get_ports {scan_en test_mode}]
  puts "hold in both modes"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 1 \
    > $::env(REPORTS_DIR)/eco_[string map {" " _} [string tolower $label]]_slew.rpt
  utl::info FLW 960 "$label: [llength [slow_clock_pins 60]] clock pins over 60 ps at SS."
}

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

# Every signal net routed again, globally first

# Run 11 took the wires off the changed nets alone and routed them again between the others
# (802,266 markers a fifth of the way into the first pass), and so did run 32 (1,053,609 at
# 30%): a global route in a new session does not count the wires already in place, so the
# changed nets' guides ran through full regions, and the detailed router keeps the wires of
# nets without guides fixed. So every signal net's wire and guides go, and the global route
# runs before the repair: the resizer takes its buffered trees and its incremental reroutes
# from the global router, and without routes in the session it crashed in
# GlobalRouter::getPinGridPositions and GlobalRouter::addDirtyNet on a routed test database.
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

# Nets that the repair changed, for the record
set changed 0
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
    incr changed
  }
}
utl::info FLW 971 "$changed nets changed in the repair."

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

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_groute.odb

# Detailed route

# The flow's own detailed route: its arguments, and antenna repair after it.
source $flow_dir/pre_detail_route.tcl
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt]
foreach {variable option} {
  OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
  VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DISABLE_VIA_GEN -disable_via_gen
  REPAIR_PDN_VIA_LAYER -repair_pdn_vias DETAILED_ROUTE_END_ITERATION -droute_end_iter
} {
  if {[env_var_exists_and_non_empty $variable]} {
    lappend route_args $option $::env($variable)
  }
}
lappend route_args -drc_report_iter_step 5 -verbose 1
detailed_route {*}$route_args
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_droute.odb
if {![env_var_equals SKIP_ANTENNA_REPAIR_POST_DRT 1]} {
  set antenna_limit 5
  if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set antenna_limit $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)
  }
  set antenna_passes 0
  while {$antenna_passes < $antenna_limit && [repair_antennas]} {
    detailed_route {*}$route_args
    incr antenna_passes
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 963 "The ECO left nets unrouted."
}
filler_placement $::env(FILL_CELLS)
global_connect

read_extracted eco_after
report_state "After the ECO"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
