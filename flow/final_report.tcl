# ------------------------------------------------------------------------------
# final_report.tcl
# Area and slack of a finished level at one corner
# ------------------------------------------------------------------------------

source flow/openroad.tcl

# One corner a session with the parasitics read ahead of the constraints, as
# sign-off reads them. The sign-off view drops the flow's lower minimum
# delays at the top's input ports; the flow-margin view keeps them and shows
# what the repair stages aimed at.
set corner $::env(REPORT_CORNER)
set view   $::env(REPORT_VIEW)
set ::clock_tree_built 1
if {$view eq "signoff"} {
    set port_hold_extra {}
} elseif {$view ne "flow_margins"} {
    error "REPORT_VIEW must be signoff or flow_margins, not $view"
}
load_stage final $corner $::env(REPORT_SDC) $out_dir/final.spef

set report $::env(REPORT_OUT)
set channel [open $report w]
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
puts $channel "# $design, [string map {_ -} $view] view, $kit_corner corner, [file tail $::env(REPORT_SDC)] read after final.spef"

# Areas. Utilization counts cells, taps, decaps and macros over the core
# area, without fill, as sign-off and the floorplan check count it.
if {$corner eq "slow"} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set cell_area 0.0
    set macro_area 0.0
    set physical_area 0.0
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[regexp {^(DECAP|TAPCELL)} [$master getName]]} {
            set physical_area [expr {$physical_area + $area}]
        } elseif {![string match FILLER* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
            if {[string match *_SL [$master getName]]} { incr slvt }
        }
    }
    set core_area [expr {[$core dx] / 1000.0 * [$core dy] / 1000.0}]
    puts $channel [format "%-24s %10d" cells $cells]
    puts $channel [format "%-24s %10.1f" slvt_cells_pct [expr {100.0 * $slvt / max($cells, 1)}]]
    puts $channel [format "%-24s %10.1f" cell_area_um2 $cell_area]
    puts $channel [format "%-24s %10.1f" tap_decap_area_um2 $physical_area]
    puts $channel [format "%-24s %10.1f" macro_area_um2 $macro_area]
    puts $channel [format "%-24s %10.1f" core_area_um2 $core_area]
    puts $channel [format "%-24s %10.1f" utilization_pct [expr {100 * ($cell_area + $physical_area + $macro_area) / $core_area}]]
}

# Slack in ps
set suffix [string tolower $kit_corner]
puts $channel [format "%-24s %10.3f" setup_wns_${suffix}_ps [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $channel [format "%-24s %10.3f" hold_wns_${suffix}_ps  [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $channel [format "%-24s %10.3f" setup_tns_${suffix}_ps [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $channel [format "%-24s %10.3f" hold_tns_${suffix}_ps  [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
close $channel

# Paths
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay min -fields {slew capacitance fanout} >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "wrote $report"
