# ------------------------------------------------------------------------------
# scan_chains.tcl
# Scan chain stitching by placement
# ------------------------------------------------------------------------------

# Synchroniser first stages stay off the chains and keep their scan input tied
# low. In shift they load that constant, so the second stage, which is on a
# chain, captures a known value.
set scan_sync_first_stages {*_sync.stage1_reg*}
set scan_lockup_cell       DLLx1_ASAP7_75t_R

# Placement sweep in bands of 20 rows
set scan_band_height       5400

# ------------------------------------------------------------------------------
# Clock of a pin
# ------------------------------------------------------------------------------

# Root port of the clock at a pin, traced back through buffers, inverters and
# clock gates, with " inverted" appended after an odd number of inverters
proc scan_clock_root {pin} {
    set net [$pin getNet]
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return "[$bterm getName][expr {$inverted ? { inverted} : {}}]"
            }
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq "NULL"} { return "" }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} { lappend inputs $term }
        }
        if {[llength $inputs] != 1} { return "" }
        if {[string match INV* $master] || [string match CKINV* $master]} {
            set inverted [expr {!$inverted}]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# ------------------------------------------------------------------------------
# Links
# ------------------------------------------------------------------------------

# Negative-level latch on the launching flop's own clock net. It holds the
# shifted bit through the high phase, so the next stage may be clocked up to
# half a period late.
proc scan_lockup {block name data launch} {
    set latch [scan_latch $block $name $data [[$launch findITerm CLK] getNet]]
    lassign [$launch getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return [[$latch findITerm Q] getNet]
}

proc scan_latch {block name data clock_net} {
    global scan_lockup_cell scan_lockups
    set master [[ord::get_db] findMaster $scan_lockup_cell]
    set latch  [odb::dbInst_create $block $master $name]
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm D] connect $data
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $output
    lappend scan_lockups "$name [scan_clock_root [$latch findITerm CLK]]"
    return $latch
}

# Lockup ahead of a partition's scan input, after a segment on the
# partition's own clock. The half-period path runs from the latch, so the
# latch stands just outside the partition's pin and takes the partition's
# clock net. The full-period path from the segment's last flop, wherever the
# sweep ends, runs into the latch. In run S6 the latch sat beside that flop,
# 200 um from the pin, and flat timing missed setup by 0.4 ps on the half
# period.
proc scan_partition_lockup {block name data target} {
    set partition [$target getInst]
    set clock_net [[$partition findITerm clk_core] getNet]
    if {$clock_net eq "NULL"} { error "scan: [$partition getName]/clk_core has no net" }
    set latch [scan_latch $block $name $data $clock_net]

    lassign [$target getAvgXY] found x y
    set box    [$partition getBBox]
    set offset 1000
    set edges [list \
        [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $offset - 2000}] $y] \
        [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $offset}] $y] \
        [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $offset - 1000}]] \
        [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $offset}]]]
    set nearest ""
    foreach {distance point} $edges {
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $point] }
    }
    lassign [lindex $nearest 1] latch_x latch_y
    $latch setLocation [expr {int($latch_x)}] [expr {int($latch_y)}]
    $latch setPlacementStatus PLACED
    return [[$latch findITerm Q] getNet]
}

# Connects the flops in order behind net head, with a lockup latch where the
# clock changes, and returns the net of the last stage and its flop
proc scan_link {block chain head members clocks} {
    global scan_tie_nets
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} { error "scan: no scan_en net" }
    set previous $head
    set last     ""
    set latches  0
    foreach inst $members {
        if {$last ne "" && [dict get $clocks $inst] ne [dict get $clocks $last]} {
            set previous [scan_lockup $block scan_lockup_${chain}_$latches $previous $last]
            incr latches
        }
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} { lappend scan_tie_nets [$scan_input getNet] }
        $scan_input disconnect
        $scan_input connect $previous

        # Spare flops come in after the floorplan has connected the enable
        set enable [$inst findITerm SE]
        if {[$enable getNet] ne $scan_enable} {
            if {[$enable getNet] ne "NULL"} { lappend scan_tie_nets [$enable getNet] }
            $enable disconnect
            $enable connect $scan_enable
        }

        set previous [[$inst findITerm QN] getNet]
        set last $inst
    }
    return [list $previous $last $latches]
}

