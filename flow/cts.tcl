read_db $::env(PREVIOUS_DB)
source flow/corners.tcl
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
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

# An input whose net placement repair had already buffered gets no port buffer, and its wire
# then runs to that buffer deep in the band (scan_in[0] ran 1.5 mm to the west end of its
# chain). Every such input gets a buffer beside its pin, so that the port's own net stays short
# and the block's timing model sees the pin, not the wire. Timing repair would take the buffer
# out again, so it is dont-touch.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu $::env(PORT_BUFFER_REACH)]
set left_out $::env(PORT_BUFFER_EXCLUDE)
foreach clock [all_clocks] {
    lappend left_out {*}[get_full_name [get_property $clock sources]]
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $left_out} continue
    lassign [$bterm getFirstPinLocation] placed pin_x pin_y
    set far 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
            set far 1
        }
    }
    if {!$far} continue
    set name [$bterm getName]
    set buffer [insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell $::env(PORT_BUFFER) \
        -buffer_name port_buffer -net_name port_net]
    $buffer setLocation $pin_x [expr {min($pin_y, [[$block getDieArea] yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setPlacementStatus PLACED
    set_dont_touch $buffer
    puts "port buffers: $name buffered at its pin"
}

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

# CLOCK GATES AT THEIR LEAVES
# With CTS_GATES_AT_LEAVES set, each clock gate moves to the middle of the registers that it
# clocks, so that the x1 gate drives a short wire into its own branch. The deepest gated branch
# sets the latency that the tree builder balances every other branch to, and a gate placed by its
# enable logic, away from its registers, made that branch 1.16 ns deep for 32 flip-flops.
if {$::env(CTS_GATES_AT_LEAVES) ne ""} {
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} continue
        set output [[$inst findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        set xs {}
        set ys {}
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] == 0} continue
        $inst setLocation [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}] \
            [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
        incr moved
    }
    detailed_placement
    puts "clock tree: $moved clock gates moved to the middle of their registers"
}

# SPARE FLIP-FLOPS
# Spare flip-flops on a gated clock of their own (SPARE_CLOCK_NET) get a branch of their own,
# built after the register tree and balanced to it below, so that the tree builder does not
# balance every other branch to one that spans the whole band. Their gate leaves clk_core while
# the register tree is built.
set spare_gate_clock NULL
if {$::env(SPARE_CLOCK_NET) ne [$clock_net getName]} {
    set spare_net [$block findNet $::env(SPARE_CLOCK_NET)]
    set spare_flop_pins [lmap iterm [$spare_net getITerms] {
        expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
    }]
    set spare_gate [[$spare_net getFirstOutput] getInst]
    set spare_gate_clock [$spare_gate findITerm CLK]
    $spare_gate_clock disconnect
    puts "clock tree: the gate of [llength $spare_flop_pins] spare flip-flops taken off clk_core"
}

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
clock_tree_synthesis -clk_nets sram_clock -buf_list $::env(SRAM_BRANCH_BUFFERS) -sink_clustering_size $::env(CTS_CLUSTER_SIZE)

# SRAM BRANCH BALANCE
# The tree builder balances the branch on its own wire model; by the timer the pins still arrived
# up to 0.18 ns apart, the one nearest the port first. A buffer ahead of an early pin delays that
# pin alone, until every pin lies within SRAM_SKEW of the median arrival as the tree left it. The
# aim stays fixed: chasing a pin that a buffer made late pushed the whole branch 0.45 ns later,
# and aiming at the latest pin put buffers on nearly every pin.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
source flow/sram_clock.tcl
set sram_clock_pins [lmap iterm $sram_pins {string cat [[$iterm getInst] getName] /A_CLK}]
set hand_placed [list [get_cells sram_clock_root]]
estimate_parasitics -placement
set sorted [lsort -real [lmap pin $sram_clock_pins {get_property [get_pins $pin] arrival_max_rise}]]
set median [lindex $sorted [expr {[llength $sorted] / 2}]]
for {set round 0} {$round < 4} {incr round} {
    set arrivals [lmap pin $sram_clock_pins {get_property [get_pins $pin] arrival_max_rise}]
    set early [lmap pin $sram_clock_pins arrival $arrivals {
        expr {$median - $arrival > $::env(SRAM_SKEW) ? $pin : [continue]}
    }]
    if {[llength $early] == 0} break
    foreach pin $early {
        lappend hand_placed [insert_buffer -buffer_cell $::env(SRAM_DELAY_BUFFER) -load_pins [get_pins $pin] \
            -buffer_name sram_clock_balance -net_name sram_clock_balanced]
    }
    estimate_parasitics -placement
}
set arrivals [lmap pin $sram_clock_pins {get_property [get_pins $pin] arrival_max_rise}]
puts [format "clock tree: memory clock pins within %.3f ns after %d rounds of balance" \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $round]

# REGISTER TREE INSERTION
# With CTS_INSERTION_MIN and CTS_INSERTION_MAX set, the mean clock arrival at the flip-flops is
# brought between them, so that the insertion delay that the chip balances to stays where an
# earlier layout put it. Over the bound, a root buffer that drives a single buffer is taken out,
# which moves every register alike; under it, stages of CTS_INSERTION_BUFFER go ahead of the
# root. The memories' branch starts at the port and keeps its own timing; the lead below is set
# after. Off while they are empty.
if {$::env(CTS_INSERTION_MIN) ne ""} {
    # Flip-flops on a stopped clock, such as the spares in mode func, have no arrival.
    set flop_pins {}
    foreach inst [$block getInsts] {
        if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
            set pin [$inst getName]/CLK
            if {[get_property [get_pins $pin] arrival_max_rise] > -1e9} {
                lappend flop_pins $pin
            }
        }
    }
    set roots [lmap iterm [$clock_net getITerms] {
        expr {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "sram_clock_root" ? [$iterm getInst] : [continue]}
    }]
    if {[llength $roots] != 1} {
        error "clock tree: [llength $roots] register tree roots on clk_core, one expected"
    }
    set removed 0
    while {[mean_arrival $flop_pins] > $::env(CTS_INSERTION_MAX)} {
        set root [lindex $roots 0]
        set output [[$root getFirstOutput] getNet]
        set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || ![regexp {^sg13g2_buf} [[[[lindex $loads 0] getInst] getMaster] getName]]} break
        set next [[lindex $loads 0] getInst]
        [lindex $loads 0] disconnect
        [$root findITerm A] disconnect
        odb::dbInst_destroy $root
        odb::dbNet_destroy $output
        [$next findITerm A] connect $clock_net
        set roots [list $next]
        incr removed
        estimate_parasitics -placement
    }
    set root_pin [get_pins [[lindex $roots 0] getName]/A]
    set stages 0
    while {[mean_arrival $flop_pins] < $::env(CTS_INSERTION_MIN) && $stages < 6} {
        set stage [insert_buffer -buffer_cell $::env(CTS_INSERTION_BUFFER) -load_pins $root_pin \
            -buffer_name register_tree_delay -net_name register_tree_delayed]
        $stage setLocation [expr {$port_x + [ord::microns_to_dbu 10]}] \
            [expr {$port_y - [ord::microns_to_dbu [expr {40 + 6 * $stages}]]}]
        $stage setPlacementStatus PLACED
        lappend hand_placed $stage
        incr stages
        estimate_parasitics -placement
    }
    puts [format "clock tree: mean flip-flop clock arrival %.3f ns, %d root buffers taken out, %d stages added ahead of the register tree" \
        [mean_arrival $flop_pins] $removed $stages]
}

