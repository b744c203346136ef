read_db $::env(PREVIOUS_DB)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
set_dont_use $::env(DONT_USE_CELLS)
source flow/orf_group.tcl
source flow/stage_reports.tcl
source flow/route_setup.tcl

# GLOBAL ROUTE
# The report keeps its name for the later routes of the stage; the final route writes it anew.
set reports $::env(STAGE_DIR)
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_reports grt_first

# TIMING REPAIR
# Setup on the routed estimate, with a margin for the sign-off extraction; hold again at both
# corners, since wires moved the clock arrivals.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)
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

# FINAL GLOBAL ROUTE
# A full route of the repaired placement clears most of the overflow that incremental updates
# leave; its guides are the ones that the detailed router follows. A route without overflow
# stores no markers and leaves the report of an earlier route in place, so the earlier markers
# and report go first, and the count comes from this route's own markers.
set block [ord::get_db_block]
set earlier [$block findMarkerCategory "Global route"]
if {$earlier ne "NULL"} {
    odb::dbMarkerCategory_destroy $earlier
}
file delete $reports/grt_congestion.rpt
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
set category [$block findMarkerCategory "Global route"]
set overflow_edges [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
if {$overflow_edges == 0} {
    set file [open $reports/grt_congestion.rpt w]
    puts $file "# flow/grt.tcl: the final global route stored no overflow markers"
    close $file
}
puts "final global route: $overflow_edges gcell edges over the adjusted capacity"
estimate_parasitics -global_routing
stage_reports grt
write_db $::env(STAGE_DB)
