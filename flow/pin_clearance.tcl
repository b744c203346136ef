# PINS CLEAR OF THE GRID
# The grid's stacked vias from the edge rails to the TopMetal1 straps reach Metal2 to Metal5 at
# the north and south edges, where pins placed before the grid can sit on them (shorts that the
# router cannot mend). Each such pin moves along its edge, in whole track pitches, to the nearest
# place clear of every strap and at least two pitches from the other pins on its layer.
proc move_pins_clear_of_straps {pitch clearance} {
    set block [ord::get_db_block]
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box dy] > [$box dx]} {
                    lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
                }
            }
        }
    }
    if {[llength $straps] == 0} {
        error "pins: no TopMetal1 straps found"
    }

    set taken {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend taken [list $bpin [[$box getTechLayer] getName] [$box yMin] [$box xMin] [$box xMax]]
            }
        }
    }

    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            set box [lindex [$bpin getBoxes] 0]
            set layer [$box getTechLayer]
            set x1 [$box xMin]
            set x2 [$box xMax]
            if {![overlaps_any $x1 $x2 $straps]} continue
            set found 0
            for {set step 1} {$step < 200 && !$found} {incr step} {
                foreach shift [list [expr {$step * $pitch}] [expr {-$step * $pitch}]] {
                    set a [expr {$x1 + $shift}]
                    set b [expr {$x2 + $shift}]
                    if {[overlaps_any $a $b $straps]} continue
                    set clash 0
                    foreach other $taken {
                        lassign $other other_pin other_layer other_y other_x1 other_x2
                        if {$other_pin eq $bpin || $other_layer ne [$layer getName] || $other_y != [$box yMin]} continue
                        if {$a < $other_x2 + 2 * $pitch && $other_x1 < $b + 2 * $pitch} {
                            set clash 1
                            break
                        }
                    }
                    if {$clash} continue
                    set y1 [$box yMin]
                    set y2 [$box yMax]
                    set status [$bpin getPlacementStatus]
                    odb::dbBox_destroy $box
                    odb::dbBox_create $bpin $layer $a $y1 $b $y2
                    $bpin setPlacementStatus $status
                    lappend taken [list $bpin [$layer getName] $y1 $a $b]
                    puts [format "pins: %s moved by %.2f um, clear of the supply straps" [$bterm getName] [ord::dbu_to_microns $shift]]
                    incr moved
                    set found 1
                    break
                }
            }
            if {!$found} {
                error "pins: no clear place for [$bterm getName]"
            }
        }
    }
    puts "pins: $moved moved clear of the supply straps"
}

proc overlaps_any {x1 x2 intervals} {
    foreach interval $intervals {
        lassign $interval a b
        if {$x1 < $b && $a < $x2} {
            return 1
        }
    }
    return 0
}
