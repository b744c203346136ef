read_db $::env(PREVIOUS_DB)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
source flow/route_setup.tcl
source flow/stage_reports.tcl

# DETAILED ROUTE
# The guides are the global routes saved with the previous stage, on which its repairs were timed.
set reports $::env(STAGE_DIR)
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1

write_db $::env(STAGE_DB)
