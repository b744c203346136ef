# TIE-OFF DISTRIBUTION
# Synthesis ties the reset pins of the registers without a reset, some 16,000 pins, to one tie
# cell, and placement repair spreads that constant over a tree of buffers and inverters with
# nets up to 1.6 mm long. The timer leaves constant nets out, so repair never sees their slew,
# which sign-off reads at over 2.5 ns. Each such tree is replaced by tie cells of the right value,
# one for every group of at most TIE_FANOUT load pins within a bin of TIE_BIN um, placed at the
# pins' mean, so that a memory's tied pins get their tie beside the pin rather than at a corner.
proc distribute_ties {fanout bin} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set masters [dict create 1 [$db findMaster sg13g2_tiehi] 0 [$db findMaster sg13g2_tielo]]
    set outputs [dict create 1 L_HI 0 L_LO]
    set bin_dbu [ord::microns_to_dbu $bin]

    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
            lappend ties $inst
        }
    }

    set removed 0
    set added 0
    foreach tie $ties {
        set value [expr {[[$tie getMaster] getName] eq "sg13g2_tiehi"}]
        set pending [list [list [[$tie getFirstOutput] getNet] $value]]
        set tree {}
        set leaves {}
        while {[llength $pending] > 0} {
            lassign [lindex $pending 0] net level
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set name [[$inst getMaster] getName]
                if {[$inst isDoNotTouch]} {
                    # A spare buffer or inverter is a load, not part of the tree.
                    lappend leaves [list $iterm $level]
                } elseif {[regexp {^sg13g2_buf_} $name]} {
                    lappend tree $inst
                    lappend pending [list [[$inst getFirstOutput] getNet] $level]
                } elseif {[regexp {^sg13g2_inv_} $name]} {
                    lappend tree $inst
                    lappend pending [list [[$inst getFirstOutput] getNet] [expr {!$level}]]
                } else {
                    lappend leaves [list $iterm $level]
                }
            }
        }
        # A tie that drives its loads directly stays as it is.
        if {[llength $tree] == 0} continue

        set nets [list [[$tie getFirstOutput] getNet]]
        foreach inst $tree {
            lappend nets [[$inst getFirstOutput] getNet]
        }
        foreach item $leaves {
            [lindex $item 0] disconnect
        }
        foreach inst [concat $tree [list $tie]] {
            odb::dbInst_destroy $inst
            incr removed
        }
        foreach net $nets {
            odb::dbNet_destroy $net
        }

        # Loads by bin and value, then in groups of at most the fanout
        set groups {}
        foreach item $leaves {
            lassign $item iterm level
            set box [$iterm getBBox]
            set key [list [expr {[$box xMin] / $bin_dbu}] [expr {[$box yMin] / $bin_dbu}] $level]
            dict lappend groups $key $iterm
        }
        dict for {key iterms} $groups {
            set level [lindex $key 2]
            for {set i 0} {$i < [llength $iterms]} {incr i $fanout} {
                set group [lrange $iterms $i [expr {$i + $fanout - 1}]]
                incr ::tie_count
                set inst [odb::dbInst_create $block [dict get $masters $level] tie_cell_$::tie_count]
                set net [odb::dbNet_create $block tie_net_$::tie_count]
                [$inst findITerm [dict get $outputs $level]] connect $net
                set x 0
                set y 0
                foreach iterm $group {
                    $iterm connect $net
                    set box [$iterm getBBox]
                    incr x [$box xMin]
                    incr y [$box yMin]
                }
                $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
                $inst setPlacementStatus PLACED
                incr added
            }
        }
    }
    puts "tie-offs: $removed cells of constant trees removed, $added tie cells placed by their loads"
}
set ::tie_count 0
