# ------------------------------------------------------------------------------
# metal_change.tcl
# Spare-cell rewiring and routing on a routed database
# ------------------------------------------------------------------------------

# Sourced by each change script after flow/openroad.tcl. The base database
# is read from BASE_DIR and the respin is written to OUT_DIR.

set base_dir $::env(BASE_DIR)
set touched_nets {}
set new_pins {}

# ------------------------------------------------------------------------------
# Logic values from the cells' Liberty functions
# ------------------------------------------------------------------------------

# A function becomes a Tcl expression over the array v, one entry a pin
proc cell_function {master pin} {
    global cell_functions
    if {[info exists cell_functions($master/$pin)]} { return $cell_functions($master/$pin) }
    set port [lindex [get_lib_pins -quiet */$master/$pin] 0]
    if {$port eq ""} { error "no Liberty pin $master/$pin" }
    set function [$port function]
    if {$function eq "" || ![regexp {^[A-Za-z0-9_!*+^() ]+$} $function]} {
        error "unusable function '$function' on $master/$pin"
    }
    set expression [string map {+ | * &} $function]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {$v(&)} expression
    set cell_functions($master/$pin) $expression
    return $expression
}

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return $pin }
    }
    return NULL
}

# Value of a net under an assignment of input nets (a dict of net names).
# Only combinational cells are passed; anything else stops the evaluation.
proc net_value {net assignment} {
    global net_memo
    set name [$net getName]
    if {[dict exists $assignment $name]} { return [dict get $assignment $name] }
    if {[info exists net_memo($name)]} { return $net_memo($name) }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { error "net $name depends on an input outside the assignment" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master]} {
        error "net $name depends on register [$inst getName] outside the assignment"
    }
    set expression [cell_function $master [[$driver getMTerm] getName]]
    array set v {}
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal]} continue
        set pin_name [[$pin getMTerm] getName]
        if {[string first "\$v($pin_name)" $expression] < 0} continue
        if {[$pin getNet] eq "NULL"} { error "[$inst getName]/$pin_name is unconnected" }
        set v($pin_name) [net_value [$pin getNet] $assignment]
    }
    set net_memo($name) [expr $expression]
    return $net_memo($name)
}

# Values of a net over every assignment of the inputs, input 0 the lowest bit
proc truth_table {net inputs} {
    global net_memo
    set table {}
    for {set vector 0} {$vector < (1 << [llength $inputs])} {incr vector} {
        array unset net_memo
        set assignment {}
        set bit 0
        foreach input $inputs {
            dict set assignment [$input getName] [expr {($vector >> $bit) & 1}]
            incr bit
        }
        lappend table [net_value $net $assignment]
    }
    return $table
}

# Table of a Tcl expression over named inputs, in the same order
proc expected_table {names expression} {
    set table {}
    for {set vector 0} {$vector < (1 << [llength $names])} {incr vector} {
        set bit 0
        foreach name $names {
            set $name [expr {($vector >> $bit) & 1}]
            incr bit
        }
        lappend table [expr $expression]
    }
    return $table
}

proc require_table {net inputs names expression label} {
    set got [truth_table $net $inputs]
    set want [expected_table $names $expression]
    if {$got ne $want} {
        error "$label: [$net getName] gives $got over {$names}, expected $want"
    }
    puts "$label: [$net getName] = $expression"
}

# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------

# Bus bits are escaped in the database's names
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { error "instance $name not found" }
    return $inst
}

# Synthesis keeps register names, and every flop holds its signal on D, so QN
# carries the complement
proc register_complement {name} {
    set net [[[find_inst $name] findITerm QN] getNet]
    if {$net eq "NULL"} { error "$name/QN has no net" }
    return $net
}

# A net and every net that non-inverting buffers drive from it
proc buffered_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach pin [[lindex $copies $index] getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} { lappend copies [$output getNet] }
        }
    }
    return $copies
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Manhattan distance in um from a point to the nearest pin of any of the nets
proc distance_to_nets {point nets} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set best 1e30
    foreach net $nets {
        foreach pin [$net getITerms] {
            lassign [inst_centre [$pin getInst]] x y
            set distance [expr {(abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / double($unit)}]
            if {$distance < $best} { set best $distance }
        }
    }
    return $best
}