# Sweep in bands of rows across the axis away from reference_y, farthest band
# first and alternately west to east and back
proc scan_sweep {members reference_y} {
    global scan_band_height
    set sweep {}
    foreach inst $members {
        lassign [$inst getLocation] x y
        set band [expr {abs($y - $reference_y) / $scan_band_height}]
        set key  [expr {$band % 2 ? -$x : $x}]
        lappend sweep [list $band $key $inst]
    }
    set sweep [lsort -integer -index 1 $sweep]
    set sweep [lsort -integer -decreasing -index 0 $sweep]
    set ordered {}
    foreach entry $sweep { lappend ordered [lindex $entry 2] }
    return $ordered
}

# Partition scan input fed by a net, through buffers
proc scan_partition_input {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set buffer NULL
        foreach term [$net getITerms] {
            set master [[$term getInst] getMaster]
            if {[$master isBlock] && [string match {scan_in*} [[$term getMTerm] getName]]} { return $term }
            if {[string match BUF* [$master getName]] && [$term isInputSignal]} { set buffer [$term getInst] }
        }
        if {$buffer eq "NULL"} break
        set net [[$buffer findITerm Y] getNet]
    }
    return ""
}

# Buffers and nets left without a load, back to the port
proc scan_drop_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} return
            set driver [$term getInst]
        }
        set input NULL
        if {$driver ne "NULL"} {
            if {![string match BUF* [[$driver getMaster] getName]]} return
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $input
    }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc stitch_scan_chains {} {
    global port_buffer scan_sync_first_stages scan_tie_nets scan_lockups scan_band_height
    set block [ord::get_db_block]
    set scan_tie_nets {}
    set scan_lockups  {}

    set chain_count 0
    while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }

    # Scan flops and their clocks
    set scan_flops {}
    set held_off   {}
    set clocks     {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[string match $scan_sync_first_stages [$inst getName]]} {
            lappend held_off [$inst getName]
            continue
        }
        set clock [scan_clock_root [$inst findITerm CLK]]
        if {$clock eq ""} { error "scan flop [$inst getName] has no clock from a port" }
        dict set clocks $inst $clock
        lappend scan_flops $inst
    }
    foreach name [lsort $held_off] { puts "scan: kept off the chains $name" }
    if {!$chain_count || ![llength $scan_flops]} {
        puts "scan: no chains stitched ($chain_count ports, [llength $scan_flops] flops)"
        return
    }

    # A chain port that feeds a partition's scan input, directly or through
    # the buffers of timing repair, makes this a top level
    set partition_inputs {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set term [scan_partition_input [[$block findBTerm "scan_in\[$chain\]"] getNet]]
        if {$term ne ""} { dict set partition_inputs $chain $term }
    }
    if {[dict size $partition_inputs] && [dict size $partition_inputs] != $chain_count} {
        error "scan: [dict size $partition_inputs] of $chain_count chain ports feed a partition"
    }

    if {![dict size $partition_inputs]} {
        # ----------------------------------------------------------------------
        # Partition: equal chains from scan_in[k] to scan_out[k]
        # ----------------------------------------------------------------------

        set sweep {}
        foreach inst $scan_flops {
            lassign [$inst getLocation] x y
            set band [expr {$y / $scan_band_height}]
            set key  [expr {$band % 2 ? -$x : $x}]
            lappend sweep [list $band $key $inst]
        }
        set sweep [lsort -integer -index 1 $sweep]
        set sweep [lsort -integer -index 0 $sweep]

        set chain_length [expr {int(ceil([llength $sweep] / double($chain_count)))}]
        for {set chain 0} {$chain < $chain_count} {incr chain} {
            set members {}
            foreach entry [lrange $sweep [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]] {
                lappend members [lindex $entry 2]
            }
            set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
            lassign [scan_link $block $chain $head $members $clocks] previous last latches

            # The chain end replaces the constant that the RTL drives out
            # through a buffer from a tie cell. The buffer stays, so the last
            # flop never drives the port's wire itself.
            set port [$block findBTerm "scan_out\[$chain\]"]
            set port_net [$port getNet]
            set port_driver ""
            foreach pin [$port_net getITerms] {
                if {[$pin isOutputSignal] && [[[$pin getInst] getMaster] getName] eq $port_buffer} {
                    set port_driver [$pin getInst]
                }
            }
            if {$port_driver eq ""} { error "scan: scan_out\[$chain\] has no port buffer" }
            set buffer_input [$port_driver findITerm A]
            set tie_net [$buffer_input getNet]
            $buffer_input disconnect
            $buffer_input connect $previous
            if {$tie_net ne "NULL"} { lappend scan_tie_nets $tie_net }
            puts [format "scan chain %d: %5d flops %2d lockup latches" $chain [llength $members] $latches]
        }
    } else {
        # ----------------------------------------------------------------------
        # Top: own segment of chain k, then partition k's chains
        # ----------------------------------------------------------------------

        # Partition inputs grouped in columns by x, each column north to south
        set columns {}
        dict for {chain term} $partition_inputs {
            lassign [$term getAvgXY] found x y
            if {!$found} { error "scan: pin [[$term getInst] getName]/[[$term getMTerm] getName] has no shape" }
            dict lappend columns [expr {round($x / 1000.0)}] [list $chain $y]
        }

        # The top's flops are split into columns of equal count from west to
        # east, and each column into one segment per partition from north
        # to south
        set by_x {}
        foreach inst $scan_flops {
            lappend by_x [list [lindex [$inst getLocation] 0] $inst]
        }
        set by_x [lsort -integer -index 0 $by_x]
        set total     [llength $by_x]
        set taken     0
        set assigned  0
        set segments  {}
        foreach column [lsort -integer [dict keys $columns]] {
            set inputs [lsort -real -decreasing -index 1 [dict get $columns $column]]
            incr assigned [llength $inputs]
            set end [expr {round($total * $assigned / double($chain_count))}]
            set by_y {}
            foreach entry [lrange $by_x $taken [expr {$end - 1}]] {
                set inst [lindex $entry 1]
                lappend by_y [list [lindex [$inst getLocation] 1] $inst]
            }
            set by_y [lsort -integer -decreasing -index 0 $by_y]
            set taken $end
            set count [llength $by_y]
            set index 0
            set start 0
            foreach input $inputs {
                incr index
                set stop [expr {round($count * $index / double([llength $inputs]))}]
                set members {}
                foreach entry [lrange $by_y $start [expr {$stop - 1}]] { lappend members [lindex $entry 1] }
                dict set segments [lindex $input 0] [list $members [lindex $input 1]]
                set start $stop
            }
        }

        for {set chain 0} {$chain < $chain_count} {incr chain} {
            lassign [dict get $segments $chain] members target_y
            set target [dict get $partition_inputs $chain]

            # One run of flops for each clock. The run of clk_core, the clock
            # that the functional constraints give the scan inputs, comes
            # first; the others follow, the smaller first. Started on a
            # clk_csr flop, as in runs S1 to S4, a chain's first link was a
            # crossing whose bound counts the port's delay from the core
            # clock's mean arrival, 44 to 55 ps short at global route.
            set domains {}
            foreach inst $members { dict lappend domains [dict get $clocks $inst] $inst }
            set runs {}
            dict for {clock insts} $domains {
                lappend runs [list [expr {$clock eq "clk_core" ? 0 : 1}] [llength $insts] $clock $insts]
            }
            set ordered {}
            set summary {}
            foreach run [lsort -integer -index 0 [lsort -integer -index 1 $runs]] {
                set run [lrange $run 1 end]
                lassign $run count clock insts
                lappend ordered {*}[scan_sweep $insts $target_y]
                lappend summary "$count $clock"
            }

            set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
            lassign [scan_link $block $chain $head $ordered $clocks] previous last latches

            # The partition has its own clock tree, matched to the top's only
            # at the latency target, so the hand-off always takes a latch.
            # From a clk_csr flop the latch must stay on the launching clock,
            # which closes it before the new bit leaves; only a clk_core
            # segment may hand off through a latch on the partition's net.
            if {$last ne ""} {
                set partition_clock [scan_clock_root [[$target getInst] findITerm clk_core]]
                if {[dict get $clocks $last] eq $partition_clock} {
                    set previous [scan_partition_lockup $block scan_lockup_${chain}_$latches $previous $target]
                } else {
                    set previous [scan_lockup $block scan_lockup_${chain}_$latches $previous $last]
                }
                incr latches
            }
            set old_net [$target getNet]
            $target disconnect
            $target connect $previous
            scan_drop_unloaded $old_net
            puts [format "scan chain %d: %5d top flops (%s) %2d lockup latches, then %s/%s" \
                $chain [llength $ordered] [join $summary ", "] $latches \
                [[$target getInst] getName] [[$target getMTerm] getName]]
        }
    }

    foreach latch $scan_lockups { puts "scan: lockup latch [lindex $latch 0] on [lrange $latch 1 end]" }

    # Tie cells left without a load are removed, but never a spare
    foreach net [lsort -unique $scan_tie_nets] {
        set loads 0
        set drivers {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { lappend drivers [$pin getInst] } else { incr loads }
            if {[[$pin getInst] isDoNotTouch]} { incr loads }
        }
        if {$loads == 0 && [llength [$net getBTerms]] == 0} {
            foreach driver $drivers { odb::dbInst_destroy $driver }
            odb::dbNet_destroy $net
        }
    }
}

