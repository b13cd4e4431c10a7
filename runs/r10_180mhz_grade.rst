=========================================================
R10 The 180 MHz grade, release 3.0
=========================================================

1 Change
========

Release 3.0 is release 1.3's function with the core clock ``clk`` at 5.55
ns (180 MHz) at the slow corner, in the floorplan, pins, pin order and
outline of the earlier releases, laid out with release 2.0's settings. Its
RTL is release 1.3's with the patch ``eco/v3/rtl.patch`` applied after
ECO 1's and ECO 2's (the patched copy under ``build/v3/src``): two-cycle
SRAM reads with gated read registers, and a core reset stretch of 10
cycles. Every bench run takes the 5.55 ns period from the copy's design
description. The plan is the specification's section 12.5. The aims were
the specification's limits at 5.55 ns (``signoff/razorbill_acq_v3.limits.toml``)
and a workload power of at most 40.1 mW at the typical corner, release
2.0's energy per cycle (29.63 mW times 7.52 / 5.55).

2 Analysis of release 2.0 at 5.55 ns
====================================

Release 2.0's routed layout (run ``v2-spares``) was timed with its
sign-off's parasitics, one corner a session, at 7.52 ns and at 5.55 ns
(``make v3-period-analysis``, ``scripts/period_analysis.tcl``; the session
at 7.52 ns gives the sign-off's own +1.419 ns at the slow corner, and the
fast corner's hold, +0.079 ns, is the sign-off's too, which shows that the
set-up is the sign-off's). At 5.55 ns setup at the slow corner
fails on 421 endpoints:

==========================================  =========  ==========  ========
Class                                       Endpoints  Worst (ns)  TNS (ns)
==========================================  =========  ==========  ========
capture buffers' ``read_word`` (SRAM read)  192        -0.482      -80.4
metric banks' ``read_data`` (SRAM read)     128        -0.490      -36.9
combiners: metric, products, rotated sums   74         -0.551      -10.0
scheduler, from ``beam_cmd_ready``          20         -0.355      -4.3
pair sums                                   3          -0.155      -0.4
gate enables, ``lane_tready`` registers     4          -0.023      -0.1
total                                       421        -0.551      -132.1
==========================================  =========  ==========  ========

Hold at the fast corner is met at 5.55 ns (+0.079 ns), as at 7.52 ns, since
no hold check moves with the period. Setup at the typical and fast corners
is met (+0.359 and +0.775 ns).

- SRAM reads. The kit's Liberty (``make sram-timing``,
  ``runs/sram_timing.rst``) gives the 256 x 32 macro's clock-to-output time
  as 5.13 to 5.19 ns at the slow corner, 3.05 to 3.09 ns at the typical
  corner and 1.88 to 1.90 ns at the fast corner (256 x 48: 5.26 to 5.33,
  3.12 to 3.16 and 1.92 to 1.95 ns), the setup of ``A_ADDR`` and ``A_MEN``
  as at most 0.32 ns and their hold as at most 0.85 ns at the slow corner,
  a minimum clock pulse of 0.40 ns and no minimum period. In the layout the
  SRAM's ``A_CLK`` to ``A_DOUT`` took 5.45 ns at the slow corner
  (``u_metric3``), followed by the read register's setup of 0.32 ns and the
  0.23 ns of uncertainty. The SRAM clock pins are already the earliest
  ``clk`` sinks (1.278 ns early to 1.568 ns late, against 1.431 to 1.841 ns
  for the flip-flops), and the skew check counts them, so no skew
  within 0.6 ns closes a one-cycle read.
- Combiners. The worst path (``rotated_u`` to ``metric``) is 5.4 ns of
  logic, most of it one ripple carry chain of ``a21o`` and ``o21ai`` cells
  that synthesis built for 7.52 ns.
- Running-best loop. Its worst path, a ripple compare of ``a221oi`` cells
  to the enable of the loop's gate, keeps +0.712 ns at 5.55 ns.
- Ports against the mean clock. The port delays count from the register
  whose ``clk`` arrival is nearest the mean (``u_metric2.read_data[21]``,
  1.537 ns early and 1.698 ns late at the slow corner). At 5.55 ns the
  input ``beam_cmd_ready`` misses by 0.355 ns into the scheduler's
  ``settle_left`` and ``lane1_tvalid`` by 0.023 ns into a gate's enable
  (+1.615 and +1.947 ns at 7.52 ns); the outputs keep +0.364 ns
  (``lane_tready``), +0.473 ns (beam command) and +0.580 ns (status). Hold
  at the fast corner is met on every port, lane inputs +0.079 ns, scan
  inputs +0.081 ns and ring inputs +0.128 ns. The ring ports, on
  ``ring_clk``, keep +12.720 ns (inputs) and +12.479 ns (outputs).
