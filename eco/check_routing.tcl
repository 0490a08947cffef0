# ------------------------------------------------------------------------------
# check_routing.tcl
# Design rule check around the nets that a change routed
# ------------------------------------------------------------------------------

# Run with CHECK_DB (a database), CHECK_BOX (a file holding the box in
# database units, written by the check of the respin) and CHECK_REPORT. Every
# net is read as a plain routed net, as sign-off's routing check reads it.
# The router cannot see some rules against held wires (corner spacing), so
# the respin is checked here and compared with the base in the same box.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
foreach net [$block getNets] {
    $net clearGuides
}

# The box: the whole die where CHECK_SCOPE is die (the router may have moved
# any unheld net), else every wire of the routed nets and a micron around them
set box_file $::env(CHECK_BOX)
set scope [expr {[info exists ::env(CHECK_SCOPE)] ? $::env(CHECK_SCOPE) : "nets"}]
if {$scope eq "die"} {
    set die [$block getDieArea]
    set channel [open $box_file w]
    puts $channel [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    close $channel
} elseif {$scope ne "nets"} {
    error "unknown check scope '$scope'"
} elseif {![file exists $box_file]} {
    set channel [open $::env(ROUTED_NETS)]
    set names [split [string trim [read $channel]]]
    close $channel
    set margin [$block getDbUnitsPerMicron]
    set x1 1e12; set y1 1e12; set x2 -1e12; set y2 -1e12
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        set iterator [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $iterator begin [$net getWire]
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [[$path_shape cget -shape] getBox]
                set x1 [expr {min($x1, [$shape xMin])}]
                set y1 [expr {min($y1, [$shape yMin])}]
                set x2 [expr {max($x2, [$shape xMax])}]
                set y2 [expr {max($y2, [$shape yMax])}]
            }
        }
    }
    set die [$block getDieArea]
    set box [list [expr {max([$die xMin], int($x1) - $margin)}] [expr {max([$die yMin], int($y1) - $margin)}] \
                  [expr {min([$die xMax], int($x2) + $margin)}] [expr {min([$die yMax], int($y2) + $margin)}]]
    set channel [open $box_file w]
    puts $channel $box
    close $channel
}
set channel [open $box_file]
set box [string trim [read $channel]]
close $channel
puts "checked box: $box"

drt::check_drc -box $box -output_file $::env(CHECK_REPORT) -marker_name respin_check
puts "markers: [[$block findMarkerCategory respin_check] getMarkerCount]"
