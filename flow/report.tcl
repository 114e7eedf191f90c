# Timing summary of a layout stage in each mode and corner, written to LAYOUT_DIR/STAGE_timing.rpt

proc report_stage_timing {stage} {
    set path $::layout_dir/${stage}_timing.rpt
    set report [open $path w]
    puts $report "$stage timing, ps"
    puts $report [format "%-10s %12s %14s %12s %14s" scene "setup slack" "setup TNS" "hold slack" "hold TNS"]
    foreach scene [sta::scenes] {
        puts $report [format "%-10s %12s %14s %12s %14s" [$scene name] \
            [sta::format_time [sta::worst_slack_scene $scene max] 1] \
            [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
            [sta::format_time [sta::worst_slack_scene $scene min] 1] \
            [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]]
    }
    close $report
    puts [exec cat $path]

    foreach scene [sta::scenes] {
        report_checks -scenes [$scene name] -path_delay max -group_path_count 5 -format end >> $path
        report_checks -scenes [$scene name] -path_delay min -group_path_count 5 -format end >> $path
    }
    report_checks -path_delay max -fields {slew cap fanout} >> $path
    report_checks -path_delay min >> $path
    report_check_types -max_slew -max_capacitance -max_fanout >> $path
}
