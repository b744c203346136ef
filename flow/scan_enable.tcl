# SCAN ENABLE TREE
# scan_en reaches every scan flip-flop and clock gate; it is a constant in both modes' timing,
# so repair leaves it alone. The tree is built here by location, level by level, with at most
# eight loads on each driver, the kit's fanout limit.
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
set fanout 8
set root [[$block findBTerm scan_en] getNet]

set sinks {}
foreach iterm [$root getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

set level 0
set added 0
while {[llength $sinks] > $fanout} {
    set xs [lmap s $sinks {lindex $s 0}]
    set ys [lmap s $sinks {lindex $s 1}]
    set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1)}]
    set band [expr {max(1, int(sqrt($area * $fanout / [llength $sinks])))}]
    set keyed [lmap s $sinks {
        lassign $s x y
        set row [expr {$y / $band}]
        list $row [expr {$row % 2 ? -$x : $x}] $s
    }]
    set ordered [lmap k [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $k 2}]

    set drivers {}
    for {set i 0} {$i < [llength $ordered]} {incr i $fanout} {
        set group [lrange $ordered $i [expr {$i + $fanout - 1}]]
        # Buffer and net get different names: a netlist may not give one name to both.
        set name "scan_en_l${level}_[expr {$i / $fanout}]"
        set inst [odb::dbInst_create $block $buffer "${name}_buf"]
        set net [odb::dbNet_create $block $name]
        set x 0
        set y 0
        foreach sink $group {
            lassign $sink sx sy iterm
            incr x $sx
            incr y $sy
            $iterm disconnect
            $iterm connect $net
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm X] connect $net
        [$inst findITerm A] connect $root
        lappend drivers [list $x $y [$inst findITerm A]]
        incr added
    }
    set sinks $drivers
    incr level
}
puts "scan enable: $added buffers in $level levels"
