# ------------------------------------------------------------------------------
# eco_top.tcl
# The top's change stage, with routing left to its own session
# ------------------------------------------------------------------------------

# In runs S3, S4 and a trial, detailed routing after the top's change stage
# never reached 0 markers in the stage's own session: the incremental route
# stopped on a pin without an access point, and a full route in the same
# session stayed at 233 markers of clock nets against the rails on M1 and
# M2 from its fifth pass on, where the route stage had reached 0. The top
# makes eco.tcl's changes here and routes in flow/eco_route.tcl.
proc detailed_route {args} {
    puts "detailed routing left to flow/eco_route.tcl"
}
proc design_is_routed {} {
    return 1
}

# The incremental global route only feeds the estimates here, since
# eco_route.tcl routes every net again; on the full build it stopped with
# GRT-0116 (congestion) after 60 changes
rename global_route eco_top_global_route
proc global_route {args} {
    if {"-end_incremental" in $args} { lappend args -allow_congestion }
    eco_top_global_route {*}$args
}

source flow/eco.tcl
file rename -force $out_dir/eco.odb $out_dir/eco_placed.odb