# Copy of the nets whose nearest pin lies closest to a point. A tapped net is
# routed again whole, so copies with few pins come first, and a large one is
# taken only when no small one lies within 30 um.
proc nearest_copy {point nets} {
    set best ""
    set best_distance 1e30
    foreach small {1 0} {
        foreach net $nets {
            if {$small && [llength [$net getITerms]] > 8} continue
            set distance [distance_to_nets $point [list $net]]
            if {$distance < $best_distance} { set best $net; set best_distance $distance }
        }
        if {$best ne "" && $best_distance <= 30} break
    }
    return $best
}

# ------------------------------------------------------------------------------
# Spare clusters
# ------------------------------------------------------------------------------

# Free spare cells by cluster: cluster -> list of {stem instance}. A spare
# gate is free while its output has no net.
proc spare_clusters {} {
    set clusters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_(\d+)_\d+$} [$inst getName] -> cluster]} continue
        set master [[$inst getMaster] getName]
        regsub {_ASAP7_75t_(R|L|SL)$} $master {} stem
        set free 1
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && ![string match SDFH* $stem]} { set free 0 }
        }
        if {[string match SDFH* $stem] && ![string match spare_*_tie [[[$inst findITerm D] getNet] getName]]} {
            set free 0
        }
        if {$free} { dict lappend clusters $cluster [list $stem $inst] }
    }
    return $clusters
}

# Takes one free cell of a stem from a cluster's list, or returns NULL
proc take_spare {cluster_cells_var stem} {
    upvar $cluster_cells_var cells
    set index [lsearch -index 0 $cells $stem]
    if {$index < 0} { return NULL }
    set inst [lindex $cells $index 1]
    set cells [lreplace $cells $index $index]
    return $inst
}

# Nets of the clock network: from the clock ports through buffers, inverters
# and the clock pins of clock gates
proc clock_network {} {
    set block [ord::get_db_block]
    set queue {}
    foreach port [$block getBTerms] {
        if {[string match clk* [$port getName]] && [$port getNet] ne "NULL"} { lappend queue [$port getNet] }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} { lappend queue $net }
    }
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $found [$net getName]]} continue
        dict set found [$net getName] 1
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master] &&
                !([string match ICG* $master] && [[$pin getMTerm] getName] eq "CLK")} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return $found
}

# A spare flop may serve only where its clock leaf also clocks functional
# flops and its scan input and output are stitched into a chain
proc on_functional_leaf {flop} {
    set leaf [[$flop findITerm CLK] getNet]
    set functional 0
    foreach pin [$leaf getITerms] {
        set inst [$pin getInst]
        if {$inst eq $flop || [string match spare_* [$inst getName]]} continue
        if {[[$pin getMTerm] getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]} { incr functional }
    }
    set scan_in [[$flop findITerm SI] getNet]
    set scan_out [[$flop findITerm QN] getNet]
    set stitched [expr {![string match spare_*_tie [$scan_in getName]] && [llength [$scan_out getITerms]] > 1}]
    return [expr {$functional > 0 && $stitched}]
}

# ------------------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------------------

proc note_touched {net} {
    global touched_nets
    if {$net ne "NULL" && [lsearch -exact $touched_nets $net] < 0} { lappend touched_nets $net }
}

# Moves an instance pin onto a net; both nets lose their wires later
proc connect_pin {inst pin_name net} {
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL"} { error "[$inst getName] has no pin $pin_name" }
    $inst setDoNotTouch 0
    if {[$pin getNet] eq "NULL"} { lappend ::new_pins $pin }
    note_touched [$pin getNet]
    note_touched $net
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $net
    puts [format "  %-28s %-6s -> %s" [$inst getName] $pin_name [$net getName]]
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "net $name already exists" }
    return $net
}

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

