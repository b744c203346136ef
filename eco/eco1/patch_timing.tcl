# ECO 1 PATCH TIMING
# Worst setup and hold slack through the driver of each patch net, in one mode at one corner on
# the ECO's corner SPEF. A patch net without a timed path, or a negative slack, fails the run.
read_db $::env(ECO_DB)
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
read_spef $::env(ECO_SPEF)

set block [ord::get_db_block]
set handle [open $::env(ECO_PATCH_NETS)]
set names [split [string trim [read $handle]] \n]
close $handle

set failures 0
set report [open $::env(ECO_REPORT) w]
puts $report [format "%-18s %-28s %10s %10s" net driver setup_ns hold_ns]
foreach name $names {
    set net [$block findNet $name]
    set driver ""
    set driver_master ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set driver_master [[[$iterm getInst] getMaster] getName]
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    # A net left with its driver alone carries no path, and the tie net carries a constant.
    if {$loads == 0 || [string match sg13g2_tie* $driver_master]} {
        puts $report [format "%-18s %-28s %10s %10s" $name $driver - -]
        continue
    }
    set pin [get_pins $driver]
    set slacks {}
    foreach delay {max min} {
        set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            puts "FAIL $name: no $delay path through $driver"
            incr failures
            lappend slacks none
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        if {$slack < 0} {
            puts "FAIL $name: $delay slack $slack ns through $driver"
            incr failures
        }
        lappend slacks [format %.3f $slack]
    }
    puts $report [format "%-18s %-28s %10s %10s" $name $driver {*}$slacks]
    report_checks -through $pin -path_delay max -format full_clock_expanded -digits 3 >> $::env(ECO_REPORT).paths
    report_checks -through $pin -path_delay min -format full_clock_expanded -digits 3 >> $::env(ECO_REPORT).paths
}
close $report
if {$failures} {
    error "eco1 patch timing: $failures failures in $mode at $corner"
}
