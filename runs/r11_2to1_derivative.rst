=========================================================
R11 The 2:1 derivative, release 4.0
=========================================================

1 Change
========

Release 4.0 is release 3.0's design in the 2:1 slot of a second SoC, a die
of 2,116.80 x 1,058.40 um (2,240,421 um2, 90.6% of the strip's). The RTL,
netlist, clocks, modes, port budgets, layers and IR limit are release
3.0's: the patched copy under ``build/v3/src`` is synthesized with release
3.0's settings in the run's own folder, and the netlist is byte for byte
release 3.0's (``cmp`` against the clean run of release 3.0). The
floorplan, pins, power grid, clock tree and spare grid are laid out anew
(``flow/config_v4.mk``, ``flow/macro_place_v4.tcl``, ``flow/pins_v4.tcl``,
``flow/place_v4.tcl``). The plan is the specification's section 10.5. The
aims were the specification's limits of the derivative
(``signoff/razorbill_acq_v4.limits.toml``, release 3.0's with the new
outline) and the grade's power goal of at most 40.1 mW at the typical
corner.

2 Plan and review
=================

Release 3.0's placed cells and SRAMs fill 63.2% of the new core, and the
four capture buffers (596.48 um wide) no longer fit in one row along the
north edge. Capture buffers 0 and 3 take the north corners, 1 and 2 a
second row below the first row's pin channel with a 100 um lane channel
between them, and the metric banks stand in pairs on the south edge with a
gap of 269.76 um for the south pins. The lanes enter next to their capture
buffers, lanes 1 and 2 over the lane channel. The clock trunk keeps one tap
a column, the grid release 3.0's straps, and the spare pool a grid of 9 x
6 cells. A fresh review worked ten cases through the draft on trials v4a
and v4b and found five minor faults (design review, section 9, rows R8-1 to
R8-5): the density's basis, the sum's placement, the budget of
``beam_cmd_ready``, the ``ring_clk`` leaf reach and the tightest routing
area. Each was answered in section 10.5 and below.

3 Runs
======

Each trial went through global placement and global routing, where the
flow stops on an overflow or on setup worse than -0.11 ns, and was routed
only past that gate. Slack is the sign-off's at the slow (setup) and fast
(hold) corners, on the routed layout after the spare stage.

=====  =========  ================================================  ======  ========  ========  ========  ===============================================
Trial  Commit     Change                                            Global  Setup,    Hold,     Tightest  Decided
                                                                    route   slow      fast      gcell
                                                                    slack   (ns)      (ns)
=====  =========  ================================================  ======  ========  ========  ========  ===============================================
v4a    cdb9ca1,   floorplan of section 10.5 without the             +0.058  +0.098    +0.056    97%       the floorplan routes with no overflow at
       without    ``beam_cmd_ready`` region and strap shift;                                              density 0.70; ``beam_cmd_ready`` is the worst
       the two    spare grid 8 x 6, then 9 x 6                                                            path, its registers 450 um from the pin; the
                                                                                                          8 x 6 grid gave 40 islands (check failed)
v4b    cdb9ca1    20 registers of ``beam_cmd_ready`` held within    +0.183  +0.213    +0.081    98%       the region gains 0.115 ns on the port path;
                  100 um of the south edge                                                                the abstract step stopped on TopMetal1 strap
                                                                                                          pieces in the lane channel; SIGNOFF FAIL on
                                                                                                          the record alone
v4c    b41ac46    TopMetal1 straps half a pitch east                +0.241  +0.262    +0.080    93%       release 4.0; SIGNOFF PASS, 31 checks, with the
                  (PDN_STRAP_OFFSET 51.4 um)                                                              record (e43b8ea)
=====  =========  ================================================  ======  ========  ========  ========  ===============================================

No trial had an overflow, and detailed routing left no violation in any of
them, so no ECO stage was needed on the routed database. Global routing of
v4c used 19.9% of the tracks on Metal2 to Metal5 (release 3.0: 18.6%) with
2,802 mm of global wire, and its tightest gcell lies at the boundary of
correlators 0 and 1, (432.0, 504.0) to (460.8, 532.8) um, at 93% of what
detailed routing can fill. No gcell is above 100%, so the narrowest
channels (the lane channel and the north row's pin channel, each 100.5 um)
have no overflow.

4 Failing classes and their fixes
=================================

No timing class failed in any trial. What failed or came short, and its
fix, is listed below.

====================================  ================  =============================================  ==================
Class                                 Trial, figure     Fix                                            Release 4.0
====================================  ================  =============================================  ==================
``beam_cmd_ready`` to the scheduler   v4a, +0.098 ns    registers held behind the south pins           +0.269 ns
                                      (slow)            (``flow/place_v4.tcl``)                        (period analysis)
spare islands                         v4a, 40 of 48     grid of 9 x 6 instead of 8 x 6, so that six    48 islands
                                                        cells fall in kept-out areas, not eight
abstract's supply pins                v4b, strap        TopMetal1 straps half a pitch east, a VSS and  abstract written,
                                      pieces in the     VDD pair over the lane channel's rows          34 view checks
                                      lane channel
====================================  ================  =============================================  ==================

The port path's margin is now +0.269 ns, above the 0.16 ns by which
release 3.0's trials moved it (design review, R8-3). Of its 1.75 ns
after the input delay, the uncertainty takes 0.23 ns and the register's
setup 0.34 ns, and the registers' clock arrives about 0.17 ns before the
clock that the budget counts from. The input buffer and seven cells of
logic take about 0.8 ns and the wire 0.03 ns, so the logic depth of the
scheduler's next-state decode limits it, not the distance.

5 Timing
========

Worst slack in ns from the sign-off of each release (release 3.0, run
v3-spares; release 4.0, run v4-spares).

==========  ===============  ==============  ==============
Mode        Check, corner    Release 3.0     Release 4.0
==========  ===============  ==============  ==============
func        setup, slow      +0.024          +0.262
func        setup, typical   +0.583          +0.755
func        setup, fast      +0.904          +1.028
func        hold, slow       +0.286          +0.313
func        hold, typical    +0.155          +0.172
func        hold, fast       +0.079          +0.080
shift       setup, slow      +4.466          +4.429
shift       setup, typical   +4.892          +4.872
shift       setup, fast      +5.124          +5.112
shift       hold, slow       +0.286          +0.313
shift       hold, typical    +0.155          +0.172
shift       hold, fast       +0.079          +0.080
==========  ===============  ==============  ==============

The worst setup path is now in correlator 0's combiner (+0.262 ns), and
the classes of release 3.0's analysis keep these margins at the slow corner
(``make v4-period-analysis``, release 3.0's figures from run record R10):
combiners +0.262 (+0.171), scheduler +0.269 (+0.024), pair and final sums
+0.495 (pair sums +0.570), gate enables +0.492 (+0.767), ``lane_tready``
+0.716 (+0.623), SRAM to ``read_word`` +4.437 (+4.904), SRAM to the replay
register +3.333 (+4.099) and SRAM to ``read_data`` +4.609 (+5.030). At the
fast corner the SRAM paths keep +1.619 ns of hold or more at the read
edge, and the SRAM inputs +0.120 ns.

The port paths against the clock that the budgets count from (the mean
arrival, 1.581 ns early and 1.747 ns late at the slow corner) keep the
margins below.

======================  ==============  ==============
Paths                   Setup, slow     Hold, fast
======================  ==============  ==============
lane inputs             +0.716          +0.095
``lane_tready`` out     +1.616          +0.166
``beam_cmd_ready`` in   +0.269          +0.159
beam command out        +0.705          +0.183
status out              +0.709          +0.150
scan inputs             +2.793          +0.080
ring inputs             +12.892         +0.107
ring outputs            +12.637         +0.245
reset ports             +3.156          none timed
======================  ==============  ==============

The crossings keep +4.429 ns (``clk`` to ``ring_clk``) and +4.525 ns
(back) against the 5.55 ns bound.

The running-best loop (``make v4-loop-slack``, ``runs/loop_slack_v4.txt``)
keeps +1.200 ns of setup slack at the slow corner, from ``best_sum[1]`` to
the enable of an inferred gate in front of the loop's registers, and
+0.249 ns of hold at the fast corner (release 3.0: +1.097 and +0.255 ns).
The placer puts the best registers at about (858, 280) um, left of the
core's centre and up to 1,741 um (Manhattan) from correlator 3's
flip-flops, and the update stays one cycle.

The ``clk`` skew over the 7,513 flip-flops and 8 SRAM clock pins is 0.353,
0.226 and 0.157 ns at the slow, typical and fast corners (``make
clock-skew`` in the clean run), against 0.471, 0.298 and 0.203 ns in release
3.0 and the bound of 0.6 ns. The SRAM clock pins arrive at 1.334 to 1.588 ns
at the slow corner, against 1.460 to 1.837 ns for the flip-flops.

6 Power
=======

Workload power of run v4-spares from ``make corner-power`` (the typical
figure is the sign-off's own), at 5.55 ns:

===============  ======================  ======================
Corner           Release 3.0, v3-spares  Release 4.0, v4-spares
===============  ======================  ======================
slow_1p08V_125C  30.01 mW                29.20 mW
typ_1p20V_25C    36.65 mW                35.61 mW
fast_1p32V_m40C  44.79 mW                43.51 mW
===============  ======================  ======================

The goal of at most 40.1 mW at the typical corner is met with 4.49 mW to
spare, which covers the datasheet's estimate for the SRAMs (about 1.24 mW
at most, design review R7-4). By group (``make power-analysis``, full
tables in ``runs/power_v4.rst``):

==================  ======================  ======================
Group               Release 3.0, v3-spares  Release 4.0, v4-spares
==================  ======================  ======================
registers           19.38 mW                19.41 mW
clock tree          10.64 mW                9.71 mW
SRAM macros         0.038 mW                0.038 mW
logic and the rest  6.58 mW                 6.45 mW
total               36.65 mW                35.61 mW
==================  ======================  ======================

The clock tree draws 0.93 mW less on the smaller core with 1,928 cells
(release 3.0: 1,971).

7 Layout checks
===============

From the sign-off of run v4-spares and the own checks of the clean run of
``make v4-signoff``:

- DRC: clean (the kit's rules, extra rules and density not run, as for
  every release over 10,000 cells), 0 router violations. LVS: clean, the
  SRAMs as black boxes. Antennas: clean.
- Static IR drop 0.216% (2.59 mV) on VSS and 0.204% (2.45 mV) on VDD, fed
  at the 54 strap ends, both worst at the core's west and east edges
  (release 3.0: 0.153%). The derivation of section 10.5 gives about 6 mV
  at the sizing current's 185 mA.
- 34,525 cells synthesized, 43,021 placed with the spare pool, 63.1%
  utilization (cells and SRAMs over the core), 2,053 mm of routed wire.
- The floorplan check of the derivative passes on the placed design
  (``make v4-check-floorplan``, in CI), and fails on release 1.0's placed
  design (6 of its checks), which has the strip's outline and macro rows.
- Scan: chains 0 to 7 on ``clk`` hold 871, 871, 1,109, 1,109, 921, 921, 855
  and 856 flip-flops, chain 8 on ``ring_clk`` 426; 7,939 of 8,035 scan
  flip-flops are on chains, the 96 spares apart. The scan shift check passed
  on all 9 chains, and the four-state check passed.
- Spare pool: 48 islands, 1,056 cells. Every flip-flop has a spare of each
  kind within 217.8 um (the XOR2 the farthest) and a spare flip-flop within 197.4 um. The
  nearest ``clk`` leaf with room is within 246.9 um (i47) of every island,
  which closes R4-5 again (island i02: 152.4 um). The nearest ``ring_clk``
  leaf with room is up to 1,203.1 um (i47) away, and 36 islands are
  over 300 um (release 3.0: 1,452.2 um, 22 islands); the ring sits at the
  centre, and R6-6 stays open.
- The 34 view checks passed, and the views' agreement table is
  ``doc/views_agreement_v4.rst``.

8 Picture
=========

.. image:: r11_layout_v4.png
   :alt: Routed layout of release 4.0 (run v4-spares), standard cells coloured by unit

Standard cells of run v4-spares coloured by unit (``make unit-picture
FLOW_RUN=v4-spares``). Correlators 0 and 3 fill the west and east thirds
under the corner capture buffers, and correlators 1 and 2 the middle under
the second row. Correlator 1 also fills most of the north pocket between
the corner buffers. The sum, scheduler and register ring sit in the middle
above the south pins, and the scheduler's ``beam_cmd_ready`` registers in
their region behind those pins.

9 Not run, and weak points
==========================

- No capture patterns were made, as in release 3.0.
- The bench runs at S = 4 only, and the beam-command latency (21 cycles)
  is a bench figure; the bench is release 3.0's and ran unchanged.
- The ``ring_clk`` leaf with room is up to 1,203.1 um (i47) from an island; a
  metal-only fix that takes a spare flip-flop there must time that branch.
- The margin on ``beam_cmd_ready`` rests on the scheduler's logic depth; a
  later layout can move it by about 0.1 to 0.2 ns, as release 3.0's trials
  did. No clock or synthesis change was tried for it.
- The sum and the running-best register are placed by the placer alone; no
  region holds them near the core's centre.
- The SRAM access power is the sign-off's 0.04 mW for eight macros; the
  datasheet's estimate of up to about 1.24 mW is within the margin to
  40.1 mW but no run measures it.
- The IR drop was measured on the workload; at the grid's sizing current
  it would be about 16 mV (1.5%) by the ratio of run be7, as the pending
  list says.
- The items of the sign-off's pending list stay open, with 947 of 25,350
  sampled compare points.
