==========================================
R14 Reset boundaries, releases 5.1 and 6.1
==========================================

1 Change
========

Releases 5.1 and 6.1 are releases 5.0 and 6.0 with two faults at the ends
of the resets mended. Both faults are in the RTL of release 1.0 and in
every release up to 6.0. The mends are patches after each release's own
(``eco/v51/rtl.patch``, ``eco/v61/rtl.patch``), the tests that show the
faults are in ``eco/v51/bench.patch`` and ``eco/v61/bench.patch``, and the
interface specification of releases 5.1 and 6.1 states the behaviour at
both boundaries (sections 3.2, 7, 7.1 and 7.2). Each release is laid out
anew in its own strip with its own settings and with clock leaves of at
most seven flip-flops (``flow/config_v5.mk``, which ``flow/config_v6.mk``
includes). The aims were those of releases 5.0 and 6.0: the same limits
and sign-off configurations, the power goal of at most 40.1 mW on the
bench's workload and the goals of 65,536 and 81,920 self-test cycles.

The figures below are those of trials v51b and v61b, which are the layouts
of runs v5 and v5-spares of release 5.1 and of runs v6 and v6-spares of
release 6.1, and of their sign-off runs with ``--record``. The self-test
figures come from the power and drop checks on the bench's self-test run
on the same layouts (runs v5-bist and v6-bist).

2 Faults and mends
==================

The ring node's input valid register took the ring reset from the output
of its two-stage synchronizer. That reset is still asserted at the first
two ``ring_clk`` edges after ``ring_rst_n`` rises, so a word that entered
in the first ring cycle after the rise was cleared at the second edge. Its
header was lost and its data word left the block alone, so a read was never
answered and a write was not made. The interface specification promises
that such a packet is handled normally (section 7.2). The input register
now takes no reset. The decode register behind it keeps the synchronized
reset and drops every word sampled before the second edge, so the word
sampled at that edge is the first one handled. The word that enters in the
ring cycle in which ``ring_rst_n`` rises is dropped, which section 7.2 now
states.

The lane join pairs a transfer once four quiet cycles have passed after a
core reset. It counted from the release of the core's reset synchronizer,
so the two cycles in which every ``tready`` is still low counted as quiet.
With a front end that drops a refused sample, a skewed group cut by the
reset lost its first lanes, and the late lane's sample was paired with the
next instant of the other three. Subarray 1 then stayed one sample late in
every slot until REPLAY or the next core reset, and every dwell of a sweep
started after the reset summed misaligned data. The join now registers the
OR of the four ``tready`` outputs and counts a cycle as quiet only when one
of them was high (interface specification, section 3.2, design review
R2-2). The end of REPLAY was checked for the same cause. Counting there
restarts with the last REPLAY cycle, in which the lanes can transfer, so
nothing was changed.

Two tests were added to the bench of both releases. ``ring_reset_edge``
releases ring resets 1 to 24 ns into a ring cycle (seven points) and
drives a header in the next ring cycle for four packets: a THRESHOLD read,
a THRESHOLD write read back, a packet for node 4, and a read after writes
driven through the reset. ``core_reset_cut`` drives a front end that drops
refused samples, with lanes 0, 2 and 3 at cycle 8n + 4 and lane 1 at
8n + 7, releases core resets at eight offsets against that frame, checks
the slots from the ports, and runs a short sweep after the reset against
the model. On the RTL of releases 5.0 and 6.0 both tests fail, in the
simulator and in Verilator (bench of commit 3da6e3a), with these lines,
shortened:

::

  ring_reset_edge ... cycle u+4 shows valid 0 sop 1 data 3004, expected
  valid 1 sop 1 data 3804
  core_reset_cut: reset released in cycle 98: slot 0 starts in cycle 110
  with instants 13 12 13 13 of lanes 0 to 3 (transfers in 108 103 108 108)

``ring_reset_edge`` failed at all seven release points and for all four
packets. After the cut reset the sweep gave CONFIRM_SUM 5788 against the
model's 5bec and REPLAY_SUM 55f8 against 5909, and 12 entries of metric
bank 1 differed. With the mends both tests pass in both simulators, and the
bench check passes 16 of 16 items (25.6 s of simulation for release 5.1
and 28.1 s for 6.1). The sign-off runs of trial v51b show the timeline of
the cut, for example:

