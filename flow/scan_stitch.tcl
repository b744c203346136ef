# SCAN CHAINS
# The flip-flops are split by x into equal chains, each ordered north to south in a serpentine
# of bands, so that chain i runs from scan_in[i] in the north channel to scan_out[i] in the
# south gap. Flip-flops with Q_N, the register file's storage, pass the chain on from Q_N.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_output {inst} {
    set pin Q
    if {[[$inst getMaster] findMTerm Q_N] ne "NULL"} {
        set pin Q_N
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

# Each port's old driver (the RTL ties scan_out low) is removed with whatever then drives nothing.
proc free_port_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        $iterm disconnect
        while {$inst ne ""} {
            set next ""
            set loads 0
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    incr loads [expr {[llength [[$out getNet] getITerms]] + [llength [[$out getNet] getBTerms]] - 1}]
                }
            }
            if {$loads > 0} break
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
                    foreach driver [[$in getNet] getITerms] {
                        if {[$driver isOutputSignal]} {
                            set next [$driver getInst]
                        }
                    }
                }
            }
            odb::dbInst_destroy $inst
            set inst $next
        }
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend flops [list {*}[center $inst] $inst]
    }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]

# Chain c runs from scan_in[c] to scan_out[c], so ports are taken in index order.
proc scan_ports {block prefix} {
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^${prefix}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
            lappend ports [list $index $bterm]
        }
    }
    return [lsort -integer -index 0 $ports]
}
set ports_in [scan_ports $block scan_in]
set ports_out [scan_ports $block scan_out]
if {[llength $ports_in] != $chains || [llength $ports_out] != $chains} {
    error "expected $chains scan inputs and outputs, found [llength $ports_in] and [llength $ports_out]"
}

set lengths {}
for {set c 0} {$c < $chains} {incr c} {
    set first [expr {$c * $total / $chains}]
    set last [expr {($c + 1) * $total / $chains - 1}]
    set members [lrange $flops $first $last]

    # Bands about as tall as the chain's slice is wide over the number of bands that fill it
    set xs [lmap f $members {lindex $f 0}]
    set ys [lmap f $members {lindex $f 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
    set band [expr {max(1, int(sqrt(double($span) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1) / [llength $members] * 4)))}]
    set top [tcl::mathfunc::max {*}$ys]
    set keyed {}
    foreach f $members {
        lassign $f x y inst
        set row [expr {($top - $y) / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set order [lmap k [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $k 2}]

    # No chain may start or end on a spare flip-flop whose clock runs in shift alone: the port
    # would then have no path in mode func, and the block's timing model no arc for it.
    if {$::env(SPARE_CLOCK_NET) ne "clk_core"} {
        set spare [lmap inst $order {string equal [[[$inst findITerm CLK] getNet] getName] $::env(SPARE_CLOCK_NET)}]
        foreach end {0 end} step {1 -1} {
            set index [expr {$end eq "end" ? [llength $order] - 1 : 0}]
            set other $index
            while {[lindex $spare $other]} {
                incr other $step
            }
            if {$other != $index} {
                set order [lreplace [lreplace $order $index $index [lindex $order $other]] $other $other [lindex $order $index]]
                set spare [lreplace [lreplace $spare $index $index 0] $other $other 1]
            }
        }
    }

    # No chain may end on a synchronizer's first stage.
    set end [lindex $order end]
    if {[string match $::env(SYNC_CELLS) [string map {\\ {}} [$end getName]]]} {
        set order [lreplace $order end-1 end $end [lindex $order end-1]]
    }

    set previous [[lindex $ports_in $c 1] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [[lindex $ports_in $c 1] getName]]
        [lindex $ports_in $c 1] connect $previous
    }
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [scan_output $inst]
    }
    set port [lindex $ports_out $c 1]
    set out_net [$port getNet]
    free_port_net $out_net
    $port disconnect
    odb::dbNet_destroy $out_net
    $port connect $previous
    lappend lengths [llength $order]
}
puts "scan: $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops, $total in all"
