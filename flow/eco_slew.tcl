# ------------------------------------------------------------------------------
# eco_slew.tcl
# Slice slew and capacitance repair after a whole change route
# ------------------------------------------------------------------------------

source flow/openroad.tcl
source flow/eco_split.tcl

set ::clock_tree_built 1
source flow/eco_access.tcl
# A session after a route of this repair that stopped on a pin without an
# access point (DRT-1231) starts from the repaired placement; the Makefile
# calls this script up to three times
set access_file $out_dir/eco_slew_access.txt
set retry [file exists $out_dir/eco_slew_placed.odb]
if {!$retry && [info exists ::env(ECO_RETRY_ONLY)]} {
    puts "slew repair routed in an earlier session"
    exit
}
load_stage [expr {$retry ? "eco_slew_placed" : "eco"}] {slow fast} constraints/$design/func.sdc $out_dir/eco.spef
set block [ord::get_db_block]
release_scan_enable

set top_layer [dict get {tps_slice M5 tps_top M7} $design]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use $dont_use_cells

# The change stage repairs slew on the wires of the route stage. When its
# route fails, eco_route.tcl lays every wire again, which left run S12's
# slice 21 pins over the slew limit; a slice routed incrementally has none.
if {!$retry} {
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
    puts "nets split: [split_wide_nets $slew_report]"
    puts "drivers sized up: [upsize_violator_drivers]"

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
}

# ------------------------------------------------------------------------------
# Incremental detailed routing
# ------------------------------------------------------------------------------

lassign [eco_detailed_route $out_dir/eco_slew_drc.rpt] outcome detail
set attempts [expr {[eco_attempts $access_file] + 1}]
puts "detailed routing of the repair, session $attempts: $outcome $detail"
if {$outcome eq "access" && $attempts < 3} {
    free_access_nets $detail
    eco_note_attempt $access_file "eco_slew: $detail"
    global_connect
    save_stage eco_slew_placed
    exit
}
if {$outcome ne "routed"} {
    error "detailed routing of the slew repair: $outcome $detail"
}

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators

global_connect
check_supplies
save_stage eco
file delete -force $out_dir/eco_slew_placed.odb $access_file
