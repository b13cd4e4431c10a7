=====================================================
R07 Spare cells in the base layers of release 1.1
=====================================================

1 Change
========

Releases 1.0 and 1.1 carry no spare cells, so every fix after the base
layers are released would be an all-layer change, as ECO 1 was. Release 1.2
adds a pool of spare cells to release 1.1's signed-off routed database, so
that a later fix can be made in the metal and via layers alone. The plan of
the pool was reviewed on release 1.1's database (design review, section 5),
and the stage took three changes from it: the SRAM read-register bands are
kept out, the mix holds one multiplexer for each flip-flop and a TIEHI, and
the scan check recognizes a spare by its tied inputs as well as its name.

The stage (``flow/spares.tcl``) removes the fill, finds the free sites of
each row from the placed cells and the wires of Metal1 and Metal2 over it,
places 48 islands on the grid of the specification (section 10.4), ties
every spare input low through tie cells of at most 8 loads, routes the tie
nets and places the fill again. Every other net is held as special wiring
while the tie nets are routed, so the router cannot move it. The antenna
check follows the routing, and the stage stops on any violation instead of
repairing it, since a repair would add diode cells outside the pool. The
tie nets of run ``spares`` have none.

2 Pool
======

The pool's size comes from ECO 1's needs (16 flip-flops with enable
multiplexers, 68 two-input AND functions) and a pool near 2% of release
1.1's 42,265 cells. The cells and area of run ``spares`` are listed below by
kind, with the largest distance from any of the block's 7,925 flip-flops to
its nearest spare of that kind, from ``make spares-check``.

====================  =====  ==========  ====================
Cell                  Count  Area (um2)  Largest distance (um)
====================  =====  ==========  ====================
``sdfrbpq_1``         96     6,096.4     249.5
``mux2_1``            96     1,741.8     255.3
``inv_1``             96     522.5       236.3
``buf_1``             48     348.4       246.3
``buf_2``             48     435.5       247.8
``nand2_1``           48     348.4       240.9
``nor2_1``            48     348.4       252.7
``and2_1``            48     435.5       251.9
``or2_1``             48     435.5       261.0
``xor2_1``            48     696.7       258.4
``a21o_1``            48     609.6       248.9
``o21ai_1``           48     435.5       239.4
``dlygate4sd3_1``     48     783.8       258.2
``tiehi``             48     348.4       243.5
``tielo`` (ties)      240    1,741.8     n/a
all                   1,056  15,328.1    261.0, bound 300
====================  =====  ==========  ====================

The 816 spare cells are 1.93% of release 1.1's cells. Utilization rises
from 57.9% to 58.6%. Each island holds 17 spare cells and 5 tie cells, and
its cells lie 18.5 to 66.2 um from their centre. Of the 1,056 cells, 1,000
took sites clear of every other net's Metal1 and Metal2 wires, and 56 took
sites with a free Metal2 column over each of their pins.

3 Runs
======

Every run of the stage started from the same release 1.1 database (run
eco1). The runs that decided something are listed below. The nets column
counts nets of release 1.1 whose wires changed, against release 1.1's DEF.

======  ======  ===============  =================================  ==========================
Run     Cells   Nets of 1.1      Result                             Decided
                routed again
======  ======  ===============  =================================  ==========================
sp1     955     185              constrained check failed: 96       tie every non-supply pin
                                 spare clock pins without a clock
sp2     960     stopped          the router found no access point   choose sites by the wires
                                 for 196 spare pins                 over them
sp3     960     49               route clean, 287 nets left free    search for pin access
sp4     960     0                route clean, all nets held         review fixes
spares  1,056   0                SIGNOFF PASS                       release 1.2
======  ======  ===============  =================================  ==========================

In run sp1 the stage connected only pins of signal type to the ties, so the
spare flip-flops' CLK pins, of clock type, were left open, and the
sign-off's constrained check failed on them (``96 register clock pins have
no clock``). Tied to a TIELO, the same pins pass it, since a pin held by a
tie cell is constant. The incremental router also moved 185 nets of release
1.1 by short Metal2 and Metal3 jogs, 1,212 Metal2 segments in all, to reach
the spare pins.

::

  _00175_ removed  Metal2 ( 661920 596820 ) ( * 646480 )
          added    Metal4 ( 659520 596820 ) ( * 601860 )

