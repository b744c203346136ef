# CELL COUNT BY UNIT
set kit $::env(KIT)
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(MACRO_CELLS) {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
source flow/libraries.tcl
read_verilog $::env(COUNT_NETLIST)
link_design $::env(DESIGN_TOP)

proc count {key} {
    if {[dict exists $::counts $key]} {
        return [dict get $::counts $key]
    }
    return 0
}

# Registers, clock gates and macros carry their unit in their names. Synthesis names the other
# cells afresh, so each goes to the unit of the nearest register or macro that it feeds, found
# backwards from their inputs, and to "top" if it feeds only ports.
set block [ord::get_db_block]
set unit_of {}
set frontier {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first . $name] > 0} {
        set unit [regsub {\[\d+\]$} [lindex [split $name .] 0] {[*]}]
        dict set unit_of $inst $unit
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

set counts {}
foreach inst [$block getInsts] {
    set unit top
    if {[dict exists $unit_of $inst]} {
        set unit [dict get $unit_of $inst]
    }
    set master [$inst getMaster]
    set kind cells
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
        set kind gates
    } elseif {[$master isSequential]} {
        set kind registers
    }
    dict incr counts $unit,$kind
    dict incr counts $unit,all
    dict incr counts total,$kind
    dict incr counts total,all
    if {![$master isBlock]} {
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        dict set counts $unit,area [expr {[count $unit,area] + $area}]
        dict set counts total,area [expr {[count total,area] + $area}]
    }
}

set file [open $::env(COUNT_REPORT) w]
puts $file "Cell count by unit of $::env(COUNT_NETLIST), written by flow/unit_counts.tcl"
puts $file "Run: $::env(COUNT_RUN)"
puts $file ""
puts $file [format "%-14s %8s %10s %11s %7s %12s" unit cells registers clock_gates macros "area um2"]
set units [lsort -unique [lmap key [dict keys $counts] {lindex [split $key ,] 0}]]
foreach unit [concat [lsearch -all -inline -not $units total] total] {
    puts $file [format "%-14s %8d %10d %11d %7d %12.0f" $unit \
        [count $unit,all] [count $unit,registers] [count $unit,gates] [count $unit,macros] [count $unit,area]]
}
close $file
