# ECO 2 FUNCTIONAL PATCH
# readback_ok of the ingress is an O21AI on the two reply-state bits. One of its OR inputs moves
# to a spare MUX2 that passes reply_request when it is high and the state bit otherwise, so the
# reply buffer counts as busy in the cycle in which a READBACK is decoded. No cell is added,
# removed, resized or moved, and the nets that only gain or lose pins keep their wiring.
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco2: net [$net getName] has no driving cell"
}

proc master_of {iterm} {
    [[$iterm getInst] getMaster] getName
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc center_of {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco2: no net $name"
    }
    return $net
}

proc layers_of {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set layers {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach box [$via getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    return [lsort [dict keys $layers]]
}

# NETS THAT THE PATCH JOINS
# The two reply-state bits meet in exactly one cell, the O21AI of readback_ok.
set state_nets [list [find_net {u_egr.reply_state[0]}] [find_net {u_egr.reply_state[1]}]]
set common {}
foreach iterm [[lindex $state_nets 0] getITerms] {
    set inst [$iterm getInst]
    foreach other [[lindex $state_nets 1] getITerms] {
        if {[$other getInst] eq $inst} {
            lappend common $inst
        }
    }
}
if {[llength $common] != 1} {
    error "eco2: the reply-state bits meet in [llength $common] cells, expected one"
}
set gate [lindex $common 0]
if {![string match sg13g2_o21ai_* [[$gate getMaster] getName]]} {
    error "eco2: the reply-state bits meet in [[$gate getMaster] getName], expected an O21AI"
}

# The state bit whose wiring lies on Metal1 to Metal3 moves, so that its stub can be removed
# without touching the layers that ECO 2 keeps.
set low_layers {Metal1 Metal2 Metal3 Via1 Via2 Cont}
set moved_input NULL
foreach input {A1 A2} {
    set net [[$gate findITerm $input] getNet]
    set outside {}
    foreach layer [layers_of $net] {
        if {$layer ni $low_layers} {
            lappend outside $layer
        }
    }
    puts "eco2: [pin_name [$gate findITerm $input]] on [$net getName], layers [layers_of $net]"
    if {$moved_input eq "NULL" && ![llength $outside]} {
        set moved_input $input
    }
}
if {$moved_input eq "NULL"} {
    error "eco2: both reply-state bits use layers above Metal3"
}
set gate_input [$gate findITerm $moved_input]
set state_net [$gate_input getNet]

# reply_request enables the clock gate of the reply header.
set header_gate [$block findInst u_egr.u_reply_header_gate.u_cell]
if {$header_gate eq "NULL"} {
    error "eco2: no clock gate u_egr.u_reply_header_gate.u_cell"
}
set request [[$header_gate findITerm GATE] getNet]
puts "eco2: readback_ok gate [$gate getName], moved input $moved_input ([$state_net getName]), reply_request [$request getName]"

# PIN SHAPES
# By layer, for the spare choice, the stub removal and the branch route
proc pin_shapes {iterm} {
    set transform [[$iterm getInst] getTransform]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set rect [$box getBox]
            $transform apply $rect
            lappend shapes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $shapes
}

# SPARE MUX2
# The nearest free MUX2 to the O21AI is taken whose used pins no other net covers on Metal2, so
# that the router can reach each of them from above. The spare's own tie nets do not count,
# since their stubs over the pins are removed.
lassign [center_of $gate_input] anchor_x anchor_y

proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        if {![string match sg13g2_tie* [master_of [driver_of $net]]]} {
            return 0
        }
    }
    return 1
}

set candidates {}
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> group]} continue
    dict set groups $group 1
    if {![string match sg13g2_mux2_* [[$inst getMaster] getName]] || ![is_free $inst]} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $anchor_x) + abs(([$box yMin] + [$box yMax]) / 2 - $anchor_y)}]
    lappend candidates [list $distance $inst]
}
set candidates [lrange [lsort -integer -index 0 $candidates] 0 9]
if {![llength $candidates]} {
    error "eco2: no free spare MUX2"
}

