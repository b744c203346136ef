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

proc mean_lead {} {
    set leads [dict values [memory_leads]]
    expr {[::tcl::mathop::+ {*}$leads] / [llength $leads]}
}

# LEAD STAGES
# Buffers between the clock port's net and the branch root delay the whole branch while its mean
# lead is over the middle of the window (SRAM_LEAD_MIN to SRAM_LEAD_MAX) by more than 0.05 ns.
# Each new stage goes next to the root, below the clock port; update_parasitics is the stage's
# own way to time the changed nets. Returns the new stages.
proc add_lead_stages {update_parasitics} {
    set block [ord::get_db_block]
    set root [$block findInst sram_clock_root]
    lassign [[$block findBTerm clk_core] getFirstPinLocation] placed port_x port_y
    set master [[ord::get_db] findMaster $::env(SRAM_DELAY_BUFFER)]
    set aim [expr {($::env(SRAM_LEAD_MIN) + $::env(SRAM_LEAD_MAX)) / 2.0}]
    set stages [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] sram_clock_delay_*]]
    set added {}
    while {[mean_lead] > $aim + 0.05 && [llength $added] < 10} {
        set input [[$root findITerm A] getNet]
        # The root is kept from timing repair; it is released only while its input moves.
        set kept [$root isDoNotTouch]
        $root setDoNotTouch 0
        set stage [odb::dbInst_create $block $master sram_clock_delay_$stages]
        set stage_net [odb::dbNet_create $block sram_clock_delayed_$stages]
        $stage_net setSigType CLOCK
        [$root findITerm A] disconnect
        [$root findITerm A] connect $stage_net
        [$stage findITerm A] connect $input
        [$stage findITerm X] connect $stage_net
        $root setDoNotTouch $kept
        $stage setLocation $port_x [expr {$port_y - [ord::microns_to_dbu [expr {30 + 6 * $stages}]]}]
        $stage setPlacementStatus PLACED
        lappend added [get_cells sram_clock_delay_$stages]
        incr stages
        eval $update_parasitics
    }
    return $added
}

# CAPTURE DELAYS
# A branch that cannot lead by the window's middle has its memories' capture registers clocked
# later instead: one SRAM_CAPTURE_DELAY_BUFFER stage a round ahead of the clock pin of each gate
# that clocks a memory's capture registers, while that memory's lead is under the middle by more
# than 0.05 ns. The read data feed paths with ample slack, so the later launch costs nothing.
# Off while SRAM_CAPTURE_DELAY_BUFFER is empty. Returns the new stages.
proc capture_gates {sram} {
    set gates {}
    foreach pin [capture_clock_pins $sram] {
        set iterm [[ord::get_db_block] findITerm $pin]
        while 1 {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                error "memory clock: $pin has no clock gate ahead of it"
            }
            set master [[$driver getInst] getMaster]
            if {[$master findMTerm GCLK] ne "NULL"} {
                dict set gates [[$driver getInst] getName] 1
                break
            }
            if {![regexp {^sg13g2_(buf|inv)} [$master getName]]} {
                error "memory clock: $pin has [$master getName] ahead of it, not a clock gate"
            }
            set iterm [[$driver getInst] findITerm A]
        }
    }
    return [dict keys $gates]
}

proc add_capture_delays {update_parasitics} {
    if {$::env(SRAM_CAPTURE_DELAY_BUFFER) eq ""} {
        return {}
    }
    set block [ord::get_db_block]
    set aim [expr {($::env(SRAM_LEAD_MIN) + $::env(SRAM_LEAD_MAX)) / 2.0}]
    set added {}
    for {set round 0} {$round < 10} {incr round} {
        set late {}
        dict for {memory lead} [memory_leads] {
            if {$lead < $aim - 0.05} {
                lappend late $memory
            }
        }
        if {[llength $late] == 0} break
        foreach memory $late {
            foreach gate [capture_gates [$block findInst $memory]] {
                lappend added [insert_buffer -buffer_cell $::env(SRAM_CAPTURE_DELAY_BUFFER) \
                    -load_pins [get_pins $gate/CLK] -buffer_name sram_capture_delay -net_name sram_capture_delayed]
            }
        }
        eval $update_parasitics
    }
    return $added
}

# LEAD REPORT
# Each memory's clock arrival and lead into the file; returns the memories outside the window.
proc report_leads {file_name} {
    set file [open $file_name w]
    puts $file [format "%-20s %9s %9s" "memory" "arrival" "lead"]
    set outside {}
    dict for {memory lead} [memory_leads] {
        puts $file [format "%-20s %9.3f %9.3f" $memory [mean_arrival [list $memory/A_CLK]] $lead]
        if {$lead < $::env(SRAM_LEAD_MIN) || $lead > $::env(SRAM_LEAD_MAX)} {
            lappend outside $memory
        }
    }
    set block [ord::get_db_block]
    set stages [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] sram_clock_delay_*]]
    puts $file [format "mean lead %.3f ns, %d delay stages ahead of the branch" [mean_lead] $stages]
    close $file
    return $outside
}
