# ------------------------------------------------------------------------------
# credit_stall_at_two.tcl
# Top respin: each port stalls at two credits, in spare cells
# ------------------------------------------------------------------------------

source flow/openroad.tcl
source eco/metal_change.tcl

read_timing slow
read_db $out_dir/base_access.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# ------------------------------------------------------------------------------
# Zero compare of each credit counter
# ------------------------------------------------------------------------------

# Synthesis builds the stall compare as an AND tree over the counter flops'
# QN, that is a test of count == 0, and merges it into the grant logic.
# The tree's gates are found from the flops of bits 0 and 1.
proc is_and_gate {inst} {
    return [regexp {^AND[2-5]x} [[$inst getMaster] getName]]
}

# Input pins of an AND tree's gate on the nets of its leaves, with the gates
# of the tree below it
proc and_tree_leaves {gate} {
    set leaves {}
    foreach pin [$gate getITerms] {
        if {![$pin isInputSignal]} continue
        set driver [net_driver [$pin getNet]]
        if {$driver ne "NULL" && [is_and_gate [$driver getInst]]} {
            lappend leaves {*}[and_tree_leaves [$driver getInst]]
        } else {
            lappend leaves $pin
        }
    }
    return $leaves
}

# The AND gate that reads one of the nets, or NULL
proc and_load {nets} {
    foreach net $nets {
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal] && [is_and_gate [$pin getInst]]} { return $pin }
        }
    }
    return NULL
}

set spares [spare_clusters]
set used {}

foreach port {0 1} {
    puts "port $port"
    set counts {}
    set copies {}
    set names {}
    for {set bit 0} {$bit < 8} {incr bit} {
        set net [register_complement "credit_count$port\[$bit\]_reg"]
        lappend counts $net
        lappend copies [buffered_copies $net]
        lappend names count${bit}_n
    }

    # Gates of bits 0 and 1, and the root of their tree
    set bit0_pin [and_load [lindex $copies 0]]
    set bit1_pin [and_load [lindex $copies 1]]
    if {$bit0_pin eq "NULL" || $bit1_pin eq "NULL"} { error "port $port: no AND gate on count bits 0 and 1" }
    set root [$bit0_pin getInst]
    set other [$bit1_pin getInst]
    if {[lsearch -exact [and_tree_leaves $other] $bit0_pin] >= 0} {
        set root $other
    } elseif {$other ne $root && [lsearch -exact [and_tree_leaves $root] $bit1_pin] < 0} {
        error "port $port: bits 0 and 1 enter different AND trees"
    }
    set root_net [[$root findITerm Y] getNet]

    # Leaves of the tree, each a copy of one count bit
    set bits {}
    foreach pin [and_tree_leaves $root] {
        set found -1
        for {set bit 0} {$bit < 8} {incr bit} {
            if {[lsearch -exact [lindex $copies $bit] [$pin getNet]] >= 0} { set found $bit }
        }
        if {$found < 0} { error "port $port: [$root getName] reads [[$pin getNet] getName], not a count bit" }
        lappend bits $found
    }
    set bits [lsort -integer -unique $bits]
    set terms {}
    foreach bit $bits { lappend terms "\$count${bit}_n" }
    require_table $root_net $counts $names [join $terms " & "] "port $port zero compare"

    # Nearest cluster with a free OR2, counted from the tree's gates and the
    # two count bits
    set point [inst_centre $root]
    set best ""
    set best_length 1e30
    dict for {cluster cells} $spares {
        set gate [lindex [lsearch -inline -index 0 $cells OR2x2] 1]
        if {$gate eq "" || $gate in $used} continue
        set spot [inst_centre $gate]
        set length [expr {[distance_to_nets $spot [lindex $copies 0]] + [distance_to_nets $spot [lindex $copies 1]] \
                          + [distance_to_nets $spot [list $root_net]]}]
        if {$length < $best_length} { set best $gate; set best_length $length }
    }
    if {$best eq ""} { error "port $port: no free spare OR2" }
    lappend used $best
    set spot [inst_centre $best]
    puts [format "  spare %s, %.1f um to the count bits and the tree" [$best getName] $best_length]

    # count[1] | count[0] becomes count[1] & count[0]: bit 0's leaf takes
    # QN[0] | QN[1], and bit 1's leaf takes another input of its own gate,
    # which leaves that AND gate's result unchanged
    if {$port == 0} { global_route -start_incremental }
    set low_net [new_net respin_credit_low_$port]
    puts "  rewired pins:"
    connect_pin $best A [nearest_copy $spot [lindex $copies 0]]
    connect_pin $best B [nearest_copy $spot [lindex $copies 1]]
    connect_pin $best Y $low_net
    connect_pin [$bit0_pin getInst] [[$bit0_pin getMTerm] getName] $low_net
    set sibling ""
    foreach pin [[$bit1_pin getInst] getITerms] {
        if {[$pin isInputSignal] && $pin ne $bit1_pin && $sibling eq ""} { set sibling [$pin getNet] }
    }
    connect_pin [$bit1_pin getInst] [[$bit1_pin getMTerm] getName] $sibling

    set terms [list "(\$count0_n | \$count1_n)"]
    foreach bit $bits {
        if {$bit > 1} { lappend terms "\$count${bit}_n" }
    }
    require_table $root_net $counts $names [join $terms " & "] "port $port stall compare"
}
puts "spare cells used: [llength $used] ([join [lmap gate $used {$gate getName}]])"

# ------------------------------------------------------------------------------
# Routing and outputs
# ------------------------------------------------------------------------------

# Every unchanged net is held at the top. With only the clock nets held, the
# router on the S6 top went from 70 to 50 markers in 20 minutes of its
# first round, while with every net held the S2 top routed this change in
# one round of 3.4 minutes.
set hold_clocks_only 0
route_changed_nets $out_dir/respin_drc.rpt
write_respin
