# ------------------------------------------------------------------------------
# func.sdc
# Top constraints with 600 ps of the core period taken away
# ------------------------------------------------------------------------------

source constraints/tps_top/func.sdc

# Setup uncertainty far beyond the specification's 33 ps
set_clock_uncertainty -setup 600 [get_clocks clk_core]
