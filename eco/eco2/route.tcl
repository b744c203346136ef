# ECO 2 ROUTE
# A scratch session from the pruned DEF, as in ECO 1: every net that the patch leaves alone becomes
# special, with its present wires as special shapes, so that the router moves none of them. The
# new net is routed whole. A net that gains pins keeps its wiring: its gained pins move to a
# branch net that holds the one segment nearest to them, with a pin box on that segment, so that
# the router draws only the branch. The net itself keeps its other shapes and pins, so its pieces
# stay whole for the router's area checks.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_STAGE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco2 route: no patch net $name"
    }
    return $net
}

# The shapes of a net become special shapes of their owner. With a branch box given, the
# segment shapes under it go to the branch net and the rest stay with the net.
proc hold {net owner {branch NULL} {layer NULL} {box {}}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set swire [odb::dbSWire_create $owner ROUTED]
    if {$branch ne "NULL"} {
        set branch_swire [odb::dbSWire_create $branch ROUTED]
        lassign $box x1 y1 x2 y2
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set shapes 0
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set target $swire
            if {$branch ne "NULL" && [[$shape getTechLayer] getName] eq $layer && [$shape xMin] <= $x1 && [$shape yMin] <= $y1
                    && [$shape xMax] >= $x2 && [$shape yMax] >= $y2} {
                set target $branch_swire
            }
            odb::dbSBox_create $target [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    return $shapes
}

# PATCH NETS
set new_nets {}
set kept_nets {}
set handle [open $::env(ECO_PATCH_NETS)]
foreach line [split [string trim [read $handle]] \n] {
    lassign $line kind name
    set net [find_net $name]
    if {$kind eq "new"} {
        if {[$net getWire] ne "NULL"} {
            error "eco2 route: new net $name already has wires"
        }
        lappend new_nets $net
    } else {
        lappend kept_nets $net
    }
}
close $handle

set gained {}
set handle [open $::env(ECO_PINS)]
foreach line [split [string trim [read $handle]] \n] {
    lassign $line name kind pin
    if {$kind eq "gained"} {
        dict set gained $name $pin 1
    }
}
close $handle

# BRANCH NETS
set branches {}
set handle [open $::env(ECO_ANCHORS)]
foreach line [split [string trim [read $handle]] \n] {
    lassign $line name layer x1 y1 x2 y2
    set net [find_net $name]
    set branch [odb::dbNet_create $block eco2_branch_[llength $branches]]
    set shapes [hold $net $net $branch $layer [list $x1 $y1 $x2 $y2]]
    if {![llength [$branch getSWires]] || ![llength [[lindex [$branch getSWires] 0] getWires]]} {
        error "eco2 route: no segment of $name under its branch box"
    }
    foreach pin [dict keys [dict get $gained $name]] {
        lassign [split $pin /] inst_name term_name
        set iterm [[$block findInst $inst_name] findITerm $term_name]
        $iterm disconnect
        $iterm connect $branch
    }
    set port [odb::dbBTerm_create $branch [$branch getName]]
    $port setIoType INPUT
    set port_pin [odb::dbBPin_create $port]
    odb::dbBox_create $port_pin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $port_pin setPlacementStatus PLACED
    $net setSpecial
    lappend branches [list $branch $net]
    puts "eco2 route: [$branch getName] for $name, [llength [$branch getITerms]] gained pins, $shapes held shapes, joins on $layer at ($x1 $y1) ($x2 $y2)"
}

# HELD NETS
set routed [concat $new_nets [lmap pair $branches {lindex $pair 0}]]
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $routed} continue
    incr shapes [hold $net $net]
    $net setSpecial
    incr held
}
puts "eco2 route: $held nets held with $shapes shapes, [llength $routed] nets to route"

# ROUTE
set_routing_layers -signal Metal2-Metal3
global_route -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal3 -output_drc $::env(ECO_ROUTE_DRC) \
    -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
check_antennas -report_file $::env(ECO_ANTENNAS)

# OUTPUT
# Only the routed nets' wiring is taken from this DEF, so the held shapes go before it is
# written.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        odb::dbNet_destroySWires $net
    }
}
set handle [open $::env(ECO_BRANCHES) w]
foreach pair $branches {
    lassign $pair branch net
    puts $handle "[$branch getName] [$net getName]"
}
close $handle
write_def $::env(ECO_ROUTED_DEF)
