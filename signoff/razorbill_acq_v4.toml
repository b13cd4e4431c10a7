# ----------------------------------------------------------------------------
# razorbill_acq_v4.toml  Sign-off configuration of release 4.0, the 2:1 derivative
# ----------------------------------------------------------------------------

include = "signoff/razorbill_acq_v4.limits.toml"
design  = "build/v3/design.json"

# Release 4.0 is release 3.0's design, its RTL and bench under build/v3/src
# (make v3-source) with the core clock at 5.55 ns in every bench run and its
# synthesis settings, laid out anew in the 2:1 outline (make v4-layout); the
# spare stage then adds the spare pool to the routed layout (make
# v4-spares-layout). -D final_run=v4 signs off the layout before the spare
# stage, while working.
[vars]
final_run = "v4-spares"

[files]
synth = "build/flow/v4/results/1_synth.v"
def   = "build/flow/$final_run/results/6_final.def"
gds   = "build/flow/$final_run/results/6_final.gds"

# ---------------------------------------------------------------- frozen

# A new outline with the ports of the earlier releases on the same edges in
# the same order: release 1.0's routed DEF, whose ports and pin order
# releases 1.1 to 3.0 kept. Pin shapes and the outline are new.
[frozen]
start  = "build/flow/main/results/6_final.def"
keep   = ["ports", "pin_order"]
reason = "new layout of the 180 MHz grade in the 2:1 outline, with the ports and pin order of releases 1.0 to 3.0"

# ---------------------------------------------------------------- power

# The grade's goal, release 2.0's energy per cycle at 5.55 ns: its 29.63 mW
# at 7.52 ns (run v2-spares) times 7.52 / 5.55 is 40.15 mW, on the bench's
# workload at the typical corner.
[[goal]]
figure = "power_mw"
max    = 40.1

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/func_v3.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_v3.sdc"]

# ---------------------------------------------------------------- macros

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

# The two-cycle SRAM reads rest on the assertion read_spacing in each SRAM's
# control unit (specification, section 12.5). In these copies every read is
# issued twice, at its edge and the next, so the macro reads the same word
# again: the data stay right, and only the assertion can fail the bench.
[[fault]]
patch = "tests/faults/v3_read_twice_capture.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/v3_read_twice_metric.patch"
fails = "bench"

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

