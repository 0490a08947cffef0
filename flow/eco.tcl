# ------------------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed database with extracted parasitics
# ------------------------------------------------------------------------------

source flow/openroad.tcl

set ::clock_tree_built 1
load_stage route {slow fast} constraints/$design/func.sdc
set block [ord::get_db_block]
release_scan_enable

set top_layer [dict get {tps_slice M5 tps_top M7} $design]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# ------------------------------------------------------------------------------
# Extracted slack
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so it runs on a copy of the wires
# that the detailed router rebuilds below when anything changes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/eco.spef
read_spef -corner slow $out_dir/eco.spef
read_spef -corner fast $out_dir/eco.spef

proc slack_line {label} {
    set setup [expr {1e12 * [sta::worst_slack_scene slow max]}]
    set hold_fast [expr {1e12 * [sta::worst_slack_scene fast min]}]
    set hold_slow [expr {1e12 * [sta::worst_slack_scene slow min]}]
    puts [format "%-8s setup %8.1f ps  hold fast %8.1f ps  hold slow %8.1f ps" $label $setup $hold_fast $hold_slow]
    return [list $setup [expr {min($hold_fast, $hold_slow)}]]
}
lassign [slack_line before] setup hold

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The flat timing of the hierarchy reads a few ps less hold inside a block
# than the block alone, so the routed block keeps a small margin
set hold_margin 5
if {$setup < 0 || $hold < $hold_margin} {
    set_dont_use $dont_use_cells

    # Only new and resized cells may move; the masters are kept to find the
    # resized ones afterwards
    array set master_before {}
    set unchanged {}
    foreach inst [$block getInsts] {
        set master_before([$inst getName]) [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED"} { lappend unchanged $inst }
    }

    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0
    if {$setup < 0} { repair_timing -setup -setup_margin 0 }

    foreach inst $unchanged { $inst setPlacementStatus LOCKED }
    detailed_placement
    foreach inst $unchanged { $inst setPlacementStatus PLACED }
    check_placement

    # Nets on a new or resized cell lose their wires and are routed again
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]} continue
        incr changed
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    puts "new or resized cells: $changed"
    global_route -end_incremental
    global_connect

    detailed_route \
        -output_drc $out_dir/eco_drc.rpt \
        -verbose 1
    if {![design_is_routed]} {
        error "nets left unrouted after the engineering change"
    }
    estimate_parasitics -global_routing
    slack_line after
} else {
    puts "no repair needed"
}

global_connect
check_supplies
save_stage eco
