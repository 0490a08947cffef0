# ------------------------------------------------------------------------------
# route_rounds.tcl
# Change script, routing check and freed neighbours by rounds
# ------------------------------------------------------------------------------

# Run as: tclsh eco/route_rounds.tcl CHANGE_SCRIPT, with DESIGN, BASE_DIR,
# OUT_DIR, BLOCK_DIR, HARD_BLOCKS and NUM_THREADS set as for a stage.
#
# The router holds unchanged nets as fixed wiring (the clock nets, or every
# net), and it does not check corner spacing against such wiring. Each round
# therefore checks the routed respin against the base in the same box (the
# whole die when only the clock nets were held, since the router may then
# move any other net), and each new marker becomes a
# small keep-out on its layer, which moves the routed net away in the next
# round; every round starts again from the base. Freeing the held net
# instead was tried first: its new route met other held nets, and the
# markers did not fall over four rounds. Where the router itself cannot
# finish beside a held net, that net is freed; where it cannot finish
# beside a keep-out (a pin too close to it), the keep-out goes and the held
# net of the marker that made it is freed instead.

set script   [lindex $argv 0]
set out_dir  $::env(OUT_DIR)
set base_dir $::env(BASE_DIR)
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
set threads  $::env(NUM_THREADS)
set rounds   12

proc run {log args} {
    global openroad threads
    if {[catch {exec $openroad -no_splash -threads $threads -exit {*}$args > $log 2>@1}]} {
        exec grep -v DRT-0216 $log | tail -25 >@ stdout
        return 0
    }
    return 1
}

proc read_file {file} {
    if {![file exists $file]} { return "" }
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc read_lines {file} {
    set text [string trim [read_file $file]]
    return [expr {$text eq "" ? {} : [split $text "\n"]}]
}

proc write_lines {file lines} {
    set channel [open $file w]
    puts $channel [join $lines "\n"]
    close $channel
}

# Markers of a routing report as {type nets box layer}
proc markers {report} {
    set found {}
    foreach {match type sources box layer} [regexp -all -inline \
            {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*) on Layer (\S+)} [read_file $report]] {
        lappend found [list $type [regsub -all {net:} $sources {}] $box $layer]
    }
    return $found
}

file mkdir $out_dir
set seen_pairs {}
file delete -force $out_dir/free_nets.txt $out_dir/keepouts.txt $out_dir/keepout_nets.txt $out_dir/access_pins.txt

