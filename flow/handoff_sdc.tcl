# ------------------------------------------------------------------------------
# handoff_sdc.tcl
# Plain constraints of a finished level for hand-off
# ------------------------------------------------------------------------------

source flow/openroad.tcl

# The committed constraints count each port budget from the register nearest
# the mean clock arrival, found by a helper of the sign-off environment while
# they are read. They are read here as sign-off reads them, one corner a
# session with the parasitics already in place and without the flow's hold
# margin, and written back with that register named, so that the file needs
# neither the helper nor the flow.
set corner $::env(SDC_CORNER)
set ::clock_tree_built 1
set port_hold_extra {}
load_stage final $corner $::env(SDC_SOURCE) $out_dir/final.spef

set body $::env(SDC_OUT).body
write_sdc -no_timestamp -digits 4 $body

set channel [open $::env(SDC_OUT) w]
puts $channel "# $design, [file rootname [file tail $::env(SDC_SOURCE)]] mode, [dict get {slow SS typical TT fast FF} $corner] corner"
puts $channel "# Written by flow/handoff_sdc.tcl from [file tail $::env(SDC_SOURCE)] on the final database and its parasitics."
puts $channel "# Times in ps and loads in fF, the units of the cell libraries."
# The writer lists the derates of library cells in an order of its own that
# changes from session to session; they are sorted within each group, which
# leaves the constraints as they were
set source [open $body]
set derates {}
while {[gets $source line] >= 0} {
    if {[string match {set_timing_derate * \[get_lib_cells *} $line]} {
        lappend derates $line
        continue
    }
    foreach derate [lsort $derates] { puts $channel $derate }
    set derates {}
    puts $channel $line
}
foreach derate [lsort $derates] { puts $channel $derate }
close $source
close $channel
file delete $body
puts "wrote $::env(SDC_OUT)"
