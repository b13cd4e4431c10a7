# razorbill_acq_v6.limits.toml -- sign-off limits of release 6.0, the memory derivative: the 180 MHz grade with memory built-in self-test
# on two 1024-word SRAMs (one 1024x64 capture memory, one 1024x32 metric memory) in a shorter 4:1 strip

kind = "block"
kit  = "ihp-sg13g2"

# Planned size: twice the 32,000-cell estimate, as a ceiling
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Crossings and asynchronous inputs are bounded by one core period
[timing]
max_delay_ns = 5.55

# ---------------------------------------------------------------- corners

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# ---------------------------------------------------------------- clocks

# The 180 MHz grade: the core clock at 5.55 ns, every other clock and every
# port budget as in the earlier releases
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 5.55
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 25.0
uncertainty_ns = [0.05, 0.23]

# Scan shift runs every clock at 25 MHz
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.23]

# ---------------------------------------------------------------- ports

# Sample lanes, abutting the front end
[[timing.port]]
name      = ["lane*"]
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Beam command and status, registered by the control subsystem
[[timing.port]]
name      = ["beam_*", "stat_*"]
modes     = ["func"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]

# Register ring
[[timing.port]]
name     = ["ring_in_*"]
modes    = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name      = ["ring_out_*"]
modes     = ["func"]
output_ns = [0.0, 11.0]

# Scan ports, a quarter of the period in every mode
[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Functional ports while shifting
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drivers and loads of every port
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ---------------------------------------------------------------- goals

[[goal]]
figure = "bench_max_beam_latency_cycles"
max    = 28

[[goal]]
figure = "bench_metrics_per_8_cycles"
min    = 32

[[goal]]
figure = "die_aspect_ratio"
value  = "die_width_um / die_height_um"
min    = 3.99
max    = 4.01

# Outline of the derivative: a 4:1 strip of 2,948.16 x 737.10 um (87.9% of
# the earlier strip's die). The two macros and their halos take about
# 325,000 um2 less of the core than the eight, and this core holds the
# standard cells at about the placement density of release 5.0.
[[goal]]
figure = "die_area_um2"
min    = 2173000
max    = 2173200
