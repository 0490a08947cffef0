# ------------------------------------------------------------------------------
# cts.tcl
# Clock tree, timing repair after the tree
# ------------------------------------------------------------------------------

source flow/openroad.tcl

load_stage place {slow fast} constraints/$design/func.sdc
set block [ord::get_db_block]

# Clock wires run on M5, which has a third of the resistance that the
# platform's average assumes
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which arrives apart from
# the registers' and costs hold buffers on every macro input. The register
# files' clock pins are taken off before the tree and hung on the nearest leaf
# of the register tree after it.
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

# Each register file joins the leaf net whose driver lies nearest to it
proc nearest_leaf {inst} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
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
            set best [$output getNet]
        }
    }
    return $best
}

foreach pin $macro_clock_pins {
    set inst [$pin getInst]
    set leaf [nearest_leaf $inst]
    if {$leaf eq ""} { error "no clock leaf found for [$inst getName]" }
    $pin connect $leaf
    puts "[$inst getName] clocked from [$leaf getName]"
}

# ------------------------------------------------------------------------------
# Timing repair on the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again with propagated clocks
set ::clock_tree_built 1
read_constraints constraints/$design/func.sdc

release_scan_enable

estimate_parasitics -placement
set_dont_use $dont_use_cells
detailed_placement
estimate_parasitics -placement

report_clock_skew -setup > $out_dir/cts_skew.rpt
report_clock_latency -include_internal_latency >> $out_dir/cts_skew.rpt

repair_timing -setup -setup_margin 10 -max_passes 50
repair_timing -hold -hold_margin 15 -setup_margin 0
detailed_placement
check_placement
optimize_mirroring
check_placement

global_connect
check_macros
check_supplies
check_constrained

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
source flow/stage_report.tcl
stage_report cts

save_stage cts
