# PORT TIMING OF ONE MODE AT ONE CORNER
# The routed block on sign-off's parasitics, or its Liberty model in a wrapper of one instance,
# with each port's worst paths written to MODE_CORNER_KIND.jsonl.
set top $::env(DESIGN_TOP)
set mode $::env(CORRELATION_MODE)
set corner $::env(CORRELATION_CORNER)
set kind $::env(CORRELATION_KIND)
set work $::env(CORRELATION_DIR)
set name ${mode}_$corner
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}

# FLAT BLOCK
if {$kind eq "flat"} {
    read_db $::env(CORRELATION_DB)
    read_spef $::env(CORRELATION_SPEF)
    set ::clock_tree_built 1
    set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
    read_sdc $constraints/$mode.sdc

    # The port budgets count from the clock arrival at a register chosen by at_mean_arrival.
    # The wrapper has no such pin, so its arrivals are kept for it as numbers.
    write_sdc $work/${name}_flat.sdc
    set handle [open $work/${name}_flat.sdc]
    set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $handle]]]
    close $handle
    if {[llength $references] != 1} {
        error "correlation: [llength $references] reference pins in the port budgets, expected one"
    }
    regexp {\{([^\}]+)\}} [lindex $references 0] -> reference
    set pin [get_pins $reference]
    set handle [open $work/${name}_reference.txt w]
    puts $handle "$reference [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
    close $handle
}

# MODEL IN A WRAPPER
# The wrapper has the block's ports under their own names, so the flat session's SDC applies
# to it once the reference pin is replaced by its arrivals.
if {$kind eq "model"} {
    read_liberty $::env(CORRELATION_LIB)
    set handle [open $::env(CORRELATION_NETLIST)]
    set declarations {}
    while {[gets $handle line] >= 0 && ![regexp {^\s*wire\s} $line]} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range port]} {
            lappend declarations $port "$direction $range$port;"
        }
    }
    close $handle
    set handle [open $work/${name}_wrapper.v w]
    puts $handle "module wrapper ([join [dict keys $declarations] {, }]);"
    foreach declaration [dict values $declarations] {
        puts $handle "  $declaration"
    }
    puts $handle "  $top u_block ([join [lmap port [dict keys $declarations] {string cat . $port ( $port )}] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $work/${name}_wrapper.v
    link_design wrapper

    set handle [open $work/${name}_reference.txt]
    lassign [split [string trim [read $handle]]] reference early late
    close $handle
    set handle [open $work/${name}_flat.sdc]
    set flat [split [string map [list "\\\n" ""] [read $handle]] \n]
    close $handle
    set sdc {}
    foreach line $flat {
        if {![regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{[^\}]+\}\](.*)$} $line -> side value before after]} {
            lappend sdc $line
            continue
        }
        # Early and late arrivals of the reference pin, for hold and setup; an output's
        # required time takes the capture clock's opposite side.
        foreach bound {min max} {
            if {[regexp {\-(min|max) } $before -> given] && $given ne $bound} continue
            set options [regsub { -(min|max)} $before {}]
            set offset [expr {$bound eq "max" ? $late : $early}]
            if {$side eq "output"} {
                set offset [expr {-($bound eq "max" ? $early : $late)}]
            }
            lappend sdc "set_${side}_delay [format %.6f [expr {$value + $offset}]] $options -$bound$after"
        }
    }
    set handle [open $work/${name}_wrapper.sdc w]
    puts $handle [join $sdc \n]
    close $handle
    # The model's delay arcs are written without the derates and its checks with them, so the
    # wrapper keeps the mode's derates, as flat timing does.
    read_sdc $work/${name}_wrapper.sdc
}

# PORT PATHS
# The JSON report gives the path's kind and its reconvergence credit, but only four digits;
# the paths' own properties give slack and arrival in full.
proc path_figures {paths} {
    lmap path $paths {
        set figures [lmap property {startpoint endpoint} {get_full_name [get_property $path $property]}]
        lappend figures {*}[lmap property {slack arrival required} {format %.6f [get_property $path $property]}]
        string cat {[} [join [lmap figure $figures {string cat \" $figure \"}] {, }] {]}
    }
}

set handle [open $work/${name}_$kind.jsonl w]
set ports [concat [all_inputs -no_clocks] [all_outputs]]
foreach port $ports {
    set port_name [get_full_name $port]
    set direction [get_property $port direction]
    set end [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {side delay} {setup max hold min} {
        with_output_to_variable report {report_checks $end $port -path_delay $delay -format json}
        set paths [path_figures [find_timing_paths $end $port -path_delay $delay]]
        puts $handle [string cat "{\"port\": \"$port_name\", \"direction\": \"$direction\", \"side\": \"$side\", " \
            "\"paths\": \[[join $paths {, }]\], \"report\": [string map {\n { }} [string trim $report]]}"]
    }
}
close $handle
puts "correlation: $name $kind, [llength $ports] ports in $work/${name}_$kind.jsonl"
