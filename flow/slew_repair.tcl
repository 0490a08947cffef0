# ------------------------------------------------------------------------------
# slew_repair.tcl
# Last slew misses of the routed top, mended by larger drivers
# ------------------------------------------------------------------------------

source flow/openroad.tcl

set ::clock_tree_built 1
load_stage eco {slow fast} constraints/$design/func.sdc $out_dir/eco.spef
set block [ord::get_db_block]
release_scan_enable

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells

# The hold route after the top's change stage lays every wire again. In run
# S14 that left one repeater (BUFx6f, 72 loads) driving 16 pins 0.04 to
# 7 ps over the 320 ps slew limit. Its SLVT twin took off 3 ps only, since
# the wire sets the slew, so the driver becomes the next size of its kind.
# The parasitics are those of the hold route, extracted just before.
tee -variable slew_report -quiet {report_check_types -max_slew -max_capacitance -violators}
set misses [regexp -all {VIOLATED} $slew_report]
puts "slew and capacitance misses: $misses"
if {$misses == 0} {
    exit
}

puts [format "before   setup slow %7.1f ps  hold fast %7.1f ps" \
    [expr {1e12 * [sta::worst_slack_scene slow max]}] [expr {1e12 * [sta::worst_slack_scene fast min]}]]

# Drivers of the missed pins
set drivers {}
foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {$pin eq ""} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set cell_name [get_full_name [get_cells -of_objects $driver]]
    if {$cell_name ni $drivers} { lappend drivers $cell_name }
}

# The next drive of the same cell, with its f or fraction suffix
set changed {}
global_route -start_incremental
foreach cell_name $drivers {
    set cell   [get_cells $cell_name]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*x)(\d+)(p\d+|f)?(_ASAP7_75t_(R|L|SL))$} $master -> stem drive fraction suffix]} continue
    for {set larger [expr {$drive + 1}]} {$larger <= 24} {incr larger} {
        set candidate $stem$larger$fraction$suffix
        if {[get_lib_cells -quiet */$candidate] eq ""} continue
        set barred 0
        foreach pattern $dont_use_cells {
            if {[string match $pattern $candidate]} { set barred 1 }
        }
        if {$barred} continue
        replace_cell $cell $candidate
        lappend changed [sta::sta_to_db_inst $cell]
        puts "sized $cell_name from $master to $candidate"
        break
    }
}
if {[llength $changed] == 0} {
    error "no driver of the $misses slew misses could be sized up"
}

# Only the sized cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

foreach inst $changed {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
global_route -end_incremental
global_connect

# ------------------------------------------------------------------------------
# Incremental detailed routing
# ------------------------------------------------------------------------------

file delete -force $out_dir/slew_repair_drc.rpt
detailed_route -output_drc $out_dir/slew_repair_drc.rpt -droute_end_iter 20 -verbose 1
set markers 0
if {[file exists $out_dir/slew_repair_drc.rpt]} {
    set markers [llength [regexp -all -inline {violation type} [exec cat $out_dir/slew_repair_drc.rpt]]]
}
puts "detailed routing of the repair: $markers markers"
if {$markers > 0} {
    error "detailed routing of the slew repair left $markers markers"
}
if {![design_is_routed]} {
    error "nets left unrouted after the slew repair"
}

global_connect
check_supplies
save_stage eco
