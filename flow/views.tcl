# LIBERTY MODEL OF ONE MODE AT ONE CORNER
# Written in a session with this corner's libraries alone, so that no other corner's delays
# reach the model, on sign-off's parasitics of the corner.
read_db $::env(VIEWS_DB)
set top $::env(DESIGN_TOP)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_spef $::env(VIEWS_SPEF)

# The chip drives clk_core with its own tree, so the mode's driving cell is kept on the data
# inputs only. A model written with a driver on the clock port carries its delay in every arc.
set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
set handle [open $constraints/$mode.sdc]
set sdc [read $handle]
close $handle
set drivers [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]$} $sdc {\1[all_inputs -no_clocks]} sdc]
if {$drivers != 1} {
    error "views: $constraints/$mode.sdc has $drivers set_driving_cell lines on \[all_inputs\], expected one"
}
file mkdir $::env(VIEWS_WORK)
set handle [open $::env(VIEWS_WORK)/${mode}_no_clock_driver.sdc w]
puts -nonewline $handle $sdc
close $handle
set ::clock_tree_built 1
read_sdc $::env(VIEWS_WORK)/${mode}_no_clock_driver.sdc

write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $::env(VIEWS_DIR)/${top}_${mode}_$corner.lib
