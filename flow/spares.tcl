# ------------------------------------------------------------------------------
# spares.tcl
# Spare cell clusters for metal-only changes
# ------------------------------------------------------------------------------

# Cells of one cluster and their count. The kit has no multiplexer, so an AO22
# with one of the inverters on its select stands in for one.
set spare_cells {
    SDFHx1_ASAP7_75t_R    1
    TIELOx1_ASAP7_75t_R   1
    TIEHIx1_ASAP7_75t_R   1
    INVx2_ASAP7_75t_R     2
    BUFx4_ASAP7_75t_R     1
    NAND2x1_ASAP7_75t_R   2
    NOR2x1_ASAP7_75t_R    2
    AND2x2_ASAP7_75t_R    1
    OR2x2_ASAP7_75t_R     1
    NAND3x1_ASAP7_75t_R   1
    NOR3x1_ASAP7_75t_R    1
    AO21x1_ASAP7_75t_R    1
    AOI21x1_ASAP7_75t_R   1
    OAI21x1_ASAP7_75t_R   1
    AO22x1_ASAP7_75t_R    1
    XOR2x1_ASAP7_75t_R    1
}
set spare_pitch 24.0

# ------------------------------------------------------------------------------
# Free area
# ------------------------------------------------------------------------------

# Row piece that holds a point, or an empty list; rows are already cut around
# the macros and removed where the level places no cells
proc spare_row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    return {}
}

proc spare_spot_free {x y obstacles} {
    if {[spare_row_at $x $y] eq ""} { return 0 }
    foreach box $obstacles {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { return 0 }
    }
    return 1
}

# Nearest obstacle edge seen from a macro side, searched across the macro's
# own extent; the core edge bounds the search
proc spare_gap {box side obstacles core} {
    lassign $box x1 y1 x2 y2
    switch $side {
        west  { set limit [$core xMin] }
        east  { set limit [$core xMax] }
        south { set limit [$core yMin] }
        north { set limit [$core yMax] }
    }
    foreach other $obstacles {
        lassign $other u1 v1 u2 v2
        if {$other eq $box} continue
        switch $side {
            west  { if {$v1 < $y2 && $y1 < $v2 && $u2 <= $x1 && $u2 > $limit} { set limit $u2 } }
            east  { if {$v1 < $y2 && $y1 < $v2 && $u1 >= $x2 && $u1 < $limit} { set limit $u1 } }
            south { if {$u1 < $x2 && $x1 < $u2 && $v2 <= $y1 && $v2 > $limit} { set limit $v2 } }
            north { if {$u1 < $x2 && $x1 < $u2 && $v1 >= $y2 && $v1 < $limit} { set limit $v1 } }
        }
    }
    return $limit
}

# ------------------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------------------

