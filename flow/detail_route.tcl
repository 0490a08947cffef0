# ------------------------------------------------------------------------------
# detail_route.tcl
# Detailed routing
# ------------------------------------------------------------------------------

source flow/openroad.tcl

set ::clock_tree_built 1
load_stage global_route slow constraints/$design/func.sdc
set block [ord::get_db_block]

set top_layer [dict get {tps_slice M5 tps_top M7} $design]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

detailed_route \
    -output_drc $out_dir/route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

# Kept for a look at what failed, since detailed routing is the longest step
write_db $out_dir/route.unchecked.odb

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set violations 0
if {[file exists $out_dir/route_drc.rpt]} {
    set violations [llength [regexp -all -inline {violation type} [exec cat $out_dir/route_drc.rpt]]]
}
puts "detailed routing violations: $violations"
if {![design_is_routed]} {
    error "nets left unrouted"
}

save_stage route
file delete $out_dir/route.unchecked.odb
