# ----------------------------------------------------------------------------
# razorbill_acq_v6.toml  Sign-off configuration of release 6.0, the memory derivative
# ----------------------------------------------------------------------------

include = "signoff/razorbill_acq_v6.limits.toml"
design  = "build/v6/design.json"

# Release 6.0 is release 5.0's function on one 1024 x 64 capture memory and
# one 1024 x 32 metric memory, its RTL and bench under build/v6/src (make
# v6-source) with the core clock at 5.55 ns in every bench run, synthesized
# with inferred clock gates and laid out in the second SoC's strip (make
# v6-layout); the spare stage then adds the spare pool to the routed layout
# (make v6-spares-layout). -D final_run=v6 signs off the layout before the
# spare stage, while working. -D power_run names another bench run as the
# power check's workload, for the power of a BIST run (make
# v6-bist-activity).
[vars]
final_run = "v6-spares"
power_run = "test=workload,cases=cases"

[files]
synth = "build/flow/v6/results/1_synth.v"
def   = "build/flow/$final_run/results/6_final.def"
gds   = "build/flow/$final_run/results/6_final.gds"

# ---------------------------------------------------------------- frozen

# A new outline with the ports of the earlier releases on the same edges in
# the same order: release 1.0's routed DEF, whose ports and pin order
# releases 1.1 to 5.0 kept. Pin shapes and the outline are new, as in
# release 4.0.
[frozen]
start  = "build/flow/main/results/6_final.def"
keep   = ["ports", "pin_order"]
reason = "new layout of release 5.0's function on two 1024-word SRAMs in the second SoC's strip, with the ports and pin order of releases 1.0 to 5.0"

# ---------------------------------------------------------------- power

# Release 5.0's goal, release 2.0's energy per cycle at 5.55 ns: its 29.63 mW
# at 7.52 ns (run v2-spares) times 7.52 / 5.55 is 40.15 mW, on the bench's
# workload at the typical corner, with the BIST idle.
[[goal]]
figure = "power_mw"
max    = 40.1

# Core cycles from the accepted BIST start to done, for both macros, as the
# bench's BIST run prints them (FIGURE mbist_cycles). March C- over 1,024
# words and seven backgrounds takes 78,848 cycles; the goal is 0.45 ms at
# 5.55 ns.
[[goal]]
figure = "bench_mbist_cycles"
max    = 81920

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/func_v6.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_v6.sdc"]

# ---------------------------------------------------------------- macros

# The bench's models are the kit's functional models, on the kit's own
# behavioral core, with a read fault that a run's plusarg can place for the
# BIST's report (acq_tb_sram.sv in the patched copy's bench).
[[macro]]
name  = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "build/v6/src/tb/acq_tb_sram.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "build/v6/src/tb/acq_tb_sram.sv"]

# The frozen start, release 1.0's routed DEF, holds the 256-word macros of
# releases 1.0 to 5.0. They are named so that the frozen check can read it:
# without them its read stopped on their cells (ODB-0092). Release 6.0 has
# none of them.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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

# The two-cycle reads rest on the assertion read_spacing in each SRAM
# wrapper, over both ports (specification, section 16.9). In these copies
# every such read is issued twice, at its edge and the next, at the same
# address: the replay reads of the capture memory, the bank reads of the
# metric memory, and each port unit's reads of element M5. The data stay
# right, and only the assertion can fail the bench.
[[fault]]
patch = "tests/faults/v6_read_twice_capture.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/v6_read_twice_metric.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/v6_read_twice_mbist_capture.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/v6_read_twice_mbist_metric.patch"
fails = "bench"

# Memory faults, each in a copy of one SRAM wrapper, at words 0x05A, 0x0A5,
# 0x25A, 0x2A5 and 0x3C3, in both halves of each macro and in the capture
# memory's bits 63:48 too. The run that starts with a test right after its
# reset fails, because the test reports the fault in MBIST_STATUS and
# MBIST_FAIL before any sweep reads the memories (specification, section
# 16.8).

[[fault]]
patch = "tests/faults/v6_stuck_at_0_capture.patch"
fails = "bench:run/test=mbist_pass,bank_collide,cases=cases"

[[fault]]
patch = "tests/faults/v6_stuck_at_0_metric_upper.patch"
fails = "bench:run/test=mbist_pass,bank_collide,cases=cases"

[[fault]]
patch = "tests/faults/v6_stuck_at_1_capture_upper.patch"
fails = "bench:run/test=mbist_pass,bank_collide,cases=cases"

[[fault]]
patch = "tests/faults/v6_stuck_at_1_metric.patch"
fails = "bench:run/test=mbist_pass,bank_collide,cases=cases"

[[fault]]
patch = "tests/faults/v6_no_rise_capture.patch"
fails = "bench:run/test=mbist_pass,bank_collide,cases=cases"

[[fault]]
patch = "tests/faults/v6_no_rise_metric_upper.patch"
fails = "bench:run/test=mbist_pass,bank_collide,cases=cases"

