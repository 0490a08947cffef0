# ------------------------------------------------------------------------------
# clock_balance.tcl
# One latency target for the top's registers and the partitions' insides
# ------------------------------------------------------------------------------

# Sourced by cts.tcl at the top, after the tree and before timing repair,
# with propagated clocks and placement parasitics. The tree builder leaves
# the top's registers 16 buffer levels deep while gated branches and the
# partitions' own tree arrive hundreds of ps earlier (run S1: top registers
# from 174 to 755 ps at SS, partition pins at 318 ps plus 167 ps inside).
#
# The target is the median arrival of the top's ungated registers. Every
# partition's clock pin gets a driver of its own, and every leaf unit (a
# leaf buffer, or a clock gate with all below it) whose registers miss the
# target by more than a tolerance is hung on the nearby ungated tree net
# that brings its registers nearest it. A partition counts from its pin
# arrival plus its insertion delay (the mean of the slow view's min and
# max clock tree paths). Where no net is late enough, a delay buffer goes
# in front of the unit. Buffers left without loads are removed. A few
# rounds run, since every move loads a net.

namespace eval clock_balance {
    variable clock_root clk_core
    variable roots
    array set roots {}
    variable tolerance_ps 20.0
    variable reach_um 60.0
    variable max_added_loads 2
    variable delay_buffer BUFx4_ASAP7_75t_R
    variable partition_buffer BUFx8_ASAP7_75t_L
    variable delays 0
    variable late_derate 1.05
    variable routed_ratio 0.91
}

# Clock pins of the level's registers, lockup latches and spare flops
proc clock_balance::register_pins {} {
    variable clock_root
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        if {![regexp {^(SDFH|DFF|DLL|DHL)} $ref]} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [root_of $net] ne $clock_root} continue
        lappend pins $pin
    }
    return $pins
}

proc clock_balance::arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc clock_balance::odb_inst {pin} {
    return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

# The odb cell that drives an instance terminal's net, or NULL at a port
proc clock_balance::driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return NULL }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return NULL
}

proc clock_balance::is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc clock_balance::clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    error "no clock input on [$inst getName]"
}

proc clock_balance::output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "no output on [$inst getName]"
}

proc clock_balance::sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The unit that moves for a register's driver: the highest clock gate above
# it, or the driver itself on an ungated branch
proc clock_balance::unit_of {driver} {
    set unit $driver
    set inst $driver
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[is_gate $inst]} { set unit $inst }
        set above [driver_of [clock_input $inst]]
        if {$above eq "NULL"} { return $unit }
        set inst $above
    }
    error "clock path above [$driver getName] is deeper than 64 cells"
}

# Tree nets on ungated branches: outputs of clock buffers with no gate above
proc clock_balance::ungated_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master]} continue
        set output [output_of $inst]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {[string match clknet_balance_* [$net getName]]} continue
        if {[string match clknet_partition_* [$net getName]]} continue
        if {[is_gate [unit_of $inst]]} continue
        if {[root_of $net] ne $clock_balance::clock_root} continue
        # Inner nets only: a load added to a leaf net would move its registers
        set inner 1
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set load_master [[[$load getInst] getMaster] getName]
            if {[regexp {^(SDFH|DFF|DLL|DHL)} $load_master]} { set inner 0; break }
        }
        if {$inner} { lappend nets $net }
    }
    return $nets
}

# The net at the top of a clock net's tree: the clock port's net. Units and
# taps are matched by it, so that no branch moves to another clock.
proc clock_balance::root_of {net} {
    variable roots
    set name [$net getName]
    if {[info exists roots($name)]} { return $roots($name) }
    set current $net
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of_net $current]
        if {$driver eq "NULL"} break
        set current [[clock_input $driver] getNet]
        if {$current eq "NULL"} { error "clock input of [$driver getName] is unconnected" }
    }
    set roots($name) [$current getName]
    return $roots($name)
}

# Whether a unit stands above a net, so that hanging it there makes a loop
proc clock_balance::above {unit net} {
    set inst [driver_of_net $net]
    for {set depth 0} {$depth < 64 && $inst ne "NULL"} {incr depth} {
        if {$inst eq $unit} { return 1 }
        set inst [driver_of [clock_input $inst]]
    }
    return 0
}

proc clock_balance::driver_of_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc clock_balance::location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Arrival at a net's driver output, and its location
proc clock_balance::net_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [concat [arrival [sta_pin $iterm]] [location [$iterm getInst]]]
        }
    }
    return {}
}

