===========================================
Razorbill acquisition engine release notes
===========================================

1 Releases 5.1 and 6.1
======================

1.1 Change
----------

Releases 5.1 and 6.1 are releases 5.0 and 6.0 with two faults mended at the
ends of the resets. Both faults are in the RTL of release 1.0 and in every
release up to 6.0, so the delivered blocks of releases 5.0 and 6.0 have
them. Each release keeps its function, ports, pin order, register
addresses and outline. At the end of each reset the block now behaves as
below (interface specification of releases 5.1 and 6.1, sections 3.2 and
7.2).

- A ring word that enters in the first ring cycle after ``ring_rst_n``
  rises is handled normally. Releases 1.0 to 6.0 dropped that word. A
  header sent then was lost and its data word passed on alone, so a read
  was never answered and a write was not made. A word that enters while
  ``ring_rst_n`` is low, or in the ring cycle in which it rises, is
  dropped.
- After a core reset the lane join counts as quiet only the cycles with no
  transfer and ``tready`` high on at least one lane, and it pairs a
  transfer once four such cycles have passed. ``tready`` rises on every
  lane in the third cycle after the one in which ``rst_n`` rises. Releases
  1.0 to 6.0 also counted the cycles before ``tready`` rose, so with a
  front end that drops refused samples a skewed group cut by the reset
  could be paired one sample apart, and subarray 1 then stayed one sample
  late until REPLAY or the next core reset. The fault needs such a front
  end.

No port, register or pin is added, removed or moved, and firmware sees the
same registers. The chip's integrator sees a new layout of each release in
its own strip, with the pins and outline of releases 5.0 and 6.0 and new
timing views and chain lengths. The clock tree now builds leaves of at most
seven flip-flops, so that every spare island has a ``clk`` leaf with room
within 300 um (design review, R4-5). The integration notes give the rules
at the end of a reset (section 3).

The interface specification of releases 5.1 and 6.1 also makes twelve
places exact, with no change of the RTL: when a lane's holding register
empties, when a lane is ready again after a transfer that the join
discards, FINE_RESULT's beam index, the bits that a register's row does not
list, when the results change after a START and after a core reset, an
ABORT or MBIST start while core_ready is low, a bank read that ends with an
error, the cycle in which ``stat_phase`` moves on, a slot not started when
REPLAY is entered, the REPLAY slot in the first IDLE cycle after an ABORT,
and the STATUS copy in the ring cycle in which core_ready falls. The
documents of releases 1.0 to 6.0 stay as released.

1.2 How it is built
-------------------

``make v5-signoff`` now builds release 5.1, and ``make v6-signoff``
release 6.1. Each applies release 5.0's or release 6.0's patches to a copy
of the sources, then those of ``eco/v51/`` or ``eco/v61/``: the RTL mends
of the ring node and the lane join, the bench with the tests
``ring_reset_edge`` and ``core_reset_cut`` and the ring agent's model of
the first word after a ring reset, the bench's run list, and the interface
specification. The layout takes the release's settings and clock leaves of
at most seven flip-flops (``flow/config_v5.mk``, which
``flow/config_v6.mk`` includes), and the spare stage follows. The sign-off
configurations ``signoff/razorbill_acq_v5.toml`` and
``signoff/razorbill_acq_v6.toml``, with 17 and 19 faults, and the own
checks are those of releases 5.0 and 6.0. The reset tree script now skips
a repeater that repair puts on a reset synchronizer's scan path, and
release 1.0's routed DEF is unchanged by it. Releases 5.0 and 6.0 build
from their commits, 49c6ed7 and a89a1cc. The trials and figures are in run
record R14.

1.3 What changed
----------------

The figures of releases 5.1 and 6.1 (trials v51b and v61b, runs v5-spares
and v6-spares) are listed below beside those of releases 5.0 and 6.0.

==================================  ====================  ====================  ====================  ====================
Figure                              Release 5.0           Release 5.1           Release 6.0           Release 6.1
==================================  ====================  ====================  ====================  ====================
setup, slow corner                  +0.114 ns             +0.139 ns             +0.049 ns             +0.241 ns
hold, fast corner                   +0.088 ns             +0.086 ns             +0.075 ns             +0.085 ns
running-best loop, setup and hold   +1.060, +0.245 ns     +0.932, +0.309 ns     +0.795, +0.488 ns     +0.877, +0.301 ns
``clk`` skew, slow to fast          0.453 to 0.198 ns     0.403 to 0.174 ns     0.338 to 0.134 ns     0.436 to 0.178 ns
power, typical                      38.71 mW              39.98 mW              35.09 mW              36.36 mW
power during a test, typical        70.09 mW              71.25 mW              45.02 mW              46.22 mW
static IR drop, workload            0.152% (1.82 mV)      0.216% (2.59 mV)      0.197% (2.36 mV)      0.177% (2.12 mV)
cells at synthesis, placed          37,241, 46,426        37,229, 46,815        35,037, 42,658        35,039, 42,976
utilization                         60.0%                 60.4%                 62.2%                 62.5%
longest scan chain                  1,093                 1,121                 1,446                 1,445
``clk`` leaf with room, farthest    297.3 um (i45)        287.9 um (i02)        227.8 um (i03)        284.8 um (i34)
``ring_clk`` leaf with room         1,415.9 um (i47)      1,438.7 um (i47)      287.5 um (i15) for    290.0 um (i02) for
                                                                                ring islands          ring islands
==================================  ====================  ====================  ====================  ====================

The worst setup path of release 5.1 is still the port path from
``beam_cmd_ready``. In release 6.1 it runs inside the metric memory unit,
and the self-test's path to the capture memory, release 6.0's worst, keeps
+0.805 ns (trial v61b). Workload power rose by 1.27 mW in both releases,
1.09 and 1.23 mW of it in the clock tree, and release 5.1 draws 39.98 mW,
0.12 mW below the goal of 40.1 mW.

1.4 What was run
----------------

The checks run for releases 5.1 and 6.1, and their results, are listed
below.

============================================  ==============================================
Run                                           Result
============================================  ==============================================
The tests ``ring_reset_edge`` and             both fail, in the simulator and in Verilator:
``core_reset_cut`` on the RTL of releases     the header is lost at every release point and
5.0 and 6.0 (bench of 3da6e3a)                for every packet, and the cut group is paired
                                              as instants 13, 12, 13 and 13
The same tests with the mends                 both pass, bench check 16 of 16 items (25.6 s
                                              and 28.1 s of simulation)
Whole sign-off of trial v51b with the record  SIGNOFF PASS, 31 checks, 17 of 17 faults
(run v5-spares)                               caught, mutants 27 of 30 and 19 of 20
Whole sign-off of trial v61b with the record  SIGNOFF PASS, 31 checks, 19 of 19 faults
(run v6-spares)                               caught, mutants 29 of 30 and 20 of 20
Clean sign-off targets of releases 5.1 and     SIGNOFF PASS, 32 checks each with the lock
6.1 at 0bd5994, side by side                  and the record, and every own check, in 2,505
                                              and 3,285 s, with the trials' routed DEFs
Own checks on trials v51b and v61b            spare check (264.0 and 221.8 of 300 um, leaf
                                              reach 287.9 and 284.8 um, 23 ring islands
                                              within 290.0 um in release 6.1), skew 0.436 ns
                                              at most, utilization 60.4% and 62.5%, scan 9
                                              of 9 chains, four-state check, 34 view checks,
                                              self-test power pass
============================================  ==============================================

1.5 What was not run
--------------------

- The new tests leave three cases out: the alignment after REPLAY with a
  front end that drops refused samples, all four lanes refused together,
  and a ring reset during a running sweep.
- The items of section 3.5 hold for release 5.1 and those of section 2.5
  for release 6.1, with the figures of section 1.3. The items of the
  sign-off's pending list stay open, with 945 of 8,348 and 946 of 8,073
  registers' next states sampled by the register check.

2 Release 6.0
=============

2.1 Change
----------

Release 6.0 is release 5.0's function, the 180 MHz grade with the memory
self-test, on two of the kit's 1024-word single-port SRAMs in the strip of
2,948.16 x 737.10 um (2,173,089 um2) that a second SoC gives the block. One
``RM_IHPSG13_1P_1024x64_c2_bm_bist``, the capture memory, holds the four
subarrays' capture buffers, and one ``RM_IHPSG13_1P_1024x32_c2_bm_bist``,
the metric memory, holds the four metric banks, in place of the eight
256-word macros. No port is added or removed, the ports keep release 1.0's
edges and order, and the register addresses are those of release 5.0. In
mode ``func`` the block behaves as release 5.0 at every port, cycle for
cycle, except in the three points below, and every test of the locked bench
passes unchanged at 5.55 ns.

- A firmware bank read that meets a dwell's 32-entry write burst waits at
  most 34 core cycles instead of 8, so BANK_STATUS shows done at most 38
  core cycles after the request reaches the core, against 12.
- A self-test takes 78,900 core cycles (437.9 us at 5.55 ns) instead of
  19,740, and reports two macros instead of eight.
- The first failure that MBIST_FAIL gives is the failing compare of the
  earliest cycle, so where two capture buffers or two metric banks fail it
  can name another one than release 5.0.

Firmware sees the self-test's registers below (interface specification of
release 6.0, section 5.6). The other registers are unchanged.

==============  ==========  ========  ====================================================
Register        Address     Access    Contents
==============  ==========  ========  ====================================================
MBIST_STATUS    0x015       R         bit 0 running, bit 1 done, bit 2 fail, bits 7:3
                                      count, bit 8 capture memory failed, bit 12 metric
                                      memory failed, bits 11:9 and 15:13 read 0
MBIST_FAIL      0x016       R         bits 9:0 address, bit 10 macro (0 capture, 1
                                      metric), bits 13:11 background of the first failing
                                      compare
==============  ==========  ========  ====================================================

Address bits 9:8 are the subarray, so bits 10:8 of MBIST_FAIL read as
release 5.0's macro number and bits 7:0 as its word address, and a test of
MBIST_STATUS bits 11:8 or 15:12 as a whole gives release 5.0's verdict. The
test sequence is release 5.0's: firmware waits for IDLE or DONE, writes
0x0004 to CONTROL, reads STATUS until bit 6 is clear, and reads
MBIST_STATUS. The bench sees 78,941 core cycles from the ring. After a
complete test every word of both macros holds zero.