[[fault]]
patch = "tests/faults/v6_no_fall_capture_upper.patch"
fails = "bench:run/test=mbist_pass,bank_collide,cases=cases"

[[fault]]
patch = "tests/faults/v6_no_fall_metric.patch"
fails = "bench:run/test=mbist_pass,bank_collide,cases=cases"

[[fault]]
patch = "tests/faults/v6_address_alias_capture_upper.patch"
fails = "bench:run/test=mbist_pass,bank_collide,cases=cases"

[[fault]]
patch = "tests/faults/v6_address_alias_metric.patch"
fails = "bench:run/test=mbist_pass,bank_collide,cases=cases"

[[fault]]
patch = "tests/faults/v6_word_coupling_capture.patch"
fails = "bench:run/test=mbist_pass,bank_collide,cases=cases"

[[fault]]
patch = "tests/faults/v6_word_coupling_metric_upper.patch"
fails = "bench:run/test=mbist_pass,bank_collide,cases=cases"

[[fault]]
patch = "tests/faults/v6_bit_coupling_capture_upper.patch"
fails = "bench:run/test=mbist_pass,bank_collide,cases=cases"

[[fault]]
patch = "tests/faults/v6_bit_coupling_metric.patch"
fails = "bench:run/test=mbist_pass,bank_collide,cases=cases"

