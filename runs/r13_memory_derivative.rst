==================================
R13 Memory derivative, release 6.0
==================================

1 Change
========

Release 6.0 is release 5.0's function, the 180 MHz grade with the memory
self-test, on two of the kit's 1024-word SRAMs in the second SoC's strip of
2,948.16 x 737.10 um. One ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` holds the
four capture buffers and one ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` the four
metric banks. The RTL, bench and interface changes are patches on release
5.0's copy (``eco/v6/rtl.patch``, ``eco/v6/bench.patch``,
``eco/v6/design.patch``, ``eco/v6/doc.patch``), and the layout has its own
settings (``flow/config_v6.mk``) and make include (``flow/v6.mk``). The
plan is the specification's section 16. The aims were the specification's
limits of release 6.0 (``signoff/razorbill_acq_v6.limits.toml``, release
5.0's with the new outline), the power goal of at most 40.1 mW on the
bench's workload with the self-test idle, and the goal
``bench_mbist_cycles`` of at most 81,920.

The figures below are those of trial v6a, the layout of runs v6 and
v6-spares, and of its sign-off. The self-test run's figures come from run
v6-bist, the power and drop checks on the bench's self-test run on the same
layout.

2 Plan and review
=================

The two macros stand side by side as one wall centred on the strip, the
metric memory at the south edge with its pins facing north and the capture
memory at the north edge with its pins facing south, with a 35 um routing
channel between the halos. Each macro's ``A_DOUT`` drives only a read
register beside it, which keeps release 3.0's two-cycle read. The capture
memory writes the four subarrays' words in four consecutive cycles and
reads them for REPLAY two cycles apart. The metric memory writes a dwell's
32 entries in one burst. A fresh review worked the plan's cases through
before the RTL and found three serious and one minor fault (design review,
section 11). Each was fixed in the plan, as listed below.

=====  ========  =============================================  ================================================
Case   Severity  Failing case                                   Fix
=====  ========  =============================================  ================================================
R10-1  serious   the first replay slot came 16 cycles after     word 0 is read from cycle r, three cycles before
                 REPLAY was entered, 8 in release 5.0           REPLAY, so REPLAY keeps release 5.0's timing
R10-2  serious   a bank read in the burst's first cycle         the port is held from L to L + 33, so the read
                 returned the previous sweep's entry            returns the new entry (wait up to 34 cycles)
R10-3  serious   the rows west of a centred capture memory      the two-macro wall is centred, and the floorplan
                 filled to at least 64.5%, above 0.60           check holds each area's fill
R10-4  minor     two failing buffers were reported in another   the first failure's order is stated, and the
                 order than in release 5.0                      claim is limited to a single failure
=====  ========  =============================================  ================================================

3 Runs
======

The first trials (v6s-a to v6s-e) ran the layout flow on a scratch netlist
with the two 1024-word macros in place of two of release 5.0's and register
stand-ins for the other six, so that the floorplan could be judged before
the RTL existed. That netlist was never delivered, and its builds are gone,
so only the figures below were kept. Trial v6a ran release 6.0's RTL
through the whole flow, the spare stage and the sign-off of
``signoff/razorbill_acq_v6.toml``. Slack is in ns at the slow corner.

======  ======================================  ==============  ===========  ==========  ===========================================
Trial   Change                                  Stage reached   Overflow     Slack       Decided
======  ======================================  ==============  ===========  ==========  ===========================================
v6s-a   scratch netlist, capture memory         placement       not          not         correlators out of lane order (correlator 2
        centred                                                 measured     measured    at the west end)
v6s-a2  regions on the delay-line registers     placement       not          not         too little room outside the regions
        only                                                    measured     measured    (GPL-0301, 273%), combiners still crossed
v6s-b   whole-subarray columns, released        placement       not          not         lane order kept
        after global placement                                  measured     measured
v6s-c   as v6s-b                                global route    11 gcell     +0.136      congestion where both pin corners meet;
                                                                edges        (global     0 edges and +0.145 with a 35 um channel,
                                                                             route)      +0.088 with the wall centred (R10-3)
v6s-d   grid on the new floorplan               grid            not          not         TopMetal1 pieces in the channel rows;
                                                                measured     measured    strap offset 51.4 um
v6s-e   routed scratch netlist                  sign-off        not          -0.006      ``beam_cmd_ready`` path; region behind the
                                                timing          measured     (sign-off)  south pins, then +0.170, hold +0.087
v6a     release 6.0's RTL                       GDS, spare      0            +0.049      release layout (runs v6 and v6-spares);
                                                stage,                       (sign-off)  SIGNOFF FAIL on gatesim and the record
                                                sign-off
======  ======================================  ==============  ===========  ==========  ===========================================

Global routing of run v6 used 22.24% of the tracks on Metal2 to Metal5
(release 5.0: 20.64%) with 3,031 mm of global wire and no gcell over
capacity. Its tightest gcell, (835.2, 144.0) to (864.0, 172.8) um, lies
over the metric memory near its west edge, at 97% of what detailed routing
can fill (release 5.0: 91%, at the pin edge of metric bank 3). Detailed
routing left no violation, and the flow's final report gave +0.134 ns of
setup at the slow corner and +0.079 ns of hold at the fast corner.

The sign-off of trial v6a (912 s) passed 28 checks and failed two, and its
summary lines are kept in ``runs/signoff_excerpt_v6.txt``. The failing
lines are these, shortened.

::

  FAIL  gatesim      22 of 24 items passed, 834 s
        fail synth/test=mbist_report,...: fails from seed2, ones: BENCH FAIL,
        after: BENCH BIST with read faults in metric banks 1 and 3:
        MBIST_STATUS 110e MBIST_FAIL 0aa5
        fail final/test=mbist_report,...: fails from ones: BENCH FAIL, ...
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL razorbill_acq_v6 (not signed off): 28 passed; failed:
  gatesim, record; not applicable: lock, rebuilt, levels, faults

The lock check had no lock beside the checkout, and the faults check
reported no ``[[fault]]`` listed for the run, so both were not applicable
and the 19 fault patches were not run by this sign-off.

4 Failing classes and their fixes
=================================

What failed or came short, and its fix, is listed below.

====================================  ================  =============================================  ====================
Failure                               Seen in           Cause                                          Fix
====================================  ================  =============================================  ====================
correlators out of lane order         v6s-a             no macro ties a correlator to its lane any     each subarray held
                                                        more, so the placer put correlator 2 at the    in a column under
                                                        west end                                       its lane during
                                                                                                       global placement
global placement stopped, GPL-0301    v6s-a2            one region per delay-line column left too      whole-subarray
                                                        little room outside                            columns (v6s-b)
11 gcell edges over capacity          v6s-c             both macros' pin corners meet with only the    35 um channel
                                                        halos between them                             between the halos
TopMetal1 pieces in the channel       v6s-d             no strap reached the channel's rows, and the   strap offset 51.4 um
                                                        grid generator added pieces there              (a VSS and VDD pair
                                                                                                       over the channel)
``beam_cmd_ready`` setup, -0.006 ns   v6s-e             the scheduler spread along the west half of    release 4.0's region
                                                        the strip                                      behind the south
                                                                                                       pins
spare stage stopped                   v6s-e             a global route marker left by the post-route   the stage counts
                                                        repair was counted as an overflow of the tie   only the markers
                                                        routing                                        that it adds
gatesim, ``mbist_report``             v6a               the bench's SRAM model counted a self-test at  the model's mode
                                                        the netlist's start (``A_BIST_EN`` high        register starts at
                                                        before the first edge in reset), so a fault    1 (bench patch)
                                                        meant for test 2 acted in test 1
