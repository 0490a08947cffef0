# ------------------------------------------------------------------------------
# scan_extra_inverter.tcl
# Bad case: an inverter added to one scan link
# ------------------------------------------------------------------------------

# Walks chain 2 to its 100th flop, searching the buffer trees that repair
# builds on a link breadth first
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[2\]"] getNet]
for {set stage 1} {$stage <= 100} {incr stage} {
    set flop ""
    set nets [list $net]
    for {set hop 0} {$flop eq "" && $hop < 8 && [llength $nets]} {incr hop} {
        set next {}
        foreach candidate $nets {
            foreach term [$candidate getITerms] {
                set master [[$term getInst] getMaster]
                if {[[$term getMTerm] getName] eq "SI"} { set flop [$term getInst] }
                if {[string match BUF* [$master getName]] && [$term isInputSignal]} {
                    lappend next [[[$term getInst] findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    if {$flop eq ""} { error "chain 2 has no flop at stage $stage" }
    set net [[$flop findITerm QN] getNet]
}

set scan_input [$flop findITerm SI]
set link [$scan_input getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] scan_extra_inverter]
set inverted [odb::dbNet_create $block scan_extra_inverter_y]
$scan_input disconnect
[$inverter findITerm A] connect $link
[$inverter findITerm Y] connect $inverted
$scan_input connect $inverted
puts "inverter added before the scan input of [$flop getName]"
