# ------------------------------------------------------------------------------
# floorplan_top.tcl
# Die, partitions, spine, taps, grid and pins of the top
# ------------------------------------------------------------------------------

source flow/openroad.tcl

read_physical
read_timing slow
read_verilog $out_dir/synth.v
link_design $design
read_constraints constraints/$design/func.sdc
set_wire_parasitics
set_stage_cells

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Die
# ------------------------------------------------------------------------------

# Two rows of four partitions on either side of the spine, 10 um channels
# between columns and 2 um to the die edge
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tps_slice"} {
        regexp {(\d+)$} [$inst getName] -> index
        dict set partitions $index $inst
    }
}
if {[lsort -integer [dict keys $partitions]] ne {0 1 2 3 4 5 6 7}} {
    error "partitions found: [dict keys $partitions]"
}
set slice_master  [[dict get $partitions 0] getMaster]
set slice_width   [expr {[$slice_master getWidth] / 1000.0}]
set slice_height  [expr {[$slice_master getHeight] / 1000.0}]

set site_width    0.054
set row_height    0.270
set edge_margin   2.0
set column_gap    10.0
set spine_height  [expr {196 * $row_height}]
set die_width     [expr {2 * $edge_margin + 4 * $slice_width + 3 * $column_gap}]
set die_height    [expr {2 * $edge_margin + 2 * $slice_height + $spine_height}]
set die_width     [expr {ceil($die_width / $site_width) * $site_width}]

set core_margin [expr {2 * $row_height}]
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]] \
    -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# Slice k stands in column k div 2, north for even k. The north row is
