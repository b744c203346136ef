read_db $::env(PREVIOUS_DB)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_dont_use $::env(DONT_USE_CELLS)
source flow/orf_group.tcl
source flow/stage_reports.tcl

source flow/route_setup.tcl

# GLOBAL ROUTE
set reports $::env(STAGE_DIR)
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_reports grt_first

# TIMING REPAIR
# Setup on the routed estimate; hold again at both corners, since wires moved the clock arrivals.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
join_orf_group
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
join_orf_group
detailed_placement
check_placement -verbose
check_antennas -report_file $reports/grt_antennas.rpt

estimate_parasitics -global_routing
stage_reports grt
write_db $::env(STAGE_DB)