# ------------------------------------------------------------------------------
# Order by clock leaf
# ------------------------------------------------------------------------------

# Scan load of a net, through the buffers of timing repair: a flop's scan
# input, a lockup latch or a partition's scan input
proc scan_next_load {net} {
    set queue [list $net]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst   [$term getInst]
            set master [$inst getMaster]
            set pin    [[$term getMTerm] getName]
            if {[$master isBlock]} {
                if {[string match scan_in* $pin]} { lappend found $term }
            } elseif {[string match SDFH* [$master getName]]} {
                if {$pin eq "SI"} { lappend found $term }
            } elseif {[string match scan_lockup_* [$inst getName]]} {
                lappend found $term
            } elseif {[string match BUF* [$master getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            }
        }
    }
    if {[llength $found] > 1} { error "scan: [llength $found] scan loads behind [$net getName]" }
    return [lindex $found 0]
}

proc scan_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Nearest neighbour through the members, from start
proc scan_nearest_path {start members} {
    set path [list $start]
    set rest [lsearch -all -inline -not -exact $members $start]
    while {[llength $rest]} {
        set best ""
        foreach inst $rest {
            set distance [scan_distance [lindex $path end] $inst]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
        }
        lappend path [lindex $best 1]
        set rest [lsearch -all -inline -not -exact $rest [lindex $best 1]]
    }
    return $path
}