Run sp2 held every other net as special wiring, and the router stopped
(DRT-0073) because 196 spare pins, most of them on flip-flops, had held
Metal2 over them. Run sp3 took sites clear of other nets' Metal1 and Metal2
where one lay within 40 um of the nearest free site, and left free the 287
nets with wires over the 69 cells that found none, of which the router moved
49. Run sp4 searched those 69 cells' places for a free Metal2 column over
every pin and held every other net, and no net of release 1.1 changed.
Run ``spares`` added the review's fixes (section 1). Its sign-off with
``--record`` ended in SIGNOFF PASS with 30 checks passed. The own view
checks then failed 12 of 34 items: the parasitics check counted the 816
open spare outputs as unannotated drivers, and the constraints check took
the 96 tied spare clock pins as unclocked registers. The check now counts
both apart, and ``make views-broken`` shows that it still fails on a net
left out of the parasitics (1 unannotated driver) and on a ring clock
without a source (425 unclocked registers). The 34 view checks then passed
on the same views.

4 Frozen figures
================

The sign-off's comparison of the final layout with release 1.1's routed
DEF gives the figures below (run ``spares``). Fill cells do not count.

===============  ======  ==========================================
Figure           Value   Bound
===============  ======  ==========================================
cells_added      1,008   at most 1,056 (816 spares and 240 ties)
cells_removed    0       at most 0
cells_resized    0       none set
cells_moved      0       at most 0
nets_rerouted    240     none set, the 240 tie nets
===============  ======  ==========================================

The sign-off counts 1,008 added cells, 48 fewer than the stage added: the
48 TIEHI spares connect to no net, and the comparison leaves them out with
the fill.

5 Before and after
==================

Release 1.1 is run eco1 and release 1.2 is run ``spares``. Slack is in ns
from the sign-off command, skew from the own check.

==============================  ==================  ==================
Figure                          Release 1.1         Release 1.2
==============================  ==================  ==================
Setup, func, slow               +1.4291             +1.4267
Setup, func, typical            +2.3283             +2.3282
Setup, func, fast               +2.7383             +2.7382
Hold, func, slow                +0.2904             +0.2904
Hold, func, typical             +0.1592             +0.1592
Hold, func, fast                +0.0803             +0.0803
Setup, shift, slow              +6.0671             +6.0667
Setup, shift, typical           +6.6681             +6.6680
Setup, shift, fast              +6.9890             +6.9889
Hold, shift, slow               +0.2904             +0.2904
Hold, shift, typical            +0.1592             +0.1592
Hold, shift, fast               +0.0803             +0.0803
Workload power                  35.97 mW            35.98 mW
Leakage                         12.41 uW            12.59 uW
Clock-tree power                10.53 mW            10.54 mW
Static IR drop                  0.135% (1.62 mV)    0.136% (1.63 mV)
DRC, LVS, antennas              clean               clean
clk skew, slow                  0.470 ns            0.470 ns
clk skew, typical               0.289 ns            0.289 ns
clk skew, fast                  0.186 ns            0.186 ns
Running-best loop, setup        +1.824              +1.825
Running-best loop, hold         +0.259              +0.259
Scan chains                     4, 5, 8 at 942,     unchanged, 96 spare
                                939, 425            flip-flops apart
Wire length                     2,134,344 um        2,146,743 um
Utilization                     57.9%               58.6%
==============================  ==================  ==================

Setup at the slow corner fell by 2.4 ps on the worst path, from the
scheduler's ``phase[2]`` to ``replay_sum[3]``, whose nets picked up coupling
to tie wires of the islands beside the scheduler (``_27573_`` from 21.66 to
21.84 fF). Hold, skew and the clock trees are unchanged, since the spare
flip-flops' clock pins are tied and no clock net was touched.

The picture below, written by ``make spares-picture``, marks the spare and
tie cells over release 1.1's cell density.

.. image:: r07_spare_islands.png
   :alt: Spare-cell islands on the floorplan of release 1.1, run spares

6 Not run, and weak points
==========================

- No ECO has used the pool yet. The review mapped ECO 1 onto it: the
  registers, decode and ties fit, while 25 of the 56 metric gates and 6 of
  the 16 enable multiplexers would lie beyond the 260 um of the reviewed
  plan, so a change that wide stays an all-layer change.
- At the west end the nearest ``clk`` leaf with room is 355 to 694 um from
  an island, and the clock slew of such a branch was estimated, not
  measured (design review, R4-5).
- The spare flip-flops are held in reset with their clocks tied, so they
  are not in the scan chains and are not tested until an ECO uses them.
- In the first full sign-off of run ``spares`` (try3) one of 24 gate-level
  runs failed to read a case file, because ``make spares-ci`` remade the
  patched copy under ``build/eco1/src`` while the run read it. The gate-level
  runs passed alone on the same database, and the recorded run passed every
  check.