# Mean of the slow view's shortest and longest path inside a partition, as
# a late arrival. Arrivals here are late ones, which the constraints derate
# by 5%; the view's mean of its early and late paths is nominal, and was
# counted so in run S4, which put every partition's inside about 9 ps later
# than the top's registers at the tree. The project's clock check compares
# nominal latencies, and so does this one now, scaled by the late derate.
# The top's tree is then read on placement parasitics, and in run S5 it
# came out 9% shorter at SS once routed (the registers' mean 589.2 ps late
# at the tree against 539.3 ps routed, the partition pins' mean 407.8 ps
# against 367.0 ps), while the insertion inside a partition stays as its
# view gives it. The partitions therefore arrived 15 ps after the top's
# registers, and 18 registers fell outside the clock target. The insertion
# is divided by that ratio, so that both sides meet after routing.
proc clock_balance::insertion_ps {master_name} {
    set view [block_view $master_name slow]
    set text [exec cat $view]
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
        if {![regexp $pattern $text -> value]} {
            error "no $kind in $view"
        }
        lappend values $value
    }
    variable late_derate
    variable routed_ratio
    return [expr {$late_derate / $routed_ratio * ([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc clock_balance::refresh {} {
    estimate_parasitics -placement
}

proc clock_balance::median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Hang a unit's clock input on the net that brings it nearest the wanted
# input arrival; returns 1 on a move
proc clock_balance::retap {unit wanted points loads_added} {
    variable reach_um
    variable max_added_loads
    upvar $loads_added added
    set input [clock_input $unit]
    set current [$input getNet]
    lassign [location $unit] ux uy
    set own_output [[output_of $unit] getNet]
    # A late unit may reach further for an earlier tap: its new wire feeds
    # one clock input, not registers
    set reach $reach_um
    set current_point [net_point $current]
    if {$current_point ne "" && $wanted < [lindex $current_point 0]} {
        set reach [expr {1.5 * $reach_um}]
    }
    set candidates {}
    foreach point $points {
        lassign $point net arrival nx ny
        if {$net eq $own_output} continue
        set name [$net getName]
        if {[info exists added($name)] && $added($name) >= $max_added_loads} continue
        if {abs($nx - $ux) + abs($ny - $uy) > $reach} continue
        # The wire from the tap adds a little; count 0.1 ps an um
        set error [expr {abs($arrival + 0.1 * (abs($nx - $ux) + abs($ny - $uy)) - $wanted)}]
        lappend candidates [list $error $net]
    }
    set best ""
    set best_error 1e9
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate error net
        if {[above $unit $net]} continue
        set best $net
        set best_error $error
        break
    }
    if {$best eq "" || $best eq $current} { return 0 }
    set current_point [net_point $current]
    if {$current_point ne ""} {
        set current_error [expr {abs([lindex $current_point 0] - $wanted)}]
        if {$current_error <= $best_error} { return 0 }
    }
    $input disconnect
    $input connect $best
    incr added([$best getName])
    return 1
}

# A delay buffer in front of a unit's clock input
proc clock_balance::delay_unit {unit index} {
    variable delay_buffer
    set block [ord::get_db_block]
    set input [clock_input $unit]
    set net [$input getNet]
    set master [[ord::get_db] findMaster $delay_buffer]
    set buffer [odb::dbInst_create $block $master clkbuf_balance_$index]
    set new_net [odb::dbNet_create $block clknet_balance_$index]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $input disconnect
    $input connect $new_net
    lassign [$unit getLocation] x y
    $buffer setLocation [expr {$x - 2000}] $y
    $buffer setPlacementStatus PLACED
}

# Clock buffers whose outputs drive nothing go, up the tree
proc clock_balance::remove_idle_buffers {} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [output_of $inst]
            set net [$output getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set again 1
        }
    }
    return $removed
}

proc clock_balance::spread {pins} {
    set values {}
    foreach pin $pins { lappend values [arrival $pin] }
    set sorted [lsort -real $values]
    return [list [lindex $sorted 0] [median $values] [lindex $sorted end]]
}

# Each partition's clock pin gets a driver of its own in the spine, which
# then moves like a register unit. Hung directly on a tree net, the pin could
# only take the arrivals that the tree offered: in run S2 u_slice4 ended
# 65.7 ps from the target.
proc clock_balance::partition_drivers {} {
    variable partition_buffer
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $partition_buffer]
    set drivers {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set clock_pin [$inst findITerm clk_core]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set name [string map {. _} [$inst getName]]
        set buffer [odb::dbInst_create $block $master clkbuf_partition_$name]
        set net [odb::dbNet_create $block clknet_partition_$name]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$clock_pin getNet]
        [$buffer findITerm Y] connect $net
        $clock_pin disconnect
        $clock_pin connect $net

        # In the spine beside the pin; legalisation follows
        lassign [$clock_pin getAvgXY] found x y
        if {!$found} { error "no shape for [$inst getName]/clk_core" }
        set box [$inst getBBox]
        if {abs($y - [$box yMax]) < abs($y - [$box yMin])} {
            set y [expr {[$box yMax] + 1500}]
        } else {
            set y [expr {[$box yMin] - 1500}]
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        dict set drivers $buffer $inst
    }
    return $drivers
}

