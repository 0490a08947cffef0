# ------------------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed database with extracted parasitics
# ------------------------------------------------------------------------------

source flow/openroad.tcl
source flow/eco_split.tcl

set ::clock_tree_built 1
# Parasitics extracted from the routed database in a session of their own
load_stage route {slow fast} constraints/$design/func.sdc $out_dir/route.spef
set block [ord::get_db_block]
release_scan_enable

set top_layer [dict get {tps_slice M5 tps_top M7} $design]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# ------------------------------------------------------------------------------
# Extracted slack
# ------------------------------------------------------------------------------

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

proc swap_to_slvt {margin} {
    set swapped 0
    set seen {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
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

# The top routes every net again after this stage, which moved setup by
# -5.9 ps on run S7 (+3.8 ps here, -2.1 ps at sign-off), so it swaps up to
# a margin
set setup_margin [dict get {tps_slice 0 tps_top 8} $design]
for {set round 1} {$round <= 12 && $setup < $setup_margin} {incr round} {
    set swapped [swap_to_slvt $setup_margin]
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
# than the block alone, so the routed block keeps a small margin. The top
# kept 12 ps after run S2 lost 9 ps on its input ports between this stage
# and sign-off; that loss was the port budgets' reference register, chosen
# here on ideal wires (see load_stage), and with it gone the top keeps a
# margin for the reroute after repair and sign-off's own extraction.
#
# On run S7a this stage repaired the top at a margin of 6 ps and inserted 3
# hold buffers for 133 endpoints, and after the full route sign-off read
# -2.5 ps at the rate-update inputs. The top now repairs every path to
# 14 ps, and the paths from its input ports to 14 ps over the flow's lower
# minimum port delays (port_hold_margin: 8 ps for clk_core, 16 ps for
# clk_csr).
set hold_margin [dict get {tps_slice 5 tps_top 14} $design]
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
        # Sizing, and a split of nets too wide for their driver. Buffering by
        # repair_design stopped the incremental route (GRT-0183).
        puts "nets split: [split_wide_nets $slew_report]"
        puts "drivers sized up: [upsize_violator_drivers]"
    }
    if {$hold < $hold_margin} {
        repair_hold -hold_margin $hold_margin -setup_margin 0 -skip_gate_cloning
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
# that the first run left, on the routed wires, for a bounded number of
# iterations. In runs S3 and S4 the top's change (209 hold buffers in S4)
# did not converge that way: one pin without an access point (DRT-1231) on
# an untouched net, then 583 to 1,828 markers of M1 and M2 spacing over an
# hour. If the incremental run stops or leaves markers, the level is routed
# again whole by flow/eco_route.tcl in a session of its own. A full route in
# this session stopped at 110 markers on run S12's slice, clock nets against
# the rails on M1 and M2 after 21 passes, where the route stage had reached
# 0; the top had met the same in S3 and S4.
# A slice whose incremental route stops on a pin without an access point
# (DRT-1231) destroys the wires of that cell's nets and routes again
# incrementally in flow/eco_route.tcl (flow/eco_access.tcl).
source flow/eco_access.tcl
file delete -force $out_dir/eco_access.txt
lassign [eco_detailed_route $out_dir/eco_drc.rpt] outcome detail
puts "incremental detailed routing: $outcome $detail"
if {$outcome eq "access"} {
    free_access_nets $detail
    eco_note_attempt $out_dir/eco_access.txt "eco: $detail"
}
if {$outcome ne "routed"} {
    puts "detailed routing left to flow/eco_route.tcl"
    global_connect
    save_stage eco_placed
    exit
}
if {![design_is_routed]} {
    error "nets left unrouted after the engineering change"
}

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators

global_connect
check_supplies
save_stage eco
