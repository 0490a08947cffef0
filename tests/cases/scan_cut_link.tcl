# ------------------------------------------------------------------------------
# scan_cut_link.tcl
# Bad case: one scan link left open
# ------------------------------------------------------------------------------

# Walks chain 1 to its 100th flop, searching the buffer trees that repair
# builds on a link breadth first
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[1\]"] getNet]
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
    if {$flop eq ""} { error "chain 1 has no flop at stage $stage" }
    set net [[$flop findITerm QN] getNet]
}

[$flop findITerm SI] disconnect
puts "scan input of [$flop getName] left open"
