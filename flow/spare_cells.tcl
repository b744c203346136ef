# SPARE CELLS
# Groups of spare gates and one spare flip-flop for metal-only changes, placed after global
# placement so that they land between the placed logic. The gates' inputs are tied low and their
# outputs left open. The flip-flop is clocked from SPARE_CLOCK_NET, held out of reset and stitched
# into the scan chains, so that a flip-flop taken by a later change is already on a chain.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set gate_masters [lmap name $::env(SPARE_GATES) {$db findMaster $name}]
set flop_master [$db findMaster $::env(SCAN_CELL)]
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]

proc area_of {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# GROUP SIZE
# Tie loads per group: every gate input and the flip-flop's D low, its RESET_B high
set low_loads 1
foreach master $gate_masters {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr low_loads
        }
    }
}
set low_ties [expr {($low_loads + $::env(TIE_FANOUT) - 1) / $::env(TIE_FANOUT)}]
set group_area [expr {[area_of $flop_master] + $low_ties * [area_of $tie_low] + [area_of $tie_high]}]
foreach master $gate_masters {
    set group_area [expr {$group_area + [area_of $master]}]
}

set cell_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set cell_area [expr {$cell_area + [area_of [$inst getMaster]]}]
    }
}
set wanted [expr {round($::env(SPARE_SHARE) / 100.0 * $cell_area / $group_area)}]

# DENSE WINDOW
# Twice the density around the register file's region and over the control units, whose
# registers are found by name; the window spans the region and the middle 80% of their placed
# registers in x and y.
proc percentile {values share} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]
}
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
    if {$unit ni $::env(SPARE_DENSE_UNITS)} continue
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set orf_region [$block findRegion u_orf]
set orf_box [lindex [$orf_region getBoundaries] 0]
set window [list \
    [expr {min([percentile $xs 0.1], [$orf_box xMin])}] [expr {min([percentile $ys 0.1], [$orf_box yMin])}] \
    [expr {max([percentile $xs 0.9], [$orf_box xMax])}] [expr {max([percentile $ys 0.9], [$orf_box yMax])}]]
lassign $window window_x1 window_y1 window_x2 window_y2

# SITES
# A group stands where one row holds its whole width, outside the register file's region. That
# region is sized for 55% cell density so that its read and write nets route; spare groups
# inside it raised the density and brought global-route overflow back there. Rows are looked up
# by their bottom edge.
set group_width [expr {[$flop_master getWidth] + $low_ties * [$tie_low getWidth] + [$tie_high getWidth]}]
foreach master $gate_masters {
    incr group_width [$master getWidth]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_by_y {}
foreach row [$block getRows] {
    dict lappend rows_by_y [[$row getBBox] yMin] [$row getBBox]
}
proc grid_sites {pitch offset x1 y1 x2 y2} {
    upvar rows_by_y rows_by_y row_height row_height group_width group_width orf_box orf_box
    set sites {}
    for {set y $offset} {$y < $y2} {set y [expr {$y + $pitch}]} {
        if {$y < $y1} continue
        set bottom [expr {$y / $row_height * $row_height}]
        if {![dict exists $rows_by_y $bottom]} continue
        for {set x $offset} {$x < $x2} {set x [expr {$x + $pitch}]} {
            if {$x < $x1} continue
            if {$x + $group_width > [$orf_box xMin] && $x < [$orf_box xMax] && $y >= [$orf_box yMin] && $y < [$orf_box yMax]} continue
            foreach box [dict get $rows_by_y $bottom] {
                if {$x >= [$box xMin] && $x + $group_width <= [$box xMax]} {
                    lappend sites [list $x $bottom]
                    break
                }
            }
        }
    }
    return $sites
}

# PITCH
# One grid covers the die; a second, offset from it by half a pitch in x and y, covers the
# window. The pitch is the largest whole micron, from 400 um down, that gives at least the
# wanted count.
set die [$block getDieArea]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
for {set pitch_um 400} {$pitch_um > 20} {incr pitch_um -1} {
    set pitch [expr {$pitch_um * $dbu}]
    set sites [concat \
        [grid_sites $pitch [expr {$pitch / 2}] [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
        [grid_sites $pitch 0 $window_x1 $window_y1 $window_x2 $window_y2]]
    if {[llength $sites] >= $wanted} break
}

# SPARE CLOCK
# The net must be there and driven, by the clock port or by a cell such as a clock gate. A
# gate's output that synthesis dropped would otherwise leave the spare flip-flops unclocked.
set clock_net [$block findNet $::env(SPARE_CLOCK_NET)]
if {$clock_net eq "NULL"} {
    error "spare cells: no net $::env(SPARE_CLOCK_NET) for the spare flip-flops' clock"
}
set driven [expr {[$clock_net getFirstOutput] ne "NULL"}]
foreach bterm [$clock_net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
        set driven 1
    }
}
if {!$driven} {
    error "spare cells: net $::env(SPARE_CLOCK_NET) for the spare flip-flops' clock has no driver"
}

# GROUPS
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_area 0.0
set index 0
foreach site $sites {
    lassign $site x y
    set prefix [format spare_%03d $index]
    set members {}

    set low_nets {}
    for {set t 0} {$t < $low_ties} {incr t} {
        set tie [odb::dbInst_create $block $tie_low ${prefix}_tielo_$t]
        set net [odb::dbNet_create $block ${prefix}_low_$t]
        [$tie findITerm L_LO] connect $net
        lappend low_nets $net
        lappend members $tie
    }
    set tie [odb::dbInst_create $block $tie_high ${prefix}_tiehi]
    set high_net [odb::dbNet_create $block ${prefix}_high]
    [$tie findITerm L_HI] connect $high_net
    lappend members $tie

    set low_inputs {}
    set kinds {}
    foreach master $gate_masters {
        set kind [regsub {^sg13g2_(.*)_\d+$} [$master getName] {\1}]
        dict incr kinds $kind
        set gate [odb::dbInst_create $block $master ${prefix}_${kind}_[dict get $kinds $kind]]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} {
                lappend low_inputs $iterm
            }
        }
        lappend members $gate
    }

    set flop [odb::dbInst_create $block $flop_master ${prefix}_flop]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm RESET_B] connect $high_net
    lappend low_inputs [$flop findITerm D]
    lappend members $flop

    set position 0
    foreach iterm $low_inputs {
        $iterm connect [lindex $low_nets [expr {$position / $::env(TIE_FANOUT)}]]
        incr position
    }

    # Timing repair must neither size nor remove the gates, whose outputs drive nothing. The
    # flip-flop stays free, since the tree builder stops at a clock pin that it may not touch.
    foreach inst $members {
        if {$inst ne $flop} {
            $inst setDoNotTouch 1
        }
    }

    # Side by side from the site; legalization settles them into the row
    foreach inst $members {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        set spare_area [expr {$spare_area + [area_of [$inst getMaster]]}]
    }
    incr index
}

puts [format "spare cells: %d of %d wanted groups of %d cells, %d um pitch, doubled in the window (%.0f %.0f) to (%.0f %.0f) um" \
    $index $wanted [llength $members] $pitch_um \
    [ord::dbu_to_microns $window_x1] [ord::dbu_to_microns $window_y1] [ord::dbu_to_microns $window_x2] [ord::dbu_to_microns $window_y2]]
puts [format "spare cells: %.0f um2, %.2f%% of the %.0f um2 of cells; utilization with them %.1f%%" \
    $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area [expr {100 * ($cell_area + $spare_area) / $row_area}]]