# Every clock net is held: its wires are copied into special wires and the
# net is made special for the router, which then treats them as fixed
# shapes. The router otherwise rips up clock wires around each change. A held net's wires
# are detached while the router runs, since it deletes a special net's wires.
#
# A spare cell's output had no net in the base, so other nets' wires may
# cover every access to it. A net with M1 or M2 wires or their vias over
# such a pin is freed and routed again, and so is every net that an earlier
# round listed in OUT_DIR/free_nets.txt because the router could not finish
# beside it. A clock net never is. One router run
# serves: a second one in the same session stopped with DRT-0053.
# Only the clock nets are held. Holding every other net too left the router
# blind to corner spacing against them: on the S5 slice eight rounds of
# keep-outs and freed nets never reached a clean check, where with the
# clock nets alone held the router moved a few neighbours, checked them in
# full, and the check was clean in the second round.
#
# With only the clock nets held, the router may move any other net anywhere
# in the die, so the routing check of each round (eco/route_rounds.tcl) then
# covers the whole die; with every net held, only the routed nets move and
# their box serves. OUT_DIR/check_scope.txt tells the rounds which.
set hold_clocks_only 1
proc hold_other_nets {changed} {
    global held_wires new_pins out_dir
    set channel [open $out_dir/check_scope.txt w]
    puts $channel [expr {$::hold_clocks_only ? "die" : "nets"}]
    close $channel
    set block [ord::get_db_block]
    set listed [split [string trim [report_text $out_dir/free_nets.txt]] "\n"]

    # Nets of pins that the router found without an access point in an
    # earlier round are freed too (OUT_DIR/access_pins.txt)
    foreach line [split [string trim [report_text $out_dir/access_pins.txt]] "\n"] {
        if {$line eq ""} continue
        set slash [string last / $line]
        set inst [$block findInst [string range $line 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "instance of $line not found" }
        set pin [$inst findITerm [string range $line [expr {$slash + 1}] end]]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "pin $line has no net" }
        lappend listed [[$pin getNet] getName]
        puts "freed for pin access: $line on [[$pin getNet] getName]"
    }
    set windows {}
    foreach pin $new_pins {
        set box [$pin getBBox]
        lappend windows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set clocks [clock_network]
    set channel [open $out_dir/clock_nets.txt w]
    puts $channel [join [dict keys $clocks] "\n"]
    close $channel
    set held {}
    set freed {}
    set shapes 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [lsearch -exact $changed $net] >= 0} continue
        set wire [$net getWire]
        if {$::hold_clocks_only && ![dict exists $clocks [$net getName]]} continue
        if {$wire ne "NULL" && ![dict exists $clocks [$net getName]] &&
            ([$net getName] in $listed || [covers_windows $net $windows])} {
            odb::dbWire_destroy $wire
            lappend freed $net
            continue
        }
        $net clearGuides
        $net setSpecial
        lappend held $net
        if {$wire eq "NULL"} continue
        set special [odb::dbSWire_create $net ROUTED]
        set iterator [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    lassign [$shape getViaXY] x y
                    odb::dbSBox_create $special $via $x $y NONE
                } else {
                    set box [$shape getBox]
                    odb::dbSBox_create $special [$shape getTechLayer] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                }
                incr shapes
            }
        }
        $wire detach
        set held_wires([$net getName]) $wire
    }
    puts "held nets: [llength $held] with $shapes shapes"
    puts "freed nets: [llength $freed] [lmap net $freed {$net getName}]"
    return [list $held $freed]
}

