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

# The first free site eastward from (x, y) in dbu, in the row that holds y
proc hold_register {inst x y} {
  set block [ord::get_db_block]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax]} {
      set row $candidate
      break
    }
  }
  if {$row eq ""} {
    utl::error FLW 974 "No row at [ord::dbu_to_microns $y] um for [$inst getName]."
  }
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  while {1} {
    set free 1
    foreach other [$block getInsts] {
      if {![$other isPlaced] || $other eq $inst} {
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
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  return [list $x [$box yMin]]
}

# The reset register 10 um east of the control store, 10 um below the RAM row
lassign $plan_store store_x store_y
set store_width [[[ord::get_db] findMaster fakeram_256x128] getWidth]
set x [expr {round(($store_x + 10.0) * $dbu) + $store_width}]
set y [expr {round(($plan_bank_y - 10.0) * $dbu)}]
lassign [hold_register $reset_flop $x $y] x y
utl::info FLW 973 "[$reset_flop getName] held at ([expr {double($x) / $dbu}],\
 [expr {double($y) / $dbu}]), tile reset pins on [$buffer getName]."

# The decoder's beat count and the staging rows' valid flags at the decoder's head

# Each staging row goes towards its bank's write port, and in run 30 the placer took the
# count's low bits and all eight valid flags with them to the middle of the feeder band
# (x = 343 to 378 um), 300 um from the count's top bit and the head at the west edge. The
# count's path crossed the die twice in its cycle and missed setup by 164.5 ps on the global
# route. These registers are held beside the head, five to a row, so that only the row
# writes cross.
set decoder_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^decoder\.(data_count|staging_valid)\\?\[} [$inst getName]]} {
    lappend decoder_registers $inst
  }
}
if {[llength $decoder_registers] != 19} {
  utl::error FLW 960 "Expected 11 count and 8 valid registers in the decoder, found [llength $decoder_registers]."
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set start_x [expr {round(($store_x + 10.0) * $dbu) + $store_width}]
set start_y [expr {round(($plan_bank_y + 14.0) * $dbu)}]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $decoder_registers] {
  set x [expr {$start_x + ($index % 5) * round(6.0 * $dbu)}]
  set y [expr {$start_y + ($index / 5) * $row_height}]
  hold_register $inst $x $y
  incr index
}
utl::info FLW 961 [format "%d decoder count and valid registers held from (%.1f, %.1f) um." \
  $index [expr {double($start_x) / $dbu}] [expr {double($start_y) / $dbu}]]
