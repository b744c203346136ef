read_db $::env(PREVIOUS_DB)
source flow/corners.tcl
read_sdc constraints/func.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
source flow/orf_group.tcl
source flow/stage_reports.tcl
source $::env(PNR_HOOKS)
source flow/tie_distribution.tcl

# TIE-OFFS
distribute_ties $::env(TIE_FANOUT) $::env(TIE_BIN)

# PORT BUFFERS
# Every switching port gets a buffer of its own. The clock and the ports under case analysis are
# left out; the scan enable already drives its own tree.
buffer_ports -inputs -outputs

# SRAM CLOCK PINS
# The memories' clock pins leave the clock net while the register tree is built, so that the
# tree builder neither balances them with the registers nor puts them on the registers' branches.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins $iterm
    }
}
foreach iterm $sram_pins {
    $iterm disconnect
}
puts "clock tree: [llength $sram_pins] memory clock pins taken off clk_core"

# REGISTER TREE
# Registers and clock gates, gated branches balanced against the rest; at most 8 loads on any
# driver, the library's fanout limit.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$::cts_tool_options

# SRAM BRANCH
# A buffer beside the clock port starts the memories' branch, which shares no cell with the
# register tree; the tree builder balances the 12 clock pins among themselves on it.
set db [ord::get_db]
set sram_root [odb::dbInst_create $block [$db findMaster $::env(SRAM_ROOT_BUFFER)] sram_clock_root]
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
[$sram_root findITerm A] connect $clock_net
[$sram_root findITerm X] connect $sram_net
foreach iterm $sram_pins {
    $iterm connect $sram_net
}
lassign [[$block findBTerm clk_core] getFirstPinLocation] placed port_x port_y
$sram_root setLocation $port_x [expr {$port_y - [ord::microns_to_dbu 20]}]
$sram_root setPlacementStatus PLACED
estimate_parasitics -placement
clock_tree_synthesis -clk_nets sram_clock -buf_list $::env(CTS_BUFFERS) -sink_clustering_size $::env(CTS_CLUSTER_SIZE)

# SRAM LEAD
# The memories' clock must arrive SRAM_LEAD_MIN to SRAM_LEAD_MAX before the registers that
# capture their read data. Arrivals are the late ones, of the slow corner. Buffers ahead of the
# branch root delay the whole branch while it leads by more than the aim.
proc capture_clock_pins {sram} {
    set found {}
    set pending {}
    foreach iterm [$sram getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                dict set found [$inst getName]/CLK 1
            } elseif {[regexp {^sg13g2_(buf|inv)} [$master getName]]} {
                lappend pending [[$inst getFirstOutput] getNet]
            }
        }
    }
    return [dict keys $found]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set capture_pins {}
set sram_clock_pins {}
foreach iterm $sram_pins {
    set inst [$iterm getInst]
    lappend sram_clock_pins [$inst getName]/A_CLK
    lappend capture_pins {*}[capture_clock_pins $inst]
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
set lead [expr {[mean_arrival $capture_pins] - [mean_arrival $sram_clock_pins]}]
set aim [expr {($::env(SRAM_LEAD_MIN) + $::env(SRAM_LEAD_MAX)) / 2.0}]
set delay_master [$db findMaster $::env(SRAM_DELAY_BUFFER)]
set stages 0
while {$lead > $aim + 0.05 && $stages < 10} {
    set input [[$sram_root findITerm A] getNet]
    set stage [odb::dbInst_create $block $delay_master sram_clock_delay_$stages]
    set stage_net [odb::dbNet_create $block sram_clock_delayed_$stages]
    $stage_net setSigType CLOCK
    [$sram_root findITerm A] disconnect
    [$sram_root findITerm A] connect $stage_net
    [$stage findITerm A] connect $input
    [$stage findITerm X] connect $stage_net
    $stage setLocation $port_x [expr {$port_y - [ord::microns_to_dbu [expr {30 + 6 * $stages}]]}]
    $stage setPlacementStatus PLACED
    incr stages
    estimate_parasitics -placement
    set lead [expr {[mean_arrival $capture_pins] - [mean_arrival $sram_clock_pins]}]
}
set file [open $::env(STAGE_DIR)/cts_sram_lead.rpt w]
puts $file [format "%-26s %9s %9s %9s" "memory clock pin" "arrival" "capture" "lead"]
foreach iterm $sram_pins pin $sram_clock_pins {
    set arrival [mean_arrival [list $pin]]
    set capture [mean_arrival [capture_clock_pins [$iterm getInst]]]
    puts $file [format "%-26s %9.3f %9.3f %9.3f" $pin $arrival $capture [expr {$capture - $arrival}]]
}
puts $file [format "mean lead %.3f ns over %d capture registers, %d delay stages ahead of the branch" $lead [llength $capture_pins] $stages]
close $file
puts [format "clock tree: memories lead their capture registers by %.3f ns on average" $lead]
if {$lead < $::env(SRAM_LEAD_MIN) || $lead > $::env(SRAM_LEAD_MAX)} {
    error [format "memory clock lead %.3f ns outside %s to %s ns" $lead $::env(SRAM_LEAD_MIN) $::env(SRAM_LEAD_MAX)]
}

# TIMING REPAIR
# The constraints are read again above with the tree in place, so that the port budgets follow
# its mean arrival. Slew and load keep a margin for the sign-off extraction, whose wires come
# out heavier than this flow's. Hold is repaired at both corners with a margin for the memories'
# inputs.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# LEGALIZATION
join_orf_group
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_reports cts
write_db $::env(STAGE_DB)
