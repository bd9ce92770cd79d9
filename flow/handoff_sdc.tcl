# SDC of one mode, as sign-off reads the level's constraints on its routed database
#
#   HANDOFF_ODB=... HANDOFF_SPEF=... HANDOFF_SDC=... HANDOFF_MODE=func|shift HANDOFF_OUT=...
#   [HANDOFF_SLOW_MACROS=... HANDOFF_FAST_MACROS=...] openroad -exit -no_init flow/handoff_sdc.tcl

foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC HANDOFF_MODE HANDOFF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set mode $::env(HANDOFF_MODE)
if {$mode ni {func shift}} {
  puts "FAIL HANDOFF_MODE is func or shift, not $mode"
  exit 1
}

# Both corners

# The port budgets count from the register nearest the mean clock arrival at every loaded
# corner, so both corners are loaded, as in sign-off's sessions.
# The kit's FF release of the SIMPLE cells has arcs that the SS release lacks, and OpenSTA
# warns of each one (STA-1111) once both corners are loaded.
suppress_message STA 1212
suppress_message STA 1111
source [file join [file dirname [info script]] checks/libraries.tcl]
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  set libs [asap7_libraries $::env(FLOW_HOME)/platforms/asap7 $tag]
  set macros HANDOFF_[string toupper $corner]_MACROS
  if {[info exists ::env($macros)]} {
    lappend libs {*}$::env($macros)
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_ODB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# Constraints of the mode

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_OUT)

set text [read [open $::env(HANDOFF_OUT)]]
foreach command {create_clock set_propagated_clock set_input_delay set_output_delay set_case_analysis} {
  if {[string first $command $text] < 0} {
    puts "FAIL $::env(HANDOFF_OUT) has no $command"
    exit 1
  }
}
puts "wrote $::env(HANDOFF_OUT) ($mode)"
