# ------------------------------------------------------------------------------
# synth.tcl
# Yosys synthesis of one level to ASAP7 cells
# ------------------------------------------------------------------------------

yosys -import
source flow/asap7.tcl

set design   $::env(DESIGN)
set out_dir  $::env(OUT_DIR)
set period   $::env(CLOCK_PERIOD_PS)
set abc_vt   $::env(SYNTH_VT)

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

# Cells and register files are black boxes to the frontend
foreach file [concat [liberty_files SS] $macro_libs] {
    read_liberty -lib $file
}

# A wrapper with a file under flow/cells is replaced by that cell view
set sources {}
foreach file $::env(RTL_FILES) {
    set cell_view flow/cells/[file rootname [file tail $file]].v
    if {[file exists $cell_view]} {
        lappend sources $cell_view
    } else {
        lappend sources $file
    }
}

# Register files and hardened partitions come in as black boxes, whatever
# models stand among the sources
set slang_args [list --top $design --ignore-assertions]
foreach block [concat $macro_names $::env(HARD_BLOCKS)] {
    lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $design

# A register whose signal the RTL marks keep stays apart from its equals:
# the attribute moves from the wire to the flop that drives it, since
# merging looks at cells only. The top keeps each slice's copy of the
# time base and reset so that one register stands beside each partition.
yosys proc
yosys flatten
yosys select -set kept_wires w:* a:keep %i
yosys setattr -set keep 1 @kept_wires %ci1:+\$dff\[Q\] t:\$dff %i

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

# Carry chains as Kogge-Stone prefix trees, for the short clock
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -noabc -extra-map $adder_map
opt -purge

# Name each register bit after the signal it holds
splitnets -driver
yosys rename -wire -suffix _reg {t:$_DFF*}
yosys rename -wire -suffix _reg {t:$_SDFF*}

# ------------------------------------------------------------------------------
# Flip-flops
# ------------------------------------------------------------------------------

# Resets are synchronous behind the synchronisers; only their own flops keep an
# asynchronous clear, which no scan flop offers
set seq_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01
set dff_dont_use {}
foreach cell {DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQNx1*} {
    lappend dff_dont_use -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dff_dont_use
dfflibmap -liberty $seq_lib
opt

# Every plain flop becomes a mux-scan flop from the first netlist on
techmap -map flow/cells/scan_flop_map.v t:$flop_cell
opt_clean

# ------------------------------------------------------------------------------
# Logic mapping
# ------------------------------------------------------------------------------

setundef -zero

set abc_libs {}
foreach vt $abc_vt {
    set abc_libs [concat $abc_libs [liberty_files SS $vt]]
}
set abc_args {}
foreach file $abc_libs {
    lappend abc_args -liberty $file
}
foreach cell $dont_use_cells {
    lappend abc_args -dont_use $cell
}

# ABC sizes against a BUFx2 driver and four inverter loads
set constraints $out_dir/abc.constr
set channel [open $constraints w]
# the driver must be a cell of the mapped libraries
set abc_driver $port_buffer
if {[lsearch $abc_vt RVT] < 0} {
    set abc_driver [string map {_75t_R _75t_L} $port_buffer]
}
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load 4.0"
close $channel

abc -D $period -constr $constraints {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_hi_cell H -locell $tie_lo_cell L
insbuf -buf $abc_driver A Y
opt_clean -purge

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

tee -q -o $out_dir/synth_check.rpt check -mapped
check -assert -mapped
set stat_args {}
foreach file [concat [liberty_files SS] $macro_libs] {
    lappend stat_args -liberty $file
}
tee -q -o $out_dir/synth_stat.rpt stat {*}$stat_args

# ------------------------------------------------------------------------------
# Cell count by kind and threshold flavour
# ------------------------------------------------------------------------------

# Standard cells only: register files are counted apart
array set count {cells 0 area 0.0 flops 0 scan 0 gates 0 macros 0 macro_area 0.0}
foreach vt $vt_flavours {
    array set count [list $vt 0 $vt,area 0.0]
}
set channel [open $out_dir/synth_stat.rpt r]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s+(\d+)\s+([0-9.Ee+-]+)\s+(fakeregfile_\S+)$} $line -> number area cell]} {
        incr count(macros) $number
        set count(macro_area) [expr {$count(macro_area) + $area}]
        continue
    }
    if {![regexp {^\s+(\d+)\s+([0-9.Ee+-]+)\s+(\S+)_ASAP7_75t_(L|R|SL)$} $line -> number area cell tag]} continue
    set vt [dict get {L LVT R RVT SL SLVT} $tag]
    incr count(cells) $number
    incr count($vt) $number
    set count(area)     [expr {$count(area) + $area}]
    set count($vt,area) [expr {$count($vt,area) + $area}]
    if {[string match {SDF*} $cell]} { incr count(scan) $number }
    if {[string match {DFF*} $cell] || [string match {SDF*} $cell]} { incr count(flops) $number }
    if {[string match {ICG*} $cell]} { incr count(gates) $number }
}
close $channel

set channel [open $out_dir/synth_cells.rpt w]
puts $channel [format "%-16s %s" design $design]
puts $channel [format "%-16s %8d" cells $count(cells)]
puts $channel [format "%-16s %8d" flops $count(flops)]
puts $channel [format "%-16s %8d" scan_flops $count(scan)]
puts $channel [format "%-16s %8d" clock_gates $count(gates)]
puts $channel [format "%-16s %10.1f" cell_area_um2 $count(area)]
puts $channel [format "%-16s %8d" macros $count(macros)]
puts $channel [format "%-16s %10.1f" macro_area_um2 $count(macro_area)]
foreach vt $vt_flavours {
    set share [expr {$count(cells) ? 100.0 * $count($vt) / $count(cells) : 0.0}]
    puts $channel [format "%-16s %8d %10.1f um2 %6.1f%%" $vt $count($vt) $count($vt,area) $share]
}
close $channel
puts [exec cat $out_dir/synth_cells.rpt]

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v

# Hardened blocks are built once with their own parameters, so their
# instances carry none: the placer's netlist reader takes no overrides
if {[llength $::env(HARD_BLOCKS)]} {
    set channel [open $out_dir/synth.v r]
    set netlist [read $channel]
    close $channel
    foreach block $::env(HARD_BLOCKS) {
        regsub -all "\n  $block #\\(\[^;\]*?\n  \\) " $netlist "\n  $block " netlist
    }
    set channel [open $out_dir/synth.v w]
    puts -nonewline $channel $netlist
    close $channel
}
