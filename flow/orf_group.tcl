# REGISTER FILE GROUP
# A cell that the tree or a repair put inside the register file's region joins its group when
# every load that it drives is in the group already, or when every pin beside its own on its nets
# is. Rounds repeat so that a clock buffer above a group of leaf buffers follows them. Run before
# each legalization, or the exclusive region pushes these cells out, away from the storage that
# they serve. A cell outside the region stays out: a buffer beside a far driver would otherwise be
# pulled into the region, and its input wire with it.
proc join_orf_group {} {
    set block [ord::get_db_block]
    set group [$block findGroup u_orf]
    set region [lindex [[$group getRegion] getBoundaries] 0]
    set joined 0
    set added 1
    while {$added} {
        set added 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x < [$region xMin] || $x > [$region xMax] || $y < [$region yMin] || $y > [$region yMax]} continue
            set loads 0
            set loads_inside 1
            set peers 0
            set peers_inside 1
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND}} continue
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {$peer eq $inst} continue
                    set inside [expr {[$peer getGroup] eq $group}]
                    incr peers
                    if {!$inside} {
                        set peers_inside 0
                    }
                    if {[$iterm isOutputSignal] && [$other isInputSignal]} {
                        incr loads
                        if {!$inside} {
                            set loads_inside 0
                        }
                    }
                }
                if {[$net getBTerms] ne ""} {
                    set loads_inside 0
                    set peers_inside 0
                }
            }
            if {($loads > 0 && $loads_inside) || ($peers > 0 && $peers_inside)} {
                $group addInst $inst
                incr joined
                set added 1
            }
        }
    }
    puts "register file: $joined cells joined its group"
}
