# Times in ps, loads in fF

# Modes

# SIGNOFF_MODE is func or shift. The flow sets none: it then times at the func period with
# scan_en and test_mode left free, so that shift paths get hold repair as well.
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
set flow_run [expr {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) eq ""}]

# Clock

set period [expr {$mode eq "shift" ? 10000.0 : 1250.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Derates

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank and control store RAMs have only a typical view, so their delays get twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Test pins

if {!$flow_run} {
    # Scan shift holds scan_en high and bypasses the reset synchronizer; func holds both low.
    set_case_analysis [expr {$mode eq "shift"}] [get_ports {scan_en test_mode}]
}

# Port electrical

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The tile's timing view gives its input pins no transition limit, so repair left a
# 2.6 ns slew on the chain-run net at tile 0. Every pin gets the cell library's 320 ps.
set_max_transition 320 [current_design]

# Port budgets

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set west_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set west_out [get_ports s_axis_tready]
set east_in [get_ports m_axis_tready]
set east_out [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set test_in [get_ports {rst_n scan_en test_mode scan_in[*]}]
set other_out [get_ports {scan_out[*] bank_conflict}]
set edge_budget [expr {0.4 * $period}]

if {$mode eq "shift"} {
    set_input_delay {*}$outside -max $edge_budget [concat $west_in $east_in $test_in]
    set_output_delay {*}$outside -max $edge_budget [concat $west_out $east_out $other_out]
} else {
    set_input_delay {*}$outside -max 560 $west_in
    set_output_delay {*}$outside -max 500 $west_out
    set_input_delay {*}$outside -max 625 $east_in
    set_output_delay {*}$outside -max 500 $east_out
    set_input_delay {*}$outside -max $edge_budget $test_in
    set_output_delay {*}$outside -max $edge_budget $other_out
}
set_input_delay {*}$outside -min 0 [concat $west_in $east_in $test_in]
set_output_delay {*}$outside -min 0 [concat $west_out $east_out $other_out]

# Reset

# In shift the tester drives rst_n on the clock, through the synchronizer's bypass. Otherwise
# rst_n is asynchronous to clk and is sampled by a two-flop synchronizer.
if {$mode ne "shift"} {
    # We bound the asynchronous reset's delay to the synchronizer by one period instead of
    # timing it against a clock edge. Its input delay is taken from the tree's mean arrival,
    # so the bound counts clock latency at both ends, as the other port budgets do. The bound
    # names the first stage, since with test_mode held low the bypass gate is a dead end that
    # would otherwise be timed as an endpoint without a clock.
    set first_stage [get_pins -quiet reset_control.synchronizer.first_n*/D]
    if {[llength $first_stage] != 1} {
        error "the reset synchronizer's first stage is not found"
    }
    set_max_delay -from [get_ports rst_n] -to $first_stage $period
    # The synchronizer's first stage is allowed to go metastable, so rst_n has no hold requirement.
    set_false_path -hold -from [get_ports rst_n]
}
