# ------------------------------------------------------------------------------
# stage_report.tcl
# Area and slack report of a stage after placement
# ------------------------------------------------------------------------------

proc stage_report {stage} {
    global out_dir
    set block [ord::get_db_block]
    set report $out_dir/$stage.rpt
    set channel [open $report w]

    # Areas; fill, decap and taps are physical only and not counted as cells
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] / 1000.0 * [$core dy] / 1000.0}]
    set cell_area 0.0
    set physical_area 0.0
    set macro_area 0.0
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
        set name [$master getName]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
            set physical_area [expr {$physical_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
            if {[string match *_SL $name]} { incr slvt }
        }
    }
    puts $channel [format "%-24s %10d" cells $cells]
    puts $channel [format "%-24s %10.1f" slvt_cells_pct [expr {100.0 * $slvt / max($cells, 1)}]]
    puts $channel [format "%-24s %10.1f" cell_area_um2 $cell_area]
    puts $channel [format "%-24s %10.1f" macro_area_um2 $macro_area]
    puts $channel [format "%-24s %10.1f" core_area_um2 $core_area]
    puts $channel [format "%-24s %10.1f" utilization_pct [expr {100 * ($cell_area + $macro_area) / $core_area}]]

    # Slack in ps: setup at the slow corner, hold at both
    foreach {name scene kind} {
        setup_wns_slow_ps slow max
        hold_wns_fast_ps  fast min
        hold_wns_slow_ps  slow min
    } {
        puts $channel [format "%-24s %10.1f" $name [expr {1e12 * [sta::worst_slack_scene $scene $kind]}]]
    }
    puts $channel [format "%-24s %10.1f" setup_tns_slow_ps [expr {1e12 * [sta::total_negative_slack_scene_cmd slow max]}]]
    puts $channel [format "%-24s %10.1f" hold_tns_fast_ps  [expr {1e12 * [sta::total_negative_slack_scene_cmd fast min]}]]
    close $channel

    report_checks -scenes slow -path_delay max -group_path_count 10 -format end >> $report
    report_checks -scenes slow -path_delay max -fields {slew capacitance fanout} >> $report
    report_checks -scenes fast -path_delay min -group_path_count 5 -format end >> $report
    report_checks -scenes fast -path_delay min -fields {slew capacitance fanout} >> $report
    report_clock_skew -setup -scenes slow >> $report
    report_clock_skew -hold -scenes fast >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    puts [exec cat $report]
}
