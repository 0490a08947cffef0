# ------------------------------------------------------------------------------
# tps_top.toml
# Sign-off configuration of the top level
# ------------------------------------------------------------------------------

include = "signoff/tps_top.limits.toml"
design  = "designs/tps_top.json"

# The top holds eight slices' layouts: every tool gets four times its time
patience = 4

# The flow's build folder; a trial build elsewhere is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/tps_top/synth.v"
odb   = "$flow/tps_top/final.odb"
gds   = "$flow/tps_top/final.gds"

# ------------------------------------------------------------------------------
# Macros and the hardened slice
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/fakeregfile_64x64.sv"]

[[macro]]
name = "tps_slice"
lef  = "$flow/tps_slice/views/tps_slice.lef"
gds  = "$flow/tps_slice/final.gds"
lib  = { slow = "$flow/tps_slice/views/tps_slice_ss.lib", typical = "$flow/tps_slice/views/tps_slice_tt.lib", fast = "$flow/tps_slice/views/tps_slice_ff.lib" }

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tps_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tps_top/shift.sdc"]

# ------------------------------------------------------------------------------
# Logic added after synthesis
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains, lockup latches and spare cells are stitched after global placement"
