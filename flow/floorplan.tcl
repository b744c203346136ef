# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
source flow/libraries.tcl

# DESIGN
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc

# OUTLINE AND ROWS
# The outline is snapped to whole rows and sites, so that the core is the die. The rows on the
# north and south edges are then taken out: a row there puts half its Metal1 rail, its cells'
# NWell and the grid's stacked vias (up to 0.63 um) outside the die.
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set width [expr {round($::env(CORE_WIDTH) / $site_width) * $site_width}]
set height [expr {round($::env(CORE_HEIGHT) / $row_height) * $row_height}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site CoreSite
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == 0 || [$box yMax] == [ord::microns_to_dbu $height]} {
        odb::dbRow_destroy $row
    }
}

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
# Each memory is found by its wrapper's instance name.
proc memory {unit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$unit.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one memory under $unit, found [llength $found]"
    }
    return [lindex $found 0]
}

proc size_of {unit} {
    set master [[memory $unit] getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

lassign [size_of u_tap0] tap_width tap_height
lassign [size_of u_mich] mich_width mich_height
lassign [size_of u_refh0] refh_length refh_depth
set gap $::env(MACRO_GAP)
set channel $::env(PIN_CHANNEL)
set halo $::env(PIN_HALO)

# North strip TAP0 TAP1 MODEL, pin channel, TAP2 TAP3, pins facing south
set strip_length [expr {5 * $tap_width + 3 * $gap + $channel}]
set west [expr {($width - $strip_length) / 2}]
set north [expr {$height - $tap_height}]
set x $west
foreach unit {u_tap0 u_tap1 u_model} {
    place_macro -macro_name [[memory $unit] getName] -location "$x $north" -orientation R0
    set x [expr {$x + $tap_width + $gap}]
}
set channel_west [expr {$x - $gap}]
set channel_east [expr {$channel_west + $channel}]
set x $channel_east
foreach unit {u_tap2 u_tap3} {
    place_macro -macro_name [[memory $unit] getName] -location "$x $north" -orientation R0
    set x [expr {$x + $tap_width + $gap}]
}

# South strip TAP4 TAP5 MICH, egress gap, TAP6 TAP7, pins facing north
set x $west
foreach unit {u_tap4 u_tap5} {
    place_macro -macro_name [[memory $unit] getName] -location "$x 0" -orientation MX
    set x [expr {$x + $tap_width + $gap}]
}
place_macro -macro_name [[memory u_mich] getName] -location "$x 0" -orientation MX
set gap_west [expr {$x + $mich_width}]
set gap_east $channel_east
set x $channel_east
foreach unit {u_tap6 u_tap7} {
    place_macro -macro_name [[memory $unit] getName] -location "$x 0" -orientation MX
    set x [expr {$x + $tap_width + $gap}]
}

# Reference history at the short edges, turned so that the pins face the band
set refh_bottom [expr {($height - $refh_length) / 2}]
place_macro -macro_name [[memory u_refh0] getName] -location "0 $refh_bottom" -orientation R90
place_macro -macro_name [[memory u_refh1] getName] -location "[expr {$width - $refh_depth}] $refh_bottom" -orientation R270
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# KEEP-OUTS
# Rows are removed under each keep-out, so that neither placement nor the grid's rails reach it.
proc keep_out {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set left [ord::microns_to_dbu $x1]
    set right [ord::microns_to_dbu $x2]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= [ord::microns_to_dbu $y1] || [$box yMin] >= [ord::microns_to_dbu $y2]} continue
        if {[$box xMax] <= $left || [$box xMin] >= $right} continue
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set y [$box yMin]
        set x [$box xMin]
        set end [$box xMax]
        odb::dbRow_destroy $row
        set count [expr {($left - $x) / $step}]
        if {$count > 0} {
            odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $count $step
        }
        set start [expr {$x + (($right - $x + $step - 1) / $step) * $step}]
        set count [expr {($end - $start) / $step}]
        if {$count > 0} {
            odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL $count $step
        }
    }
}

cut_rows

# Pin edges keep a halo clear for pin access.
set band_bottom $tap_height
set band_top $north
foreach unit {u_tap0 u_tap1 u_model u_tap2 u_tap3} {
    set box [[memory $unit] getBBox]
    keep_out [ord::dbu_to_microns [$box xMin]] [expr {$north - $halo}] [ord::dbu_to_microns [$box xMax]] $north
}
foreach unit {u_tap4 u_tap5 u_tap6 u_tap7 u_mich} {
    set box [[memory $unit] getBBox]
    set edge [ord::dbu_to_microns [$box yMax]]
    keep_out [ord::dbu_to_microns [$box xMin]] $edge [ord::dbu_to_microns [$box xMax]] [expr {$edge + $halo}]
}
set refh_top [expr {$refh_bottom + $refh_length}]
keep_out $refh_depth $refh_bottom [expr {$refh_depth + $halo}] $refh_top
keep_out [expr {$width - $refh_depth - $halo}] $refh_bottom [expr {$width - $refh_depth}] $refh_top