# Partitions: pin arrival plus insertion at the target; returns the moves
proc clock_balance::retap_partitions {target points loads_added drivers} {
    variable tolerance_ps
    upvar $loads_added added
    set moved 0
    dict for {buffer inst} $drivers {
        set inside [expr {[arrival [sta_pin [$inst findITerm clk_core]]] + [insertion_ps [[$inst getMaster] getName]]}]
        if {abs($inside - $target) <= $tolerance_ps / 2} continue
        set input_arrival [arrival [sta_pin [clock_input $buffer]]]
        set wanted [expr {$target - ($inside - $input_arrival)}]
        if {[retap $buffer $wanted $points added]} {
            incr moved
        } elseif {$inside < $target - $tolerance_ps / 2} {
            variable delays
            delay_unit $buffer [incr delays]
            incr moved
        }
    }
    return $moved
}

# Spare flops at the top hang beside the nearest functional flop whose clock
# comes through no gate. On the nearest leaf buffer alone, as cts.tcl hangs
# them, 30 of 66 landed behind clock gates and 9 ended up to 78 ps from the
# target in run S4. Hung from where they stood, the leaf's wire reached up
# to tens of um to them, and 10 spare clock pins read up to 100 ps of slew
# at TT against 60: a spare flop further than a few um from that flop is
# moved beside it, and legalisation follows. Its cluster's other cells stay.
proc clock_balance::hang_spares {pins} {
    variable clock_root
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [$inst findITerm CLK]
        set net [$clock getNet]
        if {$net eq "NULL" || [root_of $net] ne $clock_root} continue
        set driver [driver_of $clock]
        if {$driver eq "NULL" || [is_gate [unit_of $driver]]} continue
        lappend flops [concat [location $inst] [list $net $inst]]
    }
    if {![llength $flops]} { error "no ungated functional flop for the spare flops" }
    set moved 0
    foreach pin $pins {
        set spare [$pin getInst]
        lassign [location $spare] x y
        set best ""
        set best_distance 1e18
        foreach flop $flops {
            lassign $flop fx fy net inst
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} { set best_distance $distance; set best $net; set beside $inst }
        }
        $pin connect $best
        if {$best_distance > 5.0} {
            lassign [$beside getLocation] bx by
            $spare setLocation $bx $by
            $spare setPlacementStatus PLACED
            incr moved
        }
    }
    puts "clock balance: [llength $pins] spare flops hung beside ungated functional flops, $moved moved there"
}

# Registers far from their leaf buffer move to the nearest ungated leaf.
# The tree builder left a few leaves 100 um wide at the top, with most
# sinks beside the buffer and one register at the far end: in the first
# full build of run S5, dep0_valid_reg sat 81 um from its leaf buffer, and
# that leaf and another read up to 88 ps of clock slew at TT against 60.
proc clock_balance::regroup_strays {limit_um} {
    variable clock_root
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[output_of $inst] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {[root_of $net] ne $clock_root || [is_gate [unit_of $inst]]} continue
        set drives_flop 0
        foreach load [$net getITerms] {
            if {[regexp {^SDFH} [[[$load getInst] getMaster] getName]]} { set drives_flop 1; break }
        }
        if {$drives_flop} { lappend leaves [concat [location $inst] [list $net]] }
    }
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [$inst findITerm CLK]
        set net [$clock getNet]
        if {$net eq "NULL" || [root_of $net] ne $clock_root} continue
        set driver [driver_of $clock]
        if {$driver eq "NULL" || [is_gate [unit_of $driver]]} continue
        lassign [location $inst] x y
        lassign [location $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance <= $limit_um} continue
        set best ""
        set best_distance $distance
        foreach leaf $leaves {
            lassign $leaf lx ly leaf_net
            set candidate [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$candidate < $best_distance} { set best_distance $candidate; set best $leaf_net }
        }
        if {$best eq "" || $best_distance > $limit_um} continue
        $clock disconnect
        $clock connect $best
        incr moved
        puts [format "clock balance: %s moved from a leaf %.0f um away to one %.0f um away" [$inst getName] $distance $best_distance]
    }
    return $moved
}

proc clock_balance::tap_points {} {
    set points {}
    foreach net [ungated_nets] {
        set point [net_point $net]
        if {$point ne ""} { lappend points [concat $net $point] }
    }
    return $points
}

