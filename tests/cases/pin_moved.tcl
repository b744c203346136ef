# PIN TABLE FAULT
# A copy of the routed database with the pin of s_axis_tvalid moved one pin pitch (0.96 um) east.
# The table written from it must differ from the release's.
read_db $::env(GOOD_DB)
set bterm [[ord::get_db_block] findBTerm s_axis_tvalid]
set step [ord::microns_to_dbu 0.96]
set shapes {}
foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    odb::dbBox_create $bpin $layer [expr {$x1 + $step}] $y1 [expr {$x2 + $step}] $y2
}
$bpin setPlacementStatus PLACED
write_db $::env(FAULT_DB)
