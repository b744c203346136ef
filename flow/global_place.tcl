read_db $::env(PREVIOUS_DB)
source flow/libraries.tcl
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
source flow/route_setup.tcl

# UTILIZATION
# Standard-cell area of the scan-inserted netlist over the rows, which are the core less the
# macros, their halos and the keep-outs.
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
puts [format "utilization: %.0f um2 of cells over %.0f um2 of rows, %.1f%%" $cell_area $row_area [expr {100 * $cell_area / $row_area}]]

# GLOBAL PLACEMENT
# The placer's own repair would buffer scan_en before the chains exist; its tree is built after.
set_dont_touch [get_nets scan_en]
# Routability-driven: cells swell where the placer's global routes, under the same capacity cuts
# as the global-route stage, find more demand than tracks. Without it the strip between the
# register file's region and the north memories' pin edge packed to 100% of its area in 30 um
# bins and left global-route overflow there.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

unset_dont_touch [get_nets scan_en]
source flow/spare_cells.tcl
source flow/scan_stitch.tcl
source flow/scan_enable.tcl

write_db $::env(STAGE_DB)
