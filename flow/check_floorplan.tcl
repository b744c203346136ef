# FLOORPLAN AND SCAN CHECK
# Holds a placed database and the flow's settings to the floorplan and scan targets. Every
# finding is printed; the run exits 1 if there is one, or if a check cannot be made.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

proc pass {text} {
    puts "PASS $text"
}

proc um {value} {
    expr {double($value) / $::dbu}
}

set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

# MACROS
# Pins of every memory are on its R0 south edge: the orientation sets the side they face.
set pin_side {R0 south MX north R90 east R270 west}
set expected {
    u_tap0 south u_tap1 south u_model south u_tap2 south u_tap3 south
    u_tap4 north u_tap5 north u_mich north u_tap6 north u_tap7 north
    u_refh0 east u_refh1 west
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [lindex [split [$inst getName] .] 0] $inst
    }
}
set halos {}
set halo [ord::microns_to_dbu $::env(PIN_HALO)]
dict for {unit side} $expected {
    if {![dict exists $macros $unit]} {
        fail "macro $unit: not found"
        continue
    }
    set inst [dict get $macros $unit]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    if {![dict exists $pin_side $orient] || [dict get $pin_side $orient] ne $side} {
        fail "macro $unit: orientation $orient, pins must face $side"
    } else {
        pass "macro $unit: $orient, pins face $side"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $unit: placement status [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
        fail "macro $unit: outside the die"
    }
    switch $side {
        south { lappend halos $unit [list [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin]] }
        north { lappend halos $unit [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}]] }
        east  { lappend halos $unit [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]] }
        west  { lappend halos $unit [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]] }
    }
}
if {[dict size $macros] != 12} {
    fail "macros: [dict size $macros] found, 12 expected"
}
set names [dict keys $macros]
for {set i 0} {$i < [llength $names]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
        set a [[dict get $macros [lindex $names $i]] getBBox]
        set b [[dict get $macros [lindex $names $j]] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [lindex $names $i] and [lindex $names $j] overlap"
        }
    }
}

# KEEP-OUTS AND UTILIZATION
set cell_area 0.0
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [um [$box dx]] * [um [$box dy]]}]
    foreach {unit keep} $halos {
        lassign $keep x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            if {$intruders < 10} {
                fail "keep-out: [$inst getName] in the pin-edge halo of $unit"
            }
            incr intruders
        }
    }
}
if {$intruders == 0} {
    pass "keep-outs: no cell in the [expr {[llength $halos] / 2}] pin-edge halos of $::env(PIN_HALO) um"
} elseif {$intruders > 10} {
    fail "keep-out: [expr {$intruders - 10}] more cells in pin-edge halos"
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
if {$row_area <= 0} {
    fail "utilization: the design has no rows"
} else {
    set utilization [expr {100.0 * $cell_area / $row_area}]
    set text [format "utilization: %.1f%% of %.0f um2 of rows, limit %s%%" $utilization $row_area $::env(PLACED_UTILIZATION_MAX)]
    if {$utilization > $::env(PLACED_UTILIZATION_MAX)} {
        fail $text
    } else {
        pass $text
    }
}

# PINS
# Ingress, clock, reset and test inputs in the north channel between MODEL and TAP2; egress and
# scan outputs in the south gap between MICH and TAP6.
set channel [list [[dict get $macros u_model] getBBox] [[dict get $macros u_tap2] getBBox]]
set north_span [list [[lindex $channel 0] xMax] [[lindex $channel 1] xMin]]
set south_span [list [[[dict get $macros u_mich] getBBox] xMax] [[[dict get $macros u_tap6] getBBox] xMin]]
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    set location [$bterm getFirstPinLocation]
    if {[lindex $location 0] != 1} {
        fail "pin $name: not placed"
        incr misplaced
        continue
    }
    lassign $location placed x y
    set side ""
    if {$y == $height || $y >= $height - 1000} { set side north }
    if {$y <= 1000} { set side south }
    set span $north_span
    set wanted north
    if {[string match m_axis_* $name] || [string match scan_out* $name]} {
        set span $south_span
        set wanted south
    }
    if {$side ne $wanted || $x < [lindex $span 0] || $x > [lindex $span 1]} {
        fail "pin $name: at ([um $x], [um $y]), expected on the $wanted edge between [um [lindex $span 0]] and [um [lindex $span 1]] um"
        incr misplaced
    }
}
if {$misplaced == 0} {
    pass "pins: $signal_pins signal pins in the north channel and the south gap, none on east or west"
}