- Crossings. Their bound follows the core period: at 5.55 ns the paths
  from ``clk`` to ``ring_clk`` keep +3.830 ns and those back +4.686 ns, and
  the reset ports +2.663 ns (+5.800, +6.656 and +4.633 ns at 7.52 ns).
- Gating checks. The gates' enables miss by 0.023 ns at the slow corner
  (from ``lane1_tvalid``) and keep +0.166 ns of hold at the fast corner.
  The timer infers no clock-gating check besides the gate cells' own
  (``report_check_types`` finds no path at either corner).
- Power. Release 2.0's netlist draws 37.15 mW at the typical corner on the
  bench's workload run at 5.55 ns (38,020 nJ), against 29.63 mW at 7.52 ns
  (34,455 nJ over 1,162,652 ns): the workload takes 12% less time at the
  faster clock, since the bench's ring and port timing stays in ns.

3 Plan and review
=================

The plan is the specification's section 12.5. The SRAM reads take two
cycles: the macro's output is taken at the second edge after the read
edge, when the read's flag has passed ``read_settle`` and ``read_capture``,
and ``read_word`` and ``read_data`` load only then, each behind a gate of
the RTL's gate cell. In each capture buffer the first replay sample goes
from the macro through the word and sample selects to the replay register
in the same two cycles, so the replay keeps its timing; in each metric bank
``read_done`` comes one core cycle later, inside the ring's bank handshake,
and no port latency changes. An assertion in each unit (``read_spacing``)
fails a read in the cycle after a read, and the grade's constraints declare
the SRAM read paths as two-cycle setup paths with hold at the read edge.
No datapath change is planned: the combiners, pair sums and scheduler
paths close once synthesis reads the 5.55 ns period. Layout takes release
2.0's settings, and the power aim leaves room for the faster clock's repair
and sizing.

