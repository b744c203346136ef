# SCAN ENABLE IN SHIFT MODE
# One corner a session, on that corner's SPEF: setup from scan_en at slow, hold at fast. Each
# figure is a line "name value" in SCAN_ENABLE_REPORT, each failed check a line "FAIL ...".
read_db $::env(SCAN_ENABLE_DB)
set corner $::env(SCAN_ENABLE_CORNER)
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_spef $::env(SCAN_ENABLE_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(SCAN_ENABLE_SDC) {
    read_sdc $sdc
}

set block [ord::get_db_block]
set figures {}
set failures 0
proc figure {name value} {
    lappend ::figures [list $name $value]
    puts "$name $value"
}
proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}
figure corner $corner
figure sdc [join $::env(SCAN_ENABLE_SDC) ", "]
figure spef $::env(SCAN_ENABLE_SPEF)

# NETWORK
# From the port through buffers and inverters; every other input on it is an endpoint.
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan enable: no port scan_en with a net"
}
set nets [list [list [$port getNet] 0]]
set network_pins {}
set flops {}
set gates {}
set others {}
set buffers 0
set inverters 0
set depth 0
set furthest ""
for {set i 0} {$i < [llength $nets]} {incr i} {
    lassign [lindex $nets $i] net level
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        # Antenna diodes on the network are no endpoint.
        if {[$master getType] eq "CORE_ANTENNACELL"} continue
        set pin [get_full_name [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
        lappend network_pins $pin
        if {[regexp {^sg13g2_(buf|inv)_} [$master getName] -> kind]} {
            set output [$inst getFirstOutput]
            lappend network_pins [get_full_name [get_pins "[$inst getName]/[[$output getMTerm] getName]"]]
            lappend nets [list [$output getNet] [expr {$level + 1}]]
            incr [expr {$kind eq "buf" ? "buffers" : "inverters"}]
            continue
        }
        if {[$master findMTerm GCLK] ne "NULL"} {
            lappend gates $pin
        } elseif {[$master isSequential]} {
            lappend flops $pin
        } else {
            lappend others $pin
        }
        if {$level > $depth || $furthest eq ""} {
            set depth $level
            set furthest $pin
        }
    }
}
set endpoints [concat $flops $gates $others]
if {[llength $endpoints] == 0} {
    error "scan enable: no endpoint found behind scan_en"
}
figure network_buffers $buffers
figure network_inverters $inverters
figure network_depth $depth
figure network_furthest_pin $furthest
figure endpoints_flip_flops [llength $flops]
figure endpoints_clock_gates [llength $gates]
figure endpoints_other [llength $others]
if {[llength $others] > 0} {
    fail "scan enable: [llength $others] endpoints that are neither a flip-flop nor a clock gate, such as [lindex $others 0]"
}

# SLEW
# Worst transition over every pin of the network; a pin over its limit is one that the slew
# check lists as violated.
set worst_slew -1
foreach pin $network_pins {
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set slew_pin $pin
    }
}
figure slew_max_ns [format %.3f $worst_slew]
figure slew_worst_pin $slew_pin
with_output_to_variable listed {report_check_types -max_slew -violators}
set over 0
foreach line [split $listed \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] && $pin in $network_pins} {
        incr over
        fail "scan enable: slew over its limit at $pin"
    }
}
figure slew_pins_over_limit $over

# DELAY
# Latest arrival at an endpoint from the port's own arrival. A pin held by case analysis has an
# infinite arrival.
proc timed {arrival} {
    expr {abs($arrival) < 1e9}
}
set port_arrival [get_property [get_ports scan_en] arrival_max]
set latest ""
foreach pin $endpoints {
    set arrival [get_property [get_pins $pin] arrival_max]
    if {[timed $arrival] && ($latest eq "" || $arrival > $latest)} {
        set latest $arrival
        set latest_pin $pin
    }
}
if {![timed $port_arrival] || $latest eq ""} {
    fail "scan enable: no arrival at scan_en or at its endpoints, so the network is not timed"
} else {
    figure network_delay_max_ns [format %.3f [expr {$latest - $port_arrival}]]
    figure network_latest_pin $latest_pin
}

# SETUP AT SLOW, HOLD AT FAST
# Both edges of scan_en, one path to each endpoint; every endpoint must be timed on both.
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set delay [expr {$check eq "setup" ? "max" : "min"}]
set count [expr {2 * [llength $endpoints]}]
set worst ""
foreach edge {rise fall} {
    set timed {}
    foreach path [find_timing_paths -${edge}_from [get_ports scan_en] -path_delay $delay \
            -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend timed [get_full_name [get_property $path endpoint]]
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
            set worst_edge $edge
        }
    }
    set timed [lsort -unique $timed]
    figure ${check}_${edge}_endpoints [llength $timed]
    set untimed [lmap pin $endpoints {if {[lsearch -sorted -exact $timed $pin] >= 0} continue; set pin}]
    if {[llength $untimed] > 0} {
        fail "scan enable: [llength $untimed] of [llength $endpoints] endpoints without a $check check from a $edge of scan_en, such as [lindex $untimed 0]"
    }
}
if {$worst eq ""} {
    error "scan enable: no $check path from scan_en"
}
set slack [get_property $worst slack]
figure ${check}_slack_ns [format %.3f $slack]
figure ${check}_worst_endpoint "[get_full_name [get_property $worst endpoint]] ($worst_edge of scan_en)"
if {$slack < 0} {
    fail [format "scan enable: %s slack %.3f ns at %s from a %s of scan_en" $check $slack \
        [get_full_name [get_property $worst endpoint]] $worst_edge]
}
report_checks -${worst_edge}_from [get_ports scan_en] -path_delay $delay -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3

set file [open $::env(SCAN_ENABLE_REPORT) w]
puts $file "# scan_en in mode shift, written by eco/eco1/scan_enable.tcl from $::env(SCAN_ENABLE_DB)"
foreach item $figures {
    puts $file [join $item " "]
}
close $file
if {$failures > 0} {
    exit 1
}