frozen check errored, ODB-0092        v6a, first run    release 1.0's DEF holds the 256-word macros    both macros named in
                                                        that the check could not read                  the configuration
====================================  ================  =============================================  ====================

With the bench model's fix, a sign-off run of the design, bench and
gatesim checks alone on the same routed netlist (run v6-gatesim-fix)
passed 14, 16 and 24 items, and ``mbist_report`` passes from all four
starts on the synthesized and the routed netlist. The floorplan check fails
on a copy of the placed DEF whose correlator 2 registers stand 1,800 um
further west (west fill 66.7%), and the spare check fails on a copy whose
``ring_clk`` leaves each clock 8 flip-flops.

5 Area
======

The area of release 6.0 (run v6-spares, and the floorplan check on run v6's
placed design) is listed below beside release 5.0's (run v5-spares). Halos
and read bands are counted inside the core.

===============================  =================  =================
Figure                           Release 5.0        Release 6.0
===============================  =================  =================
die (um2)                        2,472,693          2,173,089
core (um2)                       2,323,637          2,033,453
SRAMs (um2)                      481,354 (8)        404,129 (2)
halos in the core (um2)          228,332            97,239
free rows (um2)                  1,492,377          1,496,051
cells at synthesis               37,241             35,037
placed cells                     46,426             42,658
cell area, routed (um2)          913,300            861,466
utilization at synthesis         55.8%              58.1%
cells and SRAMs over the core,   not measured       59.9%
placed
cells and SRAMs over the core,   60.0%              62.2%
routed
placement density                0.60               0.60
fill west and east of the wall   -                  54.8% and 51.8%
===============================  =================  =================

