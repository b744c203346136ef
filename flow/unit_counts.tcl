# CELL COUNT BY UNIT
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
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

source flow/units.tcl
set block [ord::get_db_block]
set unit_of [units_by_cone]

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
