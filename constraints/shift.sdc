# ----------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- periods and budgets

# The core clock's functional period bounds the resets and crossings in this
# mode too (block.sdc). A grade's own mode file sets core_period and sources
# this one; releases 1.0 to 2.0 run at 7.52 ns.
if {![info exists core_period]} {
  set core_period 7.52
}

# Both clocks shift at 25 MHz, and every port has a quarter of the period.
set clk_period      40.0
set ring_clk_period 40.0

set scan_share    0.25
set lane_delay    [expr {$scan_share * $clk_period}]
set control_delay [expr {$scan_share * $clk_period}]
set ring_delay    [expr {$scan_share * $ring_clk_period}]
set reset_delay   [expr {$scan_share * $clk_period}]

# ---------------------------------------------------------------- mode

# Shifting: every flip-flop takes its scan input, the clock gates are open and
# the reset ports bypass the reset synchronizers.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# Both resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

source constraints/block.sdc
