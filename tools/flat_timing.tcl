# ------------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with every slice netlist
# ------------------------------------------------------------------------------

# Run from the repository root, in sta or openroad:
#   sta -no_splash -exit tools/flat_timing.tcl
# Settings by environment, defaults in brackets:
#   FLAT_OUT         output folder [build/flat]
#   FLAT_FLOW        folder of the level builds [build/flow]
#   FLAT_PARASITICS  spef: each level's final.v and final.spef [spef]
#                    placement: each level's STAGE.odb with estimate_parasitics
#                    -placement (needs openroad)
#   FLAT_STAGE       database for placement parasitics; clocks are ideal at place [place]
#   FLAT_TOP_STAGE   with spef, the top's STAGE.odb and STAGE.spef in place of its
#                    final netlist, while the top has no final one [final]
#   FLAT_SDC         folder with func.sdc and shift.sdc [constraints/tps_top]
#   FLAT_SPEF_PATHS  file of slice instance paths, one a line [u_slice0 to u_slice7]
#   FLAT_RUNS        mode:corner runs [func:slow func:fast shift:slow shift:fast]
#   FLAT_THREADS     threads of each session [2]
# Exit status 1 when a run fails to read, link or annotate every net, leaves a
# clocked endpoint untimed, or has negative slack.

set script   [file normalize [info script]]
set out_dir  [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/flat"}]
set flow_dir [expr {[info exists ::env(FLAT_FLOW)] ? $::env(FLAT_FLOW) : "build/flow"}]
set sdc_dir  [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/tps_top"}]
set parasitics [expr {[info exists ::env(FLAT_PARASITICS)] ? $::env(FLAT_PARASITICS) : "spef"}]
set stage    [expr {[info exists ::env(FLAT_STAGE)] ? $::env(FLAT_STAGE) : "place"}]
set top_stage [expr {[info exists ::env(FLAT_TOP_STAGE)] ? $::env(FLAT_TOP_STAGE) : "final"}]
set threads  [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 2}]
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
set input_dir $out_dir/inputs

if {![file exists flow/asap7.tcl]} {
    puts "flat_timing: run from the repository root"
    exit 2
}
if {$parasitics ni {spef placement}} {
    puts "flat_timing: FLAT_PARASITICS must be spef or placement, not $parasitics"
    exit 2
}

# Output of a command, warnings included, into a variable
proc capture {name body} {
    upvar 1 $name text
    sta::redirect_string_begin
    set status [catch {uplevel 1 $body} result]
    set text [sta::redirect_string_end]
    return -code $status $result
}

proc ps {seconds} {
    if {abs($seconds) > 1e20} { return INF }
    return [format %.1f [expr {$seconds * 1e12}]]
}

set role [expr {[info exists ::env(FLAT_SESSION)] ? $::env(FLAT_SESSION) : "driver"}]

# ==============================================================================
# Netlist of a level database, with estimated parasitics when placed
# ==============================================================================

if {[string match prepare:* $role]} {
    lassign [split $role :] - level stage
    source flow/asap7.tcl
    suppress_msg 1212
    define_corners slow
    foreach file [concat [liberty_files SS] $macro_libs] {
        read_liberty -corner slow $file
    }
    read_db $flow_dir/$level/$stage.odb
    if {$parasitics eq "placement"} {
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement -spef_file $input_dir/$level.spef
    }
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical_only [$master getName] }
        }
    }
    write_verilog -remove_cells $physical_only $input_dir/$level.v
    exit 0
}

# ==============================================================================
# One mode at one corner
# ==============================================================================

