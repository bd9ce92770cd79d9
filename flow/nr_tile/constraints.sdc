# Times in ps, loads in fF

# The flow names no mode: it times func's clock with scan_en and test_mode free,
# so that shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clock

set clk_period 1250
if {$mode eq "shift"} {
  set clk_period 10000
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Modes

# Functional mode holds scan and test off.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Scan shift opens every clock gate and shifts the chains.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Port environment

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 $outputs

# Port budgets

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.4 * $clk_period}]

set west_inputs [get_ports {cw_in[*] cw_valid_in rc_in_data[*] rc_in_valid rc_in_tag[*] scan_in[*]}]

set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# West inputs come from the neighbour's flops over a short channel. A negative
# minimum makes our hold repair cover up to about 45 ps of skew between tiles.
set_input_delay {*}$outside -min -30 $west_inputs
