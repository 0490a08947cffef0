# ------------------------------------------------------------------------------
# place.tcl
# Electrical repair, legal placement and placed timing
# ------------------------------------------------------------------------------

source flow/openroad.tcl

load_stage global_place {slow fast} constraints/$design/func.sdc
set block [ord::get_db_block]
release_scan_enable

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# One tie cell per load, beside it
repair_tie_fanout -separation 1 $tie_lo_cell/L
repair_tie_fanout -separation 1 $tie_hi_cell/H

# Repair passes over a net held by case analysis. At the top the test mode
# reaches 92 clock gates and the eight partitions across the die, and left
# alone it read 4.4 ns of slew in a trial, so its case analysis is lifted
# while ports are buffered and the tree is built. The partitions' reserved
# read-data and status outputs are constant too, and one of them read 564
# ps at its boundary register in run S3.
set constant_pins {}
if {$design eq "tps_top"} {
    set constant_pins [get_pins u_slice*/cfg_status_rsvd]
    for {set bit 20} {$bit < 32} {incr bit} {
        set constant_pins [concat $constant_pins [get_pins "u_slice*/cfg_rdata\[$bit\]"]]
    }
    unset_case_analysis [get_ports scan_mode]
    unset_case_analysis $constant_pins
}

# A buffer at every switching port, so that the outside sees one known
# load and the logic one known driver
buffer_ports -inputs -outputs

# The top's long nets, the test mode's among them, lose more slew to routing
# than placement estimates show: in run S2 its tree read 377 ps on routed
# parasitics after a 10% margin here
set slew_margin [dict get {tps_slice 10 tps_top 25} $design]
# Run S4 left 13 pass-through inputs at 324 to 439 ps of slew after
# routing: a BUFx12f at the west pins drove one buffer 133 to 167 um away,
# which placement parasitics read as within the margin. The top's nets are
# cut at 100 um (the resizer's own optimum for the buffer is 151 um; a cut
# at 80 um put 3,449 buffers on 3,095 nets in a trial).
set wire_options [dict get {tps_slice {} tps_top {-max_wire_length 100}} $design]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin 10 {*}$wire_options

if {$design eq "tps_top"} {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 $constant_pins
}

# Setup repair at placement: sizing, buffering and Vt swaps on the paths that
# the RTL leaves long, with a margin for what legalisation and the tree take
repair_timing -setup -setup_margin 30 -max_passes 50

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

detailed_placement
check_placement
optimize_mirroring
check_placement

global_connect
check_macros
check_supplies
check_constrained

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set report $out_dir/place.rpt
set channel [open $report w]

set core [$block getCoreArea]
set core_area [expr {[$core dx] / 1000.0 * [$core dy] / 1000.0}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
puts $channel [format "%-24s %10d" cells $cells]
puts $channel [format "%-24s %10.1f" cell_area_um2 $cell_area]
puts $channel [format "%-24s %10.1f" macro_area_um2 $macro_area]
puts $channel [format "%-24s %10.1f" core_area_um2 $core_area]
puts $channel [format "%-24s %10.1f" utilization_pct [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Slack of the slow corner for setup and of the fast one for hold, in ps
puts $channel [format "%-24s %10.1f" setup_wns_slow_ps [expr {1e12 * [sta::worst_slack_scene slow max]}]]
puts $channel [format "%-24s %10.1f" setup_tns_slow_ps [expr {1e12 * [sta::total_negative_slack_scene_cmd slow max]}]]
puts $channel [format "%-24s %10.1f" hold_wns_fast_ps  [expr {1e12 * [sta::worst_slack_scene fast min]}]]
puts $channel [format "%-24s %10.1f" hold_tns_fast_ps  [expr {1e12 * [sta::total_negative_slack_scene_cmd fast min]}]]
close $channel

report_checks -scenes slow -path_delay max -group_path_count 10 -format end >> $report
report_checks -scenes slow -path_delay max -fields {slew capacitance fanout} >> $report
report_checks -scenes fast -path_delay min -format end -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report]

save_stage place
