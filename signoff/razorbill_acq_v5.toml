# ----------------------------------------------------------------------------
# razorbill_acq_v5.toml  Sign-off configuration of release 5.0, the memory self-test
# ----------------------------------------------------------------------------

include = "signoff/razorbill_acq_v5.limits.toml"
design  = "build/v5/design.json"

# Release 5.0 is release 3.0 with the memory built-in self-test, its RTL and
# bench under build/v5/src (make v5-source) with the core clock at 5.55 ns
# in every bench run, synthesized with inferred clock gates and laid out
# anew in release 3.0's strip (make v5-layout); the spare stage then adds
# the spare pool to the routed layout (make v5-spares-layout). -D
# final_run=v5 signs off the layout before the spare stage, while working.
# -D power_run names another bench run as the power check's workload, for
# the power of a BIST run (make v5-bist-activity).
[vars]
final_run = "v5-spares"
power_run = "test=workload,cases=cases"

[files]
synth = "build/flow/v5/results/1_synth.v"
def   = "build/flow/$final_run/results/6_final.def"
gds   = "build/flow/$final_run/results/6_final.gds"

# ---------------------------------------------------------------- frozen

# A new layout in the outline and pins of the earlier releases: release 1.0's
# routed DEF, whose ports, pins and outline releases 1.1 to 3.0 kept.
[frozen]
start  = "build/flow/main/results/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "new layout of the 180 MHz grade with the memory self-test in the ports, pins and outline of releases 1.0 to 3.0"

# ---------------------------------------------------------------- power

# The grade's goal, release 2.0's energy per cycle at 5.55 ns: its 29.63 mW
# at 7.52 ns (run v2-spares) times 7.52 / 5.55 is 40.15 mW, on the bench's
# workload at the typical corner, with the BIST idle.
[[goal]]
figure = "power_mw"
max    = 40.1

# Core cycles from the accepted BIST start to done, for all eight macros, as
# the bench's BIST run prints them (FIGURE mbist_cycles)
[[goal]]
figure = "bench_mbist_cycles"
max    = 65536

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/func_v5.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_v5.sdc"]

# ---------------------------------------------------------------- macros

# The bench's models are the kit's functional models, on the kit's own
# behavioral core, with a read fault that a run's plusarg can place for the
# BIST's report (acq_tb_sram.sv in the patched copy's bench).
[[macro]]
name  = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "build/v5/src/tb/acq_tb_sram.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "build/v5/src/tb/acq_tb_sram.sv"]

# ---------------------------------------------------------------- scan

# The flip-flops become scan flip-flops and are stitched into chains by the
# layout flow. scan_in and scan_out are ports of the RTL already; scan_out is
# rewired from the scan input to its chain's tail, so it is not compared.
# scan_in then reaches no compared output in either design while scan_en is
# held at 0, so it keeps its place.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added by the layout flow"

# Synthesis ties the test enable of each clock gate that it infers low, and
# the layout flow connects it to scan_mode with the scan flip-flops, as the
# RTL's own gates have it (flow/scan_replace.tcl). The RTL has no such test
# enable: its registers keep their value under a low enable in scan mode
# too. The inferred gates are compared with their test enable held low, and
# scan mode through them is the scan shift check's.
[[inserted]]
hold   = { "clockgate*/SCE" = 0 }
stage  = "layout"
reason = "the inferred clock gates' test enable on scan_mode is connected by the layout flow"

# ---------------------------------------------------------------- faults

# The two-cycle SRAM reads rest on the assertion read_spacing in each SRAM's
# control unit (specification, section 12.5). In these copies every read is
# issued twice, at its edge and the next, so the macro reads the same word
# again: the data stay right, and only the assertion can fail the bench.
[[fault]]
patch = "tests/faults/v5_read_twice_capture.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/v5_read_twice_metric.patch"
fails = "bench"

# Memory faults, each in a copy of one SRAM wrapper (all four capture
# buffers or all four metric banks), at bits 13 and 14 of word 0x5A and at
# word 0xA5. The run that starts with a test right after its reset fails,
# because the test reports the fault in MBIST_STATUS and MBIST_FAIL before
# any sweep reads the memories (specification, section 15).

[[fault]]
patch = "tests/faults/v5_stuck_at_0_capture.patch"
fails = "bench:run/test=mbist_pass,bank_collide,cases=cases"