# PINS CLEAR OF THE STRAP COLUMNS
# The grid's stacked vias from the edge rails to each TopMetal1 strap reach Metal2 to Metal5 at
# the north and south edges; a signal pin within 0.5 um of a strap's column would short to them.
set columns {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box dy] > [$box dx]} {
                lappend columns [list [expr {[$box xMin] - $dbu / 2}] [expr {[$box xMax] + $dbu / 2}]]
            }
        }
    }
}
set on_columns 0
if {[llength $columns] == 0} {
    fail "pins: no TopMetal1 strap found to check them against"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            foreach column $columns {
                lassign $column from to
                if {[$box xMin] < $to && $from < [$box xMax]} {
                    fail "pin [$bterm getName]: at [um [$box xMin]] um, in the column of the TopMetal1 strap at [um [expr {$from + $dbu / 2}]] to [um [expr {$to - $dbu / 2}]] um"
                    incr on_columns
                }
            }
        }
    }
}
if {$on_columns == 0 && [llength $columns] > 0} {
    pass "pins: none within 0.5 um of the [llength $columns] TopMetal1 strap columns"
}

# SUPPLY AND ROUTING LAYERS
set top_signal [lindex [split $::env(SIGNAL_LAYERS) -] 1]
if {$top_signal ne "Metal5"} {
    fail "routing layers: signals up to $top_signal, the limit is Metal5"
} else {
    pass "routing layers: signals $::env(SIGNAL_LAYERS)"
}
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict set supply_layers [[$box getTechLayer] getName] 1
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    fail "supply pin [$bterm getName] on [[$box getTechLayer] getName], expected TopMetal1"
                }
            }
        }
    }
}
if {[dict exists $supply_layers TopMetal2]} {
    fail "supply: wires on TopMetal2, which belongs to the chip"
} elseif {[dict size $supply_layers] == 0} {
    fail "supply: no grid"
} else {
    pass "supply: grid on [lsort [dict keys $supply_layers]]"
}

# REGISTER FILE REGION
set group [$block findGroup u_orf]
if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
    fail "register file: no region"
} else {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set outside 0
    set members [$group getInsts]
    foreach inst $members {
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
            incr outside
        }
    }
    set strays 0
    foreach inst [$block getInsts] {
        if {[string match u_orf.* [$inst getName]] && [$inst getGroup] ne $group} {
            incr strays
        }
    }
    if {$outside > 0 || $strays > 0 || [llength $members] == 0} {
        fail "register file: $outside of [llength $members] cells outside its region, $strays of its cells not in its group"
    } else {
        pass "register file: [llength $members] cells inside its region"
    }
}

# SCAN CHAINS
# Each chain is traced from its scan_in through the SCD pins to its scan_out, through any
# buffers and inverters that repair put on the way.
proc next_on_chain {net} {
    set pending [list $net]
    set found {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {![$master isSequential] && [llength [$inst getITerms]] <= 4 && [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
                set out [[$inst getFirstOutput] getNet]
                if {$out ne "NULL"} {
                    lappend pending $out
                }
            }
        }
    }
    return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        dict set scan_flops $inst 0
    }
}
set chains 0
set lengths {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    set length 0
    set ended ""
    set last ""
    while {$net ne "NULL"} {
        set found [next_on_chain $net]
        if {[llength $found] != 1} {
            fail "scan: chain from [$bterm getName] branches or stops after $length flip-flops ([llength $found] successors)"
            break
        }
        lassign [lindex $found 0] kind next
        if {$kind eq "port"} {
            set ended $next
            break
        }
        if {[dict get $scan_flops $next]} {
            fail "scan: [$next getName] is on two chains"
            break
        }
        dict set scan_flops $next 1
        incr length
        set last $next
        if {[[$next getMaster] findMTerm Q_N] ne "NULL"} {
            set net [[$next findITerm Q_N] getNet]
        } else {
            set net [[$next findITerm Q] getNet]
        }
    }
    if {$ended eq ""} {
        continue
    }
    if {$last ne "" && [string match $::env(SYNC_CELLS) [string map {\\ {}} [$last getName]]]} {
        fail "scan: chain from [$bterm getName] ends on synchronizer flip-flop [$last getName]"
    }
    incr chains
    lappend lengths $length
}
set unchained [llength [lmap {inst on} $scan_flops { if {$on} continue; set inst }]]
if {$chains != $::env(SCAN_CHAINS)} {
    fail "scan: $chains chains, $::env(SCAN_CHAINS) expected"
} elseif {$unchained > 0} {
    fail "scan: $unchained scan flip-flops on no chain"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 0.05 * [tcl::mathfunc::max {*}$lengths]} {
    fail "scan: chain lengths from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] differ by over 5%"
} else {
    pass "scan: $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops"
}
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL" && ![$master isBlock] && [$master findMTerm SCD] eq "NULL"} {
        incr plain
    }
}
if {$plain > 0} {
    fail "scan: $plain flip-flops without scan"
}