# SPARE BRANCH
# The branch is built from the gate's output, with the gate amid the spare flip-flops. Its clock
# pin then joins the earliest output of the register tree within SPARE_TAP_REACH of it, and
# stages of SRAM_DELAY_BUFFER ahead of the gate bring the spare flip-flops' mean arrival to
# within SRAM_SKEW of the other flip-flops', so that the chains through them hold in shift.
# Their clock runs only with scan_en, whose case analysis is lifted while they are timed.
if {$spare_gate_clock ne "NULL"} {
    set xs {}
    set ys {}
    foreach pin $spare_flop_pins {
        lassign [[$block findInst [lindex [split $pin /] 0]] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set gate_x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}]
    set gate_y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
    $spare_gate setLocation $gate_x $gate_y
    $spare_gate setPlacementStatus PLACED
    estimate_parasitics -placement
    clock_tree_synthesis -clk_nets $::env(SPARE_CLOCK_NET) -buf_list $::env(CTS_BUFFERS) \
        -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
    set reach [ord::microns_to_dbu $::env(SPARE_TAP_REACH)]
    set tap NULL
    set tap_arrival 1e9
    foreach inst [$block getInsts] {
        if {![string match clkbuf_*_clk_core [$inst getName]]} continue
        lassign [$inst getLocation] x y
        if {abs($x - $gate_x) + abs($y - $gate_y) > $reach} continue
        set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
        if {$arrival < $tap_arrival} {
            set tap $inst
            set tap_arrival $arrival
        }
    }
    if {$tap eq "NULL"} {
        error "clock tree: no register tree buffer within $::env(SPARE_TAP_REACH) um of the spare gate"
    }
    $spare_gate_clock connect [[$tap getFirstOutput] getNet]
    set other_flop_pins {}
    foreach inst [$block getInsts] {
        set pin [$inst getName]/CLK
        if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]] && $pin ni $spare_flop_pins} {
            lappend other_flop_pins $pin
        }
    }
    unset_case_analysis [get_ports scan_en]
    estimate_parasitics -placement
    set aim [expr {[mean_arrival $other_flop_pins] - $::env(SRAM_SKEW)}]
    set gate_pin [get_pins [$spare_gate getName]/CLK]
    set stages 0
    while {[mean_arrival $spare_flop_pins] < $aim && $stages < 10} {
        set stage [insert_buffer -buffer_cell $::env(SRAM_DELAY_BUFFER) -load_pins $gate_pin \
            -buffer_name spare_clock_delay -net_name spare_clock_delayed]
        $stage setLocation [expr {$gate_x + [ord::microns_to_dbu [expr {10 + 6 * $stages}]]}] $gate_y
        $stage setPlacementStatus PLACED
        lappend hand_placed $stage
        incr stages
        estimate_parasitics -placement
    }
    puts [format "clock tree: spare gate on %s (%.3f ns); spare flip-flops at %.3f ns on average, the others at %.3f ns, %d stages ahead of the gate" \
        [$tap getName] $tap_arrival [mean_arrival $spare_flop_pins] [mean_arrival $other_flop_pins] $stages]
    set_case_analysis 0 [get_ports scan_en]
    estimate_parasitics -placement
}

# SRAM LEAD
# Every memory's clock must arrive SRAM_LEAD_MIN to SRAM_LEAD_MAX before the registers that
# capture its read data; stages ahead of the branch root set the mean lead.
lappend hand_placed {*}[add_capture_delays {estimate_parasitics -placement}]
lappend hand_placed {*}[add_lead_stages {estimate_parasitics -placement}]
set outside [report_leads $::env(STAGE_DIR)/cts_sram_lead.rpt]
puts [format "clock tree: memories lead their capture registers by %.3f ns on average" [mean_lead]]
if {[llength $outside] > 0} {
    error [format "memory clock lead outside %s to %s ns at %s" $::env(SRAM_LEAD_MIN) $::env(SRAM_LEAD_MAX) [join $outside ", "]]
}

# The branch's own cells stay as built: timing repair would otherwise size or remove them.
set_dont_touch $hand_placed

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
