# Die and core from the synthesized netlist
#
# Every flop counts at the size of its scan twin, since post_floorplan.tcl swaps
# DFFHQN for SDFH before any cell is placed. The die is NR_TILE_ASPECT times as
# high as it is wide, on a grid of whole rows and sites, with a margin of 4 rows.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set area 0
set scan_area 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight]}]
  incr area $cell_area
  if {[regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    incr scan_area [expr {[$twin getWidth] * [$twin getHeight] - $cell_area}]
    incr flops
  }
}
set area [expr {double($area) / $dbu / $dbu}]
set scan_area [expr {double($scan_area) / $dbu / $dbu}]
set start_area [expr {$area + $scan_area}]

# Core of (w - 2m) by (aspect w - 2m) at the target utilization

set target $::env(NR_TILE_UTILIZATION)
set aspect $::env(NR_TILE_ASPECT)
set margin 1.08
set grid 0.54

set core_area [expr {$start_area * 100.0 / $target}]
set b [expr {$margin * (1 + $aspect)}]
set width [expr {($b + sqrt($b * $b - $aspect * (4 * $margin * $margin - $core_area))) / $aspect}]

set best {}
foreach steps [list [expr {floor($width / $grid)}] [expr {ceil($width / $grid)}]] {
  set w [expr {$steps * $grid}]
  set h [expr {$aspect * $w}]
  set util [expr {100 * $start_area / (($w - 2 * $margin) * ($h - 2 * $margin))}]
  if {$best eq "" || abs($util - $target) < abs([lindex $best 2] - $target)} {
    set best [list $w $h $util]
  }
}
lassign $best w h util

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $w $h]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$w - $margin}] [expr {$h - $margin}]]

utl::info FLW 920 [format "Synthesized area %.1f um2, %d flops, scan swap adds %.1f um2." $area $flops $scan_area]
utl::info FLW 921 [format "Die %.3f x %.3f um, core %s, starting utilization %.1f%%." $w $h $::env(CORE_AREA) $util]