# The kit allows no access at the edges around a change of A_BIST_EN. In
# this copy the port units' A_BIST_EN register takes the core reset at
# once, so a reset just after an access changes it next to that access, and
# only the wrappers' assertion can fail the bench.
[[fault]]
patch = "tests/faults/v6_mode_reset_at_once.patch"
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
# The straps sit at a pitch of 75.6 um, VDD from x = 79.56 um and VSS from
# x = 71.56 um, 38 of each, and run from y = 18.3 to 718.8 um.
[power]
workload    = "$power_run"
sources.VDD = [
  ["TopMetal1", 79.56, 20.0], ["TopMetal1", 79.56, 717.0], ["TopMetal1", 155.16, 20.0], ["TopMetal1", 155.16, 717.0],
  ["TopMetal1", 230.76, 20.0], ["TopMetal1", 230.76, 717.0], ["TopMetal1", 306.36, 20.0], ["TopMetal1", 306.36, 717.0],
  ["TopMetal1", 381.96, 20.0], ["TopMetal1", 381.96, 717.0], ["TopMetal1", 457.56, 20.0], ["TopMetal1", 457.56, 717.0],
  ["TopMetal1", 533.16, 20.0], ["TopMetal1", 533.16, 717.0], ["TopMetal1", 608.76, 20.0], ["TopMetal1", 608.76, 717.0],
  ["TopMetal1", 684.36, 20.0], ["TopMetal1", 684.36, 717.0], ["TopMetal1", 759.96, 20.0], ["TopMetal1", 759.96, 717.0],
  ["TopMetal1", 835.56, 20.0], ["TopMetal1", 835.56, 717.0], ["TopMetal1", 911.16, 20.0], ["TopMetal1", 911.16, 717.0],
  ["TopMetal1", 986.76, 20.0], ["TopMetal1", 986.76, 717.0], ["TopMetal1", 1062.36, 20.0], ["TopMetal1", 1062.36, 717.0],
  ["TopMetal1", 1137.96, 20.0], ["TopMetal1", 1137.96, 717.0], ["TopMetal1", 1213.56, 20.0], ["TopMetal1", 1213.56, 717.0],
  ["TopMetal1", 1289.16, 20.0], ["TopMetal1", 1289.16, 717.0], ["TopMetal1", 1364.76, 20.0], ["TopMetal1", 1364.76, 717.0],
  ["TopMetal1", 1440.36, 20.0], ["TopMetal1", 1440.36, 717.0], ["TopMetal1", 1515.96, 20.0], ["TopMetal1", 1515.96, 717.0],
  ["TopMetal1", 1591.56, 20.0], ["TopMetal1", 1591.56, 717.0], ["TopMetal1", 1667.16, 20.0], ["TopMetal1", 1667.16, 717.0],
  ["TopMetal1", 1742.76, 20.0], ["TopMetal1", 1742.76, 717.0], ["TopMetal1", 1818.36, 20.0], ["TopMetal1", 1818.36, 717.0],
  ["TopMetal1", 1893.96, 20.0], ["TopMetal1", 1893.96, 717.0], ["TopMetal1", 1969.56, 20.0], ["TopMetal1", 1969.56, 717.0],
  ["TopMetal1", 2045.16, 20.0], ["TopMetal1", 2045.16, 717.0], ["TopMetal1", 2120.76, 20.0], ["TopMetal1", 2120.76, 717.0],
  ["TopMetal1", 2196.36, 20.0], ["TopMetal1", 2196.36, 717.0], ["TopMetal1", 2271.96, 20.0], ["TopMetal1", 2271.96, 717.0],
  ["TopMetal1", 2347.56, 20.0], ["TopMetal1", 2347.56, 717.0], ["TopMetal1", 2423.16, 20.0], ["TopMetal1", 2423.16, 717.0],
  ["TopMetal1", 2498.76, 20.0], ["TopMetal1", 2498.76, 717.0], ["TopMetal1", 2574.36, 20.0], ["TopMetal1", 2574.36, 717.0],
  ["TopMetal1", 2649.96, 20.0], ["TopMetal1", 2649.96, 717.0], ["TopMetal1", 2725.56, 20.0], ["TopMetal1", 2725.56, 717.0],
  ["TopMetal1", 2801.16, 20.0], ["TopMetal1", 2801.16, 717.0], ["TopMetal1", 2876.76, 20.0], ["TopMetal1", 2876.76, 717.0],
]
sources.VSS = [
  ["TopMetal1", 71.56, 20.0], ["TopMetal1", 71.56, 717.0], ["TopMetal1", 147.16, 20.0], ["TopMetal1", 147.16, 717.0],
  ["TopMetal1", 222.76, 20.0], ["TopMetal1", 222.76, 717.0], ["TopMetal1", 298.36, 20.0], ["TopMetal1", 298.36, 717.0],
  ["TopMetal1", 373.96, 20.0], ["TopMetal1", 373.96, 717.0], ["TopMetal1", 449.56, 20.0], ["TopMetal1", 449.56, 717.0],
  ["TopMetal1", 525.16, 20.0], ["TopMetal1", 525.16, 717.0], ["TopMetal1", 600.76, 20.0], ["TopMetal1", 600.76, 717.0],
  ["TopMetal1", 676.36, 20.0], ["TopMetal1", 676.36, 717.0], ["TopMetal1", 751.96, 20.0], ["TopMetal1", 751.96, 717.0],
  ["TopMetal1", 827.56, 20.0], ["TopMetal1", 827.56, 717.0], ["TopMetal1", 903.16, 20.0], ["TopMetal1", 903.16, 717.0],
  ["TopMetal1", 978.76, 20.0], ["TopMetal1", 978.76, 717.0], ["TopMetal1", 1054.36, 20.0], ["TopMetal1", 1054.36, 717.0],
  ["TopMetal1", 1129.96, 20.0], ["TopMetal1", 1129.96, 717.0], ["TopMetal1", 1205.56, 20.0], ["TopMetal1", 1205.56, 717.0],
  ["TopMetal1", 1281.16, 20.0], ["TopMetal1", 1281.16, 717.0], ["TopMetal1", 1356.76, 20.0], ["TopMetal1", 1356.76, 717.0],
  ["TopMetal1", 1432.36, 20.0], ["TopMetal1", 1432.36, 717.0], ["TopMetal1", 1507.96, 20.0], ["TopMetal1", 1507.96, 717.0],
  ["TopMetal1", 1583.56, 20.0], ["TopMetal1", 1583.56, 717.0], ["TopMetal1", 1659.16, 20.0], ["TopMetal1", 1659.16, 717.0],
  ["TopMetal1", 1734.76, 20.0], ["TopMetal1", 1734.76, 717.0], ["TopMetal1", 1810.36, 20.0], ["TopMetal1", 1810.36, 717.0],
  ["TopMetal1", 1885.96, 20.0], ["TopMetal1", 1885.96, 717.0], ["TopMetal1", 1961.56, 20.0], ["TopMetal1", 1961.56, 717.0],
  ["TopMetal1", 2037.16, 20.0], ["TopMetal1", 2037.16, 717.0], ["TopMetal1", 2112.76, 20.0], ["TopMetal1", 2112.76, 717.0],
  ["TopMetal1", 2188.36, 20.0], ["TopMetal1", 2188.36, 717.0], ["TopMetal1", 2263.96, 20.0], ["TopMetal1", 2263.96, 717.0],
  ["TopMetal1", 2339.56, 20.0], ["TopMetal1", 2339.56, 717.0], ["TopMetal1", 2415.16, 20.0], ["TopMetal1", 2415.16, 717.0],
  ["TopMetal1", 2490.76, 20.0], ["TopMetal1", 2490.76, 717.0], ["TopMetal1", 2566.36, 20.0], ["TopMetal1", 2566.36, 717.0],
  ["TopMetal1", 2641.96, 20.0], ["TopMetal1", 2641.96, 717.0], ["TopMetal1", 2717.56, 20.0], ["TopMetal1", 2717.56, 717.0],
  ["TopMetal1", 2793.16, 20.0], ["TopMetal1", 2793.16, 717.0], ["TopMetal1", 2868.76, 20.0], ["TopMetal1", 2868.76, 717.0],
]

# ---------------------------------------------------------------- decks

# Over 10,000 cells the kit's extra rules are left out, as at a release: with
# them the deck runs for over an hour on this die.
[decks]
extra_rules = false
