# ------------------------------------------------------------------------------
# setup_swap.tcl
# Last setup misses of the routed top, mended by SLVT swaps
# ------------------------------------------------------------------------------

source flow/openroad.tcl

set ::clock_tree_built 1
load_stage final {slow fast} constraints/$design/func.sdc $out_dir/final.spef
release_scan_enable

# The full route after the change stage moved setup by -5.9 to -9.7 ps on
# run S7's tops. A combinational cell on a path under the margin becomes
# its SLVT twin, which shares its layout, so nothing is routed again. The
# paths and the hold slack at each cell's output are read once, before any
# swap: on S7's first top the session's own update after six swaps read
# -693 ps at SS, where a new session on the saved database read +0.6 ps.
# The swap stage that follows reads the result afresh. At a margin of 3 ps
# run S7's top ended at +0.17 ps, and its respin, whose new wires pass
# beside that path, lost 0.35 ps and missed: the base keeps 6 ps where
# swaps can give it.
set setup_margin 6.0
set hold_guard   8.0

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

puts [format "before   setup slow %7.1f ps  hold fast %7.1f ps" \
    [expr {1e12 * [sta::worst_slack_scene slow max]}] [expr {1e12 * [sta::worst_slack_scene fast min]}]]

# Candidates first, by name: a slack query between the paths' reads
# rebuilds the search under them
set names {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_margin] {
    foreach pin [[$path_end path] pins] {
        set name [get_full_name $pin]
        set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
        if {$inst_name ne "" && $inst_name ni $names} { lappend names $inst_name }
    }
}
set swaps {}
foreach inst_name $names {
    set cell [get_cells $inst_name]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [drives_clock $inst]} continue
    set master [get_property $cell ref_name]
    if {[regexp {^(SDF|DFF|DLL|DHL|ICG)} $master]} continue
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} continue
    if {[get_lib_cells -quiet */${stem}SL] eq ""} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $inst_name/[[$iterm getMTerm] getName] }
    }
    if {$output eq "" || [slack_ps [get_pins $output] slack_min] < $hold_guard} continue
    dict set swaps $inst_name ${stem}SL
}

# Then the swaps
dict for {inst_name master} $swaps {
    replace_cell [get_cells $inst_name] $master
    puts "swapped $inst_name to $master"
}
puts "cells swapped to SLVT: [dict size $swaps]"

if {[dict size $swaps]} {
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
