# ----------------------------------------------------------------------------
# block.sdc  Clocks, ports and exceptions shared by both modes
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- clocks

# Periods, port delays and the functional core period core_period come from
# the mode file that sources this one.

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------- drivers and loads

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the
# tree is built, and from the ideal clock edge before.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# ---------------------------------------------------------------- clk: sample lanes

set lane_inputs [get_ports {lane*_tdata[*] lane*_tvalid}]
set lane_outputs [get_ports lane*_tready]

set_input_delay  {*}$core_clock -max $lane_delay $lane_inputs
set_input_delay  {*}$core_clock -min 0.0         $lane_inputs
set_output_delay {*}$core_clock -max $lane_delay $lane_outputs
set_output_delay {*}$core_clock -min 0.0         $lane_outputs

# ---------------------------------------------------------------- clk: beam command and status

set control_inputs [get_ports beam_cmd_ready]
set control_outputs [get_ports {beam_cmd_data[*] beam_cmd_valid stat_*}]

set_input_delay  {*}$core_clock -max $control_delay $control_inputs
set_input_delay  {*}$core_clock -min 0.0            $control_inputs
set_output_delay {*}$core_clock -max $control_delay $control_outputs
set_output_delay {*}$core_clock -min 0.0            $control_outputs

# ---------------------------------------------------------------- ring_clk: register ring

set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]

set_input_delay  {*}$ring_clock -max $ring_delay $ring_inputs
set_input_delay  {*}$ring_clock -min 0.0         $ring_inputs
set_output_delay {*}$ring_clock -max $ring_delay $ring_outputs
set_output_delay {*}$ring_clock -min 0.0         $ring_outputs

# ---------------------------------------------------------------- scan

# Chains 0 to 7 shift on clk and chain 8 on ring_clk. The scan controls are
# timed against clk alone: a second delay on ring_clk would start a clock
# crossing at the port.
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_scan_inputs [get_ports {scan_in[8]}]
set ring_scan_outputs [get_ports {scan_out[8]}]

set core_scan_delay [expr {$scan_share * $clk_period}]
set ring_scan_delay [expr {$scan_share * $ring_clk_period}]

set_input_delay  {*}$core_clock -max $core_scan_delay $core_scan_inputs
set_input_delay  {*}$core_clock -min 0.0              $core_scan_inputs
set_output_delay {*}$core_clock -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0              $core_scan_outputs
set_input_delay  {*}$ring_clock -max $ring_scan_delay $ring_scan_inputs
set_input_delay  {*}$ring_clock -min 0.0              $ring_scan_inputs
set_output_delay {*}$ring_clock -max $ring_scan_delay $ring_scan_outputs
set_output_delay {*}$ring_clock -min 0.0              $ring_scan_outputs

# ---------------------------------------------------------------- asynchronous resets

set_input_delay  {*}$core_clock $reset_delay [get_ports rst_n]
set_input_delay  {*}$ring_clock $reset_delay [get_ports ring_rst_n]

# Both resets are asynchronous to the clocks and are released through reset
# synchronizers, so their paths are bounded by one core period instead of
# being timed to a clock edge.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# No hold check applies to an asynchronous input.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ---------------------------------------------------------------- clock-domain crossings

# Every crossing between clk and ring_clk passes a two-stage synchronizer or
# a request and acknowledge handshake in the register ring, so the data path
# is bounded by one core period instead of being timed between the unrelated
# clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# No hold check applies between the unrelated clocks.
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