# Whether a net has M1 or M2 wires, or vias to them, inside a window
proc covers_windows {net windows} {
    if {![llength $windows]} { return 0 }

    # Pins first: a net's wires stay near the box of its pins
    set margin [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set x1 1e12; set y1 1e12; set x2 -1e12; set y2 -1e12
    set boxes {}
    foreach pin [$net getITerms] { lappend boxes [[$pin getInst] getBBox] }
    foreach port [$net getBTerms] { lappend boxes [$port getBBox] }
    foreach box $boxes {
        set x1 [expr {min($x1, [$box xMin] - $margin)}]
        set y1 [expr {min($y1, [$box yMin] - $margin)}]
        set x2 [expr {max($x2, [$box xMax] + $margin)}]
        set y2 [expr {max($y2, [$box yMax] + $margin)}]
    }
    set near 0
    foreach window $windows {
        lassign $window u1 v1 u2 v2
        if {$x1 < $u2 && $x2 > $u1 && $y1 < $v2 && $y2 > $v1} { set near 1 }
    }
    if {!$near} { return 0 }

    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set low [$via getBottomLayer]
            } else {
                set low [$shape getTechLayer]
            }
            if {[$low getName] ni {M1 M2}} continue
            set box [$shape getBox]
            foreach window $windows {
                lassign $window u1 v1 u2 v2
                if {[$box xMin] < $u2 && [$box xMax] > $u1 && [$box yMin] < $v2 && [$box yMax] > $v1} { return 1 }
            }
        }
    }
    return 0
}

proc release_net {net} {
    global held_wires
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    $net clearSpecial
    if {[info exists held_wires([$net getName])]} {
        if {[$net getWire] ne "NULL"} { error "net [$net getName] was routed while held" }
        $held_wires([$net getName]) attach $net
    }
}

proc report_text {file} {
    if {![file exists $file]} { return "" }
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# Called after global_route -start_incremental and the rewiring
proc route_changed_nets {drc_report} {
    global touched_nets

    foreach net $touched_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    lassign [hold_other_nets $touched_nets] held freed
    set channel [open $::out_dir/routed_nets.txt w]
    puts $channel [join [lmap net [concat $touched_nets $freed] {$net getName}] "\n"]
    close $channel

    # The router misses corner spacing against held wiring. Where the routing
    # check of an earlier round found such a marker, a small keep-out on its
    # layer moves the routed net away; OUT_DIR/keepouts.txt lists them in um.
    set keepouts {}
    foreach line [split [report_text $::out_dir/keepouts.txt] "\n"] {
        if {[llength $line] != 5} continue
        lassign $line layer_name x1 y1 x2 y2
        set unit [[ord::get_db_block] getDbUnitsPerMicron]
        set layer [[ord::get_db_tech] findLayer $layer_name]
        lappend keepouts [odb::dbObstruction_create [ord::get_db_block] $layer \
            [expr {round($x1 * $unit)}] [expr {round($y1 * $unit)}] [expr {round($x2 * $unit)}] [expr {round($y2 * $unit)}]]
    }
    puts "keep-outs from earlier checks: [llength $keepouts]"

    # Pin access is taken from the database: the router's own pass crashed
    # while writing access points back for the held nets' pins
    file delete -force $drc_report
    detailed_route -output_drc $drc_report -verbose 1 -no_pin_access -droute_end_iter 24
    foreach net $held { release_net $net }
    foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }

    set markers [regexp -all -inline {violation type[^\n]*} [report_text $drc_report]]
    puts "detailed routing markers: [llength $markers]"
    if {[llength $markers]} {
        puts [report_text $drc_report]
        error "the changed nets left [llength $markers] routing markers"
    }

    # A net with one pin left, such as a tie output whose load moved, has no wire
    set routed {}
    foreach net [concat $touched_nets $freed] {
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins > 1 && [$net getWire] eq "NULL"} { error "net [$net getName] is left unrouted" }
        lappend routed [$net getName]
    }
    puts "nets routed: [llength $routed] ([llength $freed] freed)"
    puts "  [join [lsort -dictionary $routed] "\n  "]"
}

# ------------------------------------------------------------------------------
# Respin outputs
# ------------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches
proc write_respin {} {
    global out_dir platform_dir
    file mkdir $out_dir
    save_stage final
    write_def $out_dir/final.def

    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical_only [$master getName] }
        }
    }
    write_verilog -remove_cells $physical_only $out_dir/final.v

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_parasitics $out_dir/final.spef
}