::

  BENCH core_reset_cut: core reset released in cycle 98, tready high from
  101, discarded: lane 1 in 103, first slot instants 13 13 13 13, 4 slots
  BENCH ring_reset_edge: 28 packets in the first ring cycle after a ring
  reset released 1 to 24 ns into a cycle, 0 errors

The bench's ring agent modelled the old two-stage release and took the
first word after a ring reset as dropped. It now takes the word sampled at
an edge when ``ring_rst_n`` was high at the edge before.

3 Runs
======

Each trial ran the patched copy's synthesis, the whole layout flow in its
release's strip, the spare stage and the whole sign-off of
``signoff/razorbill_acq_v5.toml`` or ``signoff/razorbill_acq_v6.toml``.
Trials v51a and v61a ran the mended RTL with the bench of releases 5.0 and
6.0 and clock leaves of eight. Trials v51b and v61b added the bench of
commit 3da6e3a and leaves of at most seven, and ran the sign-off with
``--record``. Slack is in ns from the sign-off, and power is the typical
corner's on the workload.

=====  ===============================  ==============  ========  ========  ========  ==================================================
Trial  Change                           Stage reached   Setup,    Hold,     Power,    Decided
                                                        slow      fast      typical
=====  ===============================  ==============  ========  ========  ========  ==================================================
v51a   release 5.0 with the mends,      GDS, spare      +0.217    +0.088    39.53 mW  SIGNOFF FAIL on the ring agent's model and the
       leaves of eight                  stage,                                        record, island i02 329.9 um from a ``clk`` leaf
                                        sign-off                                      with room
v61a   release 6.0 with the mends,      GDS, spare      +0.240    +0.054    35.24 mW  first run stopped before the clock tree
       leaves of eight                  stage,                                        (FLW-0902), then SIGNOFF FAIL as v51a, and the
                                        sign-off                                      spare check failed at island i34 (305.3 um)
v51b   leaves of at most seven, bench   GDS, spare      +0.139    +0.086    39.98 mW  release layout (runs v5 and v5-spares), SIGNOFF
       of 3da6e3a                       stage,                                        PASS with the record
                                        sign-off
v61b   as v51b                          GDS, spare      +0.241    +0.085    36.36 mW  release layout (runs v6 and v6-spares), SIGNOFF
                                        stage,                                        PASS with the record
                                        sign-off
=====  ===============================  ==============  ========  ========  ========  ==================================================

No trial had a gcell over capacity after global routing, and detailed
routing left no violation. In trial v51b global routing used 21.15% of the
tracks (release 5.0: 20.64%) and 3,270 mm of wire, with its tightest gcell
at (2,376.0, 532.8) to (2,404.8, 561.6) um at 88% of what detailed routing
can fill. In trial v61b it used 22.79% (release 6.0: 22.24%) and 3,086 mm,
with the tightest gcell over the metric memory at (835.2, 144.0) to
(864.0, 172.8) um at 97%, as in release 6.0. The flow's final reports gave
+0.143 and +0.285 ns of setup at the slow corner and +0.051 and +0.089 ns
of hold at the fast corner (trials v51a and v61a: +0.248 and +0.214 ns,
+0.063 and +0.074 ns).

Trials v51b and v61b ended as below.

::

  SIGNOFF PASS razorbill_acq_v5: 31 passed; not applicable: rebuilt,
  levels, record
  SIGNOFF PASS razorbill_acq_v6: 31 passed; not applicable: rebuilt,
  levels, record

The record check is not applicable in a run with ``--record``, which
wrote the 20 figures of each configuration to the sign-off record (commit
0bd5994).

4 What failed
=============

The sign-off of trial v61a ended with these lines, shortened. Trial v51a's
failed the same checks, with the record's power and wire length instead of
its setup slack.

::

  FAIL  bench        15 of 16 items passed, 322 s
        fail run/test=mbist_ring_reset,ring_reset,cases=cases: BENCH FAIL,
        after: BENCH ERROR at 687366000 ns in ring: ring_out_valid high
        with no word entered three cycles before (data 185b)
  ERROR coverage     1 of 2 items passed, 354 s
  ERROR mutants      0 of 1 items passed, 711 s
  FAIL  gatesim      20 of 24 items passed, 946 s
  FAIL  record       21 of 22 items passed, 0 s
        fail setup_slack_ns: 0.2399, recorded as 0.049143 (within 0.111)
  SIGNOFF FAIL razorbill_acq_v6 (not signed off): 27 passed; failed:
  bench, coverage, mutants, gatesim, record; not applicable: rebuilt, levels

