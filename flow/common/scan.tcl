# Scan by odb for ASAP7: flop swap before placement, stitching by location after it

# scan_replace fails on ASAP7, so we swap each DFFHQN for the SDFH of the same drive
# ourselves. The instance keeps its name, so equivalence checks still match flops.
# SI stays open until scan_stitch.

proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} [$old_master getName] -> drive vt]} {
      continue
    }
    set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      utl::error FLW 910 "No scan flop SDFH${drive}_ASAP7_75t_$vt for [$inst getName]."
    }

    set name [$inst getName]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }

    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus $status
    }
    incr swapped
  }

  utl::info FLW 911 "Scan swap: $swapped flops now SDFH, SE on $enable_port."
}

# Ports of a bus, as {name bterm} sorted by the pin's y from north to south

proc scan_ports {bus} {
  set block [ord::get_db_block]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {![string match "${bus}\\\[*\\\]" [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    lappend ports [list [$bterm getName] $bterm [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lsort -integer -decreasing -index 2 $ports]
}

proc scan_place_near {inst bterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Net that a chain's first SI takes: the port's own buffer output, or a new buffer

proc scan_input_net {bterm buffer_master} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "A"} {
      return [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $loads] > 0} {
    utl::error FLW 912 "Scan input [$bterm getName] already drives logic."
  }

  set name "[string map {[ _ ] {}} [$bterm getName]]_buffer"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set out [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  scan_place_near $buffer $bterm
  return $out
}

# Remove cells left driving nothing, such as the tie cell that held a scan output low

proc scan_remove_dead {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      scan_remove_dead $input
    }
  }
  odb::dbNet_destroy $net
}

# Drive an output port from a chain's last QN through one buffer

proc scan_drive_output {bterm source buffer_master} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set name "[string map {[ _ ] {}} [$bterm getName]]_buffer"

  # Outputs that share one tie net get a net each
  if {[llength [$net getBTerms]] > 1} {
    $bterm disconnect
    set net [odb::dbNet_create $block "${name}_port"]
    $bterm connect $net
  }

  set buffer NULL
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$buffer eq "NULL" && [string match BUF* $master]} {
      set buffer $inst
    } elseif {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } else {
      utl::error FLW 917 "Scan output [$bterm getName] is driven by $master [$inst getName]."
    }
  }

  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm Y] connect $net
    scan_place_near $buffer $bterm
  } else {
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    scan_remove_dead $old
  }
  [$buffer findITerm A] connect $source
}

# Stitch every scan flop into as many chains as IN_BUS has bits. Flops are split by
# y into bands of equal count, the northmost band goes to the northmost scan input,
# and each band runs west to east, up and down narrow columns.

proc scan_stitch {in_bus out_bus buffer_master_name {column_width 2.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $buffer_master_name]

  set inputs [scan_ports $in_bus]
  set outputs {}
  foreach port [scan_ports $out_bus] {
    dict set outputs [lindex $port 0] [lindex $port 1]
  }
  set chains [llength $inputs]

  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -decreasing -index 2 $flops]
  set count [llength $flops]
  if {$count < $chains} {
    utl::error FLW 913 "Only $count scan flops for $chains chains."
  }

  set column [expr {round($column_width * $dbu)}]
  set first 0
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {($chain + 1) * $count / $chains}]
    set band [lrange $flops $first [expr {$last - 1}]]
    set first $last

    set xmin [tcl::mathfunc::min {*}[lmap flop $band {lindex $flop 1}]]
    set keyed {}
    foreach flop $band {
      lassign $flop inst x y
      set bin [expr {($x - $xmin) / $column}]
      set key [expr {$bin % 2 ? $y : -$y}]
      lappend keyed [list $bin $key $inst]
    }
    set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

    lassign [lindex $inputs $chain] in_name in_bterm
    set out_name [string map [list $in_bus $out_bus] $in_name]
    if {![dict exists $outputs $out_name]} {
      utl::error FLW 914 "No scan output $out_name for $in_name."
    }

    set previous [scan_input_net $in_bterm $buffer_master]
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
    scan_drive_output [dict get $outputs $out_name] $previous $buffer_master
    lappend lengths "$in_name->$out_name [llength $order]"
  }

  utl::info FLW 915 "Scan chains: $chains over $count flops."
  foreach length $lengths {
    utl::info FLW 916 "  $length"
  }
}
