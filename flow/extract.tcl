# ------------------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed stage, in a session of their own
# ------------------------------------------------------------------------------

source flow/openroad.tcl

# Extraction drops the router's patches from the database in memory, so it
# never shares a session with routing; the database is not written here
set stage $::env(EXTRACT_STAGE)
read_physical
read_db $out_dir/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_parasitics $out_dir/$stage.spef
