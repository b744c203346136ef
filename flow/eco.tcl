read_db $::env(PREVIOUS_DB)
source flow/corners.tcl
set ::clock_tree_built 1

# MODES
# Both modes are timed at both corners, as sign-off times them. Shift mode adds checks that the
# functional constraints leave out: with test_mode at 1 the tester drives the clears, so the
# removal of rst_n at the synchronizer counts there.
set_mode func
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
read_sdc -mode shift $::env(CONSTRAINTS_DIR)/shift.sdc
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
set_mode func
set_dont_use $::env(DONT_USE_CELLS)
source flow/route_setup.tcl
source flow/orf_group.tcl
source flow/stage_reports.tcl

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# SIGN-OFF CORNERS
# With ECO_CORNER_RC set, the functional corners are timed on wires as sign-off extracts them:
# the LEF's cut resistance, which the database holds at a tenth for estimates, and the nominal
# extraction's capacitance scaled by SLOW_CAP_SCALE at the slow corner and FAST_CAP_SCALE at the
# fast one. Weak gates on long wires then show the delay that the heavier corner gives them.
proc corner_parasitics {} {
    if {$::env(ECO_CORNER_RC) eq ""} return
    set tech [ord::get_db_tech]
    set kept {}
    foreach {layer ohms} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
        set cut [$tech findLayer $layer]
        lappend kept $cut [$cut getResistance]
        $cut setResistance $ohms
    }
    # Nets that the round changes are open until it routes them again.
    extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
    foreach {cut ohms} $kept {
        $cut setResistance $ohms
    }
    set typical $::env(STAGE_DIR)/eco_typical.spef
    write_spef $typical
    set handle [open $typical]
    set text [read $handle]
    close $handle
    foreach {corner scale} [list slow $::env(SLOW_CAP_SCALE) fast $::env(FAST_CAP_SCALE)] {
        set count [regsub -all -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
        if {$count != 1} {
            error "eco: $typical has $count lines '*C_UNIT 1 PF', expected one"
        }
        set file $::env(STAGE_DIR)/eco_$corner.spef
        set handle [open $file w]
        puts -nonewline $handle $scaled
        close $handle
        read_spef -corner $corner $file
    }
    puts [format "eco: setup WNS %.3f ns, hold WNS %.3f ns on the sign-off corners' wires" [worst_slack max] [worst_slack min]]
}
puts [format "eco: setup WNS %.3f ns, hold WNS %.3f ns before the round" [worst_slack max] [worst_slack min]]

# REPAIRS
# Slew and load keep the margins of the earlier stages, since sign-off's extraction reads wires
# heavier than this one; setup and hold are mended where they miss.
set block [ord::get_db_block]
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before $inst [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
# The incremental session takes the global routes for parasitics; the repairs need the extracted ones.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# MEMORY CLOCK LEAD
# Routed wires lengthen the register tree more than the memories' branch of strong buffers (mean
# lead 0.690 ns at the tree, 0.706 to 0.841 ns routed at 9f700da), so the branch gets its lead
# stages again on the extracted wires, before hold is mended.
source flow/sram_clock.tcl
set new_stages [add_capture_delays {extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)}]
lappend new_stages {*}[add_lead_stages {extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)}]
if {[llength $new_stages] > 0} {
    set_dont_touch $new_stages
}
puts "eco: [llength $new_stages] lead and capture delay stages added on the memories' clocks"

corner_parasitics
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
if {$::env(ECO_SETUP_MARGIN) eq ""} {
    if {[worst_slack max] < 0} {
        repair_timing -setup
    }
} elseif {[worst_slack max] < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}
# Hold is mended over the scenes of both modes.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
join_orf_group

# LEGALIZATION
# Neighbours may step aside for the new cells: with every standing cell locked, a new buffer in
# the crowded rows beside the memories was pushed 1.4 mm away from the pin that it serves.
detailed_placement
set changed {}
foreach inst [$block getInsts] {
    if {![dict exists $before $inst] || [dict get $before $inst] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        lappend changed $inst
    }
}

# ROUTING
# Nets whose pins changed or moved lose their wires and are routed again.
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets $net 1
        }
    }
}
foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $changed] new, resized or moved cells, [dict size $nets] nets routed again"
global_route -end_incremental
if {[llength $changed] > 0} {
    detailed_route -output_drc $::env(STAGE_DIR)/eco_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER)
}

# FILL AND CHECKS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
drt::check_drc -output_file $::env(STAGE_DIR)/eco_check_drc.rpt
check_antennas -report_file $::env(STAGE_DIR)/eco_antennas.rpt
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
corner_parasitics

stage_reports eco
set outside [report_leads $::env(STAGE_DIR)/eco_sram_lead.rpt]
if {[llength $outside] > 0} {
    error [format "memory clock lead outside %s to %s ns at %s" $::env(SRAM_LEAD_MIN) $::env(SRAM_LEAD_MAX) [join $outside ", "]]
}
write_db $::env(STAGE_DB)
