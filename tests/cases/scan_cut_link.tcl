# ------------------------------------------------------------------------------
# scan_cut_link.tcl
# Bad case: one scan link left open
# ------------------------------------------------------------------------------

# Walks chain 1 to its 100th flop, through any buffers on the links
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[1\]"] getNet]
for {set stage 1} {$stage <= 100} {incr stage} {
    set flop ""
    for {set hop 0} {$flop eq "" && $hop < 8} {incr hop} {
        set buffer ""
        foreach term [$net getITerms] {
            set master [[$term getInst] getMaster]
            if {[[$term getMTerm] getName] eq "SI"} { set flop [$term getInst] }
            if {[string match BUF* [$master getName]] && [$term isInputSignal]} { set buffer [$term getInst] }
        }
        if {$flop eq "" && $buffer ne ""} { set net [[$buffer findITerm Y] getNet] }
    }
    if {$flop eq ""} { error "chain 1 has no flop at stage $stage" }
    set net [[$flop findITerm QN] getNet]
}

[$flop findITerm SI] disconnect
puts "scan input of [$flop getName] left open"
