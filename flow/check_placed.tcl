# Gate on a placed database: unconstrained endpoints, constraints that match nothing,
# illegal placement (macros included) and supply pins left unconnected.
# Usage: openroad -exit -no_init flow/check_placed.tcl with PLACED_ODB, PLACED_SDC and
# PLATFORM_LIBS (a list of Liberty files) in the environment.

set failures {}

read_db $::env(PLACED_ODB)
foreach lib $::env(PLATFORM_LIBS) {
  read_liberty $lib
}

# Constraints that match nothing

# STA only warns about a name that matches nothing, so any warning while the SDC
# is read fails the gate.
set sdc_log [file join [file dirname $::env(PLACED_ODB)] check_placed_sdc.log]
tee -quiet -file $sdc_log "read_sdc $::env(PLACED_SDC)"
set handle [open $sdc_log]
set unmatched 0
while {[gets $handle line] >= 0} {
  if {[regexp -nocase {warning|error|not found} $line]} {
    puts "unmatched: $line"
    incr unmatched
  }
}
close $handle
if {$unmatched > 0} {
  lappend failures "$unmatched constraint(s) match nothing"
}

# Unconstrained endpoints

set unconstrained_log [file join [file dirname $::env(PLACED_ODB)] check_placed_unconstrained.log]
tee -quiet -file $unconstrained_log "check_setup -verbose -unconstrained_endpoints -no_clock"
set handle [open $unconstrained_log]
set unconstrained [string trim [read $handle]]
close $handle
if {$unconstrained ne ""} {
  puts $unconstrained
  lappend failures "unconstrained or unclocked endpoints"
}

# Legal placement

if {[catch {check_placement -verbose} message]} {
  puts $message
  lappend failures "illegal placement"
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
}

# Supply pins

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set signal [[$iterm getMTerm] getSigType]
    if {($signal eq "POWER" || $signal eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pin(s) unconnected"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS placed database: constraints, endpoints, placement and supplies"
