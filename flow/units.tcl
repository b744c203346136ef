# UNITS OF CELLS
# Registers, clock gates and macros carry their unit in their names. Synthesis names the other
# cells afresh, so each goes to the unit of the nearest register or macro that it feeds, found
# backwards from their inputs; a cell that feeds only ports has no unit. Arrays of instances,
# such as the lanes, form one unit: gen_lane[*].
proc units_by_cone {} {
    set unit_of {}
    set frontier {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first . $name] > 0} {
            dict set unit_of $inst [regsub {\[\d+\]$} [lindex [split $name .] 0] {[*]}]
            lappend frontier $inst
        }
    }
    while {[llength $frontier] > 0} {
        set next {}
        foreach inst $frontier {
            set unit [dict get $unit_of $inst]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach driver [[$iterm getNet] getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set source [$driver getInst]
                    if {![dict exists $unit_of $source]} {
                        dict set unit_of $source $unit
                        lappend next $source
                    }
                }
            }
        }
        set frontier $next
    }
    return $unit_of
}

# Storage flip-flops of the register file: those of u_orf whose Q feeds nothing but the
# register file's own logic, its read multiplexers.
proc storage_flops {} {
    # The register file's storage is its entries' flip-flops; the select and data registers
    # in front of them are ordinary flip-flops.
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        if {[string match {u_orf.gen_entry\[*\].entry_q*} [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}
