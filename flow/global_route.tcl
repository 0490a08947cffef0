# ------------------------------------------------------------------------------
# global_route.tcl
# Global routing and repair on routed parasitics
# ------------------------------------------------------------------------------

source flow/openroad.tcl
source flow/stage_report.tcl

set ::clock_tree_built 1
load_stage cts {slow fast} constraints/$design/func.sdc placement
set block [ord::get_db_block]

release_scan_enable

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# Partitions route to M5 and the top to M7; clocks stay on the two upper
# layers of each, which have the least resistance
set top_layer [dict get {tps_slice M5 tps_top M7} $design]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# M2 loses tracks to the cell pins and rails, M3 to the pin access vias.
# Heavier reductions (0.45, 0.30, 0.20) left 1,396 overflows on M4 and M2
# in the slice, where the east macros' pin nets turn west; these left six.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-$top_layer 0.10

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

pin_access
global_route \
    -congestion_iterations 50 \
    -congestion_report_file $out_dir/congestion.rpt \
    -verbose

# ------------------------------------------------------------------------------
# Repair on routed parasitics
# ------------------------------------------------------------------------------

# repair_design on global-route parasitics stopped with GRT-0183 on the
# first new buffer (see upsize_violator_drivers); it runs on placement
# parasitics here, and the routed misses are sized below. New cells must
# come inside the incremental route: buffers added before it crashed the
# legaliser's callback into the router (addDirtyNet) in a top trial.
global_route -start_incremental
estimate_parasitics -placement
set slew_margin [dict get {tps_slice 10 tps_top 25} $design]
set wire_options [dict get {tps_slice {} tps_top {-max_wire_length 100}} $design]
repair_design -slew_margin $slew_margin -cap_margin 10 {*}$wire_options
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -max_passes 50
# Hold was repaired at the tree stage with 15 ps of margin and is not
# repaired here: on routed parasitics each hold buffer reroutes the congested
# nets around it (285 endpoints had not finished in 20 minutes), and on
# placement parasitics the next incremental route crashed. The routed
# figures are reported below; remaining misses are mended on the routed
# database with extracted parasitics.

# In run S1 two long scan links to spare flops left this stage at 430 ps of
# slew. Drivers of the misses on routed parasitics are sized up, a few
# rounds, inside the incremental route.
global_route -start_incremental
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -global_routing
    set resized [upsize_violator_drivers]
    puts "slew round $round: $resized drivers sized up"
    if {$resized == 0} break
}
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_final.rpt
check_placement

global_connect
check_macros
check_supplies
check_constrained

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
stage_report global_route

save_stage global_route
