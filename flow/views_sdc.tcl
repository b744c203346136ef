# HAND-OFF SDC OF ONE MODE
# The mode's constraints as read with the tree in place, port budgets resolved to the tree's
# mean arrival at the slow corner.
read_db $::env(VIEWS_DB)
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
source $::env(FLOW_PLATFORM)/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$::env(VIEWS_MODE).sdc
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
write_sdc -no_timestamp $::env(VIEWS_DIR)/$::env(DESIGN_TOP)_$::env(VIEWS_MODE).sdc