# Chains are stitched by place before the tree exists, so consecutive flops
# often hang on different leaves. Such a link carries the skew between the
# leaves and the derate on their uncommon clock paths, and in run S9 every
# hold miss on a scan input before repair was on one. After the tree, each
# run of flops between lockup latches is walked leaf by leaf: all flops of
# one leaf net in nearest-neighbour order, then the leaf whose nearest flop
# lies closest. Chain membership, lockup latches and chain ends stay.
proc scan_order_by_leaf {} {
    set block [ord::get_db_block]
    set chain 0
    set report {}
    while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
        set net [$port getNet]
        set runs {}
        set run {}
        set feed $net
        while {1} {
            set load [scan_next_load $net]
            if {$load eq ""} break
            set inst [$load getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                if {![llength $run]} { set feed [$load getNet] }
                lappend run $inst
                set net [[$inst findITerm QN] getNet]
                continue
            }
            if {[llength $run]} { lappend runs [list $feed $run $load] }
            set run {}
            if {[[$inst getMaster] isBlock]} break
            set net [[$inst findITerm Q] getNet]
        }
        if {[llength $run]} { lappend runs [list $feed $run ""] }

        set before 0
        set after  0
        set stale  {}
        foreach entry $runs {
            lassign $entry feed members end
            set leaves {}
            foreach inst $members {
                dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
            }
            foreach a [lrange $members 0 end-1] b [lrange $members 1 end] {
                if {[[[$a findITerm CLK] getNet] getName] ne [[[$b findITerm CLK] getNet] getName]} { incr before }
            }

            set order {}
            set start [lindex $members 0]
            set leaf  [[[$start findITerm CLK] getNet] getName]
            while {1} {
                lappend order {*}[scan_nearest_path $start [dict get $leaves $leaf]]
                dict unset leaves $leaf
                if {![dict size $leaves]} break
                set best ""
                dict for {name insts} $leaves {
                    foreach inst $insts {
                        set distance [scan_distance [lindex $order end] $inst]
                        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $name $inst] }
                    }
                }
                lassign $best - leaf start
            }
            foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
                if {[[[$a findITerm CLK] getNet] getName] ne [[[$b findITerm CLK] getNet] getName]} { incr after }
            }

            set previous $feed
            foreach inst $order {
                set scan_input [$inst findITerm SI]
                if {[$scan_input getNet] ne $previous} {
                    lappend stale [[$scan_input getNet] getName]
                    $scan_input disconnect
                    $scan_input connect $previous
                }
                set previous [[$inst findITerm QN] getNet]
            }
            if {$end ne "" && [$end getNet] ne $previous} {
                lappend stale [[$end getNet] getName]
                $end disconnect
                $end connect $previous
            }
        }
        foreach name [lsort -unique $stale] {
            set net [$block findNet $name]
            if {$net ne "NULL"} { scan_drop_unloaded $net }
        }
        lappend report "chain $chain: $before links across leaves before, $after after"
        incr chain
    }
    foreach line $report { puts "scan order: $line" }
}
