# HAND-OFF VIEWS OF ONE CORNER
# Liberty model and SPEF of the final database, in a session with this corner's libraries alone,
# so that no other corner's delays reach the model. The SDC has no set_driving_cell lines, which
# the chip's own drivers replace.
read_db $::env(VIEWS_DB)
set corner $::env(VIEWS_CORNER)
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
source $::env(FLOW_PLATFORM)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_DIR)/$::env(DESIGN_TOP)_$corner.spef
write_timing_model -library_name $::env(DESIGN_TOP)_$corner -cell_name $::env(DESIGN_TOP) \
    $::env(VIEWS_DIR)/$::env(DESIGN_TOP)_$corner.lib
