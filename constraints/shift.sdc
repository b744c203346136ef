# CLOCK
set period 50.0
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 0.27 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode selects the scan input of every flip-flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizer, so the tester drives the flip-flops' clears directly.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# EVERY PORT
# The tester holds each port to 30% of the shift period.
set tester_budget [expr {0.3 * $period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $tester_budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $tester_budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
