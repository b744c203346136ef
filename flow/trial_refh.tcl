# TRIAL ROUTE OF THE TURNED MEMORIES
# Their Metal2 pins leave against Metal2's direction. This routes, on the placed database, the
# nets of REFH0 and REFH1 alone with the cells on them, and counts the router's violations.
read_db $::env(PREVIOUS_DB)
source flow/libraries.tcl
set block [ord::get_db_block]

set nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {^u_refh[01]\.} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set nets $net 1
        }
    }
}
set keep {}
dict for {net unused} $nets {
    foreach iterm [$net getITerms] {
        dict set keep [$iterm getInst] 1
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $keep $inst]} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $nets $net]} {
        odb::dbNet_destroy $net
    }
}
puts "trial: [dict size $nets] nets of the turned memories, [dict size $keep] cells"

set_routing_layers -signal $::env(SIGNAL_LAYERS)
global_route
detailed_route -output_drc $::env(STAGE_DIR)/trial_refh_drc.rpt -droute_end_iter 20
check_wiring
