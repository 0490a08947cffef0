# ------------------------------------------------------------------------------
# floorplan_slice.tcl
# Slice outline, register files, taps, grid and pins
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
# Outline
# ------------------------------------------------------------------------------

# The spine edge is north; the register files stand along the south edge.
# Width is the row of seven register files, each with its pin channel. The
# outline gives 54% utilization with the cell area after the tree, hold repair
# and spares. Run S1 read 51.6% on 125.4 x 72.4 um with 9.5 um channels
# (4,612 um2 of cells, taps and macros in the core), so the channels were
# narrowed to 9 um and the height cut to 261 rows, for 54.5% on the same
# cells; the die stays near 2.6:1.
set site_width    0.054
set row_height    0.270
set macro_channel 9.0
set outline_width  [expr {2258 * $site_width}]
set outline_height [expr {261 * $row_height}]

# Two rows of margin at the north and south edges: rails that lie on the
# outline lose their vias to the straps
set core_margin [expr {2 * $row_height}]
initialize_floorplan \
    -die_area  [list 0 0 $outline_width $outline_height] \
    -core_area [list 0 $core_margin $outline_width [expr {$outline_height - $core_margin}]] \
    -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M2-M5

# ------------------------------------------------------------------------------
# Register files
# ------------------------------------------------------------------------------

# West to east: two flow-state banks, next pointers, heads, tails, two banks.
# The list memories stand in the middle above the select logic, and every
# macro's pins face its own channel on the west.
set macro_order {u_state0 u_state1 u_next u_head u_tail u_state2 u_state3}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [lindex [split [$inst getName] .] 0] $inst
    }
}
if {[lsort [dict keys $macros]] ne [lsort $macro_order]} {
    error "register files found: [dict keys $macros], expected $macro_order"
}

set x 0.0
foreach name $macro_order {
    set inst [dict get $macros $name]
    set x [expr {$x + $macro_channel}]
    set x_site [expr {ceil($x / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x_site $core_margin] -orientation R0
    $inst setPlacementStatus FIRM
    set x [expr {$x_site + [[$inst getMaster] getWidth] / 1000.0}]
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

# A 1 um keep-out around each register file; tapcell cuts the rows there
set macro_halo 1.0
tapcell \
    -distance 25 \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# Short row pieces in the channels get no tap from tapcell: give each one
# a tap at its west end
set tap_master [[ord::get_db] findMaster $tap_cell]
set taps_by_row {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap_master} continue
    set tap [$inst getBBox]
    dict lappend taps_by_row [$tap yMin] [list [$tap xMin] [$tap xMax]]
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set has_tap 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach span [dict get $taps_by_row [$box yMin]] {
            if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
                set has_tap 1
                break
            }
        }
    }
    if {$has_tap} continue
    set inst [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus LOCKED
    incr added
}
puts "taps added in short rows: $added"

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5; the straps are the partition's supply pins
set strap_width   0.12
set strap_spacing 0.072
set strap_pitch   5.4
set strap_offset  2.7
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The core straps cross the register files' M4 supply bars
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_names -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

set scan_flops [connect_scan_enable]
puts "scan flops on scan_en: $scan_flops"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# All pins stand on M5 along the spine edge, between the straps. The clock
# is at the centre and the interfaces run west and east from it.
# A strap's offset is its centre line, so a pair spans from half a width west of it
dict set pin_keep_clear M5 [list [expr {$strap_offset - $strap_width / 2}] $strap_pitch [expr {2 * $strap_width + $strap_spacing}]]
set pin_pitch 0.48
set pin_gap   1.44
set centre [expr {$outline_width / 2}]
place_pin_line {clk_core} M5 north $centre $pin_pitch

# West of the clock, from the centre outwards
set west_groups {
    {rst_core_n}
    {rate_almost_full rate_valid rate_data*}
    {db_almost_full db_valid db_data*}
    {now_load now*}
    {scan_mode scan_en scan_in*}
}
set x [expr {$centre - $pin_gap}]
foreach group $west_groups {
    set x [expr {[place_pin_line [port_names $group] M5 north $x -$pin_pitch] - $pin_gap}]
}

# East of the clock
set east_groups {
    {dep_token dep_req* dep_token_return dep_offer_valid dep_offer*}
    {cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_rdata* cfg_status_rsvd}
    {scan_out*}
}
set x [expr {$centre + $pin_gap}]
foreach group $east_groups {
    set x [expr {[place_pin_line [port_names $group] M5 north $x $pin_pitch] + $pin_gap}]
}
check_pins_placed

# ------------------------------------------------------------------------------
# Checks and report
# ------------------------------------------------------------------------------

check_macros
check_supplies 0

set report [open $out_dir/floorplan.rpt w]
puts $report [format "%-20s %10.3f x %.3f um" outline $outline_width $outline_height]
foreach name $macro_order {
    set inst [dict get $macros $name]
    set box [$inst getBBox]
    puts $report [format "%-20s %-20s %-4s %8.3f %8.3f" $name [[$inst getMaster] getName] \
        [$inst getOrient] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
puts $report [format "%-20s %10d" scan_flops $scan_flops]
close $report

save_stage floorplan