The free rows are release 5.0's to within 0.3%, and the two placement areas
fill alike, as review row R10-3 asked. The routed cell area is 51,834 um2
below release 5.0's.

6 Timing
========

Worst slack in ns from the sign-off of each release (release 5.0, run
v5-spares; release 6.0, run v6-spares).

==========  ===============  ==============  ==============
Mode        Check, corner    Release 5.0     Release 6.0
==========  ===============  ==============  ==============
func        setup, slow      +0.114          +0.049
func        setup, typical   +0.648          +0.638
func        setup, fast      +0.954          +0.952
func        hold, slow       +0.287          +0.275
func        hold, typical    +0.164          +0.151
func        hold, fast       +0.088          +0.075
shift       setup, slow      +4.312          +4.026
shift       setup, typical   +4.804          +4.649
shift       setup, fast      +5.087          +4.984
shift       hold, slow       +0.287          +0.275
shift       hold, typical    +0.164          +0.151
shift       hold, fast       +0.088          +0.075
==========  ===============  ==============  ==============

The worst setup path at the slow corner is now the self-test's write data
of the capture memory, from the port unit's complement register to
``A_BIST_DIN[13]`` (+0.049 ns). It takes 5.9 ns from the register's clock
through logic and slew buffers across the 784 um pin edge, and the macro's
setup is 0.87 ns. At the typical and fast corners the worst path is still
``beam_cmd_ready`` into the scheduler, and at the slow corner that path
keeps +0.109 ns. Hold is worst on ``ring_in_data[9]`` at every corner.

::

  u_capture.u_bist_port.complement$_DFFE_PP_/Q    0.381    2.275 v
  _27437_/Y (sg13g2_a21oi_1)                     1.255    5.609 ^
  u_capture.u_sram.u_macro/A_BIST_DIN[13]                 7.769 ^
  library setup time                             0.866    7.818
  slack (MET)                                             0.049

