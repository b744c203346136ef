# ECO 1 FUNCTIONAL PATCH
# ctrl[0] of the ingress takes NOR2(not its old next state, count_mic_error), built from one spare
# NOR2 and existing nets. No cell is added, removed, resized or moved.
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco1: net [$net getName] has no driving cell"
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

proc find_register {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no register $name"
    }
    return $inst
}

# NETS THAT THE PATCH JOINS
# The old next state of ctrl[0] comes from an inverter, whose input is its complement.
set ctrl [find_register {u_ing.ctrl[0]$_DFFE_PN0P_}]
set ctrl_d [$ctrl findITerm D]
set old_next [$ctrl_d getNet]
set inverter [driver_of $old_next]
if {![string match sg13g2_inv_* [master_of $inverter]]} {
    error "eco1: ctrl\[0\]/D is driven by [master_of $inverter], expected an inverter"
}
set next_n [[[$inverter getInst] findITerm A] getNet]

# count_mic_error is the increment of the MIC_ERRORS counter: the XOR into its lowest bit takes
# that bit and the increment.
set counter [find_register {u_ing.mic_errors[0]$_DFF_PN0_}]
set counter_q [[$counter findITerm Q] getNet]
set adder [driver_of [[$counter findITerm D] getNet]]
if {![string match sg13g2_xor2_* [master_of $adder]]} {
    error "eco1: mic_errors\[0\]/D is driven by [master_of $adder], expected an XOR2"
}
set count_mic_error NULL
foreach input {A B} {
    set net [[[$adder getInst] findITerm $input] getNet]
    if {$net ne $counter_q} {
        set count_mic_error $net
    }
}
if {$count_mic_error eq "NULL"} {
    error "eco1: no increment input on [[$adder getInst] getName]"
}
puts "eco1: ctrl\[0\] next state [$old_next getName] from [pin_name $inverter], complement [$next_n getName]"
puts "eco1: count_mic_error [$count_mic_error getName], [llength [$count_mic_error getITerms]] pins"

# SPARE NOR2
# A free spare has every input on a tie net. Of the free NOR2s nearest to the pins that the gate
# joins, the first one whose cell no other net crosses on Metal2 is taken (its own tie nets are
# rerouted anyway): the release's router
# ran wires over unused spares, and over the first choice one such wire left the router no legal
# access to the output pin.
set anchors [list [driver_of $next_n] [driver_of $count_mic_error] $ctrl_d]
set anchor_x 0
set anchor_y 0
foreach iterm $anchors {
    lassign [center_of $iterm] x y
    incr anchor_x $x
    incr anchor_y $y
}
set anchor_x [expr {$anchor_x / [llength $anchors]}]
set anchor_y [expr {$anchor_y / [llength $anchors]}]

proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set tie [driver_of $net]
        if {![string match sg13g2_tie* [master_of $tie]]} {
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
    if {![string match sg13g2_nor2_* [[$inst getMaster] getName]] || ![is_free $inst]} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $anchor_x) + abs(([$box yMin] + [$box yMax]) / 2 - $anchor_y)}]
    lappend candidates [list $distance $inst]
}
set candidates [lrange [lsort -integer -index 0 $candidates] 0 9]
if {![llength $candidates]} {
    error "eco1: no free spare NOR2"
}

# Metal2 of other nets over each candidate
set metal2 [[ord::get_db_tech] findLayer Metal2]
set crossed {}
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
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia] || [$shape getTechLayer] ne $metal2} continue
            if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax] && [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]
                    && ![string match [lindex [split [$inst getName] _] 0]_[lindex [split [$inst getName] _] 1]_low_* [$net getName]]} {
                dict lappend crossed [$inst getName] [$net getName]
                break
            }
        }
    }
}
set spare NULL
foreach candidate $candidates {
    lassign $candidate distance inst
    if {[dict exists $crossed [$inst getName]]} {
        puts [format "eco1: spare %s, %.1f um away, crossed on Metal2 by %s" [$inst getName] \
            [ord::dbu_to_microns $distance] [join [dict get $crossed [$inst getName]] {, }]]
        continue
    }
    set spare $inst
    set best_distance $distance
    break
}
if {$spare eq "NULL"} {
    error "eco1: every one of the [llength $candidates] nearest free spare NOR2s is crossed on Metal2"
}
regexp {^(spare_\d+)_} [$spare getName] -> spare_group
puts [format "eco1: spare %s, %.1f um from the joined pins" [$spare getName] [ord::dbu_to_microns $best_distance]]

# CONNECTIONS
# The spare loses its ties, and the register's D pin moves from the old next state to the
# spare's output. The nets that gain or lose a pin are the patch's nets. The spare is dont-touch
# for timing repair, so that flag is lifted for the edit and set again.
$spare setDoNotTouch 0
set patch_nets [list $next_n $count_mic_error $old_next]
foreach input {A B} {
    set iterm [$spare findITerm $input]
    set tie_net [$iterm getNet]
    if {$tie_net ni $patch_nets} {
        lappend patch_nets $tie_net
    }
    $iterm disconnect
}
[$spare findITerm A] connect $next_n
[$spare findITerm B] connect $count_mic_error
set adapt_next [odb::dbNet_create $block eco1_ctrl0_next]
[$spare findITerm Y] connect $adapt_next
$ctrl_d disconnect
$ctrl_d connect $adapt_next
lappend patch_nets $adapt_next
$spare setDoNotTouch 1

# Their wires go; the router draws them again.
foreach net $patch_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# RECORD
set handle [open $::env(ECO_PATCH_NETS) w]
foreach net $patch_nets {
    puts $handle [$net getName]
}
close $handle

set used_groups [list $spare_group]
set handle [open $::env(ECO_SPARES) w]
puts $handle "spare gate: [$spare getName] ([[$spare getMaster] getName]), group $spare_group"
puts $handle [format "distance from the joined pins: %.1f um" [ord::dbu_to_microns $best_distance]]
puts $handle "groups: [dict size $groups], used by ECO 1: [llength $used_groups] ($used_groups)"
puts $handle "patch nets: [join [lmap net $patch_nets {$net getName}] {, }]"
close $handle
puts "eco1: patch nets [lmap net $patch_nets {$net getName}]"

write_db $::env(ECO_STAGE_DB)
write_def $::env(ECO_STAGE_DEF)
