# ------------------------------------------------------------------------------
# global_place.tcl
# Timing-driven global placement, spares and scan stitching
# ------------------------------------------------------------------------------

source flow/openroad.tcl

load_stage floorplan slow constraints/$design/func.sdc
set block [ord::get_db_block]

check_macros
check_supplies 0
check_constrained

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Channels between neighbouring macros are kept free of logic while it is
# spread. Logic that the placer left in a channel pulled its macro
# neighbour's pin nets across the macro, where M2 to M4 are blocked, and
# global routing overflowed there. The blockages go again before repair, so
# hold buffers and repeaters can still stand beside the pins.
set channel_blockages {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
foreach box $macro_boxes {
    set west [[$block getCoreArea] xMin]
    foreach other $macro_boxes {
        if {[$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} continue
        if {[$other xMax] <= [$box xMin] && [$other xMax] > $west} { set west [$other xMax] }
    }
    if {[$box xMin] - $west > 0 && [$box xMin] - $west <= 12000} {
        lappend channel_blockages [odb::dbBlockage_create $block $west [$box yMin] [$box xMin] [$box yMax]]
    }
}
puts "channel blockages during global placement: [llength $channel_blockages]"

# Hard blocks keep their place; one site of padding leaves room for repair
set density [expr {$::env(PLACE_DENSITY)}]
global_placement \
    -timing_driven \
    -routability_driven \
    -density   $density \
    -pad_left  1 \
    -pad_right 1

foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}

# ------------------------------------------------------------------------------
# Spare cells and scan chains
# ------------------------------------------------------------------------------

# Spares go in before stitching, so their flops join the chains
source flow/spares.tcl
insert_spares

source flow/scan_chains.tcl
stitch_scan_chains

# ------------------------------------------------------------------------------
# Checks and report
# ------------------------------------------------------------------------------

# Buffers from the timing-driven passes join the supplies
global_connect
check_macros
check_supplies 0
check_constrained
estimate_parasitics -placement

set report $out_dir/global_place.rpt
file delete $report
report_design_area > $report
report_tns >> $report
report_wns >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew capacitance fanout} >> $report
puts [exec cat $report]

save_stage global_place
