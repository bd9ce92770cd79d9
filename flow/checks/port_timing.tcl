# Port timing of one level at one corner, from its Liberty view or from its routed netlist
#
#   CHECK_VIEW=model|flat CHECK_CORNER=slow|fast CHECK_DESIGN=... CHECK_OUT=FILE ...
#   sta -no_init -exit -threads 4 flow/checks/port_timing.tcl
#
# views_liberty.py runs it once for each view, with the same constraints. Neither has derates
# or uncertainty, since write_timing_model leaves both out of the arcs and the SDC that reads
# the view applies its own.

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc readable {name} {
  set path [setting $name]
  if {![file readable $path]} {
    fail "$name: $path can't be read"
  }
  return $path
}

set view [setting CHECK_VIEW]
set corner [setting CHECK_CORNER]
set design [setting CHECK_DESIGN]
set clock_port [setting CHECK_CLOCK_PORT clk]
set period [setting CHECK_PERIOD 1250]
set load [setting CHECK_LOAD 5]
set out_path [setting CHECK_OUT]
if {$view ni {model flat}} {
  fail "CHECK_VIEW is model or flat, not $view"
}
if {$corner ni {slow fast}} {
  fail "CHECK_CORNER is slow or fast, not $corner"
}

# Libraries and netlist

sta::suppress_msg 1212
if {$view eq "model"} {
  read_liberty [readable CHECK_LIBERTY]
  read_verilog [readable CHECK_WRAPPER]
  set top ${design}_model
} else {
  set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
  source [file join [file dirname [info script]] libraries.tcl]
  foreach lib [asap7_libraries $platform [dict get {slow SS fast FF} $corner]] {
    read_liberty $lib
  }
  foreach lib [setting CHECK_MACRO_LIBS none] {
    if {$lib eq "none"} {
      continue
    }
    if {![file readable $lib]} {
      fail "CHECK_MACRO_LIBS: $lib can't be read"
    }
    read_liberty $lib
  }
  read_verilog [readable CHECK_NETLIST]
  set top $design
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  fail "the session's time unit is not 1 ps"
}
if {![link_design -no_black_boxes $top]} {
  fail "$top did not link"
}
if {$view eq "flat"} {
  read_spef [readable CHECK_SPEF]

  # A driver with loads but no parasitics means that the SPEF and the netlist disagree.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set summaries 0
  set missing 0
  foreach line [split $annotation \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      incr summaries
      continue
    }
    set pin [get_pins -quiet $line]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $line] ne ""} {
      set net [get_nets -quiet $line]
    } else {
      fail "unparsed line in the parasitic annotation report: $line"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr missing
    }
  }
  if {$summaries != 2} {
    fail "the parasitic annotation report has $summaries of its 2 summary lines"
  }
  if {$missing > 0} {
    fail "$missing loaded drivers have no parasitics in [setting CHECK_SPEF]"
  }
}

# Constraints

if {[get_ports -quiet $clock_port] eq ""} {
  fail "$top has no port $clock_port"
}
create_clock -name clk -period $period [get_ports $clock_port]
set_propagated_clock [get_clocks clk]
set_clock_latency -source 0 [get_clocks clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay 0 -clock clk $inputs
set_input_transition 0 [all_inputs]
set_output_delay 0 -clock clk $outputs
set_load $load $outputs
sta::find_timing

# Paths that pass through a cell with a typical-only view or an abstract of its own are marked.
set estimate_cells [setting CHECK_ESTIMATE_CELLS none]

proc through_estimate {path} {
  if {$::estimate_cells eq "none"} {
    return 0
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::estimate_cells} {
      return 1
    }
  }
  return 0
}

# Figures

# Inputs: the setup and hold constraint against the clock port. Outputs: the arrival at the
# port after the clock port's edge, late and early.
set out [open $out_path w]
set count 0

proc figure {out port kind edge paths} {
  if {[llength $paths] == 0} {
    puts $out "$port $kind $edge none"
    return
  }
  set best ""
  set estimate 0
  foreach path $paths {
    switch $kind {
      setup {set value [expr {$::period - [get_property $path slack]}]}
      hold {set value [expr {-[get_property $path slack]}]}
      late - early {set value [get_property [lindex [get_property $path points] end] arrival]}
    }
    if {$best eq "" || ($kind in {setup hold late} && $value > $best)
        || ($kind eq "early" && $value < $best)} {
      set best $value
      set estimate [through_estimate $path]
    }
  }
  puts $out [format "%s %s %s %.3f%s" $port $kind $edge $best [expr {$estimate ? " estimate" : ""}]]
  incr ::count
}

proc names {ports} {
  set found {}
  foreach port $ports {
    lappend found [get_full_name $port]
  }
  return [lsort -dictionary $found]
}

foreach port [names $inputs] {
  foreach {kind delay} {setup max hold min} {
    foreach edge {rise fall} {
      figure $out $port $kind $edge [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay]
    }
  }
}
foreach port [names $outputs] {
  foreach {kind delay} {late max early min} {
    foreach edge {rise fall} {
      figure $out $port $kind $edge [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay]
    }
  }
}
puts $out "end [llength $inputs] inputs [llength $outputs] outputs $count figures"
close $out
puts "$view view of $design at $corner: [llength $inputs] inputs, [llength $outputs] outputs, $count figures"