# Clock gates above each register and the clock at the top of its tree: the
# balance may change neither, or the netlist would no longer be the design
proc clock_balance::gating {} {
    set result {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set gates {}
        set net [$iterm getNet]
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            set driver [driver_of_net $net]
            if {$driver eq "NULL"} break
            if {[is_gate $driver]} { lappend gates [$driver getName] }
            set net [[clock_input $driver] getNet]
        }
        set top [expr {$net eq "NULL" ? "" : [$net getName]}]
        dict set result [get_full_name $pin] [list $top $gates]
    }
    return $result
}

proc clock_balance::run {target_window_ps} {
    set before [gating]
    variable tolerance_ps
    set block [ord::get_db_block]
    puts "clock balance: [regroup_strays 40.0] registers moved to a nearer leaf"
    refresh
    set registers [register_pins]

    # Target: the median of the ungated registers
    set ungated {}
    foreach pin $registers {
        set driver [driver_of [sta::sta_to_db_pin $pin]]
        if {$driver ne "NULL" && ![is_gate [unit_of $driver]]} { lappend ungated [arrival $pin] }
    }
    set target [median $ungated]
    puts [format "clock balance: target %.1f ps, registers %s" $target [spread $registers]]
    set drivers [partition_drivers]
    refresh

    # A net takes at most a few new loads over all rounds, so that the trunk
    # and with it the bulk of the registers keep their arrival
    array set added {}
    variable delays
    for {set round 1} {$round <= 12} {incr round} {
        set points [tap_points]
        set moved 0

        incr moved [retap_partitions $target $points added $drivers]

        # Register units
        set units {}
        foreach pin $registers {
            set driver [driver_of [sta::sta_to_db_pin $pin]]
            if {$driver eq "NULL"} continue
            set unit [unit_of $driver]
            dict lappend units [$unit getName] [arrival $pin]
        }
        dict for {name arrivals} $units {
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
            if {abs($mean - $target) <= $tolerance_ps} continue
            set unit [$block findInst $name]
            set input_arrival [arrival [sta_pin [clock_input $unit]]]
            set wanted [expr {$target - ($mean - $input_arrival)}]
            if {[retap $unit $wanted $points added]} {
                incr moved
            } elseif {$mean < $target - $tolerance_ps} {
                delay_unit $unit [incr delays]
                incr moved
            }
        }
        set removed [remove_idle_buffers]
        refresh
        puts [format "clock balance round %d: target %.1f ps, %d moves, %d delay buffers so far, %d idle buffers removed, registers %s" \
            $round $target $moved $delays $removed [spread $registers]]
        if {$moved == 0} break
    }

    # The moves load the trunk, so the bulk ends a little later than it
    # started: the target becomes the registers' mean, which the project's
    # clock check holds the top's registers around, and the partitions
    # follow it
    set arrivals {}
    foreach pin $registers { lappend arrivals [arrival $pin] }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set moved [retap_partitions $target [tap_points] added $drivers]
    remove_idle_buffers
    refresh
    puts [format "clock balance: final target %.1f ps, %d partition moves" $target $moved]

    report $target $target_window_ps

    set after [gating]
    set changed 0
    dict for {name signature} $before {
        if {![dict exists $after $name] || [dict get $after $name] ne $signature} {
            if {$changed < 5} { puts "clock balance: gating changed at $name" }
            incr changed
        }
    }
    if {$changed || [dict size $after] != [dict size $before]} {
        error "clock balance changed the clock or the gates above $changed registers"
    }
    puts "clock balance: clock and gates above all [dict size $after] registers unchanged"

    # cts.tcl holds the spare flops out of the tree and hangs whatever is
    # left in its list after the balance
    if {[info exists ::spare_clock_pins]} {
        hang_spares $::spare_clock_pins
        set ::spare_clock_pins {}
    }
    return $target
}

# Registers outside the window around the target, with their units, and
# each partition's inside
proc clock_balance::report {target target_window_ps} {
    set block [ord::get_db_block]
    set registers [register_pins]
    set outside 0
    set missing {}
    foreach pin $registers {
        set arrival [arrival $pin]
        if {abs($arrival - $target) > $target_window_ps} {
            incr outside
            set driver [driver_of [sta::sta_to_db_pin $pin]]
            set unit [expr {$driver eq "NULL" ? "port" : [[unit_of $driver] getName]}]
            dict lappend missing $unit $arrival
        }
    }
    dict for {unit arrivals} $missing {
        puts [format "  outside: %-48s %4d registers, %.1f to %.1f ps" $unit [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set clock_pin [$inst findITerm clk_core]
        if {$clock_pin eq "NULL"} continue
        puts [format "  partition %s: pin %.1f ps, inside %.1f ps" [$inst getName] \
            [arrival [sta_pin $clock_pin]] [expr {[arrival [sta_pin $clock_pin]] + [insertion_ps [[$inst getMaster] getName]]}]]
    }
    puts [format "clock balance: %d of %d registers outside %.1f ps of %.1f ps" \
        $outside [llength $registers] $target_window_ps $target]
}
