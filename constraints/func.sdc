# CLOCK
set period 9.0422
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
# Functional mode holds the scan shift enable and the test mode low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronizer in the reset path.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# INGRESS, NORTH EDGE
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -max 3.6 $ingress_inputs
set_input_delay {*}$outside -min 0.0 $ingress_inputs
set_output_delay {*}$outside -max 3.6 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# EGRESS, SOUTH EDGE
set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -max 4.1 $egress_outputs
set_output_delay {*}$outside -min 0.0 $egress_outputs
set_input_delay {*}$outside -max 4.1 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]

# TEST PORTS
set test_budget [expr {0.3 * $period}]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# RESET
set_input_delay {*}$outside -max 0.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
# rst_n is asynchronous and reaches only the clear pins of the two-stage synchronizer. The bound
# ends on their recovery check, so it times the release, and the assertion has no check.
set_max_delay -ignore_clock_latency [expr {$period / 2}] -from [get_ports rst_n]
# Removal against clk_core has no meaning for an asynchronous input; the synchronizer handles release.
set_false_path -hold -from [get_ports rst_n]
