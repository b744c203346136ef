read_db $::env(PREVIOUS_DB)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
source flow/stage_reports.tcl

# FILL
# Plain fill cells only: the kit's decap cells break Metal1 spacing (M1.b) beside routed wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ROUTER DRC
set reports $::env(STAGE_DIR)
drt::check_drc -output_file $reports/finish_drc.rpt
check_antennas -report_file $reports/finish_antennas.rpt

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
stage_reports finish

write_db $::env(STAGE_DB)
