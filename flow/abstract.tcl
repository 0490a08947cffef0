# ------------------------------------------------------------------------------
# abstract.tcl
# Abstract LEF and timing model of a placed partition
# ------------------------------------------------------------------------------

source flow/openroad.tcl

# One corner per session: with several loaded, every view would take the
# slow clock-to-output. The driver is left out because the model would count
# it into every arc.
set corner $::env(VIEW_CORNER)
set ::timing_view 1
load_stage place $corner constraints/$design/func.sdc
estimate_parasitics -placement

set view_dir $out_dir/abstract
file mkdir $view_dir

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/$design.$corner.lib
