# ------------------------------------------------------------------------------
# tps_slice.toml
# Sign-off configuration of the slice partition
# ------------------------------------------------------------------------------

include = "signoff/tps_slice.limits.toml"
design  = "designs/tps_slice.json"

[files]
synth = "build/flow/tps_slice/synth.v"
odb   = "build/flow/tps_slice/final.odb"
gds   = "build/flow/tps_slice/final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tps_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tps_slice/shift.sdc"]
