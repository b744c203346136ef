# ECO 1 ROUTE
# A scratch session from the patched DEF. Every net that the patch leaves alone becomes special,
# with its present wires as special shapes, so that the router sees them as fixed and moves none
# of them (an incremental route on the database also moves neighbours and clock trunks). Only
# the patch's nets are routed, on Metal1 to Metal3, the layers that their old wires used.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_STAGE_DEF)
set block [ord::get_db_block]

set handle [open $::env(ECO_PATCH_NETS)]
set patch_names [split [string trim [read $handle]] \n]
close $handle
set patch_nets {}
foreach name $patch_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco1 route: no patch net $name"
    }
    if {[$net getWire] ne "NULL"} {
        error "eco1 route: patch net $name still has wires"
    }
    lappend patch_nets $net
}

# HELD NETS
set held 0
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $patch_nets} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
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
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco1 route: $held nets held with $shapes shapes, [llength $patch_nets] nets to route"

# ROUTE
set_routing_layers -signal Metal2-Metal3
global_route -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal3 -output_drc $::env(ECO_ROUTE_DRC) \
    -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
check_antennas -report_file $::env(ECO_ANTENNAS)

# OUTPUT
# The held nets' shapes go before the DEF is written, since only the patch's wiring is taken from
# it, and some of the router's patches are too small to write as special wires.
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        odb::dbNet_destroySWires $net
    }
}
write_def $::env(ECO_ROUTED_DEF)
