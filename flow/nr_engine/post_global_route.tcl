# Slew and wire length on the global route

# Placement's estimate takes every wire at the platform's mean resistance, but the global
# route puts many long nets on M2 and M3, and 619 pins then broke the slew limit against
# 50 on the estimate (the chain-run net to tile 0 saw a 2.6 ns slew). Design repair alone
# touches a few hundred nets, where the flow's full repair here took hours.
# The routed wires then took the feeders' fd_rdata nets to the far tiles from under the
# 320 ps limit to up to 431.5 ps at SS (run 18, 494 pins). A 30% margin on every net made
# this repair five times slower (run 25, about 300 nets a minute against run 18's 3,800),
# and OpenSTA sets no transition limit on a pin alone (STA-0100), so the repair keeps the
# SDC's limit and those pins are left to the ECO stage.
estimate_parasitics -global_routing
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Setup on the global route, in func

# The flow's SDC leaves scan_en and test_mode free, so shift paths are timed at the func
# period and a setup repair would chase thousands of them. We hold both at 0, as sign-off's
# func mode does, for the setup repair alone.
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
repair_timing_helper -setup
unset_case_analysis [get_ports {scan_en test_mode}]

# Hold on the global route

source [file join [file dirname [info script]] reset_root.tcl]
set reset_root [reset_root_nets]

# The merger's scan links met hold on placement parasitics at the tree stage, but the
# global route clocks the merger's column up to 115 ps later, and run 8 routed them with
# 257 hold misses at FF (-82.7 ps). Hold repair alone adds a few hundred buffers.
# The global route's estimate of the builder's tree came out up to 70 ps later at FF than
# the routed tree (run 14), while our RAM spine and tile trunk, buffered every 70 um, came
# out within 10 ps. Hold into the RAMs and tiles, whose clocks come from those lines, then
# read 68 ps better here than routed: the control store missed by 40 ps at FF, and flat
# timing missed by 26 ps at SS into the tiles' feeder inputs. The repair therefore keeps
# 40 ps of hold uncertainty at those clock pins, in place of the SDC's 8, and the written
# constraints go back to the SDC's.
set line_clock_pins [get_pins {column[*].tile/clk column[*].bank.memory.ram/clk control_store.ram/clk}]
if {[llength $line_clock_pins] != 17} {
  utl::error FLW 978 "Expected 17 tile and RAM clock pins, found [llength $line_clock_pins]."
}
set_clock_uncertainty -hold 40 $line_clock_pins

# Run 18 met hold into the feeders' request_data registers by 15 ps here, and routed they
# missed by 14.1 ps at FF (45 endpoints from the tiles' fd_wdata outputs), so 29 ps went
# between this estimate and the routed wires. With the Liberty view's late clock-to-output
# (tile_capture.tcl), the registers that capture a tile output get 30 ps of hold uncertainty
# for the repair, 22 over the SDC's 8, as at the tree stage.
source [file join [file dirname [info script]] tile_capture.tcl]
set capture_clock_pins [tile_capture_clock_pins]
set_clock_uncertainty -hold 30 $capture_clock_pins
# The core reset register's first nets stay out of hold repair, as at the tree stage.
# A few scan links into the decoder's staging rows sit behind clock nets that the global
# route takes around the crowd of bank selects, up to 160 ps late at FF. The repair stops
# gaining on them: run 30's held its TNS at -906 ps from its 330th iteration on, adding a
# buffer an iteration all the while (run 27: 1,430 iterations), and -max_iterations does not
# bound it. Its buffers are capped at 1% of the instances instead, and those endpoints go
# on to the routed database. The repair ends at the cap with an error (RSZ-0060) and keeps
# the buffers it has inserted (run 31 stopped at 0.3%, 209 buffers, -14.6 ps), so that one
# error alone is let through.
set_dont_touch [get_nets $reset_root]
estimate_parasitics -global_routing
if {[catch {repair_timing_helper -hold -max_buffer_percent 1} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  utl::warn FLW 994 "Hold repair stopped at its buffer cap: $message"
}
unset_dont_touch [get_nets $reset_root]
unset_clock_uncertainty -hold $line_clock_pins
unset_clock_uncertainty -hold $capture_clock_pins

# Run 14 left 498 pins over the slew limit after the two timing repairs (logic gates of x1
# strength into the wire buffers of the first design repair, up to 612 ps), so design
# repair runs once more on what they changed.
estimate_parasitics -global_routing
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
