# TIE ONE PIN
# In a copy of a netlist, one pin of the instance named NAME, or of the register NAME whose
# instance name adds a suffix after $, is tied to a constant. An escaped name ends with a space,
# and the pin is on one of the lines that follow the instance's name.
proc tie_pin {netlist name pin value copy} {
    set input [open $netlist]
    set output [open $copy w]
    set state search
    while {[gets $input line] >= 0} {
        if {$state eq "instance" && [regexp {^\s*sg13g2_} $line]} {
            set state search
        }
        if {$state eq "search" && [regexp {^\s*sg13g2_\S+ \\?(\S+)} $line -> instance]
            && ($instance eq $name || [string first "$name\$" $instance] == 0)} {
            set state instance
        }
        if {$state eq "instance" && [regsub "\\.$pin\\((\\\\\\S+ |\[^)\\s\]+)\\)" $line ".$pin\($value\)" line]} {
            set state done
        }
        puts $output $line
    }
    close $input
    close $output
    if {$state ne "done"} {
        error "pin $pin of $name not found in $netlist"
    }
}

if {[info script] eq $::argv0} {
    tie_pin {*}$argv
    puts "[lindex $argv 1]/[lindex $argv 2] tied to [lindex $argv 3]"
}
