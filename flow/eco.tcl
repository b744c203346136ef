read_db $::env(PREVIOUS_DB)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_dont_use $::env(DONT_USE_CELLS)
source flow/route_setup.tcl
source flow/orf_group.tcl
source flow/stage_reports.tcl

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(RCX_RULES)
set setup [worst_slack max]
set hold [worst_slack min]
puts [format "eco: setup WNS %.3f ns, hold WNS %.3f ns before the round" $setup $hold]

if {$setup < 0 || $hold < 0} {
    # PLACEMENT EDITS
    # Cells that stand keep their sites; only new and resized cells are legalized.
    set block [ord::get_db_block]
    remove_fillers
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters $inst [[$inst getMaster] getName]
    }
    global_route -start_incremental
    if {$setup < 0} {
        repair_timing -setup
    }
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    join_orf_group

    set changed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $masters $inst] && [dict get $masters $inst] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }

    # ROUTING EDITS
    # Nets whose pins changed lose their wires and are routed again.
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
    puts "eco: [llength $changed] new or resized cells, [dict size $nets] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $::env(STAGE_DIR)/eco_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER)

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    drt::check_drc -output_file $::env(STAGE_DIR)/eco_check_drc.rpt
    extract_parasitics -ext_model_file $::env(RCX_RULES)
}

stage_reports eco
write_db $::env(STAGE_DB)
