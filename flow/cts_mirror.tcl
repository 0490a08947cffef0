# ------------------------------------------------------------------------------
# cts_mirror.tcl
# Cell mirroring after the clock tree
# ------------------------------------------------------------------------------

source flow/openroad.tcl

# Run in the tree's own session, after multi-threaded timing, mirroring of
# one top placement gave 4,626 cells in one build and 4,625 in the next. Run
# here on the database as read, before any timing, it gave the same cells
# in every repeat.
read_timing {slow fast}
read_db $out_dir/cts_tree.odb
optimize_mirroring
check_placement

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
set_wire_parasitics
estimate_parasitics -placement
read_constraints constraints/$design/func.sdc
estimate_parasitics -placement
set_stage_cells
release_scan_enable

global_connect
check_macros
check_supplies
check_constrained

source flow/stage_report.tcl
stage_report cts

save_stage cts