proc insert_spares {} {
    global spare_cells spare_pitch
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set unit  [$block getDbUnitsPerMicron]
    set pitch [expr {int($spare_pitch * $unit)}]
    set core  [$block getCoreArea]

    # Masters
    set masters {}
    foreach {name count} $spare_cells {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "spare cell $name not in the libraries" }
        lappend masters {*}[lrepeat $count $master]
    }

    # Nets the spare flop joins
    set clock_net [[$block findBTerm clk_core] getNet]
    set scan_enable [[$block findBTerm scan_en] getNet]
    if {$clock_net eq "NULL" || $scan_enable eq "NULL"} { error "clk_core or scan_en has no net" }

    # Supplies are joined here, since global_connect passes over dont_touch cells
    set power  [$block findNet VDD]
    set ground [$block findNet VSS]
    if {$power eq "NULL" || $ground eq "NULL"} { error "VDD or VSS net missing" }

    # Macros. Placement blockages are left out: the channel blockages of
    # global placement are temporary, and rows are already gone under the others.
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Grid over the rows, in equal steps no wider than the pitch
    set rows_x1 [$core xMax]; set rows_y1 [$core yMax]
    set rows_x2 [$core xMin]; set rows_y2 [$core yMin]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rows_x1 [expr {min($rows_x1, [$box xMin])}]
        set rows_y1 [expr {min($rows_y1, [$box yMin])}]
        set rows_x2 [expr {max($rows_x2, [$box xMax])}]
        set rows_y2 [expr {max($rows_y2, [$box yMax])}]
    }
    set columns [expr {int(ceil(double($rows_x2 - $rows_x1) / $pitch))}]
    set lines   [expr {int(ceil(double($rows_y2 - $rows_y1) / $pitch))}]
    set step_x  [expr {double($rows_x2 - $rows_x1) / $columns}]
    set step_y  [expr {double($rows_y2 - $rows_y1) / $lines}]
    set spots {}
    set skipped 0
    for {set j 0} {$j < $lines} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set x [expr {int($rows_x1 + ($i + 0.5) * $step_x)}]
            set y [expr {int($rows_y1 + ($j + 0.5) * $step_y)}]
            if {[spare_spot_free $x $y $macros]} {
                lappend spots [list $x $y]
            } else {
                incr skipped
            }
        }
    }
    set grid_spots [llength $spots]

    # A channel is a gap beside a macro no wider than the pitch. The grid can
    # miss it, so spots are laid along its middle at most a pitch apart,
    # except where a spot already stands within half a pitch.
    set channel_spots 0
    foreach box $macros {
        lassign $box x1 y1 x2 y2
        foreach side {west east south north} {
            set edge [spare_gap $box $side $macros $core]
            switch $side {
                west  { set width [expr {$x1 - $edge}]; set middle [expr {($x1 + $edge) / 2}] }
                east  { set width [expr {$edge - $x2}]; set middle [expr {($x2 + $edge) / 2}] }
                south { set width [expr {$y1 - $edge}]; set middle [expr {($y1 + $edge) / 2}] }
                north { set width [expr {$edge - $y2}]; set middle [expr {($y2 + $edge) / 2}] }
            }
            if {$width <= 0 || $width > $pitch} continue
            if {$side in {west east}} {
                set start $y1; set length [expr {$y2 - $y1}]
            } else {
                set start $x1; set length [expr {$x2 - $x1}]
            }
            set count [expr {int(ceil(double($length) / $pitch))}]
            for {set k 0} {$k < $count} {incr k} {
                set along [expr {int($start + ($k + 0.5) * $length / $count)}]
                if {$side in {west east}} {
                    set x $middle; set y $along
                } else {
                    set x $along; set y $middle
                }
                if {![spare_spot_free $x $y $macros]} continue
                set near 0
                foreach spot $spots {
                    if {hypot([lindex $spot 0] - $x, [lindex $spot 1] - $y) < $pitch / 2} { set near 1; break }
                }
                if {$near} continue
                lappend spots [list $x $y]
                incr channel_spots
            }
        }
    }

    # Two lines of cells on the rows at and above the spot, each centred on it
    set by_width {}
    foreach master $masters {
        lappend by_width [list [$master getWidth] $master]
    }
    set line_cells {{} {}}
    set line_widths {0 0}
    foreach entry [lsort -integer -decreasing -index 0 $by_width] {
        set master [lindex $entry 1]
        set line [expr {[lindex $line_widths 0] <= [lindex $line_widths 1] ? 0 : 1}]
        lset line_cells $line [concat [lindex $line_cells $line] [list $master]]
        lset line_widths $line [expr {[lindex $line_widths $line] + [$master getWidth]}]
    }

    set cluster 0
    set spare_area 0.0
    foreach spot $spots {
        lassign $spot x y
        set here [spare_row_at $x $y]
        set row_height [[$here getSite] getHeight]
        set above [spare_row_at $x [expr {$y + $row_height}]]
        if {$above eq ""} { set above [spare_row_at $x [expr {$y - $row_height}]] }
        if {$above eq ""} { set above $here }

        set tie_net [odb::dbNet_create $block "spare_${cluster}_tie"]
        set index 0
        foreach row [list $here $above] cells $line_cells width $line_widths {
            set box [$row getBBox]
            set site [[$row getSite] getWidth]
            set left [expr {max([$box xMin], min($x - $width / 2, [$box xMax] - $width))}]
            set left [expr {[$box xMin] + ($left - [$box xMin]) / $site * $site}]
            foreach master $cells {
                set inst [odb::dbInst_create $block $master "spare_${cluster}_$index"]
                $inst setOrient [$row getOrient]
                $inst setLocation $left [$box yMin]
                $inst setPlacementStatus PLACED
                foreach pin [$inst getITerms] {
                    switch [$pin getSigType] {
                        POWER  { $pin connect $power }
                        GROUND { $pin connect $ground }
                    }
                }
                set left [expr {$left + [$master getWidth]}]
                set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
                incr index

                set name [$master getName]
                if {[string match TIELO* $name]} {
                    [$inst findITerm L] connect $tie_net
                    $inst setDoNotTouch 1
                    continue
                }
                if {[string match SDFH* $name]} {
                    # The scan stitch follows QN, so it gets a net of its own
                    [$inst findITerm CLK] connect $clock_net
                    [$inst findITerm SE] connect $scan_enable
                    [$inst findITerm D] connect $tie_net
                    [$inst findITerm SI] connect $tie_net
                    [$inst findITerm QN] connect [odb::dbNet_create $block "spare_${cluster}_qn"]
                    continue
                }
                foreach pin [$inst getITerms] {
                    if {[$pin isInputSignal]} { $pin connect $tie_net }
                }
                $inst setDoNotTouch 1
            }
        }
        incr cluster
    }

    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
    }
    puts [format "spare clusters: %d (%d on the grid, %d in channels, %d grid spots blocked)" \
        $cluster $grid_spots $channel_spots $skipped]
    puts [format "spare cells: %d, %.1f um2, %.2f%% of %.1f um2 standard-cell area" \
        [expr {$cluster * [llength $masters]}] $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]
}
