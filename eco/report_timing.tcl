# ------------------------------------------------------------------------------
# report_timing.tcl
# Slack of a routed level at one corner with its parasitics
# ------------------------------------------------------------------------------

# Run with DESIGN, OUT_DIR (the level's folder), HARD_BLOCKS, BLOCK_DIR,
# REPORT_CORNER (slow or fast) and REPORT_SDC

source flow/openroad.tcl

set corner $::env(REPORT_CORNER)

# Slack as sign-off reads the constraints, without the flow's hold margin
set port_hold_extra {}
set ::clock_tree_built 1
load_stage final $corner $::env(REPORT_SDC) $out_dir/final.spef

# ------------------------------------------------------------------------------
# Whole level
# ------------------------------------------------------------------------------

set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold  [expr {1e12 * [sta::worst_slack_cmd min]}]
set setup_tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set hold_tns  [expr {1e12 * [sta::total_negative_slack_cmd min]}]
puts [format "%s %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" \
    $design $corner $setup $setup_tns $hold $hold_tns]

# ------------------------------------------------------------------------------
# Paths through the change
# ------------------------------------------------------------------------------

# Every endpoint that the new nets reach, then the worst path in full
set changed [get_nets -quiet respin_*]
if {[llength $changed]} {
    foreach delay {max min} {
        report_checks -path_delay $delay -through $changed -group_path_count 20 -endpoint_path_count 1 -format end
        report_checks -path_delay $delay -through $changed -format full_clock_expanded -fields {slew cap fanout}
    }
}
