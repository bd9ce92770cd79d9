# The core reset register's nets up to the first fork of its tree

# The register drives every synchronous reset of the top through a buffer that synthesis
# put on its output, and its own output also feeds a scan input. Hold repair must not delay
# these nets, or every reset path takes the delay; post_cts.tcl and post_global_route.tcl
# keep them out of it. Returns the net names from the register's output to the first net
# with more than two loads (the buffers towards the tiles' reset pins and the scan buffers
# below not counted).
proc reset_root_nets {} {
  set block [ord::get_db_block]
  set buffer [$block findInst reset_control.tile_reset_buffer]
  if {$buffer eq "NULL"} {
    utl::error FLW 984 "reset_control.tile_reset_buffer is missing."
  }
  # Up from the buffer's input through the wire buffers that design repair added, to the
  # register's own output
  set tile_branch [list $buffer]
  set net [[$buffer findITerm A] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"
         && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    lappend tile_branch [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] findMTerm CLK] eq "NULL"} {
    utl::error FLW 987 "The tiles' reset buffer is not fed from a register."
  }
  set names {}
  while {1} {
    lappend names [$net getName]
    set next ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst in $tile_branch || [string match reset_scan_buffer_* [$inst getName]]} {
        continue
      }
      incr loads
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set next $inst
      }
    }
    if {$loads > 2 || $next eq ""} {
      return $names
    }
    set output ""
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || $output eq "NULL"} {
      return $names
    }
    set net $output
  }
}

# A scan input on those nets gets a buffer of its own, so that hold repair can delay the
# scan link alone. Returns the number of buffers added.
proc isolate_reset_scan_loads {names} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set added 0
  foreach name $names {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "SI"} {
        continue
      }
      set inst [$iterm getInst]
      set buffer [odb::dbInst_create $block $master reset_scan_buffer_$added]
      set link [odb::dbNet_create $block reset_scan_link_$added]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $link
      $iterm disconnect
      $iterm connect $link
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  return $added
}
