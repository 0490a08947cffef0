# ------------------------------------------------------------------------------
# tps_slice.toml
# Sign-off configuration of the slice partition
# ------------------------------------------------------------------------------

include = "signoff/tps_slice.limits.toml"
design  = "designs/tps_slice.json"

# The flow's build folder; a trial build elsewhere is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/tps_slice/synth.v"
odb   = "$flow/tps_slice/final.odb"
gds   = "$flow/tps_slice/final.gds"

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

# ------------------------------------------------------------------------------
# Port budgets of the partition
# ------------------------------------------------------------------------------

# The top drives every slice input from a register beside the partition and
# captures every output in one; each side of the edge takes 35% of the period.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.39]
output_ns = [0.0, 0.39]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0
