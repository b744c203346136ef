# HAND-OFF SDC OF ONE MODE
# The mode's constraints as sign-off reads them, with the tree in place and its parasitics: port
# budgets resolved to the tree's mean arrival at the slow corner.
read_db $::env(VIEWS_DB)
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
read_sdc $constraints/$::env(VIEWS_MODE).sdc
write_sdc -no_timestamp $::env(VIEWS_DIR)/$::env(DESIGN_TOP)_$::env(VIEWS_MODE).sdc
