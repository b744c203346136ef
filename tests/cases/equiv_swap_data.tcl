# NETLIST
# The copy swaps the data inputs of the egress registers of m_axis_tdata bits 0 and 1.
lassign $argv netlist copy

set file [open $netlist]
set lines [split [read $file] \n]
close $file

# DATA INPUTS
# The D connection is on one of the lines that follow the instance's name.
set found {}
set current ""
set index 0
foreach line $lines {
    if {[regexp {^\s*sg13g2_\S+ \\u_egr\.m_axis_tdata\[([01])\]\$} $line -> bit]} {
        set current $bit
    } elseif {[regexp {^\s*sg13g2_} $line]} {
        set current ""
    }
    if {$current ne "" && [regexp {\.D\((\\\S+ |[^)\s]+)\)} $line -> net]} {
        dict set found $current [list $index $net]
        set current ""
    }
    incr index
}
if {[dict size $found] != 2} {
    puts stderr "data inputs of m_axis_tdata\[0\] and \[1\] not found in $netlist"
    exit 1
}

# SWAP
lassign [dict get $found 0] line_0 net_0
lassign [dict get $found 1] line_1 net_1
lset lines $line_0 [string map [list ".D($net_0)" ".D($net_1)"] [lindex $lines $line_0]]
lset lines $line_1 [string map [list ".D($net_1)" ".D($net_0)"] [lindex $lines $line_1]]
set file [open $copy w]
puts -nonewline $file [join $lines \n]
close $file
puts "m_axis_tdata\[0\] now takes $net_1 and m_axis_tdata\[1\] takes $net_0"
