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

# Parasitics extracted from the routed database in a session of their own
read_spef -corner slow $out_dir/route.spef
read_spef -corner fast $out_dir/route.spef

proc slack_line {label} {
    set setup [expr {1e12 * [sta::worst_slack_scene slow max]}]
    set hold_fast [expr {1e12 * [sta::worst_slack_scene fast min]}]
    set hold_slow [expr {1e12 * [sta::worst_slack_scene slow min]}]
    puts [format "%-8s setup %8.1f ps  hold fast %8.1f ps  hold slow %8.1f ps" $label $setup $hold_fast $hold_slow]
    return [list $setup [expr {min($hold_fast, $hold_slow)}]]
}
lassign [slack_line before] setup hold

# ------------------------------------------------------------------------------
# Setup by threshold swaps
# ------------------------------------------------------------------------------

# Cells on failing paths become their SLVT twins. The flavours share one
# layout but for the implant, so the wires and the extracted parasitics
# stay valid and nothing is routed again. Buffering on the routed database
# failed (RSZ-0074: the global routes no longer match the wires).
# A path's pins include its launch clock path. A faster clock buffer moves
# every register below it, which cost run S3 52 ps of hold in one round, so
# the tree stays as built.
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc swap_to_slvt {} {
    set swapped 0
    set seen {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
        foreach pin [[$path_end path] pins] {
            set name [get_full_name $pin]
            set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
            if {$inst_name eq "" || [dict exists $seen $inst_name]} continue
            dict set seen $inst_name 1
            set cell [get_cells $inst_name]
            if {[drives_clock [sta::sta_to_db_inst $cell]]} continue
            set master [get_property $cell ref_name]
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} continue
            if {[get_lib_cells -quiet */${stem}SL] eq ""} continue
            replace_cell $cell ${stem}SL
            incr swapped
        }
    }
    return $swapped
}

for {set round 1} {$round <= 12 && $setup < 0} {incr round} {
    set swapped [swap_to_slvt]
    lassign [slack_line "swap $round"] setup hold
    puts "round $round: $swapped cells swapped to SLVT"
    if {$swapped == 0} break
}

# ------------------------------------------------------------------------------
# Slew, capacitance and hold by buffers and sizing
# ------------------------------------------------------------------------------

# A cell's layout differs between drive strengths but not between threshold
# flavours, so only a change of stem needs its nets routed again
proc cell_stem {master_name} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} stem
    return $stem
}

# The flat timing of the hierarchy reads a few ps less hold inside a block
# than the block alone, so the routed block keeps a small margin. At the top
# the reroute after repair and sign-off's own extraction took 9 ps from the
# input ports' hold in run S2 (-3.9 ps at FF), so the top keeps more.
set hold_margin [dict get {tps_slice 5 tps_top 12} $design]
set_dont_use $dont_use_cells
tee -variable slew_report -quiet {report_check_types -max_slew -max_capacitance -violators}
set electrical_misses [regexp -all {VIOLATED} $slew_report]
puts "slew and capacitance misses on extracted parasitics: $electrical_misses"

if {$hold < $hold_margin || $electrical_misses > 0} {
    # Only new and resized cells may move; the names and masters are kept
    # to find them
    array set existing {}
    foreach inst [$block getInsts] {
        set existing([$inst getName]) [cell_stem [[$inst getMaster] getName]]
    }

    global_route -start_incremental
    if {$electrical_misses > 0} {
        # Sizing only: buffering stopped the incremental route (GRT-0183)
        puts "drivers sized up: [upsize_violator_drivers]"
    }
    if {$hold < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -skip_gate_cloning
    }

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

    # Nets on a new or resized cell lose their wires and are routed again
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
# Detailed routing
# ------------------------------------------------------------------------------

# Detailed routing runs again for the new cells and for the last markers
# that the first run left. On a routed database it can stop with DRT-1231
# (a pin without an access point) on a net that was not touched, as the
# top did in run S1 on a scan flop's enable: that net loses its wires too,
# and routing starts again, a few times at most.
set attempts 0
while 1 {
    incr attempts
    set routing_log ""
    if {![catch {tee -variable routing_log [list detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1]} message]} break
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $routing_log]
    if {![regexp {DRT-1231} $message] || ![llength $pins] || $attempts >= 4} {
        error "detailed routing of the change stopped: $message"
    }
    # The log's escaped name is the database's own
    foreach {match pin_name} $pins {
        set slash [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "DRT-1231 names an unknown pin $pin_name" }
        set pin [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts "DRT-1231 on $pin_name: wires of [$net getName] destroyed, routing again"
    }
}
if {![design_is_routed]} {
    error "nets left unrouted after the engineering change"
}

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators

global_connect
check_supplies
save_stage eco