# The chip feeds the block at both ends of each TopMetal1 strap, as the
# grid's strap sizes assume (specification, section 10.5). The straps sit
# at a pitch of 75.6 um, VDD from x = 79.56 um and VSS from x = 71.56 um,
# 27 of each, and run from y = 18.7 to 1,039.7 um. The list is written out
# from these figures.
[power]
sources.VDD = [
  ["TopMetal1", 79.56, 20.0], ["TopMetal1", 79.56, 1038.0], ["TopMetal1", 155.16, 20.0], ["TopMetal1", 155.16, 1038.0],
  ["TopMetal1", 230.76, 20.0], ["TopMetal1", 230.76, 1038.0], ["TopMetal1", 306.36, 20.0], ["TopMetal1", 306.36, 1038.0],
  ["TopMetal1", 381.96, 20.0], ["TopMetal1", 381.96, 1038.0], ["TopMetal1", 457.56, 20.0], ["TopMetal1", 457.56, 1038.0],
  ["TopMetal1", 533.16, 20.0], ["TopMetal1", 533.16, 1038.0], ["TopMetal1", 608.76, 20.0], ["TopMetal1", 608.76, 1038.0],
  ["TopMetal1", 684.36, 20.0], ["TopMetal1", 684.36, 1038.0], ["TopMetal1", 759.96, 20.0], ["TopMetal1", 759.96, 1038.0],
  ["TopMetal1", 835.56, 20.0], ["TopMetal1", 835.56, 1038.0], ["TopMetal1", 911.16, 20.0], ["TopMetal1", 911.16, 1038.0],
  ["TopMetal1", 986.76, 20.0], ["TopMetal1", 986.76, 1038.0], ["TopMetal1", 1062.36, 20.0], ["TopMetal1", 1062.36, 1038.0],
  ["TopMetal1", 1137.96, 20.0], ["TopMetal1", 1137.96, 1038.0], ["TopMetal1", 1213.56, 20.0], ["TopMetal1", 1213.56, 1038.0],
  ["TopMetal1", 1289.16, 20.0], ["TopMetal1", 1289.16, 1038.0], ["TopMetal1", 1364.76, 20.0], ["TopMetal1", 1364.76, 1038.0],
  ["TopMetal1", 1440.36, 20.0], ["TopMetal1", 1440.36, 1038.0], ["TopMetal1", 1515.96, 20.0], ["TopMetal1", 1515.96, 1038.0],
  ["TopMetal1", 1591.56, 20.0], ["TopMetal1", 1591.56, 1038.0], ["TopMetal1", 1667.16, 20.0], ["TopMetal1", 1667.16, 1038.0],
  ["TopMetal1", 1742.76, 20.0], ["TopMetal1", 1742.76, 1038.0], ["TopMetal1", 1818.36, 20.0], ["TopMetal1", 1818.36, 1038.0],
  ["TopMetal1", 1893.96, 20.0], ["TopMetal1", 1893.96, 1038.0], ["TopMetal1", 1969.56, 20.0], ["TopMetal1", 1969.56, 1038.0],
  ["TopMetal1", 2045.16, 20.0], ["TopMetal1", 2045.16, 1038.0],
]
sources.VSS = [
  ["TopMetal1", 71.56, 20.0], ["TopMetal1", 71.56, 1038.0], ["TopMetal1", 147.16, 20.0], ["TopMetal1", 147.16, 1038.0],
  ["TopMetal1", 222.76, 20.0], ["TopMetal1", 222.76, 1038.0], ["TopMetal1", 298.36, 20.0], ["TopMetal1", 298.36, 1038.0],
  ["TopMetal1", 373.96, 20.0], ["TopMetal1", 373.96, 1038.0], ["TopMetal1", 449.56, 20.0], ["TopMetal1", 449.56, 1038.0],
  ["TopMetal1", 525.16, 20.0], ["TopMetal1", 525.16, 1038.0], ["TopMetal1", 600.76, 20.0], ["TopMetal1", 600.76, 1038.0],
  ["TopMetal1", 676.36, 20.0], ["TopMetal1", 676.36, 1038.0], ["TopMetal1", 751.96, 20.0], ["TopMetal1", 751.96, 1038.0],
  ["TopMetal1", 827.56, 20.0], ["TopMetal1", 827.56, 1038.0], ["TopMetal1", 903.16, 20.0], ["TopMetal1", 903.16, 1038.0],
  ["TopMetal1", 978.76, 20.0], ["TopMetal1", 978.76, 1038.0], ["TopMetal1", 1054.36, 20.0], ["TopMetal1", 1054.36, 1038.0],
  ["TopMetal1", 1129.96, 20.0], ["TopMetal1", 1129.96, 1038.0], ["TopMetal1", 1205.56, 20.0], ["TopMetal1", 1205.56, 1038.0],
  ["TopMetal1", 1281.16, 20.0], ["TopMetal1", 1281.16, 1038.0], ["TopMetal1", 1356.76, 20.0], ["TopMetal1", 1356.76, 1038.0],
  ["TopMetal1", 1432.36, 20.0], ["TopMetal1", 1432.36, 1038.0], ["TopMetal1", 1507.96, 20.0], ["TopMetal1", 1507.96, 1038.0],
  ["TopMetal1", 1583.56, 20.0], ["TopMetal1", 1583.56, 1038.0], ["TopMetal1", 1659.16, 20.0], ["TopMetal1", 1659.16, 1038.0],
  ["TopMetal1", 1734.76, 20.0], ["TopMetal1", 1734.76, 1038.0], ["TopMetal1", 1810.36, 20.0], ["TopMetal1", 1810.36, 1038.0],
  ["TopMetal1", 1885.96, 20.0], ["TopMetal1", 1885.96, 1038.0], ["TopMetal1", 1961.56, 20.0], ["TopMetal1", 1961.56, 1038.0],
  ["TopMetal1", 2037.16, 20.0], ["TopMetal1", 2037.16, 1038.0],
]

# ---------------------------------------------------------------- decks

# Over 10,000 cells the kit's extra rules are left out, as at a release: with
# them the deck runs for over an hour on this die.
[decks]
extra_rules = false