Its spare check failed on one island:

::

  i34  2174.09  628.17  17  5  38.4  305.3  994.4  994.4  clk leaf with
       room 305.3 um away
  SPARES FAIL: 48 islands, 1056 cells

What failed or came short, and its fix, is listed below.

======================================  ================  ==============================================  ======================
Failure                                 Seen in           Cause                                           Fix
======================================  ================  ==============================================  ======================
tree stage stopped, FLW-0902            v61a, first run   repair put a buffer on the scan wire from the   the tree script skips
                                                          core reset synchronizer's second stage to the   a repeater whose loads
                                                          next flip-flop of its chain, 36 um away, and    are scan data inputs
                                                          the script took it for a second bypass mux      alone (224daf9)
                                                          ("expected one bypass mux after the second
                                                          stage, found 2")
bench, coverage, mutants and gate       v51a, v61a        the ring agent took the first word after a      the agent's model of
simulation on ``ring_reset``                              ring reset as dropped, so the word that the     the release (3da6e3a)
                                                          mended node passes raised its error
gate simulation of ``mbist_report``     v51a (seed 3,     the same ring agent: the run also holds         the agent's model of
from one start                          routed), v61a     ``mask_ring_reset``, whose random ring          the release (3da6e3a);
                                        (seed 3           traffic met the first cycle after a ring        the run passes from
                                        synthesized,      reset from these starts only (v61a, seed 2:     all four starts on
                                        seed 2 routed)    "in ring: ring_out_valid high with no word      v51b and v61b
                                                          entered three cycles before (data 47e5)");
                                                          the other starts' logs were overwritten
record                                  v51a, v61a        power 39.53 mW against 38.71 mW and wire        the record renewed by
                                                          2,449 mm against 2,392 mm (v51a), setup         trials v51b and v61b
                                                          +0.240 ns against +0.049 ns (v61a)
``clk`` leaf with room 305.3 um (i34),  v61a, v51a        with leaves of eight, the leaves nearest these  leaves of at most
329.9 um (i02)                                            islands had no free place                       seven (5b70308)
======================================  ================  ==============================================  ======================

The spare check of release 5.0 bounds the distance from the flip-flops to
the spare cells and reports the leaf reach without a bound, so v51a's
329.9 um passed it. Design review R4-5 sets the 300 um target, and release
6.0's check enforces it (specification, section 16.11.9). With leaves of at
most seven every flip-flop-only ``clk`` leaf has a free place: trials v51b
and v61b have 1,373 and 1,412 such leaves, none with eight flip-flops.
Release 1.0's routed DEF is byte for byte as released with the reset tree
fix (SHA-256 67bba959).

5 Figures before and after
==========================

The sign-off and own figures of the trials are listed below beside those of
releases 5.0 and 6.0 (runs v5-spares and v6-spares of those releases).
Slack is in ns, and power in mW at the typical corner on the workload.

========================  ============  ============  ============  ============  ============  ============
Figure                    Release 5.0   v51a          v51b          Release 6.0   v61a          v61b
========================  ============  ============  ============  ============  ============  ============
setup, slow               +0.114        +0.217        +0.139        +0.049        +0.240        +0.241
setup, typical            +0.648        +0.708        +0.665        +0.638        +0.730        +0.743
setup, fast               +0.954        +0.991        +0.963        +0.952        +1.001        +1.023
hold, slow                +0.287        +0.306        +0.300        +0.275        +0.262        +0.292
hold, fast                +0.088        +0.088        +0.086        +0.075        +0.054        +0.085
shift setup, slow         +4.312        +4.236        +4.104        +4.026        +3.644        +3.806
power                     38.71         39.53         39.98         35.09         35.24         36.36
clock tree power          11.01         11.63         12.10         9.65          9.83          10.88
routed wire (mm)          2,392         2,449         2,451         2,278         2,308         2,329
IR drop, workload         0.152%        0.227%        0.216%        0.197%        0.175%        0.177%
cells at synthesis        37,241        37,229        37,229        35,037        35,039        35,039
placed cells              46,426        47,065        46,815        42,658        42,658        42,976
utilization               60.0%         60.3%         60.4%         62.2%         62.2%         62.5%
``clk`` skew, slow        0.453         0.438         0.403         0.338         0.372         0.436
``clk`` leaf with room,   297.3 um      329.9 um      287.9 um      227.8 um      305.3 um      284.8 um
farthest                  (i45)         (i02)         (i02)         (i03)         (i34)         (i34)
sign-off                  PASS          FAIL          PASS          PASS          FAIL          PASS
========================  ============  ============  ============  ============  ============  ============

The mends add one register to each release (8,348 and 8,073 registers).
The worst setup path of release 5.1 is still ``beam_cmd_ready`` into the
scheduler (to ``u_sched.dwell_armed``). In release 6.1 it runs inside the
metric memory unit, from ``select_index[4]`` to ``memory_entry[9]``, and
the self-test's path from the capture memory's port unit to the macro,
release 6.0's worst, keeps +0.805 ns (``make v6-bist-paths`` on trial
v61b). Hold is worst on ``lane3_tdata[1]`` in release 5.1 and on
``ring_in_data[2]`` in release 6.1. The running-best loop keeps +0.932 ns
of setup at the slow corner and +0.309 ns of hold at the fast corner in
release 5.1 (release 5.0: +1.060 and +0.245 ns), and +0.877 and +0.301 ns
in release 6.1 (+0.795 and +0.488 ns), from ``make v5-loop-slack`` and
``make v6-loop-slack`` on the trials.

Workload power rose by 1.27 mW in both releases, 1.09 mW of it in the clock
tree in release 5.1 and 1.23 mW in release 6.1. The power analysis counts
2,193 clock tree cells against 2,038 in release 5.0, and 2,224 against
2,018 in release 6.0. Part of the rise came with the new layouts alone,
because trials v51a and v61a, with leaves of eight, drew 0.62 and 0.18 mW
more in the clock tree than the releases. The leaves of seven added 0.47
and 1.05 mW. Release 5.1 draws 39.98 mW against the goal of 40.1 mW. At
the slow and fast corners the trials draw 32.71 and 48.84 mW (release 5.1)
and 29.83 and 44.46 mW (release 6.1), from ``make v5-corner-power`` and
``make v6-corner-power``.

6 Layout and own checks
=======================

From the sign-off and the own checks of trials v51b and v61b:

- DRC clean (the kit's rules, the extra rules and density not run, as for
  every release over 10,000 cells), 0 violations in the sign-off's router
  rules, LVS clean with the SRAMs as black boxes, antennas clean.
- The frozen check found no change of the ports, pins, pin order and
  outline of release 5.1, and of the ports and pin order of release 6.1,
  against release 1.0's routed DEF. The 140 signal pins of release 6.1's
  routed DEF stand where the pin table of release 6.0 places them
  (integration notes, section 16), and its two macros stand at 820.80 um
  and 1,342.56 um as in release 6.0.
- Equivalence of the routed netlist to the synthesized one passed. The
  register check proves 7,403 of 8,348 registers' next states in release
  5.1 and 7,127 of 8,073 in release 6.1, and samples the other 945 and 946
  on random cycles.
- Coverage is 98.85% of lines and 98.23% of branches (release 5.1) and
  99.07% and 98.52% (release 6.1). Mutants: 27 of 30 and 19 of 20 caught
  in release 5.1, the survivors those of release 5.0, and 29 of 30 and 20
  of 20 in release 6.1, the survivor the scan-out tail.
- The faults check caught 17 of 17 and 19 of 19 faults, and the goals
  check passed 8 of 8 in each release: 19,802 and 78,941 self-test cycles,
  a beam-command latency of 21 to 24 cycles and 32 metrics every 8 cycles.
- Static IR drop on the workload is 2.59 mV on VSS (0.216%) in release 5.1
  and 2.12 mV on VSS (0.177%) in release 6.1. During a self-test it is 2.60
  mV (0.217%) and 3.47 mV (0.289%) on VSS at the typical corner, and at
  most 3.72 mV (0.282%) and 4.62 mV (0.350%) scaled to the fast corner's
  bound. The self-test draws 57.99, 71.25 and 91.70 mW (release 5.1) and
  36.38, 46.22 and 58.78 mW (release 6.1) at the slow, typical and fast
  corners with the Liberty's access energies.
- ``clk`` skew is 0.403, 0.250 and 0.174 ns (release 5.1) and 0.436, 0.272
  and 0.178 ns (release 6.1) at the slow, typical and fast corners, against
  0.6 ns. Utilization is 60.4% and 62.5%.
- Scan chains on ``clk`` hold 876, 877, 1,090, 1,091, 1,121, 1,121, 842 and
  843 flip-flops in release 5.1 and 1,123, 1,124, 712, 713, 518, 518, 1,445
  and 1,445 in release 6.1, with 487 and 475 on ``ring_clk``. All 9 chains
  of each release shift their pattern.
- The four-state check passed on both releases, with the ring node's input
  register now without a reset. The 34 view checks passed on each.
- Spare pool: 48 islands of 17 cells. Every flip-flop has a spare of each
  kind within 264.0 um (release 5.1) and 221.8 um (release 6.1), the delay
  cell the farthest. The farthest island lies 287.9 um (i02) and 284.8 um
  (i34) from a ``clk`` leaf with room.
- Reach of a ring-domain change (specification, section 16.11.9): in
  release 6.1, 23 islands lie within 300 um of a ``ring_clk`` flip-flop,
  and each has a ``ring_clk`` leaf with room within 290.0 um (i02). The
  other islands lie up to 1,642.0 um (i47) from one. Release 5.1, like
  release 5.0, has no such bound, and its islands lie up to 1,438.7 um
  (i47) from a ``ring_clk`` leaf with room, 31 of them over 300 um.

7 Picture
=========

.. image:: r14_layout_v6.png
   :alt: Routed layout of release 6.1 (trial v61b, run v6-spares), standard cells coloured by unit

.. image:: r14_layout_v5.png
   :alt: Routed layout of release 5.1 (trial v51b, run v5-spares), standard cells coloured by unit

Standard cells of trials v61b and v51b coloured by unit (``make
unit-picture`` on runs v6-spares and v5-spares). The macros and pins stand
as in releases 6.0 and 5.0, and each unit lies in the same part of the
strip as in the pictures of run records R13 and R12.

8 What was not run
==================

- Three cases were not tested: the alignment after REPLAY with a front end
  that drops refused samples, all four lanes refused together, and a ring
  reset during a running sweep with the new tests.
- The logs of the failing ``mbist_report`` starts of trials v51a and v61a
  were overwritten, except v61a's routed seed 2, so the ring agent's model
  is shown as their cause on that start alone.
- The own checks of trials v51a and v61a stopped during the self-test's
  power run, so no self-test power exists for them.
- The spare stage's last router check reported 355,923 (release 5.1) and
  328,880 (release 6.1) violations, all of them cut violations on Via1 to
  Via4, taken while the routed nets were held as special wiring for the
  tie routing. Releases 5.0 and 6.0 reported 352,133 and 326,986.
  The sign-off's router rules, DRC and LVS found none on the same DEFs.
- No capture patterns were made, and the items of the sign-off's pending
  list stay open.

9 Clean runs
============

Releases 5.1 and 6.1 are commit 0bd5994, which holds the record of trials
v51b and v61b. ``make v5-signoff THREADS=7`` and ``make v6-signoff
THREADS=7`` ran side by side, each from a clean checkout of 0bd5994 with
``build/`` and ``HOME`` empty and the lock beside the checkout. Both exited
0, and their routed DEFs equal those of the trials byte for byte.

==============================  ====================  ====================
Clean run                       Release 5.1           Release 6.1
==============================  ====================  ====================
Time                            2,505 s               3,285 s  
Sign-off                        SIGNOFF PASS, 32      SIGNOFF PASS, 32
                                checks                checks
Faults caught                   17 of 17              19 of 19
Record                          22 of 22 figures      22 of 22 figures
Routed DEF, spare stage         4868b7e3              d6038ed3
Routed DEF, layout              0193ff8e              5274d645
Release 1.0's DEF (frozen)      67bba959              67bba959
Own checks                      all pass              all pass
==============================  ====================  ====================

``signoff run`` with ``--release`` on each clean database then gave
SIGNOFF PASS with 32 checks (``runs/signoff_excerpt_v51.txt`` and
``runs/signoff_excerpt_v61.txt``).

The own checks are the spare check, clock skew, utilization, scan shift
through 9 of 9 chains, the four-state check, the views with their
agreement table and the self-test run's power and drop. The DEFs are given
by the first eight digits of their SHA-256.

