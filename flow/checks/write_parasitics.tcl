# Netlist and estimated SPEF of one level, for the flat checks before extraction
#
#   CHECK_ODB=... CHECK_SDC=... CHECK_OUT=build/checks/DIR [CHECK_ESTIMATE=placement|global_routing]
#   openroad -exit -no_init flow/checks/write_parasitics.tcl

foreach name {CHECK_ODB CHECK_SDC CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 2
  }
}
foreach name {CHECK_ODB CHECK_SDC} {
  if {![file readable $::env($name)]} {
    puts "FAIL $name: $::env($name) can't be read"
    exit 2
  }
}
set estimate placement
if {[info exists ::env(CHECK_ESTIMATE)] && $::env(CHECK_ESTIMATE) ne ""} {
  set estimate $::env(CHECK_ESTIMATE)
}
if {$estimate ni {placement global_routing}} {
  puts "FAIL CHECK_ESTIMATE is placement or global_routing, not $estimate"
  exit 2
}
set threads 4
if {[info exists ::env(CHECK_THREADS)] && $::env(CHECK_THREADS) ne ""} {
  set threads $::env(CHECK_THREADS)
}
set_thread_count $threads

# Slow corner

set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
source [file join [file dirname [info script]] libraries.tcl]
foreach lib [asap7_libraries $platform SS] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set design [$block getName]
read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl

# The estimate leaves out ideal clock nets, so the clock is propagated first.
set_propagated_clock [all_clocks]

# Parasitics

if {$estimate eq "global_routing" && ![grt::have_routes]} {
  puts "FAIL $::env(CHECK_ODB) has no global route"
  exit 1
}

file mkdir $::env(CHECK_OUT)
estimate_parasitics -$estimate -spef_file $::env(CHECK_OUT)/$design.spef

# Netlist

# Tap, fill and decap cells have no timing view, so they stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match CORE_WELLTAP [$master getType]] || [string match CORE_SPACER [$master getType]]
        || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_OUT)/$design.v

foreach file [list $::env(CHECK_OUT)/$design.spef $::env(CHECK_OUT)/$design.v] {
  if {![file exists $file] || [file size $file] == 0} {
    puts "FAIL $file was not written"
    exit 1
  }
}
puts "wrote $::env(CHECK_OUT)/$design.v and $design.spef ($estimate estimate)"