The paths of the specification's budgets (sections 16.9 and 16.11.5) keep
the margins below, with the sign-off's parasitics of run v6-spares, from
``make v6-bist-paths`` (the self-test's groups) and a timing session of the
sign-off's set-up (the other rows).

===============================================  ============  ===========  ============
Paths                                            Setup, slow   Hold, fast   Plan, slow
===============================================  ============  ===========  ============
capture memory ``A_CLK`` to ``read_word``, two   +2.705        +2.443       +2.76
cycles
metric memory ``A_CLK`` to ``read_data``, two    +3.027        +2.431       +2.79
cycles
lane holding registers to the packing registers  +2.776        +0.179       +2.15
``replay_sample`` to delay line 0                +2.805        +0.504       +2.01
``replay_sample`` to delay lines 1, 2 and 3      +3.164        +0.321       +2.86
entry registers to the metric write register     +1.555        +0.302       +1.96
hypothesis index to the entry registers          +1.222        +0.489       +1.61
self-test operation to the port units            +2.811        +0.207       +3.21
port units to the SRAMs' pins                    +0.049        +0.128       n/a
fail bits to the controller                      +3.768        +0.319       +3.55
===============================================  ============  ===========  ============

The access with its derate is 7.71 ns (capture memory) and 7.69 ns (metric
memory) at the slow corner, and the read registers take 0.36 and 0.33 ns
of setup. Hold figures are those of the functional data pins, and the scan
connections between these registers keep +0.190 ns or more. The entry path
is worst from metric unit 0 at the west end, and the hypothesis index is
worst to metric unit 1. No long path needs a
pipeline register. ``A_BIST_EN`` arrives at 2.62 ns (capture memory) and
3.07 ns (metric memory) at the slow corner against clock arrivals of 1.66
and 1.65 ns, so it settles within the cycle of its change.

The port paths keep the margins below. Release 5.0's are given for
comparison.

======================  ==============  ==============  ==============
Paths                   Setup, slow     Hold, fast      Release 5.0
======================  ==============  ==============  ==============
lane inputs             +0.918          +0.085          +0.479, +0.088
``lane_tready`` out     +1.377          +0.179          +1.621, +0.171
``beam_cmd_ready`` in   +0.109          +0.180          +0.114, +0.154
beam command out        +0.665          +0.188          +0.857, +0.164
status out              +0.628          +0.239          +0.728, +0.200
scan inputs             +2.719          +0.118          +2.447, +0.094
ring inputs             +13.051         +0.075          +12.747, +0.120
ring outputs            +11.074         +0.337          +12.537, +0.263
reset ports             +2.924          none timed      +2.377
======================  ==============  ==============  ==============

The crossings keep +4.025 ns (``clk`` to ``ring_clk``) and +4.244 ns (back)
against the 5.55 ns bound. The sign-off's port skew check found at most
0.119 ns over the 106 ``clk`` port registers at the slow corner.

The running-best loop (``make v6-loop-slack``, ``runs/loop_slack_v6.txt``)
keeps +0.795 ns of setup slack at the slow corner, from ``best_sum[1]`` to
the enable of an inferred gate in front of the loop's registers, and +0.488
ns of hold at the fast corner (release 5.0: +1.060 and +0.245 ns). The
paths into the loop keep +0.857 and +0.139 ns.

The ``clk`` skew over its 7,601 sinks, the flip-flops and both macros'
``A_CLK`` and ``A_BIST_CLK`` pins, is 0.338, 0.207 and 0.134 ns at the
slow, typical and fast corners (``make clock-skew`` on run v6-spares),
against 0.453, 0.289 and 0.198 ns in release 5.0 and the bound of 0.6 ns. The metric memory's
``A_BIST_CLK`` is the earliest sink at every corner.

7 Power
=======

Workload power of run v6-spares with the self-test idle, from ``make
v6-corner-power`` (the typical figure is the sign-off's own), at 5.55 ns:

===============  ======================  ======================
Corner           Release 5.0, v5-spares  Release 6.0, v6-spares
===============  ======================  ======================
slow_1p08V_125C  31.67 mW                28.82 mW
typ_1p20V_25C    38.71 mW                35.09 mW
fast_1p32V_m40C  47.30 mW                42.87 mW
===============  ======================  ======================

The goal of at most 40.1 mW at the typical corner is met with 5.01 mW to
spare. By group (``runs/power_v6.rst``):

==================  ======================  ======================
Group               Release 5.0, v5-spares  Release 6.0, v6-spares
==================  ======================  ======================
registers           21.06 mW                18.66 mW
clock tree          11.01 mW                9.65 mW
SRAM macros         0.038 mW                0.092 mW
logic and the rest  6.60 mW                 6.70 mW
total               38.71 mW                35.09 mW
==================  ======================  ======================

The SRAM figure is the timer's. The datasheet's estimate for the workload,
every access taken as a write, is at most 1.06 mW (specification, section
16.12), which the margin covers.

The self-test run's power (run v6-bist, ``make v6-bist-activity
v6-bist-power``) is the test right after reset in the bench's run
``mbist_pass,bank_collide``, counted from the ring's acceptance of the start
(991 ns) to the first STATUS read that shows it ended (439,166 ns). Each
macro made 71,680 accesses. The bound takes the datasheet's write-through
energy for every access.

===============  ========  ========  ========  ==========  ========  ========
Corner           Logic     SRAMs     Total     Current     Bound     Bound
                 (mW)      (mW)      (mW)      (mA)        (mW)      (mA)
===============  ========  ========  ========  ==========  ========  ========
slow_1p08V_125C  19.82     15.61     35.43     32.8        43.27     40.1
typ_1p20V_25C    24.61     20.41     45.02     37.5        54.05     45.0
fast_1p32V_m40C  29.93     27.34     57.27     43.4        66.24     50.2
===============  ========  ========  ========  ==========  ========  ========

Release 5.0's self-test run drew 70.09 mW at the typical corner, and the
plan estimated 54.94 mW.

The sign-off's drop check on the workload measured 2.36 mV on VDD (0.197%)
and 1.97 mV on VSS (0.164%). On the self-test run it measured 2.40 mV on
VDD (0.200%) and 3.64 mV on VSS (0.303%) at the typical corner, worst below
the capture memory at (1,849, 306) um. Scaled to each corner's current
the worst is 4.21 mV (0.319%) at the fast corner, and 4.87 mV (0.369%) on
the bound there, against the limit of 3%. The scaled figures are
estimates.

8 Function
==========

The goals check passed 8 of 8 goals. ``FIGURE mbist_cycles`` is 78,941 core
cycles from the ring's acceptance of the start to the first STATUS read
with bit 6 clear (the specification's 78,900 in the core plus the two
crossings), against the goal of 81,920. The beam-command latency is 21 to
24 cycles against the bound of 28, and the workload gives 32 metrics every
8 cycles. All 12 bench runs passed at 5.55 ns.

9 Layout checks
===============

The sign-off runs on trial v6a's layout are listed below.

==========================================  ==========================================
Run                                         Result
==========================================  ==========================================
first sign-off of run v6-spares             28 checks pass; the gate simulation failed
                                            on run ``mbist_report`` from seed 2 and
                                            the all-ones start, and the record had no
                                            row yet
bench and gate simulation, bench model      16 of 16 and 24 of 24 items pass
fixed (run v6-gatesim-fix)
record run (``--record``)                   SIGNOFF PASS, 31 checks, 19 of 19 faults
``make v6-signoff`` at a89a1cc, clean       exit 0 in 2,454 s, SIGNOFF PASS, 32 checks,
                                            every own check passes
``--release`` on that database              SIGNOFF PASS, 32 checks, 1,619 s
==========================================  ==========================================

The gate simulation's failure was the bench's: its SRAM model counted a
rise of ``A_BIST_EN`` at a netlist's start from ones, where the pin is high
until the first edge in reset, so a fault placed for the run's second
self-test acted in the first. The model now counts no rise there. The clean
run's routed DEFs equal trial v6a's byte for byte (v6 a24b89f4, v6-spares
b09fafb2, by SHA-256).

From the sign-off of run v6-spares and the own checks of trial v6a:

- DRC: clean (the kit's rules; extra rules and density not run, as for
  every release over 10,000 cells), 0 violations in the sign-off's router
  rules. LVS: clean, the SRAMs as black boxes. Antennas: clean.
- 35,037 cells synthesized (33,749 buffers and ties aside), 42,658 placed
  with the spare pool, and 2,278 mm of routed wire.
- Equivalence of the routed netlist to the synthesized one, crossings,
  electrical rules, coverage (99.07% of lines, 98.52% of branches) and
  mutants (29 of 30, the survivor release 5.0's scan-out tail) passed.
- Scan: chains 0 to 7 on ``clk`` hold 1,129, 1,130, 712, 712, 511, 511,
  1,446 and 1,446 flip-flops, chain 8 on ``ring_clk`` 475, and all 9 chains
  shift their pattern. The four-state check and the view checks passed, and
  the views' agreement table is ``doc/views_agreement_v6.rst``.
- Spare pool: 48 islands of 17 cells. Every flip-flop has a spare of each
  kind within 221.8 um (the delay cell the farthest) and a spare flip-flop
  within 200.9 um. Every island has a ``clk`` leaf with room within 227.8
  um (i03), against 297.3 um in release 5.0.
- Reach of a ring-domain change (specification, section 16.11.9): 21
  islands lie within 300 um of a ``ring_clk`` flip-flop, and each has a
  ``ring_clk`` leaf with room within 287.5 um (i15). The other 27 islands
  are up to 1,665.4 um (i47) from one (release 5.0: 1,415.9 um at i47, 29
  over 300 um), and a change there stays a ``clk``-domain change. R6-6 is
  closed by the stated reach.

10 Picture
==========

.. image:: r13_layout_v6.png
   :alt: Routed layout of release 6.0 (run v6-spares), standard cells coloured by unit

Standard cells of run v6-spares coloured by unit (``make unit-picture
FLOW_RUN=v6-spares``). Correlators 0 and 1 fill the west, correlator 1 over
the metric memory, and correlators 2 and 3 the east, each under its lane.
The scheduler, the capture unit and the self-test's controller stand under
the capture memory, and the register ring in two groups, one between
correlators 0 and 1 and one under the capture memory's west end. Each metric unit lies at the
south end of its correlator's column.

11 What was not run
===================

- ``make v6-period-analysis`` and ``make v6-bist-paths`` first stopped on
  this layout, because their scripts expected eight SRAMs and a path from
  the capture macro to ``replay_sample``, which release 6.0's read register
  removes. Both now take the release's SRAM count and read registers from
  settings (release 5.0's as the defaults), and on run v6-spares they give
  the figures of section 6: 17,224 setup endpoints at the slow corner in
  ``func``, none failing, the worst +0.049 ns in the class of SRAM inputs,
  +0.109 ns in the scheduler and +0.217 ns in the combiners.
- Trial v6a's sign-off ran no faults check, because the sign-off file then
  listed no fault. The record run on the same layout (section 9) ran the 19
  fault patches.
- The spare stage's last router check reported 326,986 cut violations on
  Via1 to Via4, taken while 41,766 routed nets were held as special wiring
  for the tie routing. Release 5.0's spare stage reported 352,133 of the
  same kind (run v5-spares). The sign-off's router rules, DRC and LVS found
  none on the same DEF, and the count was not examined further.
- The flow's own drop analysis at its default activity (206 mW) gives 29.2
  mV on VDD (2.43%) and 37.3 mV on VSS (3.11%) of 1.2 V. Only the
  sign-off's drop on the workload and the self-test run was checked against
  the limit, and the share of the limit at the grid's sizing current stays
  in the pending list.
- No capture patterns were made, and the self-test was not run on the scan
  chains' capture.
- The SRAM power on the workload is the timer's and the self-test's power
  rests on the Liberty's and the datasheet's access energies. No
  transistor-level figure exists.
- The scan chains are uneven (511 to 1,446 flip-flops, about 58 us a load
  at 25 MHz), because the tap columns are of equal width.
- The items of the sign-off's pending list stay open, with 947 of 24,705
  sampled compare points.
