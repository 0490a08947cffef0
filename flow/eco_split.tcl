# ------------------------------------------------------------------------------
# eco_split.tcl
# Buffers splitting wide nets over the slew limit
# ------------------------------------------------------------------------------

# Run S15's routed slice had 83 sinks of one net over the 320 ps slew limit
# (place5643, a BUFx24 with 126 loads, up to 361 ps on extracted wires).
# Its driver has no larger size, so the net's loads are cut into groups of
# at most split_loads by halving the longer side of their spread, and each
# group gets its own buffer at its centre. Returns the names of the nets
# whose wires must be laid again.
set split_loads 32

proc split_wide_nets {report} {
    global split_loads
    set block [ord::get_db_block]
    set split_nets {}
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set net_name [get_full_name $net]
        if {$net_name in $split_nets} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        if {[llength $loads] <= $split_loads} continue
        lappend split_nets $net_name
    }

    set laid {}
    foreach net_name $split_nets {
        set db_net [$block findNet $net_name]
        set points {}
        foreach iterm [$db_net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend points [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
        }
        set groups [split_points $points]
        set driver [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]
        regexp {_ASAP7_75t_(R|L|SL)$} [get_property [get_cells -of_objects $driver] ref_name] suffix
        set index 0
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            set pins {}
            foreach point $group {
                lassign $point x y inst mterm
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                lappend pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$mterm]
            }
            set units [$block getDbUnitsPerMicron]
            set centre_x [expr {double($sum_x) / [llength $group] / $units}]
            set centre_y [expr {double($sum_y) / [llength $group] / $units}]
            set name split_${net_name}_$index
            insert_buffer -net [get_nets $net_name] -load_pins $pins -buffer_cell BUFx12f$suffix \
                -location [list $centre_x $centre_y] -buffer_name $name -net_name ${name}_net
            incr index
        }
        puts "net $net_name: [llength $points] loads in [llength $groups] groups behind BUFx12f$suffix"
        lappend laid $net_name
    }
    return $laid
}

proc split_points {points} {
    global split_loads
    if {[llength $points] <= $split_loads} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]]] \
                   [split_points [lrange $sorted $half end]]]
}
