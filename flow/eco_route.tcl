# ------------------------------------------------------------------------------
# eco_route.tcl
# The top's routing after its change stage
# ------------------------------------------------------------------------------

source flow/openroad.tcl

# A slice whose change routed incrementally has nothing left here
if {![file exists $out_dir/eco_placed.odb]} {
    puts "change routed in its own stage"
    exit
}

set ::clock_tree_built 1
load_stage eco_placed slow constraints/$design/func.sdc
set block [ord::get_db_block]

set top_layer [dict get {tps_slice M5 tps_top M7} $design]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-$top_layer 0.10

# ------------------------------------------------------------------------------
# A slice's incremental route again, after a stop on a pin without access
# ------------------------------------------------------------------------------

# Each session that stops on DRT-1231 adds a line to eco_access.txt and
# leaves eco_placed.odb for the next one (the Makefile calls this script up
# to three times). After three stops, or any other outcome but a clean
# route, the level is routed whole below, in a session of its own.
source flow/eco_access.tcl
set access_file $out_dir/eco_access.txt
set attempts [eco_attempts $access_file]
if {[file exists $access_file] && $attempts < 3} {
    lassign [eco_detailed_route $out_dir/eco_drc.rpt] outcome detail
    puts "incremental detailed routing, session [expr {$attempts + 1}]: $outcome $detail"
    if {$outcome eq "routed"} {
        global_connect
        check_supplies
        save_stage eco
        file delete $out_dir/eco_placed.odb
        exit
    }
    if {$outcome eq "access"} {
        free_access_nets $detail
        eco_note_attempt $access_file "eco_route: $detail"
    } else {
        # Three lines send the next session to the whole route
        for {set line $attempts} {$line < 3} {incr line} {
            eco_note_attempt $access_file "eco_route: $outcome $detail"
        }
    }
    global_connect
    save_stage eco_placed
    exit
}

# ------------------------------------------------------------------------------
# Every signal net routed again
# ------------------------------------------------------------------------------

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

pin_access
global_route -congestion_iterations 50 -congestion_report_file $out_dir/congestion_eco.rpt -verbose

file delete -force $out_dir/eco_drc.rpt
detailed_route -output_drc $out_dir/eco_drc.rpt -drc_report_iter_step 5 -verbose 1

set markers 0
if {[file exists $out_dir/eco_drc.rpt]} {
    set markers [llength [regexp -all -inline {violation type} [exec cat $out_dir/eco_drc.rpt]]]
}
puts "detailed routing violations: $markers"
if {$markers > 0} {
    error "detailed routing after the change left $markers markers"
}
if {![design_is_routed]} {
    error "nets left unrouted after the change"
}

global_connect
check_supplies
save_stage eco
file delete $out_dir/eco_placed.odb
file delete -force $access_file