One fresh review (design review, section 8) worked the issue's cases on
trial v3a before the later trials: the SRAM read at the slow corner
(+4.073 ns or more) and the read registers' hold at the fast corner
(+1.631 ns or more), reads back to back and a core or ring reset in
mid-read (with a testbench of one metric bank and the bench's reset runs),
the running-best loop (+0.853 ns), the port paths against the mean clock,
the crossings at 5.55 ns, scan shift from the sign-off only, the latency
(21 cycles, 24 at most over the bench's runs) and power. Four faults became
rows R7-1 to R7-4, all minor: a wrong section in the read exception's
reason, the replay register's selects against the specification's rule of
no logic after the macro, the core's reset stretch of 38.85 ns against the
two ring periods (50 ns) that the interface specification states, and the
SRAM power that the plan rested on. Each has its fix and covering check in
that section.

4 Runs
======

Each trial was signed off in full with ``signoff/razorbill_acq_v3.toml``
on its routed layout after the spare stage.

=====  =====================================================  =========  =========  ========  ===========================================
Trial  Change                                                 Setup,     Hold,      Power     Decided
                                                              slow (ns)  fast (ns)  (mW)
=====  =====================================================  =========  =========  ========  ===========================================
v3a    two-cycle SRAM reads, read registers loaded under an   +0.089     +0.081     38.83     every class closes once synthesis reads
       enable; synthesis at 5.55 ns                                                           5.55 ns; SIGNOFF FAIL on the record alone
v3b    ``read_word`` and ``read_data`` behind gates of their  +0.184     +0.085     35.82     the gates save 3.0 mW: synthesis had merged
       own                                                                                    ``read_word``'s enable into the replay
                                                                                              select and kept the metric banks'
                                                                                              multiplexers under the read exception
v3c    core reset stretch of 10 cycles (R7-3); faults for     +0.024     +0.079     36.65     release 3.0; SIGNOFF PASS, 31 checks
       the assertion
=====  =====================================================  =========  =========  ========  ===========================================

In v3a synthesis inferred 152 gates on 687 bits but gave ``read_word`` no
enable of its own: its load multiplexer was the same select that feeds the
first replay sample, and synthesis shared it. A synthesis of the same RTL
without the read exception gated the metric banks' ``read_data`` (192 gates
on 871 bits) but still not ``read_word``, so v3b instantiates the RTL's gate
cell on both. v3c differs from v3b in the ring core's stretch counter
alone, and its layout moved by that much: setup at the slow corner fell
from +0.184 to +0.024 ns on the same port path and power rose by 0.8 mW,
within the layout-to-layout variation of run record R09.

The first release candidate, commit d06180d, was then built and signed off from a clean
checkout (``build/`` empty, ``HOME`` an empty folder, 8 threads): ``make
v3-signoff`` exited 0 after 2,036 s with SIGNOFF PASS, 32 checks, and
every own check passing (spare check, clock skew, utilization, scan shift
through 9 of 9 chains, the four-state check and 34 view checks with the
agreement table). Its routed DEFs are byte for byte those of trial v3c
(SHA-256 87e8fe0f for run v3, 1c97eabd for run v3-spares), so the figures
of this record are those of the clean run. ``signoff run
signoff/razorbill_acq_v3.toml --release`` on the same build ended in
SIGNOFF PASS, 32 checks, after 1,390 s. In a second clean checkout of d06180d the
sign-offs of releases 1.0 to 2.0 (``make signoff``, ``eco-signoff``,
``spares-signoff``, ``eco2-signoff`` and ``v2-signoff``) and then ``make
v3-signoff`` again (897 s) ended in SIGNOFF PASS, with every routed DEF byte
for byte as released and as in trial v3c; in that build ``make
v3-period-analysis``, with the script that also reports the replay
register's SRAM path, gave the figures of sections 2, 5 and 6.

The capture buffer's comment on the two-cycle read still said that the
first replay sample goes straight from the macro to the replay register.
Commit 117af50 corrects it in the RTL patch (comment only, same lines) and
is release 3.0: ``make v3-signoff`` from a clean checkout of it ended in
SIGNOFF PASS, 32 checks, with every own check passing, in 1,000 s, with the
routed DEFs of trial v3c; ``--release`` ended in SIGNOFF PASS, 32 checks
(907 s), the sign-offs of releases 1.0 to 2.0 passed in a second clean
checkout of it with their routed DEFs byte for byte, and ``.ci/run`` passed
(511 s). ``runs/signoff_excerpt_v3.txt`` holds an excerpt of the report of
its ``--release`` run.

5 Failing classes and their fixes
=================================

====================================  ================  ============================================  ==================================
Class                                 Release 2.0 at    Fix                                           Release 3.0
                                      5.55 ns (worst)                                                 (worst, ns)
====================================  ================  ============================================  ==================================
SRAM reads, capture buffers           -0.482            two-cycle read, first sample through the      +4.904 (``read_word``), +4.099
                                                        selects, ``read_word`` gated                  (replay register), over two cycles
SRAM reads, metric banks              -0.490            two-cycle read, ``read_data`` gated,          +5.030, over two cycles
                                                        ``read_done`` one cycle later
combiners                             -0.551            synthesis for 5.55 ns                         +0.171
scheduler, from ``beam_cmd_ready``    -0.355            synthesis for 5.55 ns and repair              +0.024
pair sums                             -0.155            synthesis for 5.55 ns                         +0.570
gate enables, ``lane_tready``         -0.023            synthesis for 5.55 ns and repair              +0.767 and +0.623
====================================  ================  ============================================  ==================================

The design's worst setup path in release 3.0 is the port path from
``beam_cmd_ready`` to ``u_sched.settle_left[3]`` (+0.024 ns at the slow
corner): the port's 3.8 ns of input delay count from the mean clock
arrival, and the register is reached earlier than that, so the path has
about 1.2 ns inside the block. The beam-command latency is 21 cycles and
the running-best update one cycle, as in release 2.0.

6 Timing
========

Worst slack in ns from the sign-off of each run (release 2.0 at 7.52 ns,
run ``v2-spares``; release 3.0, run ``v3-spares``) and from
``make v3-period-analysis`` for release 2.0 at 5.55 ns, whose sessions
give both checks at each corner.

==========  ===============  ==============  ==============  ==============
Mode        Check, corner    Release 2.0,    Release 2.0,    Release 3.0,
                             7.52 ns         5.55 ns         5.55 ns
==========  ===============  ==============  ==============  ==============
func        setup, slow      +1.419          -0.551          +0.024
func        setup, typical   +2.329          +0.359          +0.583
func        setup, fast      +2.745          +0.775          +0.904
func        hold, slow       +0.289          +0.289          +0.286
func        hold, typical    +0.163          +0.163          +0.155
func        hold, fast       +0.079          +0.079          +0.079
shift       setup, slow      +5.800          +3.830          +4.466
shift       setup, typical   +6.522          +4.552          +4.892
shift       setup, fast      +6.910          +4.940          +5.124
shift       hold, slow       +0.289          +0.289          +0.286
shift       hold, typical    +0.163          +0.163          +0.155
shift       hold, fast       +0.079          +0.079          +0.079
==========  ===============  ==============  ==============  ==============

Shift mode's setup is the bound of the crossings, which now follows the
core period. The paths from the SRAM clock pins in release 3.0 are listed
below (``make v3-period-analysis``, sessions of run v3-spares in mode func).
Setup is checked at the second edge after the read edge and hold at the
read edge, as the grade's read exception places them. The classes' worst
endpoints in the table of section 5 are the read registers' SRAM paths;
their scan data pins have +4.167 ns (``read_word``) and +2.775 ns
(``read_data``) at the slow corner.

===================================================  ===========  ==========
Path                                                 Setup, slow  Hold, fast
===================================================  ===========  ==========
SRAM to ``read_word``                                +4.904       +1.705
SRAM to the replay register, through the selects     +4.099       +1.828
SRAM to ``read_data``                                +5.030       +1.642
===================================================  ===========  ==========

The replay register's path is the longest of the three by the selects'
0.8 ns, as the specification's section 12.5 states (design review, R7-2).
Release 2.0 at 5.55 ns missed the same reads in one cycle by up to 0.490
ns.

The running-best loop (``make v3-loop-slack``, ``runs/loop_slack_v3.txt``)
keeps +1.097 ns of setup slack at the slow corner, from ``best_sum[1]``
through a ripple compare of 12 ``a221oi`` cells to the enable
of an inferred gate in front of the loop's registers, and +0.255 ns of
hold slack at the fast corner. Release 2.0 had +2.682 and +0.320 ns at
7.52 ns and +0.712 ns of setup at 5.55 ns; synthesis for 5.55 ns gained
0.385 ns on the loop, and the update stays one cycle.

The ``clk`` skew over the 7,513 flip-flops and 8 SRAM clock pins is
0.471, 0.298 and 0.203 ns at the slow, typical and fast corners (``make
clock-skew`` in the clean run of ``make v3-signoff``), against 0.433,
0.272 and 0.178 ns in release 2.0 and the bound of 0.6 ns. The SRAM clock
pins are the earliest sinks at every corner (1.253 to 1.577 ns at the slow
corner against 1.473 to 1.868 ns for the flip-flops), which the two-cycle
reads no longer need. The crossings keep +4.466 ns (``clk`` to
``ring_clk``) and +4.513 ns (back) against the 5.55 ns bound, and the reset
ports +3.025 ns.

7 Power
=======

Workload power of run v3-spares from ``make corner-power`` (the typical
figure is the sign-off's own), each release on the bench's workload at its
own clock:

===============  ======================  ======================  ======================
Corner           Release 2.0, v2-spares  Release 2.0 netlist,    Release 3.0, v3-spares
                 (7.52 ns)               5.55 ns                 (5.55 ns)
===============  ======================  ======================  ======================
slow_1p08V_125C  24.36 mW                not run                 30.01 mW
typ_1p20V_25C    29.63 mW                37.15 mW                36.65 mW
fast_1p32V_m40C  36.18 mW                not run                 44.79 mW
===============  ======================  ======================  ======================

The goal of at most 40.1 mW at the typical corner is met with 3.45 mW to
spare, which covers the datasheet's estimate for the SRAMs (about 1.24 mW
at most, design review R7-4). The workload takes 1,022,937 ns and 37,486
nJ, against 1,162,652 ns and 34,455 nJ for release 2.0 at 7.52 ns and
38,020 nJ for release 2.0's netlist at 5.55 ns.

By group (``make power-analysis``, full tables in ``runs/power_v3.rst``):

==================  ======================  ======================
Group               Release 2.0, v2-spares  Release 3.0, v3-spares
==================  ======================  ======================
registers           15.99 mW                19.38 mW
clock tree          7.75 mW                 10.64 mW
SRAM macros         0.034 mW                0.038 mW
logic and the rest  5.85 mW                 6.58 mW
total               29.63 mW                36.65 mW
==================  ======================  ======================

The ``clk`` tree has 1,695 buffers and 194 gates on 12 levels with 174.9
mm of wire and draws 10.30 mW (release 2.0: 1,640 buffers, 226 gates, 11
levels, 175.7 mm, 7.39 mW); the ``ring_clk`` tree has 82 cells, 10.27 mm
and 0.34 mW. Synthesis for 5.55 ns inferred 124 gates on 559 bits, against
164 on 743 bits in release 2.0. The gated read registers, 192 ``read_word``
and 128 ``read_data`` bits, draw 0.008 mW together; release 2.0's ungated
ones drew 1.65 mW at 7.52 ns (run record R09). The combiners' 1,176
flip-flops on the free clock draw 10.19 mW, the largest group, as in
release 2.0.

8 Layout checks
===============

From the sign-off of run v3-spares and the own checks of the clean run
of ``make v3-signoff``:

- DRC: clean (the sign-off's DRC with the kit's rules, the kit's extra
  rules and density not run, as for every release over 10,000 cells), 0
  router violations. LVS: clean, the SRAMs as black boxes. Antennas:
  clean.
- Static IR drop 0.153% (1.83 mV) on VDD and 0.144% (1.72 mV) on VSS.
- 34,525 cells synthesized, 43,251 placed with the spare pool, 57.6%
  utilization, 2,143.8 mm of wire.
- Scan: chains 0 to 7 on ``clk`` hold 859, 859, 1,063, 1,063, 1,071, 1,072,
  763 and 763 flip-flops, chain 8 on ``ring_clk`` 426; 7,939 of 8,035 scan
  flip-flops are on chains, the 96 spares apart. The scan shift check
  passed on all 9 chains, and the four-state check passed.
- Spare pool: 48 islands, 1,056 cells. Every flip-flop has a spare of each
  kind within 269.7 um (the delay cell the farthest) and a spare flip-flop
  within 247.0 um. The nearest ``clk`` leaf with room is within 300 um of
  every island but one: island i02 at the north-west corner is 351.6 um
  from one (R4-5 was closed in release 2.0 at 294.8 um). The nearest
  ``ring_clk`` leaf with room is up to 1,452.2 um away (i47), and 22
  islands are over 300 um, against 1,475.9 um and 33 islands in release
  2.0 (R6-6).
- The 34 view checks passed, and the views' agreement table is
  ``doc/views_agreement_v3.rst``.

9 Picture
=========

.. image:: r10_layout_v3.png
   :alt: Routed layout of release 3.0 (run v3-spares), standard cells coloured by unit

Standard cells of run v3-spares coloured by unit (``make unit-picture
FLOW_RUN=v3-spares``). The floorplan is release 2.0's: the capture buffers
along the north edge, the metric banks along the south edge, each
correlator in its lane's column between them, and the sum, scheduler and
register ring at mid-length, above the beam command and status pins. The
register ring at mid-length is why the ``ring_clk`` leaves are far from the
islands at both ends.

10 Not run, and weak points
===========================

- No capture patterns were made, so capture through the inferred gates and
  the read registers' gates is not tested (design review, R6-4). With
  ``scan_mode`` high every gate is open.
- The bench runs at S = 4 only, and the beam-command latency (21 cycles,
  24 at most) is a bench figure.
- The setup slack at the slow corner, +0.024 ns, is on the port path from
  ``beam_cmd_ready``: a chip that meets the port's 3.8 ns budget meets it,
  but the block leaves no more than that. Trial v3b had +0.184 ns on the
  same path; the layouts vary by that much.
- Island i02 is 351.6 um from a ``clk`` leaf with room, and the
  ``ring_clk`` leaf with room is up to 1,452.2 um from an island (22
  islands over 300 um). A metal-only fix that takes a spare flip-flop there
  must time that branch.
- The SRAM power is the sign-off's 0.04 mW for eight macros; the kit's
  datasheet suggests up to about 1.24 mW for the capture buffers' writes,
  which the margin to 40.1 mW covers but no run measures.
- Layout-to-layout variation of the workload power is about 0.8 mW
  (trials v3b and v3c, which differ only in the core's stretch counter),
  so the margin to the goal is larger than that.
- Release 2.0's netlist at 5.55 ns was timed at each corner, but its power
  only at the typical corner.
- The items of the sign-off's pending list stay open, with release 3.0's
  line numbers and 948 of 25,350 sampled compare points.
