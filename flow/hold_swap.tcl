# ------------------------------------------------------------------------------
# hold_swap.tcl
# Last hold misses of the routed top, mended by threshold swaps
# ------------------------------------------------------------------------------

source flow/openroad.tcl

set ::clock_tree_built 1
load_stage final {slow fast} constraints/$design/func.sdc $out_dir/final.spef
set block [ord::get_db_block]
release_scan_enable

# The top's change stage repairs hold on the routed parasitics and then
# routes every net again, clock nets among them, which in the first full
# build left 3 endpoints at up to -2.3 ps at FF; 16 swaps mended them.
# Another buffer would need another route. A cell on such a path becomes
# its RVT twin instead: the flavours share one layout, so wires and
# parasitics stay as they are. A swap that leaves its output less than the
# setup margin at SS is undone.
set hold_margin  2.0
set setup_margin 5.0

# Pin slacks and -slack_max are in the SDC's unit, ps
proc slack_ps {pin kind} {
    set value [get_property $pin $kind]
    if {$value eq "" || $value eq "INF"} { return 1e9 }
    return $value
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc hold_line {label} {
    set hold [expr {1e12 * [sta::worst_slack_scene fast min]}]
    set setup [expr {1e12 * [sta::worst_slack_scene slow max]}]
    puts [format "%-8s hold fast %7.1f ps  setup slow %7.1f ps" $label $hold $setup]
    return $hold
}

set hold [hold_line before]
set total 0
for {set round 1} {$round <= 6 && $hold < $hold_margin} {incr round} {
    # Names first: a swap rebuilds the timing graph under the paths
    set candidates {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin] {
        foreach pin [[$path_end path] pins] {
            set name [get_full_name $pin]
            set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
            if {$inst_name ne "" && $inst_name ni $candidates} { lappend candidates $inst_name }
        }
    }
    set swapped 0
    foreach inst_name $candidates {
        set cell [get_cells $inst_name]
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock] || [drives_clock $inst]} continue
        set master [get_property $cell ref_name]
        if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem]} continue
        if {[get_lib_cells -quiet */${stem}R] eq ""} continue
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output $inst_name/[[$iterm getMTerm] getName] }
        }
        if {$output eq ""} continue
        replace_cell $cell ${stem}R
        if {[slack_ps [get_pins $output] slack_max] < $setup_margin} {
            replace_cell [get_cells $inst_name] $master
            continue
        }
        puts "swapped $inst_name $master to ${stem}R"
        incr swapped
    }
    incr total $swapped
    set hold [hold_line "round $round"]
    if {$swapped == 0} break
}
puts "cells swapped to RVT: $total"

# ------------------------------------------------------------------------------
# Final database and netlist again
# ------------------------------------------------------------------------------

if {$total > 0} {
    save_stage final
    write_def $out_dir/final.def
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical_only [$master getName] }
        }
    }
    write_verilog -remove_cells $physical_only $out_dir/final.v
}
