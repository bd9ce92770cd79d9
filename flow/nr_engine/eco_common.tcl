# Parasitics and reports shared by the ECO stages

# Parasitics of the routed database

# Repair estimates the nets it changes from placement and keeps the extraction on the rest.
# One extraction serves both corners. Read once without a corner, the SPEF left the fast
# corner's hold a few ps off sign-off's, so each corner reads it.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# Sign-off's clock slew limit is 60 ps at TT. The flow has no typical corner, and on these
# wires the slow corner reads within a few ps of TT, so the slow corner stands in.
proc slow_clock_pins {limit} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

proc report_state {label} {
  puts "== $label"
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  puts "setup in func"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  unset_case_analysis [get_ports {scan_en test_mode}]
  puts "hold in both modes"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 1 \
    > $::env(REPORTS_DIR)/eco_[string map {" " _} [string tolower $label]]_slew.rpt
  utl::info FLW 960 "$label: [llength [slow_clock_pins 60]] clock pins over 60 ps at SS."
}
