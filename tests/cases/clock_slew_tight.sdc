# CLOCK SLEW FAULT
# The functional constraints with a clock-path slew limit of 20 ps, which no pin of the tree
# meets; the clock slew check of the project figures must fail on it.
source constraints/func.sdc
set_max_transition 0.020 -clock_path [all_clocks]
