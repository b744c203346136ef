read_db $::env(PIN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
proc um {dbu} {
    format %.2f [ord::dbu_to_microns $dbu]
}

# SIGNAL PINS
# Every shape of every port must be placed and touch exactly one edge of the die, or the table
# would hand the chip a wrong abstract.
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        error "pin table: port $name has no pin"
    }
    set direction [string tolower [$bterm getIoType]]
    foreach bpin $bpins {
        set boxes [$bpin getBoxes]
        if {[llength $boxes] == 0} {
            error "pin table: port $name has a pin without a shape"
        }
        if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            error "pin table: port $name is not placed"
        }
        foreach box $boxes {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                error "pin table: port $name has a shape without a layer"
            }
            set edges {}
            if {[$box yMax] == [$die yMax]} { lappend edges north }
            if {[$box yMin] == [$die yMin]} { lappend edges south }
            if {[$box xMax] == [$die xMax]} { lappend edges east }
            if {[$box xMin] == [$die xMin]} { lappend edges west }
            if {[llength $edges] != 1} {
                error "pin table: port $name, shape ([um [$box xMin]], [um [$box yMin]]) to ([um [$box xMax]], [um [$box yMax]]) on [$layer getName] touches [llength $edges] die edges"
            }
            set edge [lindex $edges 0]
            if {$edge in {north south}} {
                set position [expr {([$box xMin] + [$box xMax]) / 2}]
                set width [$box getDX]
                set depth [$box getDY]
            } else {
                set position [expr {([$box yMin] + [$box yMax]) / 2}]
                set width [$box getDY]
                set depth [$box getDX]
            }
            lappend rows [list [lsearch {north south east west} $edge] $position $name $edge [$layer getName] \
                [um $position] $direction [um $width] [um $depth]]
        }
    }
}
if {[llength $rows] == 0} {
    error "pin table: no signal port found"
}
set rows [lsort -dictionary -index 2 $rows]
set rows [lsort -integer -index 1 $rows]
set rows [lsort -integer -index 0 $rows]
set rows [lmap row $rows {lrange $row 2 end}]

# SUPPLY PINS
# One line a net, with its straps found by their centres: a strap's pin may come in several
# shapes, such as short ones at the die edges over the full-height one.
set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set name [$bterm getName]
    set layers {}
    set widths {}
    set straps {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set layers [[$box getTechLayer] getName] 1
            dict set widths [um [$box getDX]] 1
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[dict exists $straps $centre]} {
                lassign [dict get $straps $centre] low high
                dict set straps $centre [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
            } else {
                dict set straps $centre [list [$box yMin] [$box yMax]]
            }
        }
    }
    if {[dict size $straps] == 0} {
        error "pin table: supply port $name has no shape"
    }
    set centres [lsort -integer [dict keys $straps]]
    set spans {}
    foreach centre $centres {
        lassign [dict get $straps $centre] low high
        dict set spans "[um $low] to [um $high]" 1
    }
    set steps {}
    for {set i 1} {$i < [llength $centres]} {incr i} {
        dict set steps [um [expr {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]]}]] 1
    }
    lappend supplies [list $name [join [dict keys $layers] ", "] [llength $centres] [join [dict keys $widths] ", "] \
        [join [dict keys $spans] ", "] [um [lindex $centres 0]] [um [lindex $centres end]] [join [dict keys $steps] ", "]]
}
if {[llength $supplies] == 0} {
    error "pin table: no supply port found"
}

# RST TABLES
proc table {heading rows} {
    set widths [lmap cell $heading {string length $cell}]
    foreach row $rows {
        set widths [lmap cell $row width $widths {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] " "]
    set line {}
    foreach cell $heading width $widths {
        lappend line [format %-*s $width $cell]
    }
    set text [list $rule [string trimright [join $line " "]] $rule]
    foreach row $rows {
        set line {}
        foreach cell $row width $widths {
            lappend line [format %-*s $width $cell]
        }
        lappend text [string trimright [join $line " "]]
    }
    lappend text $rule
    join $text \n
}

set out [open $::env(PIN_TABLE).tmp w]
puts $out ".. Generated by flow/pin_table.tcl (make pin-table). Do not edit."
puts $out ""
puts $out "Generated by ``make pin-table`` from the routed database [file tail $::env(PIN_DB)] of"
puts $out "$::env(PIN_TABLE_RUN). The die is [um [$die dx]] x [um [$die dy]] um with its origin at the"
puts $out "south-west corner. Position is the centre of the pin shape along its edge (x on the north"
puts $out "and south edges, y on the east and west ones). Width is the shape's extent along the edge"
puts $out "and depth its extent into the block."
puts $out ""
puts $out [table {Port Edge Layer "Position (um)" Direction "Width (um)" "Depth (um)"} $rows]
puts $out ""
puts $out "The supply pins, from the same database, are full-height straps:"
puts $out ""
puts $out [table {Net Layer Straps "Width (um)" "y span (um)" "First centre x (um)" "Last centre x (um)" "Spacing (um)"} $supplies]
close $out
file rename -force $::env(PIN_TABLE).tmp $::env(PIN_TABLE)
puts "pin table: [llength $rows] signal pin shapes and [llength $supplies] supply nets written to $::env(PIN_TABLE)"
