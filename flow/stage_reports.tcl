# STAGE REPORTS
# Slack, limits and the worst paths of a stage, into STAGE_DIR/<stage>_*.rpt, and one line of
# figures per stage into STAGE_DIR/<stage>_summary.txt for the run table.
proc worst_slack {delay} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no $delay path to report"
    }
    return $worst
}

proc stage_reports {stage} {
    set reports $::env(STAGE_DIR)
    set setup [worst_slack max]
    set hold [worst_slack min]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

    set file [open $reports/${stage}_summary.txt w]
    puts $file [format "stage %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" \
        $stage $setup $setup_tns $hold $hold_tns]
    close $file

    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup.rpt
    foreach corner {slow fast} {
        report_checks -path_delay min -corner $corner -group_path_count 5 -digits 3 > $reports/${stage}_hold_$corner.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/${stage}_limits.rpt
    report_clock_skew -digits 3 > $reports/${stage}_clock.rpt
    report_clock_latency -digits 3 >> $reports/${stage}_clock.rpt
    puts [format "%s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $stage $setup $setup_tns $hold $hold_tns]
}
