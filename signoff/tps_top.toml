# ------------------------------------------------------------------------------
# tps_top.toml
# Sign-off configuration of the top level
# ------------------------------------------------------------------------------

include = "signoff/tps_top.limits.toml"
design  = "designs/tps_top.json"

[files]
synth = "build/flow/tps_top/synth.v"
odb   = "build/flow/tps_top/final.odb"
gds   = "build/flow/tps_top/final.gds"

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
lef  = "build/flow/tps_slice/tps_slice.lef"
gds  = "build/flow/tps_slice/final.gds"
lib  = { slow = "build/flow/tps_slice/tps_slice_ss.lib", fast = "build/flow/tps_slice/tps_slice_ff.lib" }

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tps_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tps_top/shift.sdc"]
