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
hold   = { scan_en = 0, "tps_slice/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains, lockup latches and spare cells are stitched after global placement; each slice's first chain input then comes from the top's segment, not from the scan input port, and is compared at 0 as the enable holds it unused"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

[[allow]]
what   = "constant_output"
names  = ["dep0_flow[11]"]
reason = "port 0 is served by slices 0 to 3, which hold flows 0 to 2047, so bit 11 of its flow ID is always 0"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["u_csr.acknowledge_reg", "u_csr.request_reg", "u_csr.request_data[*]_reg", "u_csr.request_write_reg",
          "u_csr.request_address[*]_reg", "u_csr.read_data[*]_reg"]
reason = "in scan shift and capture the scan multiplexers carry these paths; the functional schemes are judged in func"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.acknowledge_reg", "u_csr.request_reg"]
reason = "request and acknowledge are level handshakes, each into a two-stage synchroniser"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_csr_n"]
to     = ["u_csr_reset_sync.stage1_reg"]
reason = "asserted asynchronously, released through the register clock's reset synchroniser"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.stage1_reg"]
reason = "asserted asynchronously, released through the core clock's reset synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.request_data[*]_reg", "u_csr.request_write_reg", "u_csr.request_address[*]_reg"]
reason = "held from before the request rises until it is acknowledged, and sampled only after the request synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.read_data[*]_reg"]
reason = "held from before the acknowledge rises, and sampled only after the acknowledge synchroniser"

[[crossing]]
scheme = "other"
from   = ["scan_lockup_*"]
to     = ["u_slice*.scan_in"]
reason = "a chain that ends on its clk_csr run hands over to the partition's first chain through a negative-level lockup latch on clk_csr, which holds the bit through the high phase so that the partition's clk_core flop captures it in shift; outside shift the partition's scan enable is low and its scan input unused"