# REGISTER FILE STORAGE
# Each storage flip-flop has Q_N for the chain, and its Q drives its read multiplexers alone,
# within the kit's fanout limit of 8.
source flow/units.tcl
set storage [storage_flops]
set faults 0
foreach inst $storage {
    set loads [llength [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$loads > 8 || [[$inst getMaster] findMTerm Q_N] eq "NULL"} {
        incr faults
    }
}
if {[llength $storage] != 1024 || $faults > 0} {
    fail "register file: [llength $storage] storage flip-flops (1024 expected), $faults with Q over 8 loads or without Q_N"
} else {
    pass "register file: the Q of each of its [llength $storage] storage flip-flops drives 8 pins or fewer, none on the chain"
}

# SCAN ENABLE
set overloaded 0
foreach net [$block getNets] {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > 8 && [$net getSigType] eq "SIGNAL" && [string match scan_en* [$net getName]]} {
        incr overloaded
    }
}
if {$overloaded > 0} {
    fail "scan enable: $overloaded nets of its tree drive over 8 pins"
} else {
    pass "scan enable: every net of its tree drives 8 pins or fewer"
}

# SPARE CELLS
# Every spare gate's inputs on a tie cell and its outputs open; every spare flip-flop clocked from
# SPARE_CLOCK_NET with D tied. Their area is held to the stated share of the other cells' area.
set spare_area 0.0
set other_area 0.0
set groups {}
set untied {}
set driving {}
set unclocked {}
set spare_clock [$block findNet $::env(SPARE_CLOCK_NET)]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        set other_area [expr {$other_area + $area}]
        continue
    }
    set spare_area [expr {$spare_area + $area}]
    dict set groups $group 1
    if {[string match sg13g2_tie* [$master getName]]} continue
    set flop [expr {[$master findMTerm SCD] ne "NULL"}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && !($flop && $pin in {CLK SCD SCE})} {
            set tied 0
            if {$net ne "NULL"} {
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                        set tied 1
                    }
                }
            }
            if {!$tied} {
                lappend untied [$inst getName]/$pin
            }
        } elseif {[$iterm isOutputSignal] && !$flop && $net ne "NULL"} {
            lappend driving [$inst getName]/$pin
        }
    }
    if {$flop && [[$inst findITerm CLK] getNet] ne $spare_clock} {
        lappend unclocked [$inst getName]
    }
}
set share [expr {$other_area > 0 ? 100 * $spare_area / $other_area : 0}]
if {[dict size $groups] == 0} {
    fail "spare cells: none found"
} elseif {$share < 1.0 || $share > 2.0} {
    fail [format "spare cells: %.2f%% of the other cells' area, outside 1 to 2%%" $share]
} elseif {[llength $untied] > 0} {
    fail "spare cells: [llength $untied] inputs not tied, for example [lrange $untied 0 4]"
} elseif {[llength $driving] > 0} {
    fail "spare cells: [llength $driving] gate outputs connected, for example [lrange $driving 0 4]"
} elseif {[llength $unclocked] > 0} {
    fail "spare cells: [llength $unclocked] flip-flops not on $::env(SPARE_CLOCK_NET), for example [lrange $unclocked 0 4]"
} else {
    pass [format "spare cells: %d groups, %.0f um2, %.2f%% of the other cells' area, inputs tied and gate outputs open" \
        [dict size $groups] $spare_area $share]
}

puts "$failures findings"
if {$failures > 0} {
    exit 1
}
