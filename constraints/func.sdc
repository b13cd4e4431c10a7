# ----------------------------------------------------------------------------
# func.sdc  Functional mode constraints
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- periods and budgets

# The core clock's period is the speed grade's. A grade's own mode file sets
# core_period and sources this one; releases 1.0 to 2.0 run at 7.52 ns.
if {![info exists core_period]} {
  set core_period 7.52
}

set clk_period      $core_period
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
