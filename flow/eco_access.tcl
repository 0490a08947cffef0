# ------------------------------------------------------------------------------
# eco_access.tcl
# Incremental detailed routing of a slice's engineering change
# ------------------------------------------------------------------------------

# In run S15 the slice's incremental route after the change stopped on
# DRT-1231 (no access point for u_rate_queue.entry_data[116]_reg/SI), and
# the slew repair's route after the whole route that followed stopped on
# u_core.last_commit[10]_reg/SE; neither net had been touched. The whole
# route in between left 141 pins over the slew or capacitance limit. An
# incremental route that stops so now destroys the wires of the signal nets
# on the named cell and is run again in a session of its own, since the
# router keeps its design between calls in one session.

# Runs detailed routing on the routed wires and returns one of
#   routed {}           every net routed, no markers
#   access {pins}       stopped on pins without an access point (DRT-1231)
#   markers N           N markers left, or nets left unrouted or no report
#                       written (N = -1)
#   stopped message     stopped on any other error
proc eco_detailed_route {drc_file} {
    file delete -force $drc_file
    set route_log ""
    # The command goes to tee as a list: in braces, run S16's report went to
    # a file named $drc_file in the working folder
    set command [list detailed_route -output_drc $drc_file -droute_end_iter 20 -verbose 1]
    if {[catch {tee -variable route_log $command} message]} {
        set pins {}
        foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
            lappend pins $pin
        }
        if {$message eq "DRT-1231" && [llength $pins] > 0} {
            return [list access $pins]
        }
        return [list stopped $message]
    }
    if {![file exists $drc_file]} { return [list markers -1] }
    set markers [llength [regexp -all -inline {violation type} [exec cat $drc_file]]]
    if {$markers > 0} { return [list markers $markers] }
    if {![design_is_routed]} { return [list markers -1] }
    return [list routed {}]
}

# Destroys the wires of every signal net on the cells of the given pins
# (inst/PIN, as DRT-1231 prints them); a name that matches no cell is an
# error. Returns the number of wires destroyed.
proc free_access_nets {pins} {
    set block [ord::get_db_block]
    set destroyed 0
    foreach pin $pins {
        set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} { error "pin $pin: no cell $inst_name" }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr destroyed
            }
        }
    }
    puts "pins without access point: [join $pins {, }]; wires of $destroyed nets destroyed"
    return $destroyed
}

# Lines of a retry file: one for each session whose route stopped
proc eco_attempts {file} {
    if {![file exists $file]} { return 0 }
    set handle [open $file]
    set lines [llength [split [string trim [read $handle]] "\n"]]
    close $handle
    return $lines
}

proc eco_note_attempt {file line} {
    set handle [open $file a]
    puts $handle $line
    close $handle
}