# mirrored so that every partition's pins face the spine.
set spine_bottom [expr {$edge_margin + $slice_height}]
set spine_top    [expr {$spine_bottom + $spine_height}]
dict for {index inst} $partitions {
    set column [expr {$index / 2}]
    set x [expr {$edge_margin + $column * ($slice_width + $column_gap)}]
    if {$index % 2 == 0} {
        set y $spine_top
        set orientation MX
    } else {
        set y $edge_margin
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Spine
# ------------------------------------------------------------------------------

# The top's own cells stand in the spine only: rows elsewhere are removed and
# the partitions, channels and edges are blocked for the placer
set spine_low  [expr {int(round($spine_bottom * 1000))}]
set spine_high [expr {int(round($spine_top * 1000))}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
        odb::dbRow_destroy $row
    }
}
set core [$block getCoreArea]
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $spine_low
odb::dbBlockage_create $block [$core xMin] $spine_high [$core xMax] [$core yMax]

tapcell \
    -distance 25 \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps in the spine, M6 straps joining the M5 pins, and M7
# straps carrying the supply pins. Vias between M6 and M7 are spread to the
# deck's cut spacing.
set m6_width 0.576
set m6_pitch 5.4
set m6_offset 2.7
set m7_width 0.544
set m7_pitch 5.4
set m7_offset 2.7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The last M5 pair ends 0.5 um short of the east edge. At an offset of 2.7
# um it stood 20 nm from the inner ends of the M4 bus pins, and its rail
# via stacks broke the 40 nm tip-to-tip rule there in run S2 (20 markers of
# M4.S.2), which the router did not flag.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.2
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.128 -pitch $m7_pitch -offset $m7_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# The drop analysis draws a partition's current at the middle of each of
# its M5 pins, so the pair of M6 straps over a partition straddles the
# pins' middle row (35.235 um up the partition, the offset counting from
# the halo) with one strap of each net. Run S3's 0.576 um straps every 5.4
# um left that row up to 0.9 um from the nearest cut and dropped 1.5%. The
# straps are as wide as M6 may be (M6.W.2: 0.64 um); S4's 0.864 um broke
# that rule 152 times.
set partition_m6_width  0.64
set partition_m6_offset 2.487

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells tps_slice -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid partitions -layer M6 -width $partition_m6_width -spacing 0.096 -pitch 5.4 \
    -offset $partition_m6_offset
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

set scan_flops [connect_scan_enable]
puts "scan flops on scan_en: $scan_flops"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# A strap's offset is its centre line, so a pair spans from half a width
# before it. Offsets count from the core's corner, which sits two rows above
# the die's on the south: the M6 pins of run S2, placed from the die's corner,
# shorted to 32 straps.
dict set pin_keep_clear M7 [list [expr {$m7_offset - $m7_width / 2}] $m7_pitch [expr {2 * $m7_width + 0.128}]]
dict set pin_keep_clear M6 [list [expr {$core_margin + $m6_offset - $m6_width / 2}] $m6_pitch [expr {2 * $m6_width + 0.096}]]
set pin_pitch 0.48
set pin_gap   2.0
set centre [expr {$die_width / 2}]

# North: clocks and resets at the centre, above the dispatch and register
# port; doorbell and rate update west of them, register port and scan east
set x [place_pin_line {clk_core rst_core_n clk_csr rst_csr_n} M7 north [expr {$centre - 0.96}] $pin_pitch]
set x [expr {$centre - 0.96 - $pin_gap}]
foreach group {{db_ready db_valid db_data*} {rate_ready rate_valid rate_data*}} {
    set x [expr {[place_pin_line [port_names $group] M7 north $x -$pin_pitch] - $pin_gap}]
}
set x [expr {$centre + 0.96 + $pin_gap}]
foreach group {{csr_req csr_ack csr_write csr_addr* csr_wdata* csr_rdata*} {scan_mode scan_en scan_in* scan_out*}} {
    set x [expr {[place_pin_line [port_names $group] M7 north $x $pin_pitch] + $pin_gap}]
}

# South: each port's departures centred under its own half
foreach port {0 1} {
    set names [port_names [list dep${port}_credit dep${port}_valid dep${port}_flow*]]
    set width [expr {[llength $names] * $pin_pitch}]
    set x [expr {$die_width * (1 + 2 * $port) / 4.0 - $width / 2}]
    place_pin_line $names M7 south $x $pin_pitch
}

# West and east: the pass-through bus within the spine, on every third M4
# track and every second M6 track clear of the straps, in order of height.
# Alternating the layers pin by pin lost a slot on both for each blocked M6
# track, and in run S3 the bus ran 26 um past the spine over the north
# partitions, where its input buffers could not follow.
proc bus_slots {low high} {
    global pin_layers pin_keep_clear
    set slots {}
    foreach {layer stride} {M4 3 M6 2} {
        lassign [dict get $pin_layers $layer] offset pitch width
        set step [expr {$stride * $pitch}]
        for {set y [expr {$offset + ceil(($low - $offset) / $step) * $step}]} {$y <= $high} {set y [expr {$y + $step}]} {
            if {[dict exists $pin_keep_clear $layer]} {
                lassign [dict get $pin_keep_clear $layer] strap_offset strap_pitch strap_span
                set phase [expr {fmod($y - $strap_offset + 1000 * $strap_pitch, $strap_pitch)}]
                if {$phase <= $strap_span + 0.1 || $phase >= $strap_pitch - 0.1} continue
            }
            lappend slots [list $y $layer $width]
        }
    }
    return [lsort -real -index 0 $slots]
}

set bus_slots [bus_slots [expr {$spine_bottom + 1.0}] [expr {$spine_top - 1.0}]]
set bus_pins 576
if {[llength $bus_slots] < $bus_pins} {
    error "pass-through bus: [llength $bus_slots] pin slots in the spine for $bus_pins pins"
}
set first [expr {([llength $bus_slots] - $bus_pins) / 2}]
set bus_slots [lrange $bus_slots $first [expr {$first + $bus_pins - 1}]]
foreach {side pattern} {west pt_in east pt_out} {
    set x [expr {$side eq "west" ? 0 : $die_width}]
    foreach name [port_names [list ${pattern}*]] slot $bus_slots {
        lassign $slot y layer width
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list 0.384 $width] \
            -force_to_die_boundary
    }
}
check_pins_placed

# ------------------------------------------------------------------------------
# Checks and report
# ------------------------------------------------------------------------------

check_macros
check_supplies 0

set report [open $out_dir/floorplan.rpt w]
puts $report [format "%-20s %10.3f x %.3f um" die $die_width $die_height]
puts $report [format "%-20s %10.3f to %.3f um" spine $spine_bottom $spine_top]
dict for {index inst} $partitions {
    set box [$inst getBBox]
    puts $report [format "%-20s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
puts $report [format "%-20s %10d" scan_flops $scan_flops]
close $report

save_stage floorplan
