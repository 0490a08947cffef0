# ------------------------------------------------------------------------------
# views.tcl
# Hand-off views of a respin level, one corner a session
# ------------------------------------------------------------------------------

source flow/openroad.tcl

# As for the base views: one corner loaded, and no driver in the
# constraints, which the model would count into every arc. The respin's
# constraints come from the patched copy.
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
set ::timing_view 1

# The views carry the constraints as sign-off reads them, without the
# flow's extra hold margin at the top's input registers
set port_hold_extra {}
load_stage final $corner $::env(RESPIN_SDC) $out_dir/final.spef

set view_dir $out_dir/views
file mkdir $view_dir
set kit_corner [dict get {slow ss typical tt fast ff} $corner]
write_timing_model -library_name ${design}_$kit_corner -cell_name $design $view_dir/${design}_$kit_corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
