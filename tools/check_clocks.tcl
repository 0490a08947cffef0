# ------------------------------------------------------------------------------
# check_clocks.tcl
# Clock latency and skew at port registers of each level
# ------------------------------------------------------------------------------

# Run from the repository root:
#   openroad -no_splash -exit tools/check_clocks.tcl
# Settings by environment, defaults in brackets:
#   CLOCKS_OUT      output folder [build/flat/clocks]
#   CLOCKS_FLOW     folder of the level builds [build/flow]
#   CLOCKS_STAGE    STAGE.odb with STAGE.spef, or with estimate_parasitics
#                   -placement where a stage has no SPEF [final]
#   CLOCKS_LEVELS   [tps_slice tps_top]
#   CLOCKS_CORNERS  [slow fast]
#   CLOCKS_OVERLAY  Tcl file sourced after the constraints
#   CLOCKS_THREADS  [2]
#   CLOCKS_SDC      folder of the level constraints [constraints]
# Exit status 1 on a register outside its window or anything not measured.

set script   [file normalize [info script]]
set out_dir  [expr {[info exists ::env(CLOCKS_OUT)] ? $::env(CLOCKS_OUT) : "build/flat/clocks"}]
set flow_dir [expr {[info exists ::env(CLOCKS_FLOW)] ? $::env(CLOCKS_FLOW) : "build/flow"}]
set stage    [expr {[info exists ::env(CLOCKS_STAGE)] ? $::env(CLOCKS_STAGE) : "final"}]
set levels   [expr {[info exists ::env(CLOCKS_LEVELS)] ? $::env(CLOCKS_LEVELS) : "tps_slice tps_top"}]
set corners  [expr {[info exists ::env(CLOCKS_CORNERS)] ? $::env(CLOCKS_CORNERS) : "slow fast"}]
set threads  [expr {[info exists ::env(CLOCKS_THREADS)] ? $::env(CLOCKS_THREADS) : 2}]
set sdc_dir  [expr {[info exists ::env(CLOCKS_SDC)] ? $::env(CLOCKS_SDC) : "constraints"}]
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
set input_dir $out_dir/inputs

if {![file exists flow/asap7.tcl] || [info commands ::ord::get_db] eq ""} {
    puts "check_clocks: run in openroad from the repository root"
    exit 2
}

# Port registers may sit 5% of the core period or 30 ps, whichever is more,
# from their reference arrival
proc window_ps {period_ps} {
    return [expr {max(0.05 * $period_ps, 30.0)}]
}

# Slice timing view of a corner
proc view_file {corner} {
    global flow_dir
    return $flow_dir/tps_slice/views/tps_slice_[dict get {slow ss fast ff} $corner].lib
}

set role [expr {[info exists ::env(CLOCKS_SESSION)] ? $::env(CLOCKS_SESSION) : "driver"}]

# ==============================================================================
# One level at one corner
# ==============================================================================

