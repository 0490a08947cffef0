# ------------------------------------------------------------------------------
# func.sdc
# Top-level constraints in functional mode
# ------------------------------------------------------------------------------

# Times in ps and loads in fF, the units of the cell libraries

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 1111  [get_ports clk_core]
create_clock -name clk_csr  -period 10000 [get_ports clk_csr]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan multiplexers and clock gates in their functional state. Shift mode
# times scan_en and the chains at 10 ns in its own file.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Each slice ties its reserved read-data bits and its reserved status bit low
# in this revision (tie cells, which its timing view leaves without an arc),
# so the top's boundary registers for them hold a constant
set reserved_pins {}
for {set bit 20} {$bit < 32} {incr bit} {
    lappend reserved_pins "u_slice*/cfg_rdata\[$bit\]"
}
lappend reserved_pins u_slice*/cfg_status_rsvd
set_case_analysis 0 [get_pins $reserved_pins]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files inside the slices have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

# Timing views are written without the driver, which would count into every
# arc of the view that chip integration reads
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk_core interfaces
# ------------------------------------------------------------------------------

set core [at_mean_arrival clk_core]

# Doorbell
set_input_delay  {*}$core -max 445 [get_ports {db_valid db_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {db_valid db_data[*]}]
set_output_delay {*}$core -max 445 [get_ports db_ready]
set_output_delay {*}$core -min 0   [get_ports db_ready]

# Rate update
set_input_delay  {*}$core -max 555 [get_ports {rate_valid rate_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {rate_valid rate_data[*]}]
set_output_delay {*}$core -max 445 [get_ports rate_ready]
set_output_delay {*}$core -min 0   [get_ports rate_ready]

# Departures and credits of both ports
set departures [get_ports {dep0_valid dep0_flow[*] dep1_valid dep1_flow[*]}]
set credits    [get_ports {dep0_credit dep1_credit}]
set_input_delay  {*}$core -max 500 $credits
set_input_delay  {*}$core -min 0   $credits
set_output_delay {*}$core -max 500 $departures
set_output_delay {*}$core -min 0   $departures

# Pass-through bus
set_input_delay  {*}$core -max 610 [get_ports {pt_in[*]}]
set_input_delay  {*}$core -min 0   [get_ports {pt_in[*]}]
set_output_delay {*}$core -max 445 [get_ports {pt_out[*]}]
set_output_delay {*}$core -min 0   [get_ports {pt_out[*]}]

# Scan, timed at the core clock so that hold is repaired on its paths
set_input_delay  {*}$core -max 445 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 445 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# clk_csr interfaces
# ------------------------------------------------------------------------------

set register [at_mean_arrival clk_csr]

# Register port
set_input_delay  {*}$register -max 4000 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay  {*}$register -min 0    [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$register -max 4000 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$register -min 0    [get_ports {csr_ack csr_rdata[*]}]

# ------------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ------------------------------------------------------------------------------

# The resets are asserted asynchronously and released through synchronisers, so
# each is bounded to one core period into its synchroniser and has no hold check.
# The port delays only anchor the paths; the bound below replaces their check.
# They count from the clock's source edge, not from the mean arrival at the
# registers: the bound ignores clock latency at the capture, and a delay
# counted from the mean arrival (about 0.5 ns into the top's tree) would
# keep that latency at the launch. In run S1 that left -146 ps on rst_core_n.
set resets [get_ports {rst_core_n rst_csr_n}]
set_input_delay -clock clk_core -max 445 [get_ports rst_core_n]
set_input_delay -clock clk_core -min 0   [get_ports rst_core_n]
set_input_delay -clock clk_csr  -max 445 [get_ports rst_csr_n]
set_input_delay -clock clk_csr  -min 0   [get_ports rst_csr_n]
set_max_delay 1111 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The register port request enters the core domain through a synchroniser, and
# address and data are sampled only once it has passed, so the crossing is
# bounded to one core period and has no hold check
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_csr] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_csr] -to [get_clocks clk_core]

# The acknowledge returns through a synchroniser, and read data is sampled only
# once it has passed, so the crossing is bounded in the same way
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_csr]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_csr]