set metal2 [[ord::get_db_tech] findLayer Metal2]
set covered {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set wire_box [$wire getBBox]
    foreach candidate $candidates {
        set inst [lindex $candidate 1]
        set box [$inst getBBox]
        if {[$wire_box xMax] < [$box xMin] || [$wire_box xMin] > [$box xMax] || [$wire_box yMax] < [$box yMin] || [$wire_box yMin] > [$box yMax]} continue
        regexp {^(spare_\d+)_} [$inst getName] -> group
        if {[string match ${group}_low_* [$net getName]]} continue
        set pins [concat {*}[lmap input {A0 A1 S X} {pin_shapes [$inst findITerm $input]}]]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia] || [$shape getTechLayer] ne $metal2} continue
            foreach pin $pins {
                lassign $pin layer x1 y1 x2 y2
                if {[$shape xMax] > $x1 && [$shape xMin] < $x2 && [$shape yMax] > $y1 && [$shape yMin] < $y2} {
                    dict lappend covered [$inst getName] [$net getName]
                    break
                }
            }
        }
    }
}
set spare NULL
foreach candidate $candidates {
    lassign $candidate distance inst
    if {[dict exists $covered [$inst getName]]} {
        puts [format "eco2: spare %s, %.1f um away, pins covered on Metal2 by %s" [$inst getName] \
            [ord::dbu_to_microns $distance] [join [lsort -unique [dict get $covered [$inst getName]]] {, }]]
        continue
    }
    set spare $inst
    set best_distance $distance
    break
}
if {$spare eq "NULL"} {
    error "eco2: the pins of every one of the [llength $candidates] nearest free spare MUX2s are covered on Metal2"
}
regexp {^(spare_\d+)_} [$spare getName] -> spare_group
puts [format "eco2: spare %s, %.1f um from %s" [$spare getName] [ord::dbu_to_microns $best_distance] [pin_name $gate_input]]

# CONNECTIONS
# The spare loses its ties. A0 takes the state bit, A1 and S take reply_request, and the O21AI's
# input moves from the state bit to the spare's output.
set tie_nets {}
set gained {}
set lost [list [list $state_net $gate_input]]
$spare setDoNotTouch 0
foreach input {A0 A1 S} {
    set iterm [$spare findITerm $input]
    set tie_net [$iterm getNet]
    if {$tie_net ni $tie_nets} {
        lappend tie_nets $tie_net
    }
    lappend lost [list $tie_net $iterm]
}
set records {}
foreach pair $lost {
    lassign $pair net iterm
    foreach shape [pin_shapes $iterm] {
        lappend records "[$net getName] lost [pin_name $iterm] $shape"
    }
}
foreach input {A0 A1 S} {
    [$spare findITerm $input] disconnect
}
[$spare findITerm A0] connect $state_net
[$spare findITerm A1] connect $request
[$spare findITerm S] connect $request
lappend gained [list $state_net [$spare findITerm A0]] [list $request [$spare findITerm A1]] [list $request [$spare findITerm S]]
set busy [odb::dbNet_create $block eco2_reply_busy]
[$spare findITerm X] connect $busy
$gate_input disconnect
$gate_input connect $busy
$spare setDoNotTouch 1

foreach pair $gained {
    lassign $pair net iterm
    foreach shape [pin_shapes $iterm] {
        lappend records "[$net getName] gained [pin_name $iterm] $shape"
    }
}
set kept_nets [concat [list $state_net $request] $tie_nets]
foreach net $kept_nets {
    if {[llength [$net getBTerms]]} {
        error "eco2: net [$net getName] has a port"
    }
    foreach iterm [$net getITerms] {
        if {[lsearch -exact [lmap pair $gained {lindex $pair 1}] $iterm] >= 0} continue
        foreach shape [pin_shapes $iterm] {
            lappend records "[$net getName] kept [pin_name $iterm] $shape"
        }
    }
}

# PRESENT LAYERS
# Only the new net is routed whole. The others keep their wiring, whatever its layers, and lose
# or gain only short stubs on Metal1 to Metal3.
set handle [open $::env(ECO_PATCH_NETS) w]
puts $handle "new [$busy getName]"
foreach net $kept_nets {
    puts $handle "kept [$net getName]"
}
close $handle
foreach net [concat [list $busy] $kept_nets] {
    set layers [layers_of $net]
    puts "eco2: patch net [$net getName], present layers: [expr {[llength $layers] ? $layers : {none}}]"
    if {$net eq $busy && [llength $layers]} {
        error "eco2: the new net [$net getName] already has wiring"
    }
}

set handle [open $::env(ECO_PINS) w]
puts $handle [join $records \n]
close $handle

# RECORD
set used_groups [list $spare_group]
set handle [open $::env(ECO_SPARES) w]
puts $handle "spare gate: [$spare getName] ([[$spare getMaster] getName]), group $spare_group"
puts $handle [format "distance from %s: %.1f um" [pin_name $gate_input] [ord::dbu_to_microns $best_distance]]
puts $handle "joined: [pin_name $gate_input] moves from [$state_net getName] to [$busy getName]"
puts $handle "groups: [dict size $groups], used by ECO 2: [llength $used_groups] ($used_groups)"
puts $handle "patch nets: [join [lmap net [concat [list $busy] $kept_nets] {$net getName}] {, }]"
close $handle

write_db $::env(ECO_STAGE_DB)
write_def $::env(ECO_STAGE_DEF)
