# ------------------------------------------------------------------------------
# cts.tcl
# Clock tree, timing repair after the tree
# ------------------------------------------------------------------------------

source flow/openroad.tcl

load_stage place {slow fast} constraints/$design/func.sdc
set block [ord::get_db_block]


# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which arrives apart from
# the registers' and costs hold buffers on every macro input. The register
# files' clock pins are taken off before the tree and joined to the register
# tree after it.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $hard_blocks} continue
    foreach pin_name {rclk wclk} {
        set pin [$inst findITerm $pin_name]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        lappend macro_clock_pins $pin
        $pin disconnect
    }
}
puts "macro clock pins held out of the tree: [llength $macro_clock_pins]"

# Spare flops are held out too. Clustered by place, a spare group far from
# the logic got a leaf buffer of its own, which a metal-only change can't
# use without touching the tree; they are hung on the nearest functional
# leaf once the tree is built.
set spare_clock_pins {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    if {[$pin getNet] eq "NULL"} continue
    lappend spare_clock_pins $pin
    $pin disconnect
}
puts "spare clock pins held out of the tree: [llength $spare_clock_pins]"

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# LVT buffers keep the insertion delay short; the root drives the spine pin's
# long first segment
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -balance_levels \
    -repair_clock_nets

# Each register file gets a clock buffer of its own beside its clock pins,
# fed from the net one level above the nearest leaf buffer, so it arrives
# with the leaves. Hung directly on a leaf, two register files (100 fF of
# clock pins) behind 20 um of M2 and M3 arrived 180 ps after the registers.
proc nearest_leaf_buffer {x y} {
    set block [ord::get_db_block]
    set best ""
    set best_distance 1e18
    foreach candidate [$block getInsts] {
        if {[[$candidate getMaster] getName] ni $::clock_buffers} continue
        set output [$candidate findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set drives_flop 0
        foreach load [[$output getNet] getITerms] {
            if {[string match SDFH* [[[$load getInst] getMaster] getName]]} { set drives_flop 1; break }
        }
        if {!$drives_flop} continue
        lassign [$candidate getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $candidate
        }
    }
    return $best
}

set macro_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set macro_insts {}
foreach pin $macro_clock_pins {
    set inst [$pin getInst]
    if {[lsearch -exact $macro_insts $inst] < 0} { lappend macro_insts $inst }
}
foreach inst $macro_insts {
    lassign [[$inst findITerm wclk] getAvgXY] found x y
    if {!$found} { error "no shape for [$inst getName]/wclk" }
    set leaf [nearest_leaf_buffer $x $y]
    if {$leaf eq ""} { error "no clock leaf found for [$inst getName]" }
    set feed [[$leaf findITerm A] getNet]

    set name [string map {. _} [$inst getName]]
    set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin_name {rclk wclk} { [$inst findITerm $pin_name] connect $net }

    # In the pin channel, west of the clock pins; legalisation follows
    $buffer setLocation [expr {[[$inst getBBox] xMin] - 3000}] $y
    $buffer setPlacementStatus PLACED
    puts "[$inst getName] clocked by [$buffer getName] from [$feed getName]"
}

# ------------------------------------------------------------------------------
# One latency target at a level with partitions
# ------------------------------------------------------------------------------

# Every top register, and every partition's inside, at the median arrival
# of the top's registers (flow/clock_balance.tcl says how). The window is
# the specification's 5% of the core period for port registers.
if {[llength $hard_blocks]} {
    set ::clock_tree_built 1
    estimate_parasitics -placement
    read_constraints constraints/$design/func.sdc
    source flow/clock_balance.tcl
    set clock_target [clock_balance::run [expr {0.05 * 1111}]]
    detailed_placement
    clock_balance::refresh
    clock_balance::report $clock_target [expr {0.05 * 1111}]
}

# ------------------------------------------------------------------------------
# Spare flops on functional leaves
# ------------------------------------------------------------------------------

foreach pin $spare_clock_pins {
    set inst [$pin getInst]
    lassign [$inst getLocation] x y
    set leaf [nearest_leaf_buffer $x $y]
    if {$leaf eq ""} { error "no clock leaf found for [$inst getName]" }
    $pin connect [[$leaf findITerm Y] getNet]
}
puts "spare flops hung on functional leaves: [llength $spare_clock_pins]"

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------

if {[llength $hard_blocks]} {
    source flow/scan_chains.tcl
    scan_order_by_leaf
}

# ------------------------------------------------------------------------------
# Timing repair on the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again with propagated clocks, on placement
# parasitics (see load_stage)
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints constraints/$design/func.sdc

release_scan_enable

estimate_parasitics -placement
set_dont_use $dont_use_cells
detailed_placement
estimate_parasitics -placement

report_clock_skew -setup > $out_dir/cts_skew.rpt
report_clock_latency -include_internal_latency >> $out_dir/cts_skew.rpt

repair_timing -setup -setup_margin 10 -max_passes 50
repair_hold -hold_margin 15 -setup_margin 0
detailed_placement
check_placement

# Mirroring follows in a session of its own (flow/cts_mirror.tcl)
save_stage cts_tree