if {$role ne "driver"} {
    lassign [split $role :] mode corner
    set run ${mode}_$corner
    set faults {}
    set figures [dict create mode $mode corner $corner]

    proc finish {} {
        global out_dir run faults figures
        dict set figures faults $faults
        set channel [open $out_dir/$run.result w]
        puts $channel $figures
        close $channel
        exit 0
    }

    # Liberty of the cells and register files at this corner
    source flow/asap7.tcl
    suppress_msg 1212
    define_corners $corner
    set kit_corner [dict get {slow SS fast FF} $corner]
    foreach file [concat [liberty_files $kit_corner] $macro_libs] {
        read_liberty -corner $corner $file
    }

    # Netlists of both levels, linked at the top
    read_verilog $input_dir/tps_slice.v
    read_verilog $input_dir/tps_top.v
    capture messages { set linked [link_design tps_top] }
    puts $messages
    if {!$linked} { lappend faults "link_design tps_top failed" }
    foreach line [split $messages "\n"] {
        if {[regexp {not found|black box} $line]} { lappend faults "link: [string trim $line]" }
    }
    if {[llength $faults]} { finish }

    set slice_paths {}
    if {[info exists ::env(FLAT_SPEF_PATHS)]} {
        set channel [open $::env(FLAT_SPEF_PATHS)]
        foreach line [split [read $channel] "\n"] {
            set line [string trim $line]
            if {$line ne "" && ![string match #* $line]} { lappend slice_paths $line }
        }
        close $channel
    } else {
        for {set k 0} {$k < 8} {incr k} { lappend slice_paths u_slice$k }
    }
    set slice_count 0
    foreach cell [get_cells -quiet u_slice*] {
        if {[get_property $cell ref_name] eq "tps_slice"} { incr slice_count }
    }
    if {$slice_count != 8} { lappend faults "the top links $slice_count slices, not 8" }
    dict set figures slices $slice_count

    # Parasitics: the top's own nets, then each slice's under its instance
    set spef_reads [list {} $input_dir/tps_top.spef]
    foreach path $slice_paths { lappend spef_reads $path $input_dir/tps_slice.spef }
    foreach {path file} $spef_reads {
        set options [expr {$path eq "" ? {} : [list -path $path]}]
        set label "[file tail $file][expr {$path eq "" ? "" : " on $path"}]"
        capture messages { set read_status [catch {read_spef {*}$options $file} error] }
        puts $messages
        if {$read_status} { lappend faults "$label: $error" }
        foreach line [split $messages "\n"] {
            if {[regexp {Warning|Error} $line]} { lappend faults "$label: [string trim $line]" }
        }
    }

    # Constraints, with ideal clocks only before the clock tree
    set ::clock_tree_built [expr {$parasitics eq "spef" || $stage ne "place"}]

    # OpenSTA stops the clock at an integrated clock gate whose enable or test
    # enable is held constant, so every register behind a gate would go
    # untimed in shift, where scan_mode (the test enable) is set to 1. Shift
    # is timed with scan_mode left free, which times both of its values. It
    # stays a static input without a delay, as it is in the tester.
    if {$mode eq "shift"} {
        rename set_case_analysis flat_sdc_case_analysis
        proc set_case_analysis {value objects} {
            if {[llength $objects] == 1 && [get_full_name $objects] eq "scan_mode"} {
                puts "scan_mode left free in shift, not set to $value"
                return
            }
            flat_sdc_case_analysis $value $objects
        }
    }
    capture messages {
        set read_status [catch {read_sdc $sdc_dir/$mode.sdc} error]
    }
    puts $messages
    if {$read_status} { lappend faults "$mode.sdc: $error" }
    foreach line [split $messages "\n"] {
        if {[regexp {Warning|Error} $line]} { lappend faults "$mode.sdc: [string trim $line]" }
    }
    if {[llength $faults]} { finish }

    # ------------------------------------------------------------------------------
    # Annotation
    # ------------------------------------------------------------------------------

    # A driver without loads (an unused register file output) needs no parasitics
    capture annotation { report_parasitic_annotation -report_unannotated }
    set unannotated {}
    set partial {}
    set section ""
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set section unannotated
        } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
            set section partial
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            if {$section eq "unannotated"} {
                set pin [get_pins -quiet $name]
                if {[llength $pin] && [llength [get_fanout -from $pin -flat -pin_levels 1 -trace_arcs all]] == 1} continue
                lappend unannotated $name
            } elseif {$section eq "partial"} {
                lappend partial $name
            }
        }
    }
    if {![regexp {Found \d+ partially unannotated drivers} $annotation]} {
        lappend faults "parasitic annotation report not understood"
    }
    if {[llength $unannotated] + [llength $partial]} {
        lappend faults "[llength $unannotated] unannotated drivers ([lrange $unannotated 0 2]) and [llength $partial] partly annotated ([lrange $partial 0 2])"
    }
    dict set figures unannotated [llength $unannotated]
    dict set figures partly_annotated [llength $partial]

    # ------------------------------------------------------------------------------
    # Slack
    # ------------------------------------------------------------------------------

    set setup_wns [sta::worst_slack_cmd max]
    set hold_wns  [sta::worst_slack_cmd min]
    dict set figures setup_wns_ps [ps $setup_wns]
    dict set figures setup_tns_ps [ps [sta::total_negative_slack_cmd max]]
    dict set figures hold_wns_ps  [ps $hold_wns]
    dict set figures hold_tns_ps  [ps [sta::total_negative_slack_cmd min]]
    if {$setup_wns < 0} { lappend faults "setup slack [ps $setup_wns] ps" }
    if {$hold_wns < 0}  { lappend faults "hold slack [ps $hold_wns] ps" }

    # ------------------------------------------------------------------------------
    # Endpoints without a check
    # ------------------------------------------------------------------------------

    # Constant endpoints have nothing to time, clock pins have their pulse
    # width checks, unloaded outputs of a cell drive nothing and the gates'
    # test enable is fed by the static scan_mode alone. Any other endpoint
    # without a setup or hold check is untimed.
    set endpoints [sta::endpoints]
    set untimed {}
    set skipped {constant 0 clock 0 unloaded 0 static 0}
    foreach pin $endpoints {
        if {[sta::pin_sim_logic_value $pin] ne "X"} {
            dict incr skipped constant
            continue
        }
        if {[get_property $pin slack_max] ne "INF" || [get_property $pin slack_min] ne "INF"} continue
        if {[sta::is_clock $pin]} {
            dict incr skipped clock
        } elseif {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            dict incr skipped unloaded
        } elseif {$mode eq "shift" &&
                  [lsort -unique [lmap start [get_fanin -to $pin -startpoints_only -flat] { get_full_name $start }]] eq "scan_mode"} {
            dict incr skipped static
        } else {
            lappend untimed [get_full_name $pin]
        }
    }
    dict set figures endpoints [llength $endpoints]
    dict set figures untimed [llength $untimed]
    dict set figures not_checked $skipped

    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        if {[sta::pin_sim_logic_value $pin] ne "X"} continue
        if {![llength [get_property $pin clocks]]} { lappend unclocked [get_full_name $pin] }
    }
    dict set figures unclocked [llength $unclocked]

    # Untimed endpoints by the pin of their cell, so a whole class shows at once
    set by_pin {}
    foreach name $untimed {
        set key [regsub {\[\d+\]$} [regsub {^.*/} $name {}] {}]
        dict incr by_pin $key
    }
    dict set figures untimed_by_pin $by_pin

    # ------------------------------------------------------------------------------
    # Reports
    # ------------------------------------------------------------------------------

    set report $out_dir/$run.rpt
    set channel [open $report w]
    puts $channel "flat timing of tps_top, mode $mode, corner $corner, parasitics $parasitics"
    puts $channel ""
    dict for {key value} $figures {
        if {$key ni {faults untimed_by_pin}} { puts $channel [format "%-22s %s" $key $value] }
    }
    puts $channel ""
    puts $channel "untimed endpoints by pin: $by_pin"
    foreach name [lrange $untimed 0 39] { puts $channel "  untimed   $name" }
    foreach name [lrange $unclocked 0 39] { puts $channel "  unclocked $name" }
    puts $channel ""
    puts $channel $annotation
    close $channel

    report_checks -path_delay max -group_path_count 20 -format end >> $report
    report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
    report_checks -path_delay min -group_path_count 20 -format end >> $report
    report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report

    # Paths across the slice boundaries, which neither level times alone
    set boundary [get_pins -quiet [lmap path $slice_paths { string cat $path /* }]]
    if {[llength $boundary]} {
        report_checks -path_delay max -through $boundary -group_path_count 10 -format end >> $report
        report_checks -path_delay max -through $boundary -fields {slew capacitance fanout} -digits 1 >> $report
        report_checks -path_delay min -through $boundary -group_path_count 10 -format end >> $report
        report_checks -path_delay min -through $boundary -fields {slew capacitance fanout} -digits 1 >> $report
    }
    report_clock_skew -setup >> $report
    report_clock_skew -hold >> $report

    capture worst { report_checks -path_delay max -format end -group_path_count 1 }
    puts $worst

    if {[llength $untimed]} { lappend faults "[llength $untimed] untimed endpoints ($by_pin)" }
    if {[llength $unclocked]} { lappend faults "[llength $unclocked] registers without a clock" }
    finish
}

# ==============================================================================
# Driver
# ==============================================================================

file mkdir $input_dir
set tool [expr {[info commands ::ord::get_db] ne "" ? "openroad" : "sta"}]

# ------------------------------------------------------------------------------
# Inputs of both levels
# ------------------------------------------------------------------------------

# The level builds are copied, so a flow that is running cannot change them
# under a session
foreach level {tps_slice tps_top} {
    set level_stage [expr {$parasitics eq "placement" ? $stage : ($level eq "tps_top" ? $top_stage : "final")}]
    set needed [list $flow_dir/$level/$level_stage.[expr {$level_stage eq "final" ? "v" : "odb"}]]
    if {$parasitics eq "spef"} { lappend needed $flow_dir/$level/$level_stage.spef }
    foreach file $needed {
        if {![file exists $file]} {
            puts "FAIL inputs: $file is missing"
            exit 1
        }
    }
    if {$parasitics eq "spef"} { file copy -force $flow_dir/$level/$level_stage.spef $input_dir/$level.spef }
    if {$level_stage eq "final"} {
        file copy -force $flow_dir/$level/final.v $input_dir/$level.v
    } else {
        set ::env(FLAT_SESSION) prepare:$level:$level_stage
        if {[catch {exec openroad -no_splash -threads $threads -exit $script > $input_dir/$level.log 2>@1}]} {
            puts "FAIL inputs: $level at $level_stage could not be written, see $input_dir/$level.log"
            exit 1
        }
    }
    puts "inputs $level: [file size $input_dir/$level.v] bytes of netlist, [file size $input_dir/$level.spef] of parasitics"
}

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

set runs {func:slow func:fast shift:slow shift:fast}
if {[info exists ::env(FLAT_RUNS)]} { set runs $::env(FLAT_RUNS) }

set results {}
foreach run $runs {
    lassign [split $run :] mode corner
    set name ${mode}_$corner
    file delete -force $out_dir/$name.result $out_dir/$name.rpt
    set ::env(FLAT_SESSION) $run
    set start [clock seconds]
    set status [catch {exec $tool -no_splash -threads $threads -exit $script > $out_dir/$name.log 2>@1}]
    set seconds [expr {[clock seconds] - $start}]
    if {[file exists $out_dir/$name.result]} {
        set channel [open $out_dir/$name.result]
        set figures [read $channel]
        close $channel
        if {$status} { dict lappend figures faults "session exited with an error" }
    } else {
        set figures [dict create mode $mode corner $corner faults [list "session gave no result, see $out_dir/$name.log"]]
    }
    dict set results $run $figures
    puts [format "%-6s %-5s %4d s  %s" $mode $corner $seconds [expr {[llength [dict get $figures faults]] ? "FAIL" : "done"}]]
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set format "%-6s %-5s %10s %12s %10s %12s %9s %8s %12s %7s"
set lines [list [format $format mode corner setup_wns setup_tns hold_wns hold_tns endpoints untimed unannotated partly]]
set failed 0
dict for {run figures} $results {
    set row {}
    foreach key {mode corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps endpoints untimed unannotated partly_annotated} {
        lappend row [expr {[dict exists $figures $key] ? [dict get $figures $key] : "-"}]
    }
    lappend lines [format $format {*}$row]
}
set source [expr {$parasitics eq "spef" ? "from the levels' SPEF (top at $top_stage)" : "estimated on $stage.odb"}]
lappend lines "" "Slack in ps, parasitics $source, constraints $sdc_dir"
dict for {run figures} $results {
    foreach fault [dict get $figures faults] {
        lappend lines "FAIL $run: $fault"
        set failed 1
    }
}
lappend lines [expr {$failed ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]

set channel [open $out_dir/summary.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
exit $failed
