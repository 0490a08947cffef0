# ------------------------------------------------------------------------------
# shift.sdc
# Top-level constraints in scan shift
# ------------------------------------------------------------------------------

# Times in ps and loads in fF, the units of the cell libraries

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_csr  -period 10000 [get_ports clk_csr]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode on; scan_en stays free, so capture cycles are timed with shift
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets inactive through shift and capture
set_case_analysis 1 [get_ports {rst_core_n rst_csr_n}]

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

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk_core interfaces
# ------------------------------------------------------------------------------

# Every port has 4 ns in shift
set core [at_mean_arrival clk_core]

# Doorbell
set_input_delay  {*}$core -max 4000 [get_ports {db_valid db_data[*]}]
set_input_delay  {*}$core -min 0    [get_ports {db_valid db_data[*]}]
set_output_delay {*}$core -max 4000 [get_ports db_ready]
set_output_delay {*}$core -min 0    [get_ports db_ready]

# Rate update
set_input_delay  {*}$core -max 4000 [get_ports {rate_valid rate_data[*]}]
set_input_delay  {*}$core -min 0    [get_ports {rate_valid rate_data[*]}]
set_output_delay {*}$core -max 4000 [get_ports rate_ready]
set_output_delay {*}$core -min 0    [get_ports rate_ready]

# Departures and credits of both ports
set departures [get_ports {dep0_valid dep0_flow[*] dep1_valid dep1_flow[*]}]
set credits    [get_ports {dep0_credit dep1_credit}]
set_input_delay  {*}$core -max 4000 $credits
set_input_delay  {*}$core -min 0    $credits
set_output_delay {*}$core -max 4000 $departures
set_output_delay {*}$core -min 0    $departures

# Pass-through bus
set_input_delay  {*}$core -max 4000 [get_ports {pt_in[*]}]
set_input_delay  {*}$core -min 0    [get_ports {pt_in[*]}]
set_output_delay {*}$core -max 4000 [get_ports {pt_out[*]}]
set_output_delay {*}$core -min 0    [get_ports {pt_out[*]}]

# Scan. The enable reaches the registers of both clocks, so it is timed
# against each.
set_input_delay  {*}$core -max 4000 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core -min 0    [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0    [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# clk_csr interfaces
# ------------------------------------------------------------------------------

set register [at_mean_arrival clk_csr]

# Register port
set_input_delay  {*}$register -max 4000 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay  {*}$register -min 0    [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$register -max 4000 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$register -min 0    [get_ports {csr_ack csr_rdata[*]}]

# Scan enable, for the registers of this clock
set_input_delay  {*}$register -max 4000 -add_delay [get_ports scan_en]
set_input_delay  {*}$register -min 0    -add_delay [get_ports scan_en]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The resets are held by case analysis above and have no paths here; their
# port delays stand for the port budget alone
set_input_delay -clock clk_core -max 4000 [get_ports rst_core_n]
set_input_delay -clock clk_core -min 0    [get_ports rst_core_n]
set_input_delay -clock clk_csr  -max 4000 [get_ports rst_csr_n]
set_input_delay -clock clk_csr  -min 0    [get_ports rst_csr_n]

# Registers of one clock feed the other's through synchronisers, and the
# chains change clock only through lockup latches, so each crossing between
# registers keeps the functional bound of one core period and has no hold
# check. The bound starts at registers: a port delayed against one clock
# (the scan enable) is timed to the other's registers as a plain path of the
# shift period.
set_max_delay 1111 -ignore_clock_latency -from [all_registers -clock clk_csr] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_csr] -to [get_clocks clk_core]

# The acknowledge and read data return to the register clock in the same way.
# The hold cut starts at registers too: a scan input delayed against the core
# clock that enters a chain at a register-clock flip-flop keeps its hold check.
set_max_delay 1111 -ignore_clock_latency -from [all_registers -clock clk_core] -to [get_clocks clk_csr]
set_false_path -hold -from [all_registers -clock clk_core] -to [get_clocks clk_csr]