if {$role ne "driver"} {
    lassign [split $role :] level corner
    set faults {}
    set figures [dict create level $level corner $corner]

    proc finish {} {
        global out_dir level corner faults figures
        dict set figures faults $faults
        set channel [open $out_dir/${level}_$corner.result w]
        puts $channel $figures
        close $channel
        exit 0
    }

    proc capture {name body} {
        upvar 1 $name text
        sta::redirect_string_begin
        set status [catch {uplevel 1 $body} result]
        set text [sta::redirect_string_end]
        return -code $status $result
    }

    # Nominal latency in ps, midway between the early and late arrival of the
    # rising edge, so the 5% derates cancel; empty where no clock arrives
    proc latency {pin} {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
        if {abs($early) > 1e20 || abs($late) > 1e20} { return "" }
        return [expr {($early + $late) / 2.0}]
    }

    proc mean {values} {
        return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    }

    # Worst distance of a set of registers from a reference arrival:
    # {count worst_ps register}
    proc worst_distance {names reference} {
        global register_latency
        set worst 0.0
        set worst_name ""
        foreach name $names {
            set distance [expr {abs([dict get $register_latency $name] - $reference)}]
            if {$distance >= $worst} {
                set worst $distance
                set worst_name $name
            }
        }
        return [list [llength $names] $worst $worst_name]
    }

    # ------------------------------------------------------------------------------
    # Design, parasitics and constraints
    # ------------------------------------------------------------------------------

    source flow/asap7.tcl
    suppress_msg 1212
    define_corners $corner
    set kit_corner [dict get {slow SS fast FF} $corner]
    foreach file [concat [liberty_files $kit_corner] $macro_libs] {
        read_liberty -corner $corner $file
    }
    set view [view_file $corner]
    if {![file exists $view]} {
        lappend faults "slice timing view $view is missing"
        finish
    }
    if {$level eq "tps_top"} { read_liberty -corner $corner $view }
    read_db $input_dir/$level.odb
    set block [ord::get_db_block]

    set extracted [file exists $input_dir/$level.spef]
    if {$extracted} {
        capture messages { read_spef $input_dir/$level.spef }
        puts $messages
        foreach line [split $messages "\n"] {
            if {[regexp {Warning|Error} $line]} { lappend faults "$level.spef: [string trim $line]" }
        }
    } else {
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
    }

    # The slice is read as its timing views are written, without a driver on
    # its ports, so its insertion delay is the one that the top sees behind a
    # tree buffer rather than behind the port model's weak driver
    set ::clock_tree_built 1
    set ::timing_view [expr {$level eq "tps_slice"}]
    capture messages { set status [catch {read_sdc $sdc_dir/$level/func.sdc} error] }
    puts $messages
    if {$status} { lappend faults "func.sdc: $error" }
    foreach line [split $messages "\n"] {
        if {[regexp {Warning|Error} $line]} { lappend faults "func.sdc: [string trim $line]" }
    }
    if {[llength $faults]} { finish }

    # Arrivals read before the first timing update crash OpenSTA
    sta::worst_slack_cmd max

    if {[info exists ::env(CLOCKS_OVERLAY)]} {
        puts "overlay $::env(CLOCKS_OVERLAY)"
        source $::env(CLOCKS_OVERLAY)
    }

    # Drivers without loads (spare cells, dummy clock loads, unused ports and
    # register file outputs) need no parasitics
    if {$extracted} {
        capture annotation { report_parasitic_annotation -report_unannotated }
        if {![regexp {Found \d+ partially unannotated drivers} $annotation]} {
            lappend faults "parasitic annotation report not understood"
        }
        set unannotated {}
        set section ""
        foreach line [split $annotation "\n"] {
            if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
                set section [expr {$partly eq "" ? "none" : "partial"}]
            } elseif {[regexp {^ (\S+)$} $line -> name]} {
                set pin [get_pins -quiet $name]
                if {![llength $pin]} { set pin [get_ports -quiet $name] }
                if {$section eq "none" && [llength $pin] &&
                    [llength [get_fanout -from $pin -flat -pin_levels 1 -trace_arcs all]] == 1} continue
                lappend unannotated $name
            }
        }
        if {[llength $unannotated]} {
            lappend faults "[llength $unannotated] drivers without full parasitics, [lrange $unannotated 0 4]"
        }
    }

    # ------------------------------------------------------------------------------
    # Registers and their arrival
    # ------------------------------------------------------------------------------

    # Clock gates and hard macros are not registers of the tree's leaves. The
    # register files' clock pins are kept apart, because the timing view's
    # clock tree paths include them.
    set register_latency {}
    set register_clock {}
    set macro_latencies {}
    set unmeasured {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set inst [$block findInst $name]
        if {[string match ICG* [get_property $cell ref_name]]} continue
        set clocks [get_property $pin clocks]
        set time [latency $pin]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            if {$time ne ""} { lappend macro_latencies $time }
            continue
        }
        if {[llength $clocks] != 1 || $time eq ""} {
            lappend unmeasured $name
            continue
        }
        dict set register_latency $name $time
        dict set register_clock $name [get_name $clocks]
    }
    if {[llength $unmeasured]} {
        lappend faults "[llength $unmeasured] registers without one measured clock, [lrange $unmeasured 0 4]"
    }

    set core_registers [dict keys [dict filter $register_clock value clk_core]]
    if {![llength $core_registers]} {
        lappend faults "no register on clk_core"
        finish
    }
    set core_latencies [lmap name $core_registers { dict get $register_latency $name }]
    set core_mean [mean $core_latencies]
    set period [expr {[get_property [get_clocks clk_core] period]}]
    set window [window_ps $period]
    dict set figures period_ps $period
    dict set figures window_ps $window
    dict set figures registers [llength $core_registers]
    dict set figures mean_ps $core_mean
    dict set figures min_ps [tcl::mathfunc::min {*}$core_latencies]
    dict set figures max_ps [tcl::mathfunc::max {*}$core_latencies]
    if {[llength [get_clocks -quiet clk_csr]]} {
        set csr_latencies [lmap name [dict keys [dict filter $register_clock value clk_csr]] { dict get $register_latency $name }]
        if {[llength $csr_latencies]} {
            dict set figures csr_registers [llength $csr_latencies]
            dict set figures csr_mean_ps [mean $csr_latencies]
        }
    }

    # Registers on clk_core within one stage after the sources or before the sinks
    proc facing_registers {sources sinks} {
        global register_clock
        set pins {}
        if {[llength $sources]} { lappend pins {*}[get_fanout -from $sources -endpoints_only -flat] }
        if {[llength $sinks]}   { lappend pins {*}[get_fanin -to $sinks -startpoints_only -flat] }
        set names {}
        foreach pin $pins {
            if {[catch {get_full_name [get_cells -of_objects $pin]} name]} continue
            if {[dict exists $register_clock $name] && [dict get $register_clock $name] eq "clk_core"} { lappend names $name }
        }
        return [lsort -unique $names]
    }

    # Clock, scan control and register port pins are no data ports of clk_core
    proc data_ports {ports} {
        set kept {}
        foreach port $ports {
            set name [get_full_name $port]
            set excluded 0
            foreach pattern {clk_core clk_csr scan_mode scan_en csr_* rst_csr_n} {
                if {[string match $pattern $name]} { set excluded 1 }
            }
            if {!$excluded} { lappend kept $port }
        }
        return $kept
    }
    set die_inputs  [data_ports [all_inputs]]
    set die_outputs [data_ports [all_outputs]]
    set port_registers [facing_registers $die_inputs $die_outputs]
    if {![llength $port_registers]} {
        lappend faults "no port register found"
        finish
    }
    set port_latencies [lmap name $port_registers { dict get $register_latency $name }]
    dict set figures port_min_ps [tcl::mathfunc::min {*}$port_latencies]
    dict set figures port_max_ps [tcl::mathfunc::max {*}$port_latencies]

    # ------------------------------------------------------------------------------
    # Slice: port registers against the mean, and the timing view's insertion delay
    # ------------------------------------------------------------------------------

    # Clock tree paths of the view: the rise value after each timing type
    set channel [open $view]
    set text [read $channel]
    close $channel
    set view_delay {}
    set side ""
    foreach line [split $text "\n"] {
        if {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> found]} { set side $found }
        if {$side ne "" && [regexp {^\s*values\("([-0-9.eE]+)"\)} $line -> value]} {
            dict set view_delay $side $value
            set side ""
        }
    }
    if {![regexp {time_unit\s*:\s*"1ps"} $text] || [dict size $view_delay] != 2} {
        lappend faults "insertion delay not found in $view (clock tree paths in ps)"
        finish
    }
    set insertion [expr {([dict get $view_delay min] + [dict get $view_delay max]) / 2.0}]
    dict set figures view_min_ps [dict get $view_delay min]
    dict set figures view_max_ps [dict get $view_delay max]
    dict set figures view_insertion_ps $insertion

    if {$level eq "tps_slice"} {
        # View and layout come from one database and one extraction, so a
        # larger gap than this means a stale view. The view takes the derate
        # out of the earliest and the latest arrival, where this check takes
        # their midpoint, which leaves about 5 ps between the two.
        set view_tolerance 10
        set sinks [concat $core_latencies $macro_latencies]
        set sink_min [tcl::mathfunc::min {*}$sinks]
        set sink_max [tcl::mathfunc::max {*}$sinks]
        lassign [worst_distance $port_registers $core_mean] count worst worst_name
        dict set figures port_registers $count
        dict set figures port_worst_ps $worst
        dict set figures port_worst_register $worst_name
        dict set figures checks [list \
            [list "port registers within [format %.1f $window] ps of the mean [format %.1f $core_mean] ps" \
                 [expr {$worst <= $window}] [format "%d registers, worst %.1f ps at %s" $count $worst $worst_name]] \
            [list "timing view's shortest clock path within $view_tolerance ps of the layout's" \
                 [expr {abs([dict get $view_delay min] - $sink_min) <= $view_tolerance}] \
                 [format "view %.1f ps, layout %.1f ps" [dict get $view_delay min] $sink_min]] \
            [list "timing view's longest clock path within $view_tolerance ps of the layout's" \
                 [expr {abs([dict get $view_delay max] - $sink_max) <= $view_tolerance}] \
                 [format "view %.1f ps, layout %.1f ps" [dict get $view_delay max] $sink_max]]]
        finish
    }

    # ------------------------------------------------------------------------------
    # Top: one latency target, the slice clock pin's arrival plus its insertion delay
    # ------------------------------------------------------------------------------

    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "tps_slice"} { lappend slices [$inst getName] }
    }
    set slices [lsort -dictionary $slices]
    if {[llength $slices] != 8} { lappend faults "[llength $slices] slices found, not 8" }

    # Supply pins have no timing vertex, and a fanin search from one crashes
    set supply_pins {}
    foreach mterm [[[$block findInst [lindex $slices 0]] getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} { lappend supply_pins [$mterm getName] }
    }

    set targets {}
    set facing_checks {}
    set faced_slices {}
    foreach slice $slices {
        set arrival [latency [get_pins $slice/clk_core]]
        if {$arrival eq ""} {
            lappend faults "no clock arrives at $slice/clk_core"
            continue
        }
        set target [expr {$arrival + $insertion}]
        dict set targets $slice $target
        set inputs {}
        set outputs {}
        foreach pin [get_pins $slice/*] {
            set pin_name [regsub {^.*/} [get_full_name $pin] {}]
            if {$pin_name in [concat {clk_core scan_mode scan_en} $supply_pins]} continue
            if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
        }
        # A register facing the slice captures its outputs or launches into its inputs
        set facing [facing_registers $outputs $inputs]
        foreach name $facing { dict lappend faced_slices $name $slice }
        lassign [worst_distance $facing $target] count worst worst_name
        dict set figures slice_$slice [list pin_ps $arrival target_ps $target facing $count worst_ps $worst register $worst_name]
        lappend facing_checks [list $slice $count $worst $worst_name]
    }
    if {![dict size $targets]} { finish }

    set target [mean [dict values $targets]]
    dict set figures target_ps $target
    set spread 0.0
    set spread_slice ""
    dict for {slice value} $targets {
        if {abs($value - $target) >= $spread} {
            set spread [expr {abs($value - $target)}]
            set spread_slice $slice
        }
    }

    lassign [worst_distance $core_registers $target] count all_worst all_name
    set outside 0
    foreach name $core_registers {
        if {abs([dict get $register_latency $name] - $target) > $window} { incr outside }
    }
    lassign [worst_distance $port_registers $target] port_count port_worst port_name
    dict set figures port_registers $port_count
    dict set figures port_worst_ps $port_worst

    set checks {}
    lappend checks [list "slice clock pins plus insertion within [format %.1f $window] ps of the target [format %.1f $target] ps" \
        [expr {$spread <= $window}] [format "worst %.1f ps at %s" $spread $spread_slice]]
    lappend checks [list "top registers within [format %.1f $window] ps of the target" \
        [expr {$outside == 0}] [format "%d of %d outside, worst %.1f ps at %s" $outside $count $all_worst $all_name]]
    lappend checks [list "die port registers within [format %.1f $window] ps of the target" \
        [expr {$port_worst <= $window}] [format "%d registers, worst %.1f ps at %s" $port_count $port_worst $port_name]]
    foreach item $facing_checks {
        lassign $item slice count worst worst_name
        lappend checks [list "registers facing $slice within [format %.1f $window] ps of its target" \
            [expr {$count > 0 && $worst <= $window}] [format "%d registers, worst %.1f ps at %s" $count $worst $worst_name]]
    }
    dict set figures checks $checks

    # Registers that synthesis shared between slices face more than one
    set shared [dict filter $faced_slices script {name faced} { expr {[llength $faced] > 1} }]
    dict set figures shared_registers [dict size $shared]
    dict set figures shared_examples [lrange [dict keys $shared] 0 9]
    finish
}

