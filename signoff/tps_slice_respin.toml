# ------------------------------------------------------------------------------
# tps_slice_respin.toml
# Sign-off configuration of the slice respin
# ------------------------------------------------------------------------------

include = "signoff/tps_slice.limits.toml"
design  = "build/respin_src/designs/tps_slice.json"

# The flow's build folder; the respin's layout is the metal-only change of the
# routed base in $flow/tps_slice, written to $flow/respin/tps_slice
[vars]
flow = "build/flow"

[files]
synth = "$flow/respin/tps_slice/synth.v"
odb   = "$flow/respin/tps_slice/final.odb"
gds   = "$flow/respin/tps_slice/final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/respin_src/rtl/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["build/respin_src/rtl/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/respin_src/constraints/tps_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/respin_src/constraints/tps_slice/shift.sdc"]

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
names  = ["cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "status and configuration bits 20 to 31 are reserved and read as 0"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "configuration bits 20 to 31 are reserved; writes to them are ignored"

# ------------------------------------------------------------------------------
# Metal-only change of the routed base
# ------------------------------------------------------------------------------

[frozen]
start  = "$flow/tps_slice/final.odb"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "the sticky clamp bit is wired from spare cells of the routed base in metal and vias only"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
