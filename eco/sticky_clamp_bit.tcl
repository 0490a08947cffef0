# ------------------------------------------------------------------------------
# sticky_clamp_bit.tcl
# Slice respin: sticky clamp status bit in spare cells
# ------------------------------------------------------------------------------

source flow/openroad.tcl
source eco/metal_change.tcl

read_timing slow
read_db $out_dir/base_access.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M5 -clock M4-M5

# ------------------------------------------------------------------------------
# Nets of the change
# ------------------------------------------------------------------------------

# The clamp event is kept by synthesis and has a driver but no load
set clamp [$block findNet clamp_event]
if {$clamp eq "NULL" || [net_driver $clamp] eq "NULL"} { error "clamp_event has no driver" }
if {[llength [$clamp getITerms]] != 1} { error "clamp_event already has loads" }

# Registered reset and write data, each flop's QN giving the complement
set reset_n  [register_complement rst_reg]
set wdata2_n [register_complement {cfg_wdata_q[2]_reg}]
require_table [[[find_inst rst_reg] findITerm D] getNet] [list [[$block findBTerm rst_core_n] getNet]] \
    rst_core_n {!$rst_core_n} "reset register input"
require_table [[[find_inst {cfg_wdata_q[2]_reg}] findITerm D] getNet] [list [[$block findBTerm {cfg_wdata[2]}] getNet]] \
    wdata {$wdata} "write data bit 2 input"

# Status write strobe: synthesis shares its complement between the three
# write-one-to-clear bits. It is looked for in the fan-in of one of them and
# proved by its function of the register bus flops.
set bus_names {valid_n write_n addr0_n addr1_n addr2_n addr3_n}
set bus_nets {}
foreach flop {cfg_valid_q_reg cfg_write_q_reg cfg_addr_q[0]_reg cfg_addr_q[1]_reg cfg_addr_q[2]_reg cfg_addr_q[3]_reg} {
    lappend bus_nets [register_complement $flop]
}
set strobe_n_expression {!(!$valid_n & !$write_n & $addr0_n & $addr1_n & $addr2_n & $addr3_n)}
set strobe_table [expected_table $bus_names $strobe_n_expression]
set write_strobe_n ""
set frontier [list [[[find_inst u_regs.status_splice_reg] findITerm D] getNet]]
for {set depth 0} {$depth < 6 && $write_strobe_n eq ""} {incr depth} {
    set next {}
    foreach net $frontier {
        if {![catch {truth_table $net $bus_nets} table] && $table eq $strobe_table} {
            set write_strobe_n $net
            break
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
        }
    }
    set frontier $next
}
if {$write_strobe_n eq ""} { error "status write strobe not found in the fan-in of u_regs.status_splice_reg" }
puts "status write strobe, complement: [$write_strobe_n getName]"

# The reserved status output is driven by its port buffer from a tie cell
set status_port [[$block findBTerm cfg_status_rsvd] getNet]
set port_buffer [[net_driver $status_port] getInst]
if {![string match BUF* [[$port_buffer getMaster] getName]]} { error "cfg_status_rsvd has no port buffer" }
set tie_driver [net_driver [[$port_buffer findITerm A] getNet]]
if {$tie_driver eq "NULL" || ![string match TIELO* [[[$tie_driver getInst] getMaster] getName]]} {
    error "cfg_status_rsvd is not tied low in the base"
}

# ------------------------------------------------------------------------------
# Spare cluster
# ------------------------------------------------------------------------------

# The cluster whose flop lies nearest, summed over the signals it must reach
set needs {SDFHx1 1 NOR2x1 2 AO22x1 1 INVx2 1}
set signals [list [list $clamp] [buffered_copies $reset_n] [buffered_copies $write_strobe_n] \
                 [buffered_copies $wdata2_n] [list [[$port_buffer findITerm A] getNet]]]
set best ""
set best_length 1e30
dict for {cluster cells} [spare_clusters] {
    set fits 1
    dict for {stem count} $needs {
        if {[llength [lsearch -all -index 0 $cells $stem]] < $count} { set fits 0 }
    }
    if {!$fits} continue
    set flop [lindex [lsearch -inline -index 0 $cells SDFHx1] 1]
    if {![on_functional_leaf $flop]} continue
    set point [inst_centre $flop]
    set length 0
    foreach nets $signals { set length [expr {$length + [distance_to_nets $point $nets]}] }
    if {$length < $best_length} { set best $cluster; set best_length $length }
}
if {$best eq ""} { error "no spare cluster with a flop on a functional clock leaf has the cells" }
set cells [dict get [spare_clusters] $best]
set flop [take_spare cells SDFHx1]
puts [format "spare cluster %s, flop %s on %s, %.1f um to the signals" \
    $best [$flop getName] [[[$flop findITerm CLK] getNet] getName] $best_length]
set point [inst_centre $flop]

# ------------------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------------------

# Next state, held on D as every flop of the base holds its signal:
#   clear  = write strobe & wdata[2]
#   hold   = sticky & !clear
#   sticky = !rst & (clamp_event | hold)
# QN carries the complement, so an inverter drives the port buffer.
global_route -start_incremental

set clear_gate  [take_spare cells NOR2x1]
set hold_gate   [take_spare cells NOR2x1]
set next_gate   [take_spare cells AO22x1]
set output_gate [take_spare cells INVx2]
set sticky_n    [[$flop findITerm QN] getNet]
set reset_tap   [nearest_copy $point [buffered_copies $reset_n]]

set clear_net  [new_net respin_clamp_clear]
set hold_net   [new_net respin_clamp_hold]
set next_net   [new_net respin_clamp_next]
set status_net [new_net respin_clamp_status]

puts "rewired pins:"
connect_pin $clear_gate A  [nearest_copy $point [buffered_copies $write_strobe_n]]
connect_pin $clear_gate B  [nearest_copy $point [buffered_copies $wdata2_n]]
connect_pin $clear_gate Y  $clear_net
connect_pin $hold_gate  A  $sticky_n
connect_pin $hold_gate  B  $clear_net
connect_pin $hold_gate  Y  $hold_net
connect_pin $next_gate  A1 $reset_tap
connect_pin $next_gate  A2 $clamp
connect_pin $next_gate  B1 $reset_tap
connect_pin $next_gate  B2 $hold_net
connect_pin $next_gate  Y  $next_net
connect_pin $flop       D  $next_net
connect_pin $output_gate A $sticky_n
connect_pin $output_gate Y $status_net
connect_pin $port_buffer A $status_net

# The new logic against its equations, with the sticky bit taken from QN
require_table $next_net [list $clamp $reset_tap $write_strobe_n $wdata2_n $sticky_n] \
    {clamp reset_n strobe_n wdata_n sticky_n} \
    {$reset_n & ($clamp | (!$sticky_n & !(!$strobe_n & !$wdata_n)))} "sticky bit next state"
require_table $status_port [list $sticky_n] sticky_n {!$sticky_n} "cfg_status_rsvd"
puts "spare cells used: 5 ([$flop getName] [$clear_gate getName] [$hold_gate getName] [$next_gate getName] [$output_gate getName])"

# ------------------------------------------------------------------------------
# Routing and outputs
# ------------------------------------------------------------------------------

route_changed_nets $out_dir/respin_drc.rpt
write_respin
