# MIDDLE FLIP-FLOP
# The flip-flop in the middle of the chain takes 0 on SCD in the copy.
lassign $argv netlist members chain copy

set names {}
set file [open $members]
while {[gets $file line] >= 0} {
    lassign $line on position name
    if {$on == $chain} {
        lappend names $name
    }
}
close $file
if {[llength $names] == 0} {
    puts stderr "chain $chain has no flip-flops in $members"
    exit 1
}
set victim [lindex $names [expr {[llength $names] / 2}]]

# CUT
# An escaped name ends with a space; SCD is on one of the instance's following lines.
set input [open $netlist]
set output [open $copy w]
set state search
while {[gets $input line] >= 0} {
    if {$state eq "search" && ([string first " \\$victim " $line] >= 0 || [string first " $victim (" $line] >= 0)} {
        set state instance
    }
    if {$state eq "instance" && [regsub {\.SCD\((\\\S+ |[^)\s]+)\)} $line {.SCD(1'b0)} line]} {
        set state done
    }
    puts $output $line
}
close $input
close $output
if {$state ne "done"} {
    puts stderr "SCD of $victim not found in $netlist"
    exit 1
}
puts "chain $chain cut at $victim, position [expr {[llength $names] / 2}] of [llength $names]"
