# ------------------------------------------------------------------------------
# eco_hold.tcl
# Last hold misses of the routed top, mended by buffers
# ------------------------------------------------------------------------------

source flow/openroad.tcl

set ::clock_tree_built 1
file delete -force $out_dir/eco_hold_placed.odb
load_stage eco {slow fast} constraints/$design/func.sdc $out_dir/eco.spef
set block [ord::get_db_block]
release_scan_enable

set top_layer [dict get {tps_slice M5 tps_top M7} $design]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# The change stage repairs hold on the first route's wires, and its own full
# route then lays every wire again. In the first build with hold buffers
# from the kit, the wire from db_data[5] came out 20 ps shorter, and the
# path 46 ps faster, than on the first route, and missed hold by 7 ps at
# sign-off. The level is read here on its final wires, and a path below
# the margin gets a buffer on them. flow/eco_hold_route.tcl then routes the
# level again in a session of its own, on the global routes of the change
# stage's route, so the other wires and their slack stay close to these.
set hold_margin 4.0

proc hold_line {label} {
    set hold [expr {1e12 * min([sta::worst_slack_scene fast min], [sta::worst_slack_scene slow min])}]
    set setup [expr {1e12 * [sta::worst_slack_scene slow max]}]
    puts [format "%-8s hold %7.1f ps  setup slow %7.1f ps" $label $hold $setup]
    return $hold
}
set hold [hold_line before]
if {$hold >= $hold_margin} {
    puts "no hold buffer needed"
    exit 0
}

# ------------------------------------------------------------------------------
# Buffers on the routed database
# ------------------------------------------------------------------------------

set existing {}
foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }

global_route -start_incremental
repair_hold -hold_margin $hold_margin -setup_margin 0 -skip_gate_cloning

set added {}
set unchanged {}
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { lappend unchanged $inst }
    } else {
        lappend added $inst
    }
}
foreach inst $unchanged { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $unchanged { $inst setPlacementStatus PLACED }
check_placement

foreach inst $added {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
puts "hold buffers added: [llength $added]"
global_route -end_incremental
save_stage eco_hold_placed
