# The core reset register beside the sequencer, and the tiles' reset pins on a buffer

# One register drives the synchronous reset of the top's registers, through a buffer that
# synthesis put on its output, and with its other output the eight tiles' reset pins along
# the south edge. Placed without timing, in the first placement of the structure change it
# went to rst_n on the south edge, the buffer went towards the tiles, and paths from it into
# the decoder, the merger and the control store missed setup at SS after placement by up to
# 414 ps; held at the middle of the die, 386 ps; held beside the sequencer, 201 ps, with
# 450 ps spent before the first gate (runs 21 to 23). In run 18 it stood beside the sequencer
# and its first gate beside it, and every path out of it met by 105 ps or more.
#
# The tiles' pins therefore get a buffer of their own, which the placer puts at the tile
# row, so that the register's own net stays short, and the register is held where the
# stream logic that it resets begins: east of the control store, 10 um below the RAM row,
# next to the sequencer and the decoder's head.
source $::env(NR_ENGINE_PLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set reset_net ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nr_tile"} {
    set reset_net [[$inst findITerm rst_n] getNet]
    break
  }
}
if {$reset_net eq "" || [$reset_net getFirstOutput] eq "NULL"} {
  utl::error FLW 975 "The tiles' reset pins have no driver."
}
set reset_flop [[$reset_net getFirstOutput] getInst]
if {![string match reset_control.* [$reset_flop getName]]
    || [[$reset_flop getMaster] findMTerm CLK] eq "NULL"} {
  utl::error FLW 975 "The tiles' reset pins are not driven by a reset_control register."
}

set tile_pins {}
foreach iterm [$reset_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "nr_tile"} {
    lappend tile_pins $iterm
  }
}
if {[llength $tile_pins] != 8} {
  utl::error FLW 972 "Expected 8 tile reset pins on [$reset_net getName], found [llength $tile_pins]."
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] \
  reset_control.tile_reset_buffer]
set tile_net [odb::dbNet_create $block reset_control.tile_reset_pins_n]
[$buffer findITerm A] connect $reset_net
[$buffer findITerm Y] connect $tile_net
foreach iterm $tile_pins {
  $iterm disconnect
  $iterm connect $tile_net
}
global_connect

# The first free site eastward from 10 um east of the control store, 10 um below the RAM row
lassign $plan_store store_x store_y
set store_width [[[ord::get_db] findMaster fakeram_256x128] getWidth]
set x [expr {round(($store_x + 10.0) * $dbu) + $store_width}]
set y [expr {round(($plan_bank_y - 10.0) * $dbu)}]
set width [[$reset_flop getMaster] getWidth]
set row ""
foreach candidate [$block getRows] {
  set box [$candidate getBBox]
  if {[$box yMin] <= $y && $y < [$box yMax]} {
    set row $candidate
    break
  }
}
if {$row eq ""} {
  utl::error FLW 974 "No row at [expr {double($y) / $dbu}] um for the reset register."
}
set box [$row getBBox]
set site [[$row getSite] getWidth]
set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
while {1} {
  set free 1
  foreach other [$block getInsts] {
    if {![$other isPlaced] || $other eq $reset_flop} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMin] < $x + $width && $x < [$obox xMax]
        && [$obox yMin] < [$box yMax] && [$box yMin] < [$obox yMax]} {
      set free 0
      set x [expr {[$box xMin] + (([$obox xMax] - [$box xMin] + $site - 1) / $site) * $site}]
      break
    }
  }
  if {$free} {
    break
  }
}
$reset_flop setOrient [$row getOrient]
$reset_flop setLocation $x [$box yMin]
$reset_flop setPlacementStatus FIRM
utl::info FLW 973 "[$reset_flop getName] held at ([expr {double($x) / $dbu}],\
 [expr {double([$box yMin]) / $dbu}]), tile reset pins on [$buffer getName]."