# ==============================================================================
# Driver
# ==============================================================================

file mkdir $input_dir
set results {}
foreach level $levels {
    # Copies, so a flow that is running cannot change them under a session
    set kinds [expr {$stage eq "final" || [file exists $flow_dir/$level/$stage.spef] ? {odb spef} : {odb}}]
    file delete -force $input_dir/$level.spef
    set missing 0
    foreach kind $kinds {
        set source $flow_dir/$level/$stage.$kind
        if {![file exists $source]} {
            dict set results $level:- [dict create level $level corner - faults [list "$source is missing"]]
            set missing 1
            continue
        }
        file copy -force $source $input_dir/$level.$kind
    }
    if {$missing} continue

    foreach corner $corners {
        set name ${level}_$corner
        file delete -force $out_dir/$name.result
        set ::env(CLOCKS_SESSION) $level:$corner
        set status [catch {exec openroad -no_splash -threads $threads -exit $script > $out_dir/$name.log 2>@1}]
        if {[file exists $out_dir/$name.result]} {
            set channel [open $out_dir/$name.result]
            set figures [read $channel]
            close $channel
            if {$status} { dict lappend figures faults "session exited with an error" }
        } else {
            set figures [dict create level $level corner $corner faults [list "session gave no result, see $out_dir/$name.log"]]
        }
        dict set results $level:$corner $figures
    }
}

