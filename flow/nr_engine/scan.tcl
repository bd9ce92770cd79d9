# Scan chains of the top: each chain threads the tiles in the RTL, from scan_in[i] into tile
# 0 to tile 7's scan_out[i]; here the top's own flops go between that pin and the port
# scan_out[i]. The swap and the port buffers are the common scripts'.

source [file join [file dirname [info script]] .. common scan.tcl]

# Driver of a net, through one port buffer

proc engine_scan_source {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [engine_scan_source [[$inst findITerm A] getNet]]
    }
    return $iterm
  }
  return NULL
}

# Flops in columns of the given width, taken from the east (west) end and up and down in turn

proc engine_snake {flops column from} {
  if {![llength $flops]} {
    return {}
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set edge [expr {$from eq "east" ? [tcl::mathfunc::max {*}$xs] : [tcl::mathfunc::min {*}$xs]}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set bin [expr {abs($x - $edge) / $column}]
    set key [expr {$bin % 2 ? $y : -$y}]
    lappend keyed [list $bin $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# A list cut into count runs of nearly equal length

proc engine_split {items count} {
  set runs {}
  set first 0
  for {set run 0} {$run < $count} {incr run} {
    set last [expr {($run + 1) * [llength $items] / $count}]
    lappend runs [lrange $items $first [expr {$last - 1}]]
    set first $last
  }
  return $runs
}

proc engine_scan_stitch {out_bus buffer_master_name {column_width 2.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $buffer_master_name]
  set column [expr {round($column_width * $dbu)}]

  # Chain heads: the tile pins that drive the scan outputs, north to south
  set heads {}
  foreach bterm [$block getBTerms] {
    if {![string match "${out_bus}\\\[*\\\]" [$bterm getName]]} {
      continue
    }
    set source [engine_scan_source [$bterm getNet]]
    if {$source eq "NULL" || ![[[$source getInst] getMaster] isBlock]} {
      utl::error FLW 940 "[$bterm getName] is not driven by a tile's scan output."
    }
    set box [$source getBBox]
    lappend heads [list $bterm $source [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set heads [lsort -integer -decreasing -index 2 $heads]
  set chains [llength $heads]

  # The tile row, which no chain may cross from west to east
  set row_x0 [set row_y0 1e12]
  set row_x1 [set row_y1 -1e12]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "nr_tile"} {
      continue
    }
    set box [$inst getBBox]
    set row_x0 [expr {min($row_x0, [$box xMin])}]
    set row_y0 [expr {min($row_y0, [$box yMin])}]
    set row_x1 [expr {max($row_x1, [$box xMax])}]
    set row_y1 [expr {max($row_y1, [$box yMax])}]
  }

  # Flops by region: east of the row, north of it, west of it, and under it
  set regions {east {} north {} west {} south {}}
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y >= $row_y1} {
      dict lappend regions north [list $inst $x $y]
    } elseif {$x >= $row_x1} {
      dict lappend regions east [list $inst $x $y]
    } elseif {$x <= $row_x0} {
      dict lappend regions west [list $inst $x $y]
    } else {
      dict lappend regions south [list $inst $x $y]
    }
    incr count
  }
  if {$count < $chains} {
    utl::error FLW 941 "Only $count scan flops for $chains chains."
  }

  # Each chain takes an equal share of each region, the northmost share on the northmost head,
  # and runs from the heads on the last tile's east edge up the east column, west through the
  # band and the RAM row, down the west column and along the strip to the outputs in the
  # south-west corner.
  set shares {}
  foreach region {east north west} from {west east east} {
    set sorted [lsort -integer -decreasing -index 2 [dict get $regions $region]]
    dict set shares $region [lmap run [engine_split $sorted $chains] {engine_snake $run $column $from}]
  }
  set sorted [lsort -integer -index 1 [dict get $regions south]]
  dict set shares south [lmap run [engine_split $sorted $chains] {engine_snake $run $column east}]

  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set order {}
    foreach region {east north west south} {
      lappend order {*}[lindex [dict get $shares $region] $chain]
    }

    # A chain must not end on a reset synchronizer's first stage, whose output may only feed
    # the second stage
    if {[string match *synchronizer*first* [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    lassign [lindex $heads $chain] bterm head
    set previous [$head getNet]
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $qn connect $previous
      }
    }

    # The port leaves the tile's net and takes the chain's last QN through its buffer
    if {[$bterm getNet] eq [$head getNet]} {
      $bterm disconnect
      $bterm connect [odb::dbNet_create $block "[string map {[ _ ] {}} [$bterm getName]]_port"]
    }
    scan_drive_output $bterm $previous $buffer_master
    # The port buffer from buffer_ports was placed for the old driver, beside the last tile
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        scan_place_near [$iterm getInst] $bterm
      }
    }
    lappend lengths "[[$head getInst] getName]/[[$head getMTerm] getName]->[$bterm getName] [llength $order]"
  }

  utl::info FLW 942 "Scan chains: $chains over $count top flops\
    ([join [lmap region {east north west south} {format "%s %d" $region [llength [dict get $regions $region]]}] {, }])."
  foreach length $lengths {
    utl::info FLW 943 "  $length"
  }
}