On the bench's workload with the self-test idle the block draws 35.09 mW
at the typical corner (run v6-spares), 5.01 mW below the goal of 40.1 mW
(release 5.0: 38.71 mW). During a test it draws 35.43, 45.02 and 57.27 mW
at the slow, typical and fast corners with the Liberty's access energies
(at most 43.27, 54.05 and 66.24 mW with the datasheet's), with a static
drop of 0.303% (3.64 mV, VSS) at the typical corner. The chip's integrator
sees a new outline and abstract, new pin places, a new grid with 38
TopMetal1 straps a net, new timing views and new chain lengths, which the
integration notes give (section 16).

2.2 How it is built
-------------------

``make v6-signoff`` rebuilds release 1.0's layout, whose ports and pin order
the frozen check compares, and release 6.0's patched copy under
``build/v6/src``: release 5.0's patches, then ``eco/v6/rtl.patch`` (the
capture memory unit, the metric memory unit, the wrappers of the two
macros, the per-subarray entry registers and the self-test for two
macros), ``eco/v6/bench.patch``, ``eco/v6/design.patch`` and
``eco/v6/doc.patch`` (the specification's section 16 and the interface
specification). Synthesis and layout run in ``build/flow/v6`` with the
settings of ``flow/config_v6.mk`` and the constraints
``constraints/*_v6.sdc``: the strip, the two macros as one wall centred on
the strip with a channel of 35 um between their halos, the subarray
columns held during global placement, the region of the ``beam_cmd_ready``
registers behind the south pins, the straps' offset and a spare grid of 13
x 4. The spare stage adds the pool in ``build/flow/v6-spares``.

The sign-off configuration, ``signoff/razorbill_acq_v6.toml``, includes the
specification's limits of release 6.0 (release 5.0's, with the die area of
2,173,000 to 2,173,200 um2 and the aspect ratio of 3.99 to 4.01), sets the
goals of 40.1 mW and of 81,920 cycles for ``bench_mbist_cycles``, compares
the ports and pin order with release 1.0's routed DEF, lists 19 faults (14
memory faults, the ``A_BIST_EN`` reset fault and four read faults, one for
each port of each macro) and feeds the IR analysis at the 76 strap ends of
each net. The own checks follow, among them the spare check with the reach
of a ring-domain change, the hand-off views are written into
``build/flow/v6-spares/views`` with the same names as before (section 10.3),
and ``make v6-bist-activity v6-bist-power`` gives the power and drop of a
test. The plan is the specification's section 16, the review the design
review's section 11, and the trials and figures are in run record R13.

2.3 What changed
----------------

The area of release 6.0 is listed below beside release 5.0's (runs
v5-spares and v6-spares).

==================================  ======================  ======================
Figure                              Release 5.0             Release 6.0
==================================  ======================  ======================
die (um2)                           2,472,693               2,173,089
core (um2)                          2,323,637               2,033,453
SRAMs (um2)                         481,354 (8)             404,129 (2)
halos in the core (um2)             228,332                 97,239
free rows (um2)                     1,492,377               1,496,051
utilization at synthesis            55.8%                   58.1%
cells and SRAMs over the core       60.0%                   62.2%
==================================  ======================  ======================

The design's figures against release 5.0 are listed below (sign-off and own
figures of runs v5-spares and v6-spares).

==================================  ========================  ==============================
Figure                              Release 5.0               Release 6.0
==================================  ========================  ==============================
setup, slow corner                  +0.114 ns                 +0.049 ns
``beam_cmd_ready`` path, slow       +0.114 ns                 +0.109 ns
hold, fast corner                   +0.088 ns                 +0.075 ns
self-test's worst path, slow        +0.166 ns                 +0.049 ns
SRAM read paths, slow               +4.078 ns or more         +2.705 ns (capture), +3.027 ns
                                                              (metric)
``clk`` skew, slow to fast          0.453 to 0.198 ns         0.338 to 0.134 ns
power, typical                      38.71 mW                  35.09 mW
power during a test, typical        70.09 mW                  45.02 mW
static IR drop, workload            0.152% (1.82 mV)          0.197% (2.36 mV)
cells at synthesis, placed          37,241, 46,426            35,037, 42,658
longest scan chain                  1,093                     1,446
``clk`` leaf with room, farthest    297.3 um (i45)            227.8 um (i03)
``ring_clk`` leaf with room         1,415.9 um (i47)          287.5 um (i15) for ring
                                                              islands
==================================  ========================  ==============================

The trials failed or came short seven times, each fixed at its cause. With
no macro tying a correlator to its lane, the placer put the correlators out
of lane order, so each subarray is held in a column under its lane during
global placement. A first global route left 11 gcell edges over capacity
where both macros' pin corners meet, so a channel of 35 um stands between
the halos. With release 5.0's strap offset the grid generator added
TopMetal1 pieces in the channel's rows, so the straps stand half a pitch
east. The port path from ``beam_cmd_ready`` missed setup by 0.006 ns, so
its registers are held behind the south pins as in release 4.0. The spare
stage counted a marker of the post-route repair as its own, and now counts
only the markers that its tie routing adds. On v6a's netlists the bench's
SRAM model counted a self-test at the netlist's start from the all-ones
state, so a fault meant for the second test acted in the first, and the
model now counts no test there. The frozen check first stopped on release
1.0's routed DEF, whose 256-word macros the configuration did not name, and
the configuration now names them.

2.4 What was run
----------------

The checks run for release 6.0, and their results, are listed below.

============================================  ==============================================
Run                                           Result
============================================  ==============================================
Fresh review of the plan                      3 serious and 1 minor fault, rows R10-1 to
                                              R10-4, fixed before the RTL
Scratch trials v6s-a to v6s-e                 floorplan, grid and port path fixes (run
                                              record R13)
Whole sign-off of trial v6a (run v6-spares)   28 checks pass; gate simulation failed on one
                                              run (the bench model), no fault was listed
                                              yet, and the record needs a ``--record`` run;
                                              24 min 41 s, 8 threads
Bench and gate simulation with the bench      16 of 16 bench and 24 of 24 gate simulation
model fixed (run v6-gatesim-fix)              items pass
Faults check of the sign-off command on the   19 of 19 faults caught, 14 of them by the
RTL and bench (run v6-faults)                 self-test's report
Record run on trial v6a's layout              SIGNOFF PASS, 31 checks, 19 of 19 faults
(``--record``)                                caught; 34 min 38 s, 8 threads
Own checks on run v6-spares                   spare check (221.8 of 300 um, 21 ring islands
                                              within 287.5 um), skew 0.338 ns at most,
                                              utilization 62.2%, scan 9 of 9 chains,
                                              four-state check, 34 view checks, self-test
                                              power pass
``make v6-check-floorplan-broken`` and        both checks fail on their bad inputs
``make v6-spares-check-broken``
``make v6-signoff``, clean, at a89a1cc        exit 0 in 2,454 s, 8 threads: SIGNOFF PASS,
                                              32 checks (lock, record, 19 of 19 faults),
                                              every own check passes, routed DEFs byte
                                              for byte those of trial v6a
``signoff run --release`` on that database    SIGNOFF PASS, 32 checks, 1,619 s
Releases 1.0 to 5.0, clean checkout of        SIGNOFF PASS each, 6 threads: signoff 871 s
cd470e4 (later commits change only release    (30 checks), eco1 962 s, spares 843 s, eco2
6.0's files, the tool table, two report       850 s, v2 961 s (31 each), v3 943 s, v4 859 s,
scripts' new settings and the record's rows)  v5 1,635 s (32 each); every routed DEF byte
                                              for byte as released
============================================  ==============================================

2.5 What was not run
--------------------

- No capture patterns were made, as in release 5.0.
- The scan chains are uneven (511 to 1,446 flip-flops), because the tap
  columns that cut them are of equal width, so a full load takes 1,446
  shift cycles (57.8 us at 25 MHz).
- The setup slack of +0.049 ns at the slow corner is on the self-test's
  path from the capture memory's port unit to ``A_BIST_DIN[13]``.
- The power and drop during a test rest on the test run's activity at the
  typical corner, the Liberty's and the datasheet's access energies, and
  the drop scaled by current to the other corners.
- The bench measures a bank read's wait behind a burst by STATUS polls
  about 9 core cycles apart, so it saw 36 cycles where the specification
  gives 34.
- The items of the sign-off's pending list stay open, with 947 of 8,072
  registers' next states sampled by the register check, and the items of
  section 3.5 hold for release 6.0 as well.

3 Release 5.0
=============

3.1 Change
----------

Release 5.0 adds a memory built-in self-test (BIST) of the eight SRAMs to
release 3.0, the 180 MHz grade, in release 3.0's strip, outline, ports, pin
places and macro places. The chip's wafer test or firmware starts it
through the register ring and reads its result there, and each macro is
tested at the core clock of 5.55 ns. No port is added, removed or moved.
While no test runs, the block behaves as release 3.0 at every port in mode
``func``, cycle for cycle, reads of the new registers aside, and every test
of release 3.0's bench passes unchanged. Release 4.0, the 2:1 derivative,
has no BIST.

Firmware sees the registers below (interface specification of release 5.0,
section 5.6).

==============  ==========  ======  ====================================================
Register        Address     Access  Contents
==============  ==========  ======  ====================================================
CONTROL         0x001       W       bit 2 MBIST starts a test when written with bit 1
                                    and bits 15:3 clear (0x0004 or 0x0005)
STATUS          0x008       R       bit 6 mbist: a test runs or its start awaits the
                                    core's answer
MBIST_STATUS    0x015       R       bit 0 running, bit 1 done, bit 2 fail, bits 7:3
                                    count, bits 11:8 capture buffers failed, bits
                                    15:12 metric banks failed
MBIST_FAIL      0x016       R       bits 7:0 address, bits 10:8 macro, bits 13:11
                                    background of the first failing compare
==============  ==========  ======  ====================================================

To run a test, firmware waits for IDLE or DONE (STATUS busy clear), writes
0x0004 to CONTROL, reads STATUS until bit 6 is clear, and reads
MBIST_STATUS. The test passed when done is set, fail is clear and count
has advanced by one. The ring refuses a start (refused set) while a sweep
runs, a test runs, a command crosses, a bank read is pending, the core is
in reset, or before the first status snapshot after a ring reset. The test
is March C- with seven data backgrounds on all eight macros at once and
takes 19,740 core cycles (109.6 us) in the core, 19,802 as the bench sees
it from the ring. Afterwards every word of every SRAM holds zero, so a
bank read returns 0 until a sweep writes that entry, while the sweep's
results, status outputs and phase are unchanged. During a test a START and
a second MBIST are refused, an ABORT does not stop it, a bank read waits
for its end, and lane samples are accepted and discarded. A core reset
abandons the test and clears its results, and a ring reset does not stop it.

On the bench's workload with the BIST idle the block draws 38.71 mW at the
typical corner, within the goal of 40.1 mW (release 3.0: 36.65 mW), and
31.67 and 47.30 mW at the slow and fast corners. During a test it draws
57.06, 70.09 and 90.27 mW at the slow, typical and fast corners (the
datasheet's bound 72.55, 90.10 and 110.67 mW), with a static drop of
0.158% (1.90 mV) measured at the typical corner and at most 0.207% on the
bound. The timing views, abstract and chain lengths are new.

3.2 How it is built
-------------------

``make v5-signoff`` rebuilds release 1.0's layout, whose ports, pins, pin
order and outline the frozen check compares, and release 5.0's patched copy
under ``build/v5/src``: release 3.0's patches, then ``eco/v5/rtl.patch``
(the controller ``acq_mbist``, the port unit ``acq_mbist_port`` and the
changes to the wrappers, the capture and metric units and the ring),
``eco/v5/bench.patch``, ``eco/v5/design.patch`` and ``eco/v5/doc.patch``
(the interface specification). Synthesis and layout run in
``build/flow/v5`` with release 3.0's settings (``flow/config_v5.mk``), and
the spare stage in ``build/flow/v5-spares``. The sign-off configuration,
``signoff/razorbill_acq_v5.toml``, includes the specification's limits of
release 5.0, sets the goals of 40.1 mW and of 65,536 cycles for
``bench_mbist_cycles``, lists 17 faults (14 memory faults, the
``A_BIST_EN`` reset fault and the two read faults), and names the bench's
SRAM models (the kit's behavioral core with a read fault that a plusarg
places). The own checks follow, the hand-off views are written into
``build/flow/v5-spares/views`` with the same names as before (section
10.3), and ``make v5-bist-activity v5-bist-power`` gives the power and drop
of a test. The plan is the specification's section 15, the review the
design review's section 10, and the trials and figures are in run record
R12.

3.3 What changed
----------------

The design's figures against release 3.0 are listed below (sign-off
figures of runs v3-spares and v5-spares).

==================================  ======================  ======================
Figure                              Release 3.0             Release 5.0
==================================  ======================  ======================
setup, slow corner                  +0.024 ns               +0.114 ns
hold, fast corner                   +0.079 ns               +0.088 ns
self-test's worst path, slow        none                    +0.166 ns
running-best loop, setup and hold   +1.097, +0.255 ns       +1.060, +0.245 ns
``clk`` skew, slow to fast          0.471 to 0.203 ns       0.453 to 0.198 ns
power, slow, typical, fast          30.01, 36.65, 44.79 mW  31.67, 38.71, 47.30 mW
static IR drop, workload            0.153% (1.83 mV)        0.152% (1.82 mV)
cells at synthesis, placed          34,525, 43,251          37,241, 46,426
utilization                         57.6%                   60.0%
``clk`` leaf with room, farthest    351.6 um (i02)          297.3 um (i45)
==================================  ======================  ======================

The trials failed or came short four times, each fixed at its cause: a
chain that ended on the core reset synchronizer's last stage stopped the
tree stage (scan stitching now keeps it off a chain's end), the floorplan
check held the grown design to the starting utilization of 53% (release
5.0 is held to 52% to 57% at synthesis, 55.8% measured), three mutants
survived the first bench (three tests were added), and the self-test's
registers, clocked in every cycle, cost 2.85 mW (they now load only when
used, 2.06 mW above release 3.0).

3.4 What was run
----------------

The checks run for release 5.0, and their results, are listed below.

============================================  ==============================================
Run                                           Result
============================================  ==============================================
Fresh review of the plan                      2 serious and 3 minor faults, rows R9-1 to
                                              R9-5, fixed before the RTL
Trials v5a, v5b and v5c                       +0.099, +0.068 and +0.114 ns setup (slow), no
                                              overflow (run record R12)
Whole sign-off of run v5-spares with the      SIGNOFF PASS, 32 checks, 17 of 17 faults
record, 8ac39dc                               caught, mutants 27 of 30
``make v5-signoff``, clean, 49c6ed7           SIGNOFF PASS, 32 checks with the lock, the
(release)                                     record and 17 of 17 faults; own checks, 34
                                              view checks and the self-test's power pass;
                                              1,738 s, 8 threads; routed DEFs of trial v5c
``signoff run --release`` on that database    SIGNOFF PASS, 32 checks, 1,254 s, 8 cores
Own checks on run v5-spares                   spare check (264.3 of 300 um), skew 0.453 ns
                                              at most, utilization 60.0%, scan 9 of 9
                                              chains, four-state check, 34 view checks,
                                              BIST power pass
``make v5-ci`` (in ``.ci/run``)               early run, floorplan check of the grown strip,
                                              scan shift of the placed netlist and
                                              equivalence proof pass
Releases 1.0 to 4.0, a clean checkout of      ``make signoff``, ``eco-signoff``,
0683dcd, one after another                    ``spares-signoff``, ``eco2-signoff``,
                                              ``v2-signoff``, ``v3-signoff`` and
                                              ``v4-signoff`` (713, 771, 761, 771, 886,
                                              1,088 and 834 s): SIGNOFF PASS each, routed
                                              DEFs as released
``.ci/run``, clean clone of 49c6ed7           passed, 694 s, 6 threads
============================================  ==============================================

3.5 What was not run
--------------------

- No capture patterns were made, as in release 3.0.
- The macros' contents after a core reset in mid-test are undefined, and
  no run checks them.
- The power and drop during a test are the sign-off's activity and drop
  at the typical corner, scaled to the other corners, with the Liberty's
  and the datasheet's access energies, and no other figure exists.
- The nearest ``ring_clk`` leaf with room is up to 1,415.9 um from a spare
  island (29 islands over 300 um, design review R6-6).
- The items of the sign-off's pending list stay open, with 945 of 8,347
  registers' next states sampled by the register check, and the items of
  section 5.5 hold for release 5.0 as well.

4 Release 4.0
=============

4.1 Change
----------

Release 4.0 is release 3.0 in a second outline: the 2:1 slot of 2,116.80
x 1,058.40 um (2,240,421 um2) that a second SoC gives the block. Its RTL,
netlist, register map, clocks, modes and port budgets are release 3.0's,
so a driver of release 3.0 runs unchanged, and the core clock ``clk``
stays at 5.55 ns at the slow corner. The ports are release 1.0's, on the
same edges and in the same order: the lanes on the north edge in lane
order, beam command and status with clock, reset and scan on the south
edge, ring input on the west edge and ring output on the east edge. Pin
shapes and positions are new, and the integration notes list every pin's
position (section 14).

The chip's integrator sees a new outline and abstract (LEF), new pin
positions, a new power grid with its supply straps at new places, new
timing views and new chain lengths. The TopMetal1 supply straps, 27 a net
at a pitch of 75.6 um, run the core's height (y = 18.7 to 1,039.7 um),
VDD from x = 79.56 um and VSS from x = 71.56 um, and the chip connects to
them at their ends as before. On the bench's workload at 5.55 ns the block
draws 35.61 mW at the typical corner, within the goal of 40.1 mW, and
29.20 and 43.51 mW at the slow and fast corners. The chains on ``clk``
hold 871, 871, 1,109, 1,109, 921, 921, 855 and 856 flip-flops, and chain 8
on ``ring_clk`` 426.

4.2 How it is built
-------------------

``make v4-signoff`` rebuilds release 1.0's layout, whose ports and pin
order the frozen check compares, and release 3.0's patched copy under
``build/v3/src``. Synthesis runs with release 3.0's settings in the run's
own folder and gives release 3.0's netlist byte for byte. The layout is
made in ``build/flow/v4`` with the settings of ``flow/config_v4.mk``:
release 3.0's, with the die and core of the slot, the floorplan and pin
scripts of the derivative, the region of the ``beam_cmd_ready`` registers,
the straps' offset and the spare grid. The spare stage adds the spare pool
in ``build/flow/v4-spares``. The sign-off configuration,
``signoff/razorbill_acq_v4.toml``, includes the specification's limits of
the derivative (release 3.0's with the new outline), compares the ports and
pin order with release 1.0's routed DEF, sets the goal of at most 40.1 mW,
feeds the IR analysis at the 54 strap ends, and keeps release 3.0's faults,
crossings and equivalence references. The own checks follow, and the
hand-off views are written into ``build/flow/v4-spares/views`` with the
same names as before (section 10.3). The plan is the specification's
section 10.5, and the trials and figures are in run record R11.

4.3 What changed
----------------

The SRAMs and channels of the derivative are listed below (lower-left
corners in um).

==================================  ========================  ===========================================
Item                                Place or size             Note
==================================  ========================  ===========================================
capture buffers 0 and 3             (20.16, 918.54),          R0, north corners, pins facing south
                                    (1,500.00, 918.54)
capture buffers 1 and 2             (411.84, 699.30),         R0, second row, pins facing south
                                    (1,108.80, 699.30)
metric banks 0 to 3                 x = 20.16, 506.88,        MX on the south edge, pins facing north
                                    1,193.28, 1,680.00
lane channel                        100.48 um                 between capture buffers 1 and 2
north row's pin channel             100.46 um                 halo, read-register band, halo
south centre gap                    269.76 um                 beam command, status, clock, reset, scan
==================================  ========================  ===========================================

The design's figures against release 3.0 are listed below (sign-off
figures of runs v3-spares and v4-spares).

==================================  ======================  ======================
Figure                              Release 3.0             Release 4.0
==================================  ======================  ======================
setup, slow corner                  +0.024 ns               +0.262 ns
``beam_cmd_ready`` path, slow       +0.024 ns               +0.269 ns
hold, fast corner                   +0.079 ns               +0.080 ns
running-best loop, setup and hold   +1.097, +0.255 ns       +1.200, +0.249 ns
``clk`` skew, slow to fast          0.471 to 0.203 ns       0.353 to 0.157 ns
power, slow, typical, fast          30.01, 36.65, 44.79 mW  29.20, 35.61, 43.51 mW
static IR drop                      0.153% (1.83 mV)        0.216% (2.59 mV)
placed cells, utilization           43,251, 57.6%           43,021, 63.1%
``clk`` leaf with room, farthest    351.6 um (i02)          246.9 um (i47)
==================================  ======================  ======================

The trials failed or came short three times before the release, each
fixed at its cause: the port path from ``beam_cmd_ready`` (+0.098 ns,
its registers 450 um from the pin; they are now held behind the south
pins), the spare grid (8 x 6 left 40 islands; 9 x 6 leaves 48), and the
abstract, which stopped on strap pieces that the grid generator put into
the lane channel (the straps now stand half a pitch east, so that a pair
crosses the channel's rows).

4.4 What was run
----------------

The checks run for release 4.0, and their results, are listed below.

============================================  ==============================================
Run                                           Result
============================================  ==============================================
Trials v4a, v4b and v4c, sign-off timing      +0.098, +0.213 and +0.262 ns setup (slow),
each                                          no overflow (run record R11)
Fresh review of the plan                      5 minor faults, rows R8-1 to R8-5
``make v4-signoff``, clean, 453ff33           SIGNOFF PASS, 31 checks with the record and 2
(release)                                     of 2 faults caught; own checks and 34 view
                                              checks pass; 1,029 s, 8 threads; routed DEFs
                                              of trial v4c
``signoff run --release`` on that database    SIGNOFF PASS, 32 checks, 947 s, 6 cores
Power goal in that sign-off                   35.61 mW, at most 40.1 mW
Equivalence in that sign-off                  equiv and rtl pass; 947 of 25,350 points
                                              sampled
Own checks on run v4-spares                   spare check (217.8 of 300 um), skew 0.353 ns
                                              at most, utilization 63.1%, scan 9 of 9
                                              chains, four-state check pass
``make v4-ci`` (in ``.ci/run``)               early run, floorplan check of the derivative,
                                              scan shift of the placed netlist and
                                              equivalence proof pass
Period analysis, loop slack and corner power  port paths, classes, loop and power of run
of run v4-spares                              record R11
Releases 1.0 to 3.0, a second clean           ``make signoff``, ``eco-signoff``,
checkout of 453ff33, one after another        ``spares-signoff``, ``eco2-signoff``,
                                              ``v2-signoff`` and ``v3-signoff`` (814, 794,
                                              835, 770, 817 and 962 s): SIGNOFF PASS each,
                                              routed DEFs as released
``.ci/run``, clean clone of 4f985df           passed, 582 s, 6 threads
============================================  ==============================================

4.5 What was not run
--------------------

- No capture patterns were made, as in release 3.0.
- The bench is release 3.0's and runs at S = 4 only.
- The nearest ``ring_clk`` leaf with room is up to 1,203.1 um from a spare
  island (36 islands over 300 um, design review R6-6 and R8-4).
- No clock or synthesis change was tried for the ``beam_cmd_ready`` path;
  its margin rests on the scheduler's logic depth.
- The SRAM access power is the sign-off's 0.04 mW for eight macros, as in
  release 3.0.
- The items of the sign-off's pending list stay open, with 947 of 25,350
  compare points sampled, and the items of section 5.5 hold for release
  4.0 as well.

5 Release 3.0
=============

5.1 Change
----------

Release 3.0 is the 180 MHz grade of the block: release 1.3's function, laid
out as release 2.0 is, with the core clock ``clk`` at 5.55 ns at the slow
corner (1.08 V, 125 C) instead of 7.52 ns. Its register map, pins, pin
order and outline are those of releases 1.3 and 2.0, so a driver of release
1.3 runs unchanged and the abstract's pins and the integration notes' pin
table still hold. The ring clock stays at 40 MHz, scan shift at 25 MHz,
and the port budgets stay in ns (lanes 3.0 ns, beam command and status 3.8
ns, ring 11 ns). No latency at the ports changes in cycles: the
beam-command latency is 21 ``clk`` cycles on the bench (at most 28), and
32 metrics leave every 8 cycles.

Inside the block the SRAM reads take two core cycles (specification,
section 12.5). A firmware bank read takes one more core cycle inside the
ring's handshake, a figure that the interface specification does not state.
The core holds its crossing signals for 10 cycles after a core reset (55.5
ns, two ring periods), stated in the interface specification of release
3.0 (section 7).

On the bench's workload at 5.55 ns the block draws 36.65 mW at the typical
corner, within the goal of 40.1 mW, release 2.0's energy per cycle, and
30.01 and 44.79 mW at the slow and fast corners. The hand-off views are
new and describe the 5.55 ns layout: GDS, netlist, SPEF, and a Liberty
model and both modes' constraints for each corner. The chains on ``clk``
hold 859, 859, 1,063, 1,063, 1,071, 1,072, 763 and 763 flip-flops (release
2.0: up to 1,094), and chain 8 on ``ring_clk`` 426.

5.2 How it is built
-------------------

``make v3-signoff`` rebuilds release 1.0's layout, whose pins and outline
the frozen check compares, and applies the patches of ``eco/v3/`` after
ECO 1's and ECO 2's to a third copy of the sources under
``build/v3/src``. The RTL patch makes the SRAM reads two cycles long, gates
the read registers and sets the reset stretch, the design patch gives the
bench's period plusarg 5.55 ns, and the document patch states release
3.0's figures in the interface specification. Synthesis reads the grade's
constraints (``clk`` at 5.55 ns and the two-cycle read paths) and infers
clock gates as in release 2.0. The layout is made in ``build/flow/v3`` with
the settings of ``flow/config_v3.mk``, release 2.0's with the grade's
constraints, and the spare stage of release 1.2 adds the spare pool in
``build/flow/v3-spares``.

The sign-off configuration, ``signoff/razorbill_acq_v3.toml``, includes the
specification's limits of the grade, with ``clk`` at 5.55 ns in mode
``func`` and every other limit as in release 2.0. It compares the ports,
pins, pin order and outline with release 1.0's routed DEF, sets a goal of
at most 40.1 mW on the workload power, proves the routed netlist equal to
release 3.0's synthesis and checks the registers against release 3.0's
RTL, on which coverage and mutants also run. Two faults in the
configuration issue every SRAM read twice, and only the assertion
``read_spacing`` can fail the bench on them. The own checks follow, the
spare check among them. The hand-off views of release 3.0 are written into
``build/flow/v3-spares/views``, with the same names as before (section
10.3). The analysis of release 2.0 at 5.55 ns, the trials and the figures
before and after are in run record R10.

5.3 What changed
----------------

Release 2.0's routed layout, timed at 5.55 ns with its sign-off's
parasitics, failed setup at the slow corner on 421 endpoints. Each class
and its fix are listed below.

==================================  ======================  ====================================  ==================
Class                               Release 2.0 at 5.55 ns  Fix                                   Release 3.0
                                    (endpoints, worst)                                            (worst, ns)
==================================  ======================  ====================================  ==================
SRAM reads, capture buffers'        192, -0.482 ns          two-cycle read; the first replay      +4.904, replay
``read_word``                                               sample through the selects;           register +4.099
                                                            ``read_word`` gated
SRAM reads, metric banks'           128, -0.490 ns          two-cycle read; ``read_data`` gated;  +5.030
``read_data``                                               ``read_done`` one core cycle later
combiners                           74, -0.551 ns           synthesis for 5.55 ns                 +0.171
scheduler, from ``beam_cmd_ready``  20, -0.355 ns           synthesis for 5.55 ns and repair      +0.024
pair sums                           3, -0.155 ns            synthesis for 5.55 ns                 +0.570
gate enables, ``lane_tready``       4, -0.023 ns            synthesis for 5.55 ns and repair      +0.767, +0.623
==================================  ======================  ====================================  ==================

The RTL changes, each a patch on release 1.3's sources after the ECOs'
(``eco/v3/rtl.patch``):

- Two-cycle SRAM reads in the capture buffers and metric banks. The
  macro's output is taken at the second edge after the read edge, when the
  read's flag has passed ``read_settle`` and ``read_capture``. The
  capture buffer's replay fetch stays four cycles ahead of its slot, so the
  replay keeps its timing; the metric bank's ``read_done`` comes one core
  cycle later. Reason: the macro's clock-to-output time of 5.13 to 5.33 ns
  at the slow corner leaves no one-cycle read at 5.55 ns.
- ``read_word`` (192 bits) and ``read_data`` (128 bits) load only in the
  capture cycle, behind gates of the RTL's gate cell. Reason: synthesis
  merged ``read_word``'s enable into the replay select and left the banks'
  multiplexers under the read exception, 3.0 mW in trial v3a.
- The assertion ``read_spacing`` in each unit fails a read in the cycle
  after a read, which the two-cycle path needs; the bench's runs exercise
  it, and the two faults of the sign-off configuration show it failing.
- The core's reset stretch is 10 cycles instead of 7 (design review,
  R7-3). Reason: 7 cycles are 38.85 ns at 5.55 ns, less than two ring
  periods.

The workload power at the typical corner is listed below by group, and by
corner after it.

==================  ======================  ======================
Group               Release 2.0, v2-spares  Release 3.0, v3-spares
                    (7.52 ns)               (5.55 ns)
==================  ======================  ======================
registers           15.99 mW                19.38 mW
clock tree          7.75 mW                 10.64 mW
SRAM macros         0.034 mW                0.038 mW
logic and the rest  5.85 mW                 6.58 mW
total               29.63 mW                36.65 mW
==================  ======================  ======================

================  ======================  ======================
Corner            Release 2.0 (7.52 ns)   Release 3.0 (5.55 ns)
================  ======================  ======================
slow_1p08V_125C   24.36 mW                30.01 mW
typ_1p20V_25C     29.63 mW                36.65 mW
fast_1p32V_m40C   36.18 mW                44.79 mW
================  ======================  ======================

Internal power is 26.76 mW, switching power 9.88 mW and leakage 0.0117
mW. The ``clk`` tree has 1,695 buffers and 194 gates on 12 levels with
174.9 mm of wire and draws 10.30 mW (release 2.0: 1,640 buffers, 226 gates,
7.39 mW). Synthesis inferred 124 gates on 559 bits beside the RTL's, and
gave 34,525 cells; the layout holds 43,251 cells at 57.6% utilization.

Setup slack at the slow corner is +0.024 ns, on the port path from
``beam_cmd_ready`` to the scheduler; at the typical and fast corners it is
+0.583 and +0.904 ns. Hold slack at the fast corner is +0.079 ns. Shift
mode keeps +4.466 ns of setup and the same hold. The running-best loop
keeps +1.097 ns of setup and +0.255 ns of hold. The ``clk`` skew is 0.471,
0.298 and 0.203 ns at the slow, typical and fast corners, and the static
IR drop 0.153% (1.83 mV). Every flip-flop has a spare of each kind within
269.7 um (the delay cell the farthest) and a spare flip-flop within 247.0
um.

5.4 What was run
----------------

The checks run for release 3.0, and their results, are listed below.

============================================  ==============================================
Run                                           Result
============================================  ==============================================
``make v3-period-analysis``, release 2.0      421 failing endpoints at the slow corner, WNS
(run v2-spares) at 5.55 ns                    -0.551 ns, TNS -132.111 ns; hold met (+0.079
                                              ns)
Release 2.0's netlist, workload at 5.55 ns    37.15 mW (typical), 38,020 nJ
Trials v3a, v3b and v3c, whole sign-off each  +0.089, +0.184 and +0.024 ns setup (slow);
                                              38.83, 35.82 and 36.65 mW (run record R10)
``make v3-signoff``, clean, 117af50           SIGNOFF PASS, 32 checks with the record and 2
(release)                                     of 2 faults caught; own checks and 34 view
                                              checks pass; 1,000 s, 8 threads
``signoff run --release`` on that database    SIGNOFF PASS, 32 checks, 907 s, 6 cores
Power goal in that sign-off                   36.65 mW, at most 40.1 mW
Equivalence in that sign-off                  equiv and rtl pass; 948 of 25,350 points
                                              sampled
Own checks on run v3-spares                   spare check (269.7 of 300 um), skew 0.471 ns
                                              at most, utilization 57.6%, scan 9 of 9
                                              chains, four-state check pass
``make v3-loop-slack`` on run v3-spares       +1.097 ns setup (slow), +0.255 ns hold (fast)
``make corner-power`` on run v3-spares        30.01, 36.65 and 44.79 mW (slow, typical,
                                              fast)
``.ci/run``, clean clone of 117af50           passed, 511 s, 6 threads, beside the sign-off
``make signoff`` (1.0), second clean          SIGNOFF PASS, 30 checks, own checks pass, 722
checkout of 117af50                           s, routed DEF as before
``make eco-signoff`` (1.1), same checkout     SIGNOFF PASS, 31 checks, own checks pass, 748
                                              s, routed DEF as before
``make spares-signoff`` (1.2), same checkout  SIGNOFF PASS, 31 checks, own checks pass, 847
                                              s, routed DEF as before
``make eco2-signoff`` (1.3), same checkout    SIGNOFF PASS, 31 checks, own checks pass, 793
                                              s, routed DEF as before
``make v2-signoff`` (2.0), same checkout      SIGNOFF PASS, 31 checks, own checks pass, 805
                                              s, routed DEFs as before
``make v3-signoff``, clean, d06180d (first    SIGNOFF PASS, 32 checks, own checks and 34
candidate)                                    view checks pass; 2,036 s, 8 threads
``signoff run --release`` on that database    SIGNOFF PASS, 32 checks, 1,390 s
``.ci/run``, clean clone of d06180d           passed, 911 s, 6 threads, beside the release
                                              run
Releases 1.0 to 2.0 at d06180d, clean         ``make v2-signoff`` 1,615 s; then in one
checkouts                                     checkout ``make signoff``, ``eco-signoff``,
                                              ``spares-signoff``, ``eco2-signoff``,
                                              ``v2-signoff`` and ``v3-signoff`` (629, 680,
                                              668, 715, 796 and 897 s): SIGNOFF PASS each,
                                              routed DEFs as before
============================================  ==============================================

Run v3-spares is trial v3c's layout, rebuilt byte for byte by the clean
runs of ``make v3-signoff`` at 117af50, the release commit, and at d06180d
(routed DEFs SHA-256 87e8fe0f for run v3 and 1c97eabd for run v3-spares).
117af50 differs from d06180d in documents, reports, the period analysis
script and one comment of the RTL patch (design review, R7-2).

5.5 What was not run
--------------------

- No capture patterns were made, so capture through the inferred gates and
  the read registers' gates is not tested. With ``scan_mode`` at 1 every
  gate is open (design review, R6-4).
- The bench runs at S = 4 only, and the latency of 21 cycles is a bench
  figure.
- The setup slack of +0.024 ns is on the port path from ``beam_cmd_ready``,
  whose budget counts from the mean clock arrival; trial v3b had +0.184 ns
  on the same path.
- Island i02 is 351.6 um from the nearest ``clk`` leaf with room, over the
  300 um of R4-5, and the nearest ``ring_clk`` leaf with room is up to
  1,452.2 um from an island (22 islands over 300 um, design review R6-6). A
  metal-only fix that takes a spare flip-flop there must time that branch.
- The SRAM access power is the sign-off's 0.04 mW for eight macros; the
  datasheet's estimate of up to about 1.24 mW is within the margin to 40.1
  mW but no run measures it.
- The combiners' 1,176 flip-flops still run on the free clock (10.19 mW);
  the enable on them that run record R09 names is not in this release.
- Release 2.0's netlist at 5.55 ns was timed at each corner, but its power
  was measured at the typical corner only.
- The items of the sign-off's pending list stay open, with 948 of 25,350
  compare points sampled, and the items of sections 6.5 and 10.6 hold for
  release 3.0 as well.

6 Release 2.0
=============

6.1 Change
----------

Release 2.0 is release 1.3's function in a new layout. Its RTL, register
map, pins, pin order and outline are those of release 1.3, so a driver of
release 1.3 runs unchanged and the abstract's pins and the integration
notes' pin table still hold. Synthesis infers clock gates on registers with
an enable, and the clock tree is leaner (specification, section 12.4). On
the bench's workload the block draws 29.63 mW at the typical corner, 17.7%
below release 1.3's 35.99 mW (runs v2-spares and eco2). At the slow and fast
corners it draws 24.36 and 36.18 mW, against 29.41 and 43.99 mW for release 1.3.

The hand-off views describe the new layout. The GDS, netlist, SPEF and the
Liberty models of every corner are new, and the LEF abstract keeps the pins
and outline of release 1.3. The chains on ``clk`` change length, because
each tap group now ends at its column's edges. Chains 0 to 7 hold 843, 843,
1,094, 1,094, 977, 978, 835 and 836 flip-flops, against 936 to 942 in
release 1.3, so the longest chain and the shift of a pattern grow by 16%.
Chain 8 on ``ring_clk`` keeps 426 flip-flops, and the 96 spare flip-flops
are on no chain.

6.2 How it is built
-------------------

``make v2-signoff`` rebuilds release 1.0's layout, whose pins and outline
the frozen check compares, and release 1.3's patched copy under
``build/eco2/src``. Synthesis reads that RTL unchanged and turns each enable
that at least two register bits share into a gate of the RTL's gate cell,
``sg13g2_slgcp_1``, except on the capture buffers' replay index. The flow
connects each inferred gate's test enable to ``scan_mode``, as the RTL's own
gates have it. The layout is made in ``build/flow/v2`` by the flow's scripts
with the settings of ``flow/config_v2.mk``. These cut the tap groups at the
column edges, move each gate to the centre of its registers, drive the leaf
clusters with ``sg13g2_buf_1``, ``buf_2`` or ``buf_4``, hold the gated trees
as built, keep the fan-out limit of 8 at the top of each tap's tree, and
build the ``ring_clk`` tree with leaves of at most 7 flip-flops. The spare
stage of release 1.2 then adds the spare pool in ``build/flow/v2-spares``.

The sign-off configuration, ``signoff/razorbill_acq_v2.toml``, includes the
block's limits under the name of release 2.0 and takes release 1.3's RTL and
bench. It compares the ports, pins, pin order and outline with release 1.0's
routed DEF, sets a goal of at most 32.39 mW on the workload power, proves
the routed netlist equal to release 2.0's synthesis and checks the registers
against release 1.3's RTL. The own checks follow, the spare check among
them. The hand-off views of release 2.0 are written into
``build/flow/v2-spares/views``, with the same names as before (section 10.3).
The analysis of release 1.3's power, the trials and the figures before and
after are in run record R09.

6.3 What changed in the layout
------------------------------

Every cell was placed and routed anew in the floorplan of the earlier
releases (runs v2 and v2-spares). Synthesis inferred 164 gates on 743
register bits, 162 of them on ``clk`` and 2 on ``ring_clk``, beside the
RTL's 64, and gave 33,799 cells against 35,210. Another 445 enable bits keep
their multiplexers, among them the replay index (40 bits) and most of the
ring node's registers on ``ring_clk``.

The ``clk`` tree has 1,640 buffers and 226 gates on 11 levels with 175.7 mm
of wire, against 1,449 buffers, 64 gates, 14 levels and 195.0 mm in release
1.3. It has more buffers but smaller ones, and draws 7.39 mW against 10.26
mW. The ``ring_clk`` tree has 97 cells and 9.61 mm of wire against 76 cells
and 10.47 mm, and draws 0.36 mW against 0.28 mW.

The workload power at the typical corner is listed below by group.

==================  ==================  ======================
Group               Release 1.3, eco2   Release 2.0, v2-spares
==================  ==================  ======================
registers           19.60 mW            15.99 mW
clock tree          10.54 mW            7.75 mW
SRAM macros         0.034 mW            0.034 mW
logic and the rest  5.81 mW             5.85 mW
total               35.99 mW            29.63 mW
==================  ==================  ======================

Of the total, internal power falls from 26.66 to 21.28 mW, switching power
from 9.31 to 8.34 mW and leakage from 0.0126 to 0.0116 mW.

Setup slack at the slow corner falls by 0.007 ns to +1.419 ns, and hold
slack at the fast corner is +0.079 ns. The ``clk`` skew is 0.433, 0.272 and
0.178 ns at the slow, typical and fast corners, and the static IR drop
0.133% (1.60 mV). The spare stage added 1,056 cells in 48 islands, 816
spares and 240 ties, and the layout holds 42,213 cells at 57.3%
utilization. Every flip-flop has a spare of each kind within 250.4 um
(NAND2 the farthest) and a spare flip-flop within 227.5 um. Every island
has a ``clk`` leaf with room within 294.8 um, which closes the west end's
reach (design review, R4-5).

6.4 What was run
----------------

The checks run for release 2.0, and their results, are listed below.

==========================================  ==========================================
Run                                         Result
==========================================  ==========================================
Trials v2a to v2l, ``--only power``         32.48 to 29.54 mW, release layout from
                                            v2l (run record R09)
Sign-off of run v2-spares, ``--record``     SIGNOFF PASS, 30 checks, record written,
                                            446 s
Power goal in that sign-off                 29.63 mW, at most 32.39 mW
Equivalence in that sign-off                equiv and rtl pass with ``scan_en`` and
                                            the gates' test pins at 0, 952 of
                                            25,311 points sampled
Own checks on run v2-spares                 spare check (250.4 of 300 um), skew,
                                            utilization, scan (96 spares apart) pass
``make v2-loop-slack`` on run v2-spares     +2.682 ns setup (slow), +0.320 ns hold
                                            (fast), 7 inferred gates' enables in
                                            the loop
``make corner-power`` on run v2-spares      24.36, 29.63 and 36.18 mW (slow,
                                            typical, fast)
``make v2-signoff``, clean, 4867245         SIGNOFF PASS, 31 checks with the
                                            record, own checks and 34 view
                                            checks pass, 864 s, 8 threads
``signoff run --release`` on that database  SIGNOFF PASS, 31 checks, 554 s
``.ci/run``, clean clone of 4867245         passed, 395 s, 6 threads
``make eco2-signoff`` (1.3), same checkout  SIGNOFF PASS, 31 checks, own checks
                                            pass, 741 s, routed DEF as before
``make spares-signoff`` (1.2)               SIGNOFF PASS, 31 checks, own checks
                                            pass, 611 s, routed DEF as before
``make eco-signoff`` (1.1), same checkout   SIGNOFF PASS, 31 checks, own checks
                                            pass, 661 s, routed DEF as before
``make signoff`` (1.0), same checkout       SIGNOFF PASS, 30 checks, own checks
                                            pass, 540 s, routed DEF as before
==========================================  ==========================================

Run v2-spares was made from the files of commit 92d961c. Release 2.0 is
commit 4867245, whose clean ``make v2-signoff`` rebuilt both runs' routed
DEFs byte for byte.

6.5 What was not run
--------------------

- No capture patterns were made, so capture through the inferred gates is
  not tested. With ``scan_mode`` at 1 every gate is open, and the 743 gated
  bits load where the RTL holds (design review, R6-4). The scan shift check
  shifts every chain at its new length.
- The bench runs at S = 4 only.
- At both ends of the block the nearest ``ring_clk`` leaf with room is up to
  1,475.9 um from a spare island, and 33 islands are over 300 um (design
  review, R6-6). A metal-only fix that takes a ``ring_clk`` spare flip-flop
  there must time that branch.
- The clustering of the gated trees changes between runs by up to about
  0.5 mW either way (trials v2e and v2g, run record R09), so a change of
  settings worth less than that cannot be told apart by its measured power.
- The RTL is release 1.3's, with no change. The SRAM read registers of the
  capture buffers and metric banks (320 flip-flops, 1.65 mW) load in every
  cycle and have no enable in the RTL, so they stay on the free clock. An
  enable on them would save about 1.5 mW (run record R09) and is not in
  this release. Nor is an enable on the combiners' 1,176 flip-flops, whose
  pipeline holds valid data in 45.7% of the workload's cycles and which
  would save about 3 mW gated by it (an estimate, run record R09).
- The items of the sign-off's pending list stay open: the 16-bit saturation
  of the cross-subarray sum, eight mutants that no port test can kill, the
  register check's 952 of 25,311 compare points on random cycles and the IR
  share at the grid's sizing current.
- The bench's gaps of release 1.3 (section 7.6, first two items) and the
  items of section 10.6 hold for release 2.0 as well.


7 Release 1.3
=============

7.1 Change
----------

Release 1.3 adds the CONFIG_LOCK register at address 0x014 (interface,
section 5.5), so that firmware can protect the sweep settings once they are
written. Bit 0, LOCK, is set by a write with bit 0 set and cleared only by
the ring reset. While LOCK is set, a write to DWELL, SETTLE, THRESHOLD,
HEADER0, HEADER1 or SUBARRAY_MASK leaves the register unchanged and sets
refused in STATUS. CONTROL, BANK_SELECT, every read and the core are
unchanged, and with LOCK clear the block behaves as release 1.1 at every
port in mode ``func``, a read of 0x014 aside. A driver of release 1.1 runs
unchanged as long as it does not write 0x014. After a ring reset, firmware
writes the settings, reads STATUS, and then writes 0x0001 to CONFIG_LOCK;
a core reset keeps the lock.

7.2 How it is built
-------------------

The RTL, model, bench and documents of release 1.3 are patches in
``eco/eco2/`` that make applies after ECO 1's to a copy under
``build/eco2/src``; the patched RTL is synthesized in full as the
equivalence checks' reference. The layout is a stage on release 1.2's
routed database (``flow/eco2.tcl``), which make rebuilds from release 1.0
through ECO 1 and the spare stage. ``make eco2-signoff`` rebuilds them, runs
the stage, and then the sign-off command with
``signoff/razorbill_acq_eco2.toml`` and the own checks. That configuration
includes the block's limits under its own name, freezes the ports, pins,
pin order, outline and base layers of release 1.2 and the layers TopVia1 to
TopMetal2, and allows no cell to be added, removed, moved or resized. The
hand-off views of release 1.3 are written into ``build/flow/eco2/views``,
with the same names and contents as before (section 10.3). The change, its
mapping onto the spare cells and its figures before and after are in run
record R08.

7.3 What changed in the layout
------------------------------

The stage connected 22 spare cells of islands i23, i25 and i28 and routed 57
nets, 22 of them new, on Metal1 to Metal5 and Via1 to Via4. It added,
removed, moved and resized no cell and left the fill, the top metals and the
grid as they were (run ``eco2``). Chain 8 grows from 425 to 426 flip-flops,
with the LOCK flip-flop between ``command_payload[54]`` and
``command_payload[63]``; the other chains are unchanged. The pins, outline
and supply grid are unchanged, so the abstract's pins and the integration
notes' tables still hold. The pool keeps 794 spare cells, and every kind
still reaches every flip-flop within 300 um.

7.4 What was run
----------------

The checks run for release 1.3, and their results, are listed below.

==========================================  ==========================================
Run                                         Result
==========================================  ==========================================
Sign-off of run ``eco2``, ``--record``      SIGNOFF PASS, 30 checks, record written
Own checks on run ``eco2``                  spare check (282.8 of 300 um), skew,
                                            utilization, scan (chain 8 at 426, 95
                                            spares apart) and four-state pass
``make views`` on run ``eco2``              34 of 34 view checks pass
``make eco2-layout-broken``                 the stage's check stops it on node 2
Spare check on a copy with OR2 cells used   fails, 516.2 um against 300 um
``.ci/run``, clean clone of 41b32dd         passed, 257 s on 6 threads
``make eco2-signoff``, clean, 75327ea       SIGNOFF PASS, 31 checks, 14 minutes
Own checks in the same run                  spare check, stage check, skew,
                                            utilization, scan, four-state and 34
                                            view checks pass
CI targets beside that sign-off             pass; both patched copies untouched
``signoff run --release`` on that database  SIGNOFF PASS, 31 checks
``make spares-signoff`` (1.2)               SIGNOFF PASS, 31 checks, own checks and
                                            34 view checks pass, same checkout
``make eco-signoff`` (1.1), same checkout   SIGNOFF PASS, 31 checks, own checks and
                                            34 view checks pass
``make signoff`` (1.0), same checkout       SIGNOFF PASS, 30 checks, own checks and
                                            34 view checks pass
==========================================  ==========================================

Release 1.3 is commit 75327ea, and the commits after it change only the
documents that report these runs. The summary lines of its ``--release``
run are kept in the run records as the sign-off excerpt of release 1.3.

7.5 Sign-off
------------

``make eco2-signoff`` from a clean checkout of 75327ea, with ``build/``
empty and 8 threads, rebuilt releases 1.0 to 1.2, ran the metal-only stage
and signed it off in 14 minutes (852 s). The sign-off ended in SIGNOFF PASS
with 31 checks passed, the record included, with no cell added, removed,
moved or resized and 57 nets routed again. The spare check (22 used cells
apart, every kind within 300 um, the farthest 282.8 um), the stage's check
on a bad input, the clock skew, utilization, scan shift (chain 8 at 426 with
the lock flip-flop, 95 spare flip-flops apart), four-state and 34 view
checks passed. Its routed DEF is byte for byte that of run eco2, and the
routed DEFs of releases 1.0, 1.1 and 1.2 that it rebuilt are byte for byte
those from before the ECO stages shared their make rules, readers and
queries. ``signoff run signoff/razorbill_acq_eco2.toml --release`` on the
same database ended in SIGNOFF PASS with 31 checks passed. In the same
checkout ``make spares-signoff``, ``make eco-signoff`` and ``make signoff``
ended in SIGNOFF PASS with 31, 31 and 30 checks passed and their own and 34
view checks passing.

While the release sign-off ran, ``make eco-ci spares-ci eco2-ci`` in the
same checkout passed and left all 238 files of both patched copies with
their inodes and dates, and a forced remake of both copies found them equal
and left them in place. A first clean run of candidate 79927ab had passed
the same way. Commit 41b32dd then shared the ECO stages' queries and copy
targets, which left every routed DEF and netlist byte for byte as it was.

7.6 What was not run
--------------------

- The bench runs at S = 4 only, and does not test a refused START or bank
  read while LOCK is set, a reset while the CONFIG_LOCK write itself is in
  flight, or a START crossing at a core reset with LOCK set.
- The mutant draw put no mutant into the lock logic; its tests were seen
  to fail on 20 faulty copies of the ring node instead.
- Metal5 and Via4 are not frozen, since the router routes a changed net
  whole and three of the nets that gained a load ran on Metal5.
- The west end's ``clk`` leaf reach stays as in release 1.2 (design review,
  R4-5), since this change took a ``ring_clk`` flip-flop.
- The items of section 8.6 after its first, which this release closes,
  and those of sections 9.6 and 10.6 hold for release 1.3 as well.


8 Release 1.2
=============

8.1 Change
----------

Release 1.2 is release 1.1 with a pool of spare cells in its base layers
(specification, section 10.4), so that a later functional fix can be made
in the metal and via layers alone. The function, RTL, register map, pins,
outline, supply grid, clocks and scan chains are those of release 1.1, and
a driver of release 1.1 runs unchanged.

8.2 How it is built
-------------------

The pool is a stage on release 1.1's routed database
(``flow/spares.tcl``), which make rebuilds from release 1.0 through ECO 1.
``make spares-signoff`` rebuilds release 1.0's layout, applies ECO 1, runs
the spare stage, and then the sign-off command with
``signoff/razorbill_acq_spares.toml`` and the own checks, the spare check
among them. That configuration includes the block's limits under its own
name, freezes the ports, pins, pin order, outline and placement of release
1.1, and bounds the cells that the stage adds, moves and removes. The
hand-off views of release 1.2 are written into
``build/flow/spares/views``, with the same names and contents as before
(section 10.3). How the pool was derived and placed, and its figures before
and after, are in run record R07.

8.3 What changed in the layout
------------------------------

The stage added 48 islands of 17 spare cells and 5 tie cells, 1,056 cells in
all, in free sites. It moved and removed no cell of release 1.1 and routed
no net of release 1.1 again: only the 240 tie nets and the fill are new
(run ``spares``). Utilization rises from 57.9% to 58.6%. The pins, outline,
supply grid and scan chains are unchanged, so the abstract's pins and the
integration notes' tables still hold. The spare flip-flops are held in
reset and are on no chain until an ECO takes them.

The pool serves control and register-map fixes of a few registers, and a
change as wide as ECO 1's gating of 56 metric bits stays an all-layer change
(design review, R4-4). At the west end a spare flip-flop's nearest clock
leaf with room is up to 694 um away, and the ECO that takes it must time
that branch (R4-5).

8.4 What was run
----------------

The checks run for release 1.2, and their results, are listed below.

==========================================  ==========================================
Run                                         Result
==========================================  ==========================================
Sign-off of run ``spares``, ``--record``    SIGNOFF PASS, 30 checks, record written
Own checks on run ``spares``                spare check (261.0 of 300 um), skew,
                                            utilization, scan (96 spares apart) and
                                            four-state pass
``make views`` on run ``spares``            34 of 34 view checks pass
``make spares-check-broken``                its check fails on the bad input
``make scan-spares-broken``                 its check fails on the bad input
``make views-broken``                       both checks fail on the bad inputs
``.ci/run``, clean clone of f52cb85         passed, 7 minutes on 6 threads
``make spares-signoff``, clean, 9cb4259     SIGNOFF PASS, 31 checks, 19 minutes
Own checks in the same run                  spare check, skew, utilization, scan,
                                            four-state and 34 view checks pass
``signoff run --release`` on that database  SIGNOFF PASS, 31 checks
``make eco-signoff`` (1.1), same checkout   SIGNOFF PASS, 31 checks, own checks and
                                            34 view checks pass
``make signoff`` (1.0), same checkout       SIGNOFF PASS, 30 checks, own checks and
                                            34 view checks pass
==========================================  ==========================================

Release 1.2 is commit 9cb4259, and the commits after it change only the
documents that report these runs. The summary lines of its ``--release``
run are kept in the run records as the sign-off excerpt of release 1.2.

8.5 Sign-off
------------

``make spares-signoff`` from a clean checkout of 9cb4259, with ``build/``
empty and 8 threads, rebuilt release 1.0's layout, applied ECO 1, ran the
spare stage and signed it off in 19 minutes (1,168 s). The sign-off ended in
SIGNOFF PASS with 31 checks passed, the record included, with 1,008 cells
added as the sign-off counts them and none moved or removed. The spare check
(the farthest flip-flop is 261.0 um from its nearest spare of some kind,
against 300 um), the clock skew, utilization, scan shift (96 spare
flip-flops apart), four-state and 34 view checks passed. Its routed DEF is
byte for byte that of run ``spares``. ``signoff run
signoff/razorbill_acq_spares.toml --release`` on the same database ended in
SIGNOFF PASS with 31 checks passed. In the same checkout ``make
eco-signoff`` of release 1.1 ended in SIGNOFF PASS with 31 checks passed and
its own and 34 view checks passing, and ``make signoff`` of release 1.0
ended in SIGNOFF PASS with 30 checks passed and its own and 34 view checks
passing.

8.6 What was not run
--------------------

- No ECO has used the pool yet, so no metal-only change has been made or
  signed off on release 1.2 with the base layers kept.
- The spare flip-flops are held in reset with their clocks tied, so scan
  does not test them until an ECO takes them into a chain.
- The clock slew of a long branch to a spare flip-flop at the west end was
  estimated in the review, not measured (design review, R4-5).
- The items of sections 9.6 and 10.6 hold for release 1.2 as well.


9 Release 1.1
=============

9.1 Change
----------

Release 1.1 adds the SUBARRAY_MASK register at address 0x007 (interface,
section 5.4). Bit n set keeps subarray n in the cross-subarray sum, and the
reset value 0xF keeps all four. A START copies the mask with DWELL, SETTLE,
THRESHOLD and HEADER, a START with mask 0 is refused, and in a sweep a
masked subarray's metric enters the sum as 0 while its correlator, metric
bank and capture buffer work as before. At mask 0xF the block behaves as
release 1.0 at every port in mode ``func``, a read of 0x007 aside, and the
beam-command latency stays 21 cycles (24 with late samples).

A driver written for release 1.0 that writes address 0x007 now changes the
mask. THRESHOLD is compared with the masked sum as it stands, so firmware
scales it with the number of subarrays in the mask, and after a ring reset
firmware writes the mask again (interface, section 7.2).

9.2 How it is built
-------------------

The change is ECO 1 on the routed database of release 1.0, whose RTL and
scripts are unchanged. The RTL, model, cases, bench, specification and
interface of release 1.1 are the patches in ``eco/``, which make applies to
a copy of the sources under ``build/eco1/src``. ``make eco-signoff`` rebuilds
release 1.0's layout, applies the patches, synthesizes the patched RTL in
full as the equivalence check's reference, runs the ECO stage
(``flow/eco1.tcl``) on the 1.0 database, and then the sign-off command with
``signoff/razorbill_acq_eco1.toml`` and the own checks. That configuration
includes the block's limits under its own name, freezes the ports, pins, pin
order, outline and placement of release 1.0, and bounds the cells that the
ECO adds, moves and removes. The hand-off views of release 1.1 are written
into ``build/flow/eco1/views``, with the same names and contents as those of
release 1.0 (section 10.3). How the ECO was made, and its figures before and
after, are in run record R06.

9.3 What changed in the layout
------------------------------

The ECO added 138 cells, moved none and removed none, and routed 291 nets
again (run eco1). The new registers are scan flip-flops: chain 8 grows from
417 to 425, chain 4 from 936 to 942 and chain 5 from 937 to 939. The pins,
the outline and the supply grid are unchanged, so the abstract's pins and
the integration notes' pin table still hold. The timing models of release
1.1 agree with the flat netlist as closely as those of release 1.0 (Timing
models and the flat design, release 1.1).

9.4 What was run
----------------

The checks run for release 1.1, and their results, are listed below.

==============================================  ==========================================
Run                                             Result
==============================================  ==========================================
Sign-off of run eco1, ``--record``              SIGNOFF PASS, 30 checks, record renewed
                                                (the ECO's configuration)
Own checks on run eco1                          skew, utilization, scan, four-state pass
``make views`` on run eco1                      34 of 34 view checks pass
``.ci/run`` on a clean clone of 8e72e8a         passed, 7 minutes on 6 threads
``make eco-signoff``, clean checkout, 08f8e75   SIGNOFF PASS, 31 checks, 21 minutes
Own checks in the same run                      skew, utilization, scan, four-state pass
``make views`` in the same run                  34 of 34 view checks pass
``signoff run --release`` on that database      SIGNOFF PASS, 31 checks (the ECO's
                                                configuration)
``make signoff`` (1.0), same checkout           SIGNOFF PASS, 30 checks, own checks and
                                                34 view checks pass
==============================================  ==========================================

Release 1.1 is commit 08f8e75, and the commit after it changes only the
documents that report these runs. Commit 8e72e8a differs from it only in
the list of RTL files of the ECO sign-off's four-state check, which a clean
checkout left empty (the check failed there). The sign-off run's summary
lines are kept in the run records as the sign-off excerpt of release 1.1.

9.5 Sign-off
------------

``make eco-signoff`` from a clean checkout of 08f8e75, with ``build/`` empty
and 8 threads, rebuilt release 1.0's layout, ran the ECO stage and signed it
off in 21 minutes (1,232 s). The sign-off ended in SIGNOFF PASS with 31
checks passed, the record included, with 138 cells added and none moved or
removed, and the own clock skew, utilization, scan shift (chains 4, 5 and 8
at 942, 939 and 425), four-state and 34 view checks passed. Its routed DEF
is byte for byte that of run eco1, and every recorded figure equals eco1's.
``signoff run signoff/razorbill_acq_eco1.toml --release`` on the same
database ended in SIGNOFF PASS with 31 checks passed. ``make signoff`` of
release 1.0 in the same checkout then ended in SIGNOFF PASS with 30 checks
passed, its own checks and 34 view checks passing, so release 1.0 still
rebuilds and signs off as before.

9.6 What was not run
--------------------

- The bench runs at S = 4 only. The model checks the masked sums at S = 2
  and 8.
- No capture patterns were run on the new registers. The scan shift check
  shifts every chain at its new length.
- The items of section 10.6 hold for release 1.1 as well.

10 Release 1.0
==============

10.1 Release
------------

Release 1.0 of ``razorbill_acq`` is commit 29e3be0, whose clean rebuild (run
main) equals the routed block of run be7 in every recorded figure. The
commit after it changes only the documents that report its runs. It holds
the RTL at SEGMENTS = 4 with the partial correlator change that followed the
freeze (specification, section 13), the frozen outline of
3,144.96 x 786.24 um, and the layout flow with its scan, clock, power grid
and repair scripts. In run be7 the four correlators fill the middle band,
and the sum, scheduler and register ring sit at mid-length above the beam
command and status pins. The runs behind each figure are named in section
11.

10.2 Contents
-------------

The release contains the items below. The layout views are not stored in
the repository and are built from it.

===========================  =====================================================
Item                         Where
===========================  =====================================================
RTL, one module a file       ``rtl/``
Reference model and cases    ``model/``, ``tests/cases/``
Self-checking testbench      ``tb/``
Constraints by mode          ``constraints/``
Synthesis and layout flow    ``flow/``, ``tools/``
Sign-off configuration       ``signoff/``
Specification and notes      ``doc/``
Run table and records        ``runs/``
Hand-off views               built by ``make signoff`` or ``make views``
===========================  =====================================================

10.3 Building the views
-----------------------

``make signoff`` rebuilds the block from the RTL to GDS in
``build/flow/main``, runs the sign-off and the project's own checks, and
writes the hand-off views into ``build/flow/main/views``. On a routed run,
``make views FLOW_RUN=NAME`` writes and checks the views alone. The views are
listed below.

=========================================  ==============================================
View                                       Contents
=========================================  ==============================================
``razorbill_acq.gds``                      layout with the SRAMs merged
``razorbill_acq.lef``                      abstract with signal and supply pins
``razorbill_acq.v``                        routed netlist without supply pins
``razorbill_acq_<corner>.lib``             timing model of mode ``func`` at one corner
``razorbill_acq_<corner>.spef``            parasitics at one corner
``razorbill_acq_<mode>_<corner>.sdc``      stand-alone constraints of one mode and corner
=========================================  ==============================================

The tables and the picture of the integration notes are written by
``make integration-tables`` and ``make unit-picture``, the model agreement
by ``make views-agreement`` and the running-best loop excerpt by
``make loop-slack``, each from a finished run.

10.4 What was run
-----------------

The checks that were run for the release, and their results, are listed
below.

==============================================  ==========================================
Run                                             Result
==============================================  ==========================================
``make signoff`` on run be7                     29 checks pass, the record fails (power)
``signoff run --record`` on run be7             SIGNOFF PASS, figures recorded
``.ci/run`` on a clean clone of 62ff84f         passed, 9 minutes on 6 threads
``make signoff``, clean checkout of 62eb1ca     SIGNOFF PASS, 30 checks, 24 minutes
Own checks in the same run                      skew, utilization, scan, four-state pass
``make views`` in the same run                  34 of 34 view checks pass
``signoff run --release`` on that database      SIGNOFF PASS, 30 checks
``make signoff``, clean checkout of a58c953     SIGNOFF PASS, 30 checks, 16 minutes
``signoff run --release`` on that database      SIGNOFF PASS, 30 checks
``make signoff``, clean checkout of 29e3be0     SIGNOFF PASS, 30 checks, 17 minutes
Own checks in the same run                      skew, utilization, scan, four-state pass
``make views`` in the same run                  34 of 34 view checks pass
``signoff run --release`` on that database      SIGNOFF PASS, 30 checks
``.ci/run`` on a clean clone of 29e3be0         passed, 5 minutes on 6 threads
==============================================  ==========================================

10.5 Sign-off
-------------

``make signoff`` from a clean checkout of 29e3be0, with ``build/`` empty and
8 threads, rebuilt the design equal to be7 in every recorded figure in 17
minutes (run main). It ended in SIGNOFF PASS with 30 checks passed, and the
project's own clock skew, utilization, scan shift, four-state and 34 view
checks passed in the same run. ``signoff run --release`` on the same
database ended in SIGNOFF PASS with 30 checks passed, and ``.ci/run`` passed
on a clean clone of the commit. The block is signed off at the targets of
section 11 inside the frozen outline. The RTL is frozen at commit f4c867c,
and its one change since, the partial correlator's register arrays, is
proved equal to it. Its RTL and scripts stay as they are, and
``make signoff`` still rebuilds and signs off its database.

10.6 What was not run
---------------------

- No capture test patterns were generated or simulated. The scan shift
  check covers the chains only.
- The SRAMs have no BIST controller or test port in the block.
- The timing models hold mode ``func`` only. Mode ``shift`` is timed flat.
- The kit's extra DRC rules are left out of the sign-off run, as its
  configuration states.
- The workload power leaves out glitch power, since the activity comes from
  a simulation without cell delays.
- The IR drop was measured with ideal sources at the ends of the TopMetal1
  straps, not with the chip's own grid.

10.7 Known limits
-----------------

The open items stand in the sign-off's pending list with their reasons, and
in the integration notes (section 8). In short:

- The 16-bit saturation of the cross-subarray sum cannot be reached.
- Eight mutants survive the bench. Each is equivalent at the ports, changes
  only a latency that the interface leaves free, or shows only in scan mode.
- The register check rests about 950 of 25,260 compare points (949 in be7,
  951 in the release run), the combiners' metric outputs, on random cycles.
  The equivalence check of the placed netlist proves them.
- The SRAM inputs keep 696 hold buffers, which the macros' hold time needs.

11 Figures of releases 1.0 to 1.3
=================================

The table below compares the specification's targets with the measured
figures of releases 1.0 to 1.3 and names the run behind each. Run be7 is the
routed design built from the RTL and flow files of commit 62ff84f, which
release 1.0 rebuilds from a clean checkout (run main). Run eco1 is release
1.1, the ECO stage on that database (run record R06), run ``spares`` is
release 1.2, the spare stage on eco1's database (run record R07), and run
eco2 is release 1.3, the metal-only stage on that database (run record R08).
Figures come from the sign-off command unless the last column says
otherwise.

============================  ==========================  =========================  =========================  ==========================  ============================  ===============
Target                        Specification               Release 1.0, be7           Release 1.1, eco1          Release 1.2, spares         Release 1.3, eco2             Source
============================  ==========================  =========================  =========================  ==========================  ============================  ===============
Core clock, setup             7.52 ns, slow corner        +1.453 ns slack            +1.429 ns slack            +1.427 ns slack             +1.426 ns slack               sign-off
Hold, fast corner             no violation                +0.080 ns slack            +0.080 ns slack            +0.080 ns slack             +0.081 ns slack               sign-off
Shift mode, setup and hold    25 MHz                      +6.09 ns, +0.080 ns        +6.07 ns, +0.080 ns        +6.07 ns, +0.080 ns         +6.07 ns, +0.081 ns           sign-off
Running-best loop             one cycle                   +1.826 ns setup (slow),    +1.824 ns setup (slow),    +1.825 ns setup (slow),     +1.825 ns setup (slow),       sign-off timing
                                                          +0.259 ns hold (fast)      +0.259 ns hold (fast)      +0.259 ns hold (fast)       +0.259 ns hold (fast)
Clock skew, ``clk``           at most 0.6 ns              0.433 ns (slow)            0.470 ns (slow)            0.470 ns (slow)             0.471 ns (slow)               own script
Beam-command latency          at most 28 cycles           21 (24 with late samples)  21 (24 with late samples)  21 (24 with late samples)   21 (24 with late samples)     bench
Metrics per 8 cycles          at least 32                 32                         32                         32                          32                            bench
Die area, frozen outline      2,472,600 to 2,472,700 um2  2,472,693 um2              2,472,693 um2              2,472,693 um2               2,472,693 um2                 sign-off
Die aspect ratio              3.99 to 4.01                4.00 (3,144.96 x 786.24)   4.00, outline unchanged    4.00, outline unchanged     4.00, outline unchanged       sign-off
Starting utilization          53%                         53.7% at synthesis         unchanged outline          unchanged outline           unchanged outline             R03
Static IR drop                at most 3% per rail         0.13% (1.6 mV)             0.14% (1.6 mV)             0.14% (1.6 mV)              0.14% (1.6 mV)                sign-off
DRC, LVS, antennas            clean                       clean                      clean                      clean                       clean                         sign-off
Coverage, lines and branches  90%                         98.8%, 97.8%               98.8%, 97.8%               98.8%, 97.8%                98.8%, 97.8%                  sign-off
Mutants caught                85% and 70%                 90% and 95%                90% and 95%                90% and 95%                 90% and 95%                   sign-off
Cells (estimate)              about 32,000                35,089 at S = 4            35,165 synthesized         35,165 synthesized, and     35,210 synthesized; 22        sign-off
                                                                                                                816 spares, 240 ties        spares used
Change: cells moved, removed  none                        n/a                        0, 0                       0, 0                        0, 0, none resized            sign-off frozen
Change: cells added           the release's own bound     n/a                        138, at most 184 (R06)     1,008, at most 1,056 (R07)  0, at most 0                  sign-off frozen
Flip-flop to nearest spare    at most 300 um (R07)        n/a                        n/a                        261.0 um                    282.8 um, 794 spares left     own script
Power on the workload         no target                   35.9 mW (typical)          36.0 mW (typical)          36.0 mW (typical)           36.0 mW (typical)             sign-off
Hold buffers                  no target                   819 (1,672 in be5)         819, none added            819, none added             819, none added               own report
============================  ==========================  =========================  =========================  ==========================  ============================  ===============

Items that remained open in releases 1.0 to 1.3 are listed with their
reasons in ``signoff/pending``: the 16-bit saturation of the cross-subarray
sum, which no input can reach since the two-bit product shift, eight mutants
that no port test can kill (four of them drawn again in releases 1.1 and
1.2), the register check's sampled compare points and the IR share at the
grid's sizing current. The register check rests about 950 of 25,260 compare
points (25,308 in releases 1.1 and 1.2, and 948 of 25,311 in release 1.3) on
random cycles, the combiners' metric outputs, which the equivalence check
proves. The integration notes, the sections above and run records R06 to
R08 list what was not run.
