# MIDDLE FLIP-FLOP
# The flip-flop in the middle of the chain takes 0 on SCD in the copy.
lassign $argv netlist members chain copy
source [file join [file dirname [info script]] tie_pin.tcl]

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
set middle [expr {[llength $names] / 2}]

# CUT
tie_pin $netlist [lindex $names $middle] SCD 1'b0 $copy
puts "chain $chain cut at [lindex $names $middle], position $middle of [llength $names]"
