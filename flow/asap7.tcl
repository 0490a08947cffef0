# ------------------------------------------------------------------------------
# asap7.tcl
# ASAP7 kit files and cell choices
# ------------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ------------------------------------------------------------------------------
# Standard cells
# ------------------------------------------------------------------------------

# Threshold flavours in the order LVT, RVT, SLVT; the cell suffix follows the tag
set vt_flavours {LVT RVT SLVT}
set vt_suffix   {LVT L RVT R SLVT SL}

proc liberty_files {corner {flavours {}}} {
    global lib_dir vt_flavours
    if {$flavours eq ""} { set flavours $vt_flavours }
    set files {}
    foreach vt $flavours {
        lappend files \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# Fractional drives crowd the pin access, and scan flops and gates come only by name
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

set site_name   asap7sc7p5t
set tie_hi_cell TIEHIx1_ASAP7_75t_R
set tie_lo_cell TIELOx1_ASAP7_75t_R
set tap_cell    TAPCELL_ASAP7_75t_R
set flop_cell   DFFHQNx1_ASAP7_75t_R
set scan_cell   SDFHx1_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Register files
# ------------------------------------------------------------------------------

# One typical view serves every corner, so timing derates these by 10%
set macro_names {fakeregfile_128x64 fakeregfile_64x64}
set macro_lefs  {}
set macro_libs  {}
foreach name $macro_names {
    lappend macro_lefs $lef_dir/$name.lef
    lappend macro_libs $lib_dir/$name.lib
}
