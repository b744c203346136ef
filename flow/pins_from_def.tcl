# PINS FROM A DEF
# Gives every signal port of the block the pin shape and place that it has in an earlier
# release's DEF, so that a new layout drops into that release's slot. Supply pins are left to the
# grid. Every signal port must find exactly one pin there, every pin there must name a port of
# the block, and every line of a pin must be read; anything else stops the floorplan.
proc pins_from_def {def} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set handle [open $def]
    set pins {}
    set units ""
    set state outside
    set pin ""
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {$state eq "outside"} {
            if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;$} $line -> units]} continue
            if {[regexp {^PINS \d+ ;$} $line]} {
                set state pins
            }
            continue
        }
        if {$line eq "END PINS"} break
        if {[regexp {^- (\S+) \+ NET (\S+)(.*)$} $line -> name net rest]} {
            set special [string match "*+ SPECIAL*" $rest]
            set pin [expr {$special ? "" : $name}]
            if {$pin ne ""} {
                if {[dict exists $pins $pin]} {
                    error "pins from DEF: $pin has two pins in $def"
                }
                dict set pins $pin {layer "" box "" at "" orient "" status ""}
            }
            continue
        }
        if {$pin eq ""} continue
        if {$line eq "+ PORT"} continue
        if {[regexp {^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} $line -> layer x1 y1 x2 y2]} {
            if {[dict get $pins $pin layer] ne ""} {
                error "pins from DEF: $pin has more than one shape in $def"
            }
            dict set pins $pin layer $layer
            dict set pins $pin box [list $x1 $y1 $x2 $y2]
            continue
        }
        if {[regexp {^\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$} $line -> status x y orient]} {
            dict set pins $pin at [list $x $y]
            dict set pins $pin orient $orient
            dict set pins $pin status $status
            set pin ""
            continue
        }
        error "pins from DEF: line not read in the pin $pin of $def: $line"
    }
    close $handle
    if {$units eq "" || $units != [$tech getDbUnitsPerMicron]} {
        error "pins from DEF: $def has DEF units '$units', the block [$tech getDbUnitsPerMicron]"
    }
    set placed 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {![dict exists $pins $name]} {
            error "pins from DEF: port $name has no pin in $def"
        }
        set pin [dict get $pins $name]
        dict unset pins $name
        if {[dict get $pin layer] eq "" || [dict get $pin at] eq ""} {
            error "pins from DEF: the pin of $name in $def has no shape or no place"
        }
        if {[dict get $pin orient] ne "N"} {
            error "pins from DEF: the pin of $name in $def is turned [dict get $pin orient]; only N is read"
        }
        set layer [$tech findLayer [dict get $pin layer]]
        if {$layer eq "NULL"} {
            error "pins from DEF: the pin of $name in $def is on the unknown layer [dict get $pin layer]"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        lassign [dict get $pin at] x y
        lassign [dict get $pin box] x1 y1 x2 y2
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $bpin setPlacementStatus PLACED
        incr placed
    }
    if {[dict size $pins] > 0} {
        error "pins from DEF: $def has pins of no port of the block: [join [dict keys $pins] {, }]"
    }
    puts "pins from DEF: $placed signal pins placed as in $def"
}
