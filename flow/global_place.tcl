# ------------------------------------------------------------------------------
# global_place.tcl
# Timing-driven global placement and scan stitching
# ------------------------------------------------------------------------------

source flow/openroad.tcl

load_stage floorplan slow constraints/$design/func.sdc
set block [ord::get_db_block]

check_macros
check_supplies 0
check_constrained

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Hard blocks keep their place; one site of padding leaves room for repair
set density [expr {$::env(PLACE_DENSITY)}]
global_placement \
    -timing_driven \
    -routability_driven \
    -density   $density \
    -pad_left  1 \
    -pad_right 1

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chains are stitched in placement order: the scan flops are swept in bands
# of rows, alternately west to east and back, and the sweep is cut into
# equal chains, each from its scan_in to its scan_out port
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}

if {$chain_count && [llength $scan_flops]} {
    set band_height 5400
    set sweep {}
    foreach inst $scan_flops {
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        set key  [expr {$band % 2 ? -$x : $x}]
        lappend sweep [list $band $key $inst]
    }
    set sweep [lsort -integer -index 1 $sweep]
    set sweep [lsort -integer -index 0 $sweep]

    set chain_length [expr {int(ceil([llength $sweep] / double($chain_count)))}]
    set tie_nets {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set members [lrange $sweep [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach member $members {
            set inst [lindex $member 2]
            set scan_input [$inst findITerm SI]
            if {[$scan_input getNet] ne "NULL"} { lappend tie_nets [$scan_input getNet] }
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # The chain end replaces the constant that the RTL drives out
        set port [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$port getNet]
        $port disconnect
        $port connect $previous
        # The RTL drives scan_out through a buffer from a tie cell
        foreach pin [$old_net getITerms] {
            set driver [$pin getInst]
            if {[$pin isOutputSignal] && [[$driver getMaster] getName] eq $port_buffer} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
        puts "scan chain $chain: [llength $members] flops"
    }

    # Tie cells left without a load are removed
    foreach net [lsort -unique $tie_nets] {
        set loads 0
        set drivers {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { lappend drivers [$pin getInst] } else { incr loads }
        }
        if {$loads == 0} {
            foreach driver $drivers { odb::dbInst_destroy $driver }
            odb::dbNet_destroy $net
        }
    }
}

# ------------------------------------------------------------------------------
# Checks and report
# ------------------------------------------------------------------------------

# Buffers from the timing-driven passes join the supplies
global_connect
check_macros
check_supplies 0
check_constrained
estimate_parasitics -placement

set report $out_dir/global_place.rpt
report_design_area > $report
report_tns >> $report
report_wns >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew capacitance fanout} >> $report
puts [exec cat $report]

save_stage global_place
