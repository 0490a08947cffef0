# ------------------------------------------------------------------------------
# handoff_timing.tcl
# Worst slack of a hand-off level under one constraint file
# ------------------------------------------------------------------------------

# Run from the repository root in sta or openroad, with TIMING_LEVEL, TIMING_DIR (the
# level's hand-off folder), TIMING_CORNER (SS, TT or FF), TIMING_SDC and
# TIMING_BLOCK_DIR (the slice's hand-off folder, at the top). Prints one line:
#   slack LEVEL CORNER SDC setup PS hold PS untimed ENDPOINTS
# and exits 1 when a file is missing or a constraint is not read cleanly.

if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
source flow/asap7.tcl

proc fail {message} {
    puts "handoff_timing: $message"
    exit 1
}

set level  $::env(TIMING_LEVEL)
set dir    $::env(TIMING_DIR)
set corner $::env(TIMING_CORNER)
set sdc    $::env(TIMING_SDC)
set kit_corner [string tolower $corner]

# Cells, register files and the slice's view
set libraries [concat [liberty_files $corner] $macro_libs]
if {$level eq "tps_top"} {
    lappend libraries $::env(TIMING_BLOCK_DIR)/tps_slice_$kit_corner.lib
}
foreach file [concat $libraries $dir/final.v $dir/final.spef $sdc] {
    if {![file exists $file]} { fail "no file $file" }
}
suppress_msg 1212
foreach file $libraries {
    read_liberty $file
}

# In openroad the sign-off helper tells the register files and the slices
# from registers by their LEF, as in sign-off. Without a database (plain sta)
# it counts their clock pins as registers and may pick another reference.
if {[info commands ::ord::get_db] ne ""} {
    set lefs [concat $tech_lef $cell_lefs $macro_lefs]
    if {$level eq "tps_top"} { lappend lefs $::env(TIMING_BLOCK_DIR)/tps_slice.lef }
    foreach file $lefs {
        read_lef $file
    }
}
read_verilog $dir/final.v
link_design $level

# Parasitics before the constraints, as sign-off reads them
read_spef $dir/final.spef

# The committed constraints name the sign-off helper and wait for this flag
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $sdc} result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} { fail "$sdc: $result" }
foreach line [split $messages "\n"] {
    if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} { fail "$sdc: $line" }
}

# Endpoints left untimed, which shift mode has by its case analysis
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained 0
regexp {There (are|is) (\d+) unconstrained} [sta::redirect_string_end] -> - unconstrained

set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold  [expr {1e12 * [sta::worst_slack_cmd min]}]
puts [format "slack %s %s %s setup %.3f hold %.3f untimed %d" $level $corner $sdc $setup $hold $unconstrained]
