# ------------------------------------------------------------------------------
# func.sdc
# Slice constraints in functional mode
# ------------------------------------------------------------------------------

# Times in ps and loads in fF, the units of the cell libraries

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan multiplexers and clock gates in their functional state. Shift mode
# times scan_en and the chains at 10 ns in its own file.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

# Timing views are written without the driver, which would count into every arc
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets on clk_core
# ------------------------------------------------------------------------------

# The top launches every slice input from a register beside the partition and
# captures every output in one. Each side of the boundary takes 35% of the
# period (390 ps), enough for the top's clock-to-output, a spine wire and a
# buffer, and the slice keeps 65% from pin to register.
set input_budget  390
set output_budget 390

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Reset, already synchronised by the top
set_input_delay {*}$outside -max $input_budget [get_ports rst_core_n]
set_input_delay {*}$outside -min 0             [get_ports rst_core_n]

# Time base
set time_base [get_ports {now[*] now_load}]
set_input_delay {*}$outside -max $input_budget $time_base
set_input_delay {*}$outside -min 0             $time_base

# Doorbell
set_input_delay  {*}$outside -max $input_budget  [get_ports {db_valid db_data[*]}]
set_input_delay  {*}$outside -min 0              [get_ports {db_valid db_data[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports db_almost_full]
set_output_delay {*}$outside -min 0              [get_ports db_almost_full]

# Rate update
set_input_delay  {*}$outside -max $input_budget  [get_ports {rate_valid rate_data[*]}]
set_input_delay  {*}$outside -min 0              [get_ports {rate_valid rate_data[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports rate_almost_full]
set_output_delay {*}$outside -min 0              [get_ports rate_almost_full]

# Departures
set departures [get_ports {dep_req_* dep_token_return dep_offer_*}]
set_input_delay  {*}$outside -max $input_budget  [get_ports dep_token]
set_input_delay  {*}$outside -min 0              [get_ports dep_token]
set_output_delay {*}$outside -max $output_budget $departures
set_output_delay {*}$outside -min 0              $departures

# Register bus
set register_bus [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_out [get_ports {cfg_rdata[*] cfg_status_rsvd}]
set_input_delay  {*}$outside -max $input_budget  $register_bus
set_input_delay  {*}$outside -min 0              $register_bus
set_output_delay {*}$outside -max $output_budget $register_out
set_output_delay {*}$outside -min 0              $register_out

# Scan, timed at the core clock so that hold is repaired on its paths
set_input_delay  {*}$outside -max $input_budget  [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0              [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0              [get_ports {scan_out[*]}]