# The corners beside the turned macros are reachable only round them, and the gaps between
# neighbouring macros are too narrow for logic.
keep_out 0 0 $west [expr {$band_bottom + $halo}]
keep_out 0 [expr {$band_top - $halo}] $west $height
keep_out [expr {$width - $west}] 0 $width [expr {$band_bottom + $halo}]
keep_out [expr {$width - $west}] [expr {$band_top - $halo}] $width $height
foreach {first second} {u_tap0 u_tap1 u_tap1 u_model u_tap2 u_tap3} {
    keep_out [ord::dbu_to_microns [[[memory $first] getBBox] xMax]] [expr {$north - $halo}] \
             [ord::dbu_to_microns [[[memory $second] getBBox] xMin]] $height
}
foreach {first second} {u_tap4 u_tap5 u_tap5 u_mich u_tap6 u_tap7} {
    set top [ord::dbu_to_microns [expr {min([[[memory $first] getBBox] yMax], [[[memory $second] getBBox] yMax])}]]
    keep_out [ord::dbu_to_microns [[[memory $first] getBBox] xMax]] 0 \
             [ord::dbu_to_microns [[[memory $second] getBBox] xMin]] [expr {$top + $halo}]
}

# The pin channel takes no logic but stays open to buffers.
create_blockage -soft -region "$channel_west $north $channel_east $height"

# REGISTER FILE REGION
# The register file, its read multiplexers included, is one placed region at the middle of the
# band, sized from its cell area with every flip-flop counted as its scan twin.
source flow/units.tcl
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_CELL_QN)]
set orf_cells {}
set orf_area 0.0
dict for {inst unit} [units_by_cone] {
    if {$unit ne "u_orf"} continue
    set master [$inst getMaster]
    if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
        set master $scan_master
    }
    set orf_area [expr {$orf_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    lappend orf_cells $inst
}
set orf_height [expr {$::env(ORF_HEIGHT_SHARE) * ($band_top - $band_bottom - 2 * $halo)}]
set orf_width [expr {$orf_area / $::env(ORF_DENSITY) / $orf_height}]
set orf_center [expr {$width / 2.0}]
set region [odb::dbRegion_create $block u_orf]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region \
    [ord::microns_to_dbu [expr {$orf_center - $orf_width / 2}]] \
    [ord::microns_to_dbu [expr {($band_bottom + $band_top - $orf_height) / 2}]] \
    [ord::microns_to_dbu [expr {$orf_center + $orf_width / 2}]] \
    [ord::microns_to_dbu [expr {($band_bottom + $band_top + $orf_height) / 2}]]
set group [odb::dbGroup_create $region u_orf]
foreach inst $orf_cells {
    $group addInst $inst
}
puts "register file: [format %.0f $orf_area] um2 of cells in a region of [format %.0f $orf_width] x [format %.0f $orf_height] um"

# PINS
# With PIN_DEF set, every signal pin takes its shape and place from that DEF, an earlier
# release's, so that the layout drops into its slot (flow/pins_from_def.tcl).
if {$::env(PIN_DEF) ne ""} {
    source flow/pins_from_def.tcl
    pins_from_def $::env(PIN_DEF)
} else {
    # Ingress, clock, reset and scan inputs in the north channel; egress and scan outputs in the
    # south gap beside MICH. No pin on the short edges.
    set north_ports {}
    set south_ports {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[string match m_axis_* $name] || [string match scan_out* $name]} {
            lappend south_ports $name
        } else {
            lappend north_ports $name
        }
    }
    set_io_pin_constraint -pin_names $north_ports -region "top:[expr {$channel_west + 4}]-[expr {$channel_east - 4}]"
    set_io_pin_constraint -pin_names $south_ports -region "bottom:[expr {$gap_west + 40}]-[expr {$gap_east - 40}]"
    # The grid's stacked vias from the edge rails to each TopMetal1 strap reach Metal2 to Metal4 at
    # the north and south edges, so no pin may sit in a strap's column (the grid comes later, from
    # the same strap offset, pitch and width).
    set excluded {-exclude left:* -exclude right:*}
    set strap_clearance 1.0
    for {set center $::env(TM1_OFFSET)} {$center < $width} {set center [expr {$center + $::env(TM1_PITCH) / 2}]} {
        set from [expr {$center - $::env(TM1_WIDTH) / 2 - $strap_clearance}]
        set to [expr {$center + $::env(TM1_WIDTH) / 2 + $strap_clearance}]
        lappend excluded -exclude top:$from-$to -exclude bottom:$from-$to
    }
    place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} {*}$excluded -min_distance 2 -min_distance_in_tracks
}

write_db $::env(STAGE_DB)
