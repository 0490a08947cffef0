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

write_constraints $::env(SDC_OUT) 4 [list \
    "# $design, [file rootname [file tail $::env(SDC_SOURCE)]] mode, [dict get {slow SS typical TT fast FF} $corner] corner" \
    "# Written by flow/handoff_sdc.tcl from [file tail $::env(SDC_SOURCE)] on the final database and its parasitics." \
    "# Times in ps and loads in fF, the units of the cell libraries."]
puts "wrote $::env(SDC_OUT)"
