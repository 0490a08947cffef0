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

# ------------------------------------------------------------------------------
# Logic added after synthesis and constant pins
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains and spare cells are stitched after global placement; the RTL ties the scan outputs low"

[[allow]]
what   = "constant_output"
names  = ["cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]", "cfg_status_rsvd"]
reason = "status and configuration bits 20 to 31 are reserved and read as 0; cfg_status_rsvd is the reserved status bit, driven by a tie cell until the respin"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "configuration bits 20 to 31 are reserved; writes to them are ignored"
