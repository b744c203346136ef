# ECO 2 PATCH TIMING
# Worst setup and hold slack through the driver of each patch net, and at the endpoints that the
# patch loads or feeds: the enables of the two reply clock gates, which reply_request drives, and
# the s_axis_tready output. One mode at one corner on the ECO's corner SPEF. A patch net or an
# endpoint without a timed path, or a negative slack, fails the run.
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
set names [lmap line [split [string trim [read $handle]] \n] {lindex $line 1}]
close $handle

set failures 0
set report [open $::env(ECO_REPORT) w]
puts $report [format "%-34s %-28s %10s %10s" net/endpoint driver setup_ns hold_ns]

proc record {name driver paths_max paths_min} {
    set slacks {}
    foreach delay {max min} paths [list $paths_max $paths_min] {
        if {![llength $paths]} {
            puts "FAIL $name: no $delay path"
            incr ::failures
            lappend slacks none
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        if {$slack < 0} {
            puts "FAIL $name: $delay slack $slack ns"
            incr ::failures
        }
        lappend slacks [format %.3f $slack]
    }
    puts $::report [format "%-34s %-28s %10s %10s" $name $driver {*}$slacks]
}

# PATCH NETS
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
    # The tie net carries a constant.
    if {$loads == 0 || [string match sg13g2_tie* $driver_master]} {
        puts $report [format "%-34s %-28s %10s %10s" $name $driver - -]
        continue
    }
    set pin [get_pins $driver]
    record $name $driver [find_timing_paths -through $pin -path_delay max -group_path_count 1] \
        [find_timing_paths -through $pin -path_delay min -group_path_count 1]
    report_checks -through $pin -path_delay max -format full_clock_expanded -digits 3 >> $::env(ECO_REPORT).paths
    report_checks -through $pin -path_delay min -format full_clock_expanded -digits 3 >> $::env(ECO_REPORT).paths
}

# ENDPOINTS
# Only the functional mode constrains the ports.
if {$mode eq "func"} {
    foreach gate {u_egr.u_reply_header_gate.u_cell u_egr.u_reply_word_gate.u_cell} {
        set pin [get_pins $gate/GATE]
        record "$gate/GATE" - [find_timing_paths -to $pin -path_delay max -group_path_count 1] \
            [find_timing_paths -to $pin -path_delay min -group_path_count 1]
        report_checks -to $pin -path_delay max -format full_clock_expanded -digits 3 >> $::env(ECO_REPORT).paths
    }
    set port [get_ports s_axis_tready]
    record s_axis_tready - [find_timing_paths -to $port -path_delay max -group_path_count 1] \
        [find_timing_paths -to $port -path_delay min -group_path_count 1]
    report_checks -to $port -path_delay max -format full_clock_expanded -digits 3 >> $::env(ECO_REPORT).paths
}
close $report
if {$failures} {
    error "eco2 patch timing: $failures failures in $mode at $corner"
}