[[fault]]
patch = "tests/faults/v5_stuck_at_0_metric.patch"
fails = "bench:run/test=mbist_pass,bank_collide,cases=cases"

[[fault]]
patch = "tests/faults/v5_stuck_at_1_capture.patch"
fails = "bench:run/test=mbist_pass,bank_collide,cases=cases"

[[fault]]
patch = "tests/faults/v5_stuck_at_1_metric.patch"
fails = "bench:run/test=mbist_pass,bank_collide,cases=cases"

[[fault]]
patch = "tests/faults/v5_no_rise_capture.patch"
fails = "bench:run/test=mbist_pass,bank_collide,cases=cases"

[[fault]]
patch = "tests/faults/v5_no_rise_metric.patch"
fails = "bench:run/test=mbist_pass,bank_collide,cases=cases"

[[fault]]
patch = "tests/faults/v5_no_fall_capture.patch"
fails = "bench:run/test=mbist_pass,bank_collide,cases=cases"

[[fault]]
patch = "tests/faults/v5_no_fall_metric.patch"
fails = "bench:run/test=mbist_pass,bank_collide,cases=cases"

[[fault]]
patch = "tests/faults/v5_address_alias_capture.patch"
fails = "bench:run/test=mbist_pass,bank_collide,cases=cases"

[[fault]]
patch = "tests/faults/v5_address_alias_metric.patch"
fails = "bench:run/test=mbist_pass,bank_collide,cases=cases"

[[fault]]
patch = "tests/faults/v5_word_coupling_capture.patch"
fails = "bench:run/test=mbist_pass,bank_collide,cases=cases"

[[fault]]
patch = "tests/faults/v5_word_coupling_metric.patch"
fails = "bench:run/test=mbist_pass,bank_collide,cases=cases"

[[fault]]
patch = "tests/faults/v5_bit_coupling_capture.patch"
fails = "bench:run/test=mbist_pass,bank_collide,cases=cases"

[[fault]]
patch = "tests/faults/v5_bit_coupling_metric.patch"
fails = "bench:run/test=mbist_pass,bank_collide,cases=cases"

# The kit allows no access at the edges around a change of A_BIST_EN. In
# this copy the port unit's A_BIST_EN register takes the core reset at
# once, so a reset just after an access changes it next to that access, and
# only the wrapper's assertion can fail the bench (design review, R9-1).
[[fault]]
patch = "tests/faults/v5_mode_reset_at_once.patch"
fails = "bench:run/test=mbist_core_reset,core_reset,cases=cases"

# ---------------------------------------------------------------- clock-domain crossings

# Every crossing lies in the register ring. Single control bits pass the
# two-stage synchronizer wrapper: the requests, acknowledges and ready
# levels of the command, bank read and snapshot handshakes.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_core.bank_ack", "u_ring.u_core.command_ack", "u_ring.u_core.core_ready", "u_ring.u_core.snapshot_request",
          "u_ring.u_node.bank_request", "u_ring.u_node.command_request", "u_ring.u_node.ring_ready", "u_ring.u_node.snapshot_ack"]
reason = "handshake requests, acknowledges and ready levels, each through its own two-stage synchronizer"

