# ------------------------------------------------------------------------------
# eco_hold_route.tcl
# Routing of the top after its last hold buffers
# ------------------------------------------------------------------------------

source flow/openroad.tcl

if {![file exists $out_dir/eco_hold_placed.odb]} {
    puts "no hold buffers to route"
    exit 0
}
set ::clock_tree_built 1
load_stage eco_hold_placed slow constraints/$design/func.sdc
set block [ord::get_db_block]

set top_layer [dict get {tps_slice M5 tps_top M7} $design]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# An incremental route of one new buffer on the loaded top found 525 M1 and
# M2 spacing markers over the die and did not reduce them. Every signal
# wire is laid again instead, on the global routes that the database keeps.
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "wires of $destroyed nets destroyed"

file delete -force $out_dir/eco_hold_drc.rpt
detailed_route -output_drc $out_dir/eco_hold_drc.rpt -drc_report_iter_step 5 -verbose 1

set markers 0
if {[file exists $out_dir/eco_hold_drc.rpt]} {
    set markers [llength [regexp -all -inline {violation type} [exec cat $out_dir/eco_hold_drc.rpt]]]
}
puts "detailed routing violations: $markers"
if {$markers > 0} {
    error "detailed routing after the hold buffers left $markers markers"
}
if {![design_is_routed]} {
    error "nets left unrouted after the hold buffers"
}

global_connect
check_supplies
save_stage eco
file delete $out_dir/eco_hold_placed.odb
