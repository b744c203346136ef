# SCAN ENABLE FAULT
# Read after the shift constraints: a tester that brings scan_en 45 ns after the clock and may
# change it 1 ns before the edge, and a slew limit of 1 ns. The setup check at slow, the hold
# check at fast and the slew check at slow must fail.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 45.0 [get_ports scan_en]
set_input_delay {*}$outside -min -1.0 [get_ports scan_en]
set_max_transition 1.0 [current_design]