# Every round starts from the base with its pin access points
file delete -force $out_dir/base_access.odb
if {![run $out_dir/pin_access.log eco/pin_access.tcl]} { error "pin access of the base failed" }
for {set round 1} {$round <= $rounds} {incr round} {
    foreach file {routed_nets.txt check_scope.txt check_box.txt check_respin.rpt check_base.rpt respin_drc.rpt final.odb} {
        file delete -force $out_dir/$file
    }
    puts "round $round: change"
    set checked [run $out_dir/eco.log $script]
    if {$checked} {
        # Both databases checked in the same box: the whole die where only the
        # clock nets were held, else the box of the respin's routed nets
        set scope [string trim [read_file $out_dir/check_scope.txt]]
        if {$scope ni {die nets}} { error "round $round wrote no check scope" }
        set ::env(CHECK_SCOPE) $scope
        puts "round $round: routing check ($scope)"
        foreach {name db} [list respin $out_dir/final.odb base $base_dir/final.odb] {
            set ::env(CHECK_DB)     $db
            set ::env(CHECK_BOX)    $out_dir/check_box.txt
            set ::env(ROUTED_NETS)  $out_dir/routed_nets.txt
            set ::env(CHECK_REPORT) $out_dir/check_$name.rpt
            if {![run $out_dir/check_$name.log eco/check_routing.tcl]} { error "routing check of the $name failed" }
        }
        set base [markers $out_dir/check_base.rpt]
        set new {}
        foreach marker [markers $out_dir/check_respin.rpt] {
            if {$marker ni $base} { lappend new $marker }
        }
        puts "round $round: [llength $new] markers that the base does not have"
        if {![llength $new]} {
            puts "routing check clean after $round rounds"
            exit 0
        }
        set routed [read_lines $out_dir/routed_nets.txt]
    } else {
        # A pin without an access point (DRT-1231) stops the router on a net
        # that the change did not touch. That net's wires are destroyed in
        # the next round, so that the router lays the whole net again.
        set pins [read_lines $out_dir/access_pins.txt]
        set added 0
        foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read_file $out_dir/eco.log]] {
            if {$pin ni $pins} {
                lappend pins $pin
                incr added
                puts "round $round: no access point on $pin, its net is freed"
            }
        }
        if {$added} {
            write_lines $out_dir/access_pins.txt $pins
            continue
        }

        # The router's own markers; only those against held nets can be mended
        set new [markers $out_dir/respin_drc.rpt]
        if {![llength $new]} { error "$script failed in round $round" }
        puts "round $round: the router left [llength $new] markers"
        set routed [read_lines $out_dir/routed_nets.txt]
    }
    foreach marker $new { puts "  [join $marker { | }]" }

    # Keep-outs for the check's markers, freed nets for the router's own
    set clocks [read_lines $out_dir/clock_nets.txt]
    set free [read_lines $out_dir/free_nets.txt]
    set keepouts [read_lines $out_dir/keepouts.txt]
    set keepout_nets {}
    foreach line [read_lines $out_dir/keepout_nets.txt] {
        lassign [split $line "\t"] keepout names
        dict set keepout_nets $keepout $names
    }
    set added 0
    foreach marker $new {
        regexp {\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [lindex $marker 2] -> x1 y1 x2 y2
        set names [lsearch -all -inline -not -exact [regexp -all -inline {\S+} [lindex $marker 1]] obstruction:]
        if {$checked} {
            # A pair of nets met again: a keep-out moved the routed net by a
            # track, and it met the same held net further on. The held net
            # is freed instead, so that the router routes both and checks
            # their corners. Only clock nets are held in a die-wide check, and
            # those are never freed.
            set pair [lsort $names]
            if {$pair in $seen_pairs} {
                set freed_here 0
                foreach name $names {
                    if {$scope ne "nets" || $name in $routed || $name in $clocks || $name in $free || $name in {VDD VSS}} continue
                    lappend free $name
                    incr freed_here
                    puts "round $round: $pair met again, freeing $name"
                }
                if {$freed_here} {
                    incr added $freed_here
                    continue
                }
            }
            lappend seen_pairs $pair
            set keepout [format "%s %.4f %.4f %.4f %.4f" [lindex $marker 3] \
                [expr {$x1 - 0.004}] [expr {$y1 - 0.004}] [expr {$x2 + 0.004}] [expr {$y2 + 0.004}]]
            if {$keepout ni $keepouts} {
                lappend keepouts $keepout
                dict set keepout_nets $keepout $names
                incr added
            }
            continue
        }
        if {[string match *obstruction:* [lindex $marker 1]]} {
            foreach keepout $keepouts {
                lassign $keepout layer kx1 ky1 kx2 ky2
                if {$layer ne [lindex $marker 3]} continue
                if {$kx1 > $x2 + 0.02 || $kx2 < $x1 - 0.02 || $ky1 > $y2 + 0.02 || $ky2 < $y1 - 0.02} continue
                set keepouts [lsearch -all -inline -not -exact $keepouts $keepout]
                incr added
                puts "round $round: keep-out removed, $keepout"
                if {[dict exists $keepout_nets $keepout]} { lappend names {*}[dict get $keepout_nets $keepout] }
            }
        }
        foreach name $names {
            if {$name in $routed || $name in $clocks || $name in $free || $name in {VDD VSS}} continue
            lappend free $name
            incr added
            puts "round $round: freeing $name"
        }
    }
    if {!$added} {
        error "round $round left [llength $new] markers and nothing more to free"
    }
    write_lines $out_dir/free_nets.txt $free
    write_lines $out_dir/keepouts.txt $keepouts
    set lines {}
    dict for {keepout names} $keepout_nets {
        if {$keepout in $keepouts} { lappend lines "$keepout\t$names" }
    }
    write_lines $out_dir/keepout_nets.txt $lines
}
error "routing check not clean after $rounds rounds"
