# CLOCK NETWORK WALK FOR THE POWER BREAKDOWN
# Walks clk_core from its port through every buffer, inverter and clock gate of a routed
# database and writes one row per cell on the clock network to WALK_OUT (tab-separated):
#   instance  master  kind  region  level  fanout  slew_ns  arrival_ns  parent
# kind:   tree (a buffer or inverter), gate (a clock gate), flop, macro, other (any other load)
# region: "free" above every clock gate, else the name of the nearest clock gate above the cell
# parent: the buffer or gate that drives the cell's clock pin ("port" for clk_core itself)
# level:  buffers and gates between the port and the cell's clock pin
# slew_ns, arrival_ns: the rising transition and the late clock arrival at the cell's clock
#         (input) pin, in mode func (WALK_SDC) with WALK_LIBS, on WALK_SPEF or, with
#         WALK_SPEF=estimate, on placement estimates; "-" when WALK_SPEF is not given.
# The walk stops with an error on a clock-network load that it cannot place (a cell other than a
# buffer, inverter, clock gate, flip-flop or memory), so that no part of the tree is left out.
read_db $::env(WALK_DB)
set block [ord::get_db_block]
set with_slew [expr {[info exists ::env(WALK_SPEF)] && $::env(WALK_SPEF) ne ""}]
if {$with_slew} {
    foreach lib $::env(WALK_LIBS) { read_liberty $lib }
    set ::clock_tree_built 1
    read_sdc $::env(WALK_SDC)
    if {$::env(WALK_SPEF) eq "estimate"} {
        source $::env(FLOW_PLATFORM)/setRC.tcl
        estimate_parasitics -placement
    } else {
        read_spef $::env(WALK_SPEF)
    }
}

proc kind_of {master} {
    set name [$master getName]
    if {[string match sg13g2_slgcp* $name] || [string match sg13g2_lgcp* $name]} { return gate }
    if {[string match sg13g2_buf* $name] || [string match sg13g2_inv* $name] \
            || [string match sg13g2_dlygate* $name]} { return tree }
    if {[string match sg13g2_*df* $name]} { return flop }
    if {[string match RM_IHPSG13* $name]} { return macro }
    return other
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc slew_of {iterm} {
    if {!$::with_slew} { return "-\t-" }
    set pin [get_pins [string map {\\ {}} [$iterm getName]]]
    return [format "%.4f\t%.4f" [get_property $pin slew_max_rise] [get_property $pin arrival_max_rise]]
}

set out [open $::env(WALK_OUT) w]
puts $out "instance\tmaster\tkind\tregion\tlevel\tfanout\tslew_ns\tarrival_ns\tparent"
set root [[$block findBTerm clk_core] getNet]
# Each frontier entry: net, region, level of the cells that it drives, its driver
set frontier [list [list $root free 0 port]]
set counts [dict create]
while {[llength $frontier] > 0} {
    set next {}
    foreach entry $frontier {
        lassign $entry net region level parent
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set kind [kind_of $master]
            set pin [$iterm getMTerm]
            set name [string map {\\ {}} [$inst getName]]
            set fanout 0
            set onet [output_net $inst]
            if {$kind in {tree gate} && $onet ne "NULL"} {
                foreach load [$onet getITerms] { if {[$load isInputSignal]} { incr fanout } }
            }
            switch $kind {
                tree {
                    lappend next [list $onet $region [expr {$level + 1}] $name]
                }
                gate {
                    if {[$pin getName] ne "CLK"} {
                        error "clock walk: $name reached on [$pin getName], not CLK"
                    }
                    lappend next [list $onet $name [expr {$level + 1}] $name]
                }
                flop {
                    if {[$pin getName] ne "CLK"} {
                        error "clock walk: flip-flop $name reached on [$pin getName], not CLK"
                    }
                }
                macro {}
                default {
                    error "clock walk: $name ([$master getName]) on the clock network at [$pin getName]"
                }
            }
            dict incr counts $kind
            puts $out "$name\t[$master getName]\t$kind\t$region\t$level\t$fanout\t[slew_of $iterm]\t$parent"
        }
    }
    set frontier $next
}
close $out
dict for {kind count} $counts { puts "WALK $kind $count" }

# UNITS OF ALL CELLS
if {[info exists ::env(WALK_UNITS)]} {
    source [file join [file dirname [info script]] .. flow units.tcl]
    set out [open $::env(WALK_UNITS) w]
    puts $out "instance\tunit"
    dict for {inst unit} [units_by_cone] {
        puts $out "[string map {\\ {}} [$inst getName]]\t$unit"
    }
    close $out
}
