# ----------------------------------------------------------------------------
# func.sdc  Functional mode constraints
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- periods and budgets

set clk_period      7.52
set ring_clk_period 25.0

set lane_delay    3.0
set control_delay 3.8
set ring_delay    11.0
set reset_delay   0.0
set scan_share    0.25

# ---------------------------------------------------------------- mode

# Scan is off in functional operation: the flip-flops take their data inputs,
# the clock gates follow their enables and the reset synchronizers drive the
# resets.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source constraints/block.sdc
