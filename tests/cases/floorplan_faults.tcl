# FAULTS FOR THE FLOORPLAN CHECK
# Takes the placed database and breaks one target of each kind; the check must find each.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# REFH1 turned back, its pins away from the band
foreach inst [$block getInsts] {
    if {[string match u_refh1.* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus FIRM
    }
}

# An egress pin on the east edge
set die [$block getDieArea]
place_pin -pin_name m_axis_tlast -layer Metal3 -location "[ord::dbu_to_microns [$die xMax]] 700" -force_to_die_boundary

# An ingress pin moved onto the first TopMetal1 strap in the north channel
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box dy] > [$box dx]} {
                lappend strap_centers [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}
lassign [[$block findBTerm s_axis_tvalid] getFirstPinLocation] placed pin_x pin_y
set nearest [lindex $strap_centers 0]
foreach center $strap_centers {
    if {abs($center - $pin_x) < abs($nearest - $pin_x)} {
        set nearest $center
    }
}
place_pin -pin_name s_axis_tvalid -layer Metal2 -location "[ord::dbu_to_microns $nearest] [ord::dbu_to_microns $pin_y]" -force_to_die_boundary

# A chain cut at its first flip-flop, found through any buffers that repair put after the port
set pending [list [[$block findBTerm {scan_in[0]}] getNet]]
set cut 0
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            $iterm disconnect
            incr cut
        } elseif {[regexp {^sg13g2_(buf|inv)} [[[$iterm getInst] getMaster] getName]]} {
            lappend pending [[[$iterm getInst] getFirstOutput] getNet]
        }
    }
}
if {$cut == 0} {
    error "faults: no scan input pin found behind scan_in\[0\]"
}

# A cell in the pin-edge halo of TAP0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {[string match u_tap0.* [$inst getName]]} {
            set tap0 [$inst getBBox]
        }
    } elseif {![info exists victim]} {
        set victim $inst
    }
}
$victim setLocation [expr {[$tap0 xMin] + 100000}] [expr {[$tap0 yMin] - 20000}]

# A spare gate's input taken off its tie cell
set spare [$block findInst spare_000_nand2_1]
$spare setDoNotTouch 0
[$spare findITerm A] disconnect

write_db $::env(BAD_DB)
