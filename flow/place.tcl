read_db $::env(PREVIOUS_DB)
source flow/libraries.tcl
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
set_routing_layers -signal $::env(SIGNAL_LAYERS)
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design

# REGISTER FILE GROUP
# Buffers that repair put on register-file nets join its region before legalization, or the
# exclusive region would push them out, away from the storage they serve.
set block [ord::get_db_block]
set group [$block findGroup u_orf]
set joined 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    set inside 1
    set touches 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} continue
            if {[$peer getGroup] eq $group} {
                incr touches
            } else {
                set inside 0
            }
        }
    }
    if {$inside && $touches} {
        $group addInst $inst
        incr joined
    }
}
puts "register file: $joined repair cells joined its region"

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose

# TIMING
# Slow corner, functional mode, ideal clocks
estimate_parasitics -placement
set reports $::env(STAGE_DIR)
report_worst_slack -max -digits 3 > $reports/place_wns.rpt
report_tns -digits 3 >> $reports/place_wns.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/place_paths.rpt

# Worst endpoint of each unit, named by the first level of its instances; the lanes form one unit
set units {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[string first . $name] < 0} continue
    set unit [lindex [split $name .] 0]
    if {[regsub {\[\d+\]$} $unit {} base]} {
        dict set units "$base\[*\]" "$base*"
    } else {
        dict set units $unit "$unit.*"
    }
}
set file [open $reports/place_units.rpt w]
puts $file [format "%-12s %9s  %s" unit "slack ns" "startpoint -> endpoint"]
foreach unit [lsort [dict keys $units]] {
    set worst ""
    foreach path [find_timing_paths -path_delay max -to [get_cells [dict get $units $unit]] -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} continue
    puts $file [format "%-12s %9.3f  %s -> %s" $unit [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
close $file

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
