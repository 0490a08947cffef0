# ------------------------------------------------------------------------------
# eco_slew.tcl
# Slice slew and capacitance repair after a whole change route
# ------------------------------------------------------------------------------

source flow/openroad.tcl

set ::clock_tree_built 1
load_stage eco {slow fast} constraints/$design/func.sdc $out_dir/eco.spef
set block [ord::get_db_block]
release_scan_enable

set top_layer [dict get {tps_slice M5 tps_top M7} $design]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use $dont_use_cells

# The change stage repairs slew on the wires of the route stage. When its
# route fails, eco_route.tcl lays every wire again, which left run S12's
# slice 21 pins over the slew limit; a slice routed incrementally has none.
tee -variable slew_report -quiet {report_check_types -max_slew -max_capacitance -violators}
set misses [regexp -all {VIOLATED} $slew_report]
puts "slew and capacitance misses after the change's route: $misses"
if {$misses == 0} {
    exit
}

proc cell_stem {master_name} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} stem
    return $stem
}

array set existing {}
foreach inst [$block getInsts] {
    set existing([$inst getName]) [cell_stem [[$inst getMaster] getName]]
}

global_route -start_incremental
puts "drivers sized up or buffered: [upsize_violator_drivers]"

set changed {}
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists existing($name)] &&
        $existing($name) eq [cell_stem [[$inst getMaster] getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { lappend unchanged $inst }
    } else {
        lappend changed $inst
    }
}
foreach inst $unchanged { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $unchanged { $inst setPlacementStatus PLACED }
check_placement

foreach inst $changed {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
puts "cells added or resized: [llength $changed]"
global_route -end_incremental
global_connect

# ------------------------------------------------------------------------------
# Incremental detailed routing
# ------------------------------------------------------------------------------

file delete -force $out_dir/eco_slew_drc.rpt
detailed_route -output_drc $out_dir/eco_slew_drc.rpt -droute_end_iter 20 -verbose 1
set markers 0
if {[file exists $out_dir/eco_slew_drc.rpt]} {
    set markers [llength [regexp -all -inline {violation type} [exec cat $out_dir/eco_slew_drc.rpt]]]
}
puts "detailed routing of the repair: $markers markers"
if {$markers > 0} {
    error "detailed routing of the slew repair left $markers markers"
}
if {![design_is_routed]} {
    error "nets left unrouted after the slew repair"
}

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators

global_connect
check_supplies
save_stage eco
