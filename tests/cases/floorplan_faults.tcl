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

# A chain cut at its first flip-flop
set net [[$block findBTerm {scan_in[0]}] getNet]
foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
    }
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

write_db $::env(BAD_DB)
