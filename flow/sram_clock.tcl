# MEMORY CLOCK ARRIVALS
# The registers that capture a memory's read data are found from its A_DOUT pins through
# buffers and inverters. Arrivals are late rising ones, the slow corner's where it is loaded.
proc capture_clock_pins {sram} {
    set found {}
    set pending {}
    foreach iterm [$sram getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                dict set found [$inst getName]/CLK 1
            } elseif {[regexp {^sg13g2_(buf|inv)} [$master getName]]} {
                lappend pending [[$inst getFirstOutput] getNet]
            }
        }
    }
    return [dict keys $found]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Lead of each memory's clock over its own capture registers, as a dict of memory to ns
proc memory_leads {} {
    set leads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set capture [capture_clock_pins $inst]
        if {[llength $capture] == 0} {
            error "memory clock: no capture register found behind [$inst getName]"
        }
        dict set leads [$inst getName] [expr {[mean_arrival $capture] - [mean_arrival [list [$inst getName]/A_CLK]]}]
    }
    return $leads
}
