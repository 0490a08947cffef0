# ------------------------------------------------------------------------------
# finish.tcl
# Final database, netlist and parasitics
# ------------------------------------------------------------------------------

source flow/openroad.tcl

set ::clock_tree_built 1
load_stage eco {slow fast} constraints/$design/func.sdc
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------------------------

# Fillers go in after routing: they have no pins and leave the wires alone.
# Each threshold flavour has its own implant, so each needs its own fillers.
set fillers {}
foreach suffix {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fillers
check_placement
global_connect
check_supplies

# ------------------------------------------------------------------------------
# Final database and netlist
# ------------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches
save_stage final
write_def $out_dir/final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $out_dir/final.v

# The constraints as this session read them, ahead of the parasitics and with
# the flow's hold margin; the hand-off SDC comes from flow/handoff_sdc.tcl
write_constraints $out_dir/final_flow_margins.sdc 4

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The report of the finished level is written after the threshold swaps, one
# corner a session with these parasitics (flow/final_report.tcl).
# The kit has one set of extraction rules, used for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_parasitics $out_dir/final.spef