# Multi-bit values are held in the source domain while their request or
# acknowledge is high, and are copied only under that synchronized line.
[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_core.snapshot_payload"]
to     = ["u_ring.u_node.snapshot_copy"]
reason = "status snapshot, held in the core while snapshot_request is high and copied under its synchronized level"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_core.bank_data"]
to     = ["u_ring.u_node.bank_word"]
reason = "bank read data, held in the core while bank_ack is high and copied under its synchronized level"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_node.command_payload"]
to     = ["u_ring.u_core.command_copy"]
reason = "command payload, held in the ring while command_request is high and copied under its synchronized level"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_node.bank_select"]
to     = ["u_ring.u_core.bank_copy"]
reason = "bank read address, held in the ring while bank_request is high and copied under its synchronized level"

# Both reset ports are asynchronous and reach only their reset
# synchronizers. In scan mode the port bypasses the synchronizer, so the
# entries hold in mode func.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1_n", "u_core_reset_sync.stage2_n"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.stage1_n", "u_ring_reset_sync.stage2_n"]
modes  = ["func"]
reason = "ring reset, asserted asynchronously and released through the two-stage reset synchronizer"

# ---------------------------------------------------------------- power

# The power check's workload is the bench's workload run, or the BIST run
# with -D power_run. The chip feeds the block at both ends of each TopMetal1
# strap, as the grid's strap sizes assume (power grid in the layout flow).
# The straps sit at a pitch of 75.6 um, VDD from x = 41.76 um and VSS from
# x = 33.76 um, and run from y = 18.7 to 767.6 um.
[power]
workload    = "$power_run"
sources.VDD = [
  ["TopMetal1", 41.76, 20.0], ["TopMetal1", 41.76, 766.0], ["TopMetal1", 117.36, 20.0], ["TopMetal1", 117.36, 766.0],
  ["TopMetal1", 192.96, 20.0], ["TopMetal1", 192.96, 766.0], ["TopMetal1", 268.56, 20.0], ["TopMetal1", 268.56, 766.0],
  ["TopMetal1", 344.16, 20.0], ["TopMetal1", 344.16, 766.0], ["TopMetal1", 419.76, 20.0], ["TopMetal1", 419.76, 766.0],
  ["TopMetal1", 495.36, 20.0], ["TopMetal1", 495.36, 766.0], ["TopMetal1", 570.96, 20.0], ["TopMetal1", 570.96, 766.0],
  ["TopMetal1", 646.56, 20.0], ["TopMetal1", 646.56, 766.0], ["TopMetal1", 722.16, 20.0], ["TopMetal1", 722.16, 766.0],
  ["TopMetal1", 797.76, 20.0], ["TopMetal1", 797.76, 766.0], ["TopMetal1", 873.36, 20.0], ["TopMetal1", 873.36, 766.0],
  ["TopMetal1", 948.96, 20.0], ["TopMetal1", 948.96, 766.0], ["TopMetal1", 1024.56, 20.0], ["TopMetal1", 1024.56, 766.0],
  ["TopMetal1", 1100.16, 20.0], ["TopMetal1", 1100.16, 766.0], ["TopMetal1", 1175.76, 20.0], ["TopMetal1", 1175.76, 766.0],
  ["TopMetal1", 1251.36, 20.0], ["TopMetal1", 1251.36, 766.0], ["TopMetal1", 1326.96, 20.0], ["TopMetal1", 1326.96, 766.0],
  ["TopMetal1", 1402.56, 20.0], ["TopMetal1", 1402.56, 766.0], ["TopMetal1", 1478.16, 20.0], ["TopMetal1", 1478.16, 766.0],
  ["TopMetal1", 1553.76, 20.0], ["TopMetal1", 1553.76, 766.0], ["TopMetal1", 1629.36, 20.0], ["TopMetal1", 1629.36, 766.0],
  ["TopMetal1", 1704.96, 20.0], ["TopMetal1", 1704.96, 766.0], ["TopMetal1", 1780.56, 20.0], ["TopMetal1", 1780.56, 766.0],
  ["TopMetal1", 1856.16, 20.0], ["TopMetal1", 1856.16, 766.0], ["TopMetal1", 1931.76, 20.0], ["TopMetal1", 1931.76, 766.0],
  ["TopMetal1", 2007.36, 20.0], ["TopMetal1", 2007.36, 766.0], ["TopMetal1", 2082.96, 20.0], ["TopMetal1", 2082.96, 766.0],
  ["TopMetal1", 2158.56, 20.0], ["TopMetal1", 2158.56, 766.0], ["TopMetal1", 2234.16, 20.0], ["TopMetal1", 2234.16, 766.0],
  ["TopMetal1", 2309.76, 20.0], ["TopMetal1", 2309.76, 766.0], ["TopMetal1", 2385.36, 20.0], ["TopMetal1", 2385.36, 766.0],
  ["TopMetal1", 2460.96, 20.0], ["TopMetal1", 2460.96, 766.0], ["TopMetal1", 2536.56, 20.0], ["TopMetal1", 2536.56, 766.0],
  ["TopMetal1", 2612.16, 20.0], ["TopMetal1", 2612.16, 766.0], ["TopMetal1", 2687.76, 20.0], ["TopMetal1", 2687.76, 766.0],
  ["TopMetal1", 2763.36, 20.0], ["TopMetal1", 2763.36, 766.0], ["TopMetal1", 2838.96, 20.0], ["TopMetal1", 2838.96, 766.0],
  ["TopMetal1", 2914.56, 20.0], ["TopMetal1", 2914.56, 766.0], ["TopMetal1", 2990.16, 20.0], ["TopMetal1", 2990.16, 766.0],
  ["TopMetal1", 3065.76, 20.0], ["TopMetal1", 3065.76, 766.0],
]
sources.VSS = [
  ["TopMetal1", 33.76, 20.0], ["TopMetal1", 33.76, 766.0], ["TopMetal1", 109.36, 20.0], ["TopMetal1", 109.36, 766.0],
  ["TopMetal1", 184.96, 20.0], ["TopMetal1", 184.96, 766.0], ["TopMetal1", 260.56, 20.0], ["TopMetal1", 260.56, 766.0],
  ["TopMetal1", 336.16, 20.0], ["TopMetal1", 336.16, 766.0], ["TopMetal1", 411.76, 20.0], ["TopMetal1", 411.76, 766.0],
  ["TopMetal1", 487.36, 20.0], ["TopMetal1", 487.36, 766.0], ["TopMetal1", 562.96, 20.0], ["TopMetal1", 562.96, 766.0],
  ["TopMetal1", 638.56, 20.0], ["TopMetal1", 638.56, 766.0], ["TopMetal1", 714.16, 20.0], ["TopMetal1", 714.16, 766.0],
  ["TopMetal1", 789.76, 20.0], ["TopMetal1", 789.76, 766.0], ["TopMetal1", 865.36, 20.0], ["TopMetal1", 865.36, 766.0],
  ["TopMetal1", 940.96, 20.0], ["TopMetal1", 940.96, 766.0], ["TopMetal1", 1016.56, 20.0], ["TopMetal1", 1016.56, 766.0],
  ["TopMetal1", 1092.16, 20.0], ["TopMetal1", 1092.16, 766.0], ["TopMetal1", 1167.76, 20.0], ["TopMetal1", 1167.76, 766.0],
  ["TopMetal1", 1243.36, 20.0], ["TopMetal1", 1243.36, 766.0], ["TopMetal1", 1318.96, 20.0], ["TopMetal1", 1318.96, 766.0],
  ["TopMetal1", 1394.56, 20.0], ["TopMetal1", 1394.56, 766.0], ["TopMetal1", 1470.16, 20.0], ["TopMetal1", 1470.16, 766.0],
  ["TopMetal1", 1545.76, 20.0], ["TopMetal1", 1545.76, 766.0], ["TopMetal1", 1621.36, 20.0], ["TopMetal1", 1621.36, 766.0],
  ["TopMetal1", 1696.96, 20.0], ["TopMetal1", 1696.96, 766.0], ["TopMetal1", 1772.56, 20.0], ["TopMetal1", 1772.56, 766.0],
  ["TopMetal1", 1848.16, 20.0], ["TopMetal1", 1848.16, 766.0], ["TopMetal1", 1923.76, 20.0], ["TopMetal1", 1923.76, 766.0],
  ["TopMetal1", 1999.36, 20.0], ["TopMetal1", 1999.36, 766.0], ["TopMetal1", 2074.96, 20.0], ["TopMetal1", 2074.96, 766.0],
  ["TopMetal1", 2150.56, 20.0], ["TopMetal1", 2150.56, 766.0], ["TopMetal1", 2226.16, 20.0], ["TopMetal1", 2226.16, 766.0],
  ["TopMetal1", 2301.76, 20.0], ["TopMetal1", 2301.76, 766.0], ["TopMetal1", 2377.36, 20.0], ["TopMetal1", 2377.36, 766.0],
  ["TopMetal1", 2452.96, 20.0], ["TopMetal1", 2452.96, 766.0], ["TopMetal1", 2528.56, 20.0], ["TopMetal1", 2528.56, 766.0],
  ["TopMetal1", 2604.16, 20.0], ["TopMetal1", 2604.16, 766.0], ["TopMetal1", 2679.76, 20.0], ["TopMetal1", 2679.76, 766.0],
  ["TopMetal1", 2755.36, 20.0], ["TopMetal1", 2755.36, 766.0], ["TopMetal1", 2830.96, 20.0], ["TopMetal1", 2830.96, 766.0],
  ["TopMetal1", 2906.56, 20.0], ["TopMetal1", 2906.56, 766.0], ["TopMetal1", 2982.16, 20.0], ["TopMetal1", 2982.16, 766.0],
  ["TopMetal1", 3057.76, 20.0], ["TopMetal1", 3057.76, 766.0],
]

# ---------------------------------------------------------------- decks

# Over 10,000 cells the kit's extra rules are left out, as at a release: with
# them the deck runs for over an hour on this die.
[decks]
extra_rules = false