# ------------------------------------------------------------------------------
# Tables and verdicts
# ------------------------------------------------------------------------------

set lines {}
set format "%-9s %-6s %6s %8s %8s %8s %6s %8s %8s %8s %7s %8s %8s"
lappend lines "Latency of clk_core in ps, midway between early and late arrival; port_dev is the worst distance of a"
lappend lines "port register from the mean (slice) or from the target (top)." ""
lappend lines [format $format level corner regs mean min max ports port_min port_max port_dev window view_ins target]
dict for {key figures} $results {
    set row {}
    foreach field {level corner registers mean_ps min_ps max_ps port_registers port_min_ps port_max_ps port_worst_ps window_ps view_insertion_ps target_ps} {
        set value [expr {[dict exists $figures $field] ? [dict get $figures $field] : "-"}]
        if {[string is double -strict $value] && ![string is integer -strict $value]} { set value [format %.1f $value] }
        lappend row $value
    }
    lappend lines [format $format {*}$row]
}

set slice_lines {}
set slice_format "%-6s %-10s %8s %9s %7s %9s  %s"
dict for {key figures} $results {
    dict for {field value} $figures {
        if {![string match slice_* $field]} continue
        lappend slice_lines [format $slice_format [dict get $figures corner] [string range $field 6 end] \
            [format %.1f [dict get $value pin_ps]] [format %.1f [dict get $value target_ps]] \
            [dict get $value facing] [format %.1f [dict get $value worst_ps]] [dict get $value register]]
    }
}
if {[llength $slice_lines]} {
    lappend lines "" "Slice clock pins at the top: arrival, target (arrival plus the view's insertion delay) and the facing registers."
    lappend lines "" [format $slice_format corner slice pin target facing worst register] {*}$slice_lines
}

dict for {key figures} $results {
    if {[dict exists $figures shared_registers] && [dict get $figures shared_registers]} {
        lappend lines "" "[dict get $figures corner]: [dict get $figures shared_registers] top registers face more than one slice, for example [join [dict get $figures shared_examples] {, }]"
    }
}

lappend lines ""
set failed 0
dict for {key figures} $results {
    set prefix "[dict get $figures level] [dict get $figures corner]"
    if {[dict exists $figures checks]} {
        foreach check [dict get $figures checks] {
            lassign $check title passed detail
            lappend lines "[expr {$passed ? "PASS" : "FAIL"}] $prefix: $title ($detail)"
            if {!$passed} { set failed 1 }
        }
    }
    foreach fault [dict get $figures faults] {
        lappend lines "FAIL $prefix: $fault"
        set failed 1
    }
}
if {![dict size $results]} {
    lappend lines "FAIL nothing measured"
    set failed 1
}
lappend lines [expr {$failed ? "CLOCK CHECK FAIL" : "CLOCK CHECK PASS"}]

set channel [open $out_dir/summary.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
exit $failed
