===========================================================
R08 Configuration lock, a metal-only change on release 1.2
===========================================================

1 Change
========

Release 1.3 adds the CONFIG_LOCK register at address 0x014 (interface,
section 5.5). Its bit 0, LOCK, is set by a write with bit 0 set and cleared
only by the ring reset. While LOCK is set, a write to DWELL, SETTLE,
THRESHOLD, HEADER0, HEADER1 or SUBARRAY_MASK leaves the register unchanged
and sets refused in STATUS, and a read of 0x014 returns LOCK. The RTL, model,
bench and documents of release 1.3 are patches in ``eco/eco2/`` that make
applies after ECO 1's to a copy under ``build/eco2/src``, and the patched
RTL is synthesized in full as the equivalence checks' reference.

The layout is release 1.2's routed database, changed in the metal and via
layers alone with the spare cells of its pool (specification, section
10.4). The stage (``flow/eco2.tcl``) adds, removes, moves and resizes no
cell and leaves the fill as it is. It takes 22 spare cells of islands i23,
i25 and i28, cuts their inputs from the tie nets, connects them, stitches
the lock flip-flop into chain 8, routes the 57 changed nets with every other
net held as special wiring, checks hold on the 75 changed endpoints at the
fast corner and the antenna rules, and stops on a violation instead of
repairing it, since a diode would be a new cell.

The stage finds every net by query. The ring node's decode nets are taken
only after their function, computed from the Liberty functions of their
cone over ``access_write`` and the ten address bits (2,048 rows), equals
the one meant, and the write enable of each settings register is the net of
that function, in either polarity, whose driver does not take it from
another such net. Each enable must reach only its register's flip-flops
and, with the others of its register, all of them. ``header_read``, taken
from the D input of ``access_read``, is checked the same way over the
header decode's ten inputs; ``make eco2-layout-broken`` runs the stage as
node 2 and passes only because that check stops it. The lock's clock is
the nearest ``ring_clk`` leaf with room that clocks flip-flops alone and
hangs on the port through an even number of inverters, its reset a net of
the ring reset tree traced from the synchronizer, and its scan enable a net
that drives scan-enable pins and carries ``scan_en`` uninverted.

2 Review
========

The plan and the RTL patch were reviewed before the patches of the model
and bench were written (design review, section 6). Rows R5-1 to R5-8 are
listed there with their fixes and the runs that covered them. Two were
serious: the lock's reset, which the plan took from a nearby flip-flop's
reset pin (20 of the 41 ring flip-flops near island i25 have it tied high),
and its scan enable, which could have been taken from one of the 93
inverted nets of the scan-enable tree. The stage now selects both by
tracing them. The review also found that the bench's register check wrote
0xFFFF to 0x014 as an unlisted address, which sets LOCK in release 1.3
(R5-6), and that the spare check would have counted used cells as free
(R5-8).

3 Mapping
=========

Every logic change and the spare cell that makes it is listed below (run
``eco2``, the stage's report ``eco2_changes.txt``). The nets named
``_0xxxx_`` are decode nets of release 1.2's netlist, each found by its
function: ``_01054_`` is not (address 0x010 to 0x01F), ``_01065_`` not
(address bits 9:8 and 1:0 all 0), ``_01051_`` address bits 3:2 = 00,
``_01105_`` address bit 3, 2 or 1 set, ``_01104_`` not (``access_write``
and address 0x000 to 0x00F), and ``_01039_`` is ``header_read``. LOCK is
the net ``u_ring.u_node.config_lock``.

======================================  ===================  ======  ================================================
Function                                Spare cell           Island  Nets cut and made
======================================  ===================  ======  ================================================
LOCK register                           ``sdff_0``           i25     CLK on ``clknet_leaf_58_ring_clk``, RESET_B on
                                        (sdfrbpq_1)                  ``u_ring_reset_sync_tree_0_15``, SCE on
                                                                     ``net11904``, SCD cut from ``command_payload[63]``
                                                                     and Q made its scan input
Next LOCK: LOCK or (write to 0x014      ``ao21_0`` (a21o)    i25     ``lock_write``, ``mid_data[0]``, LOCK in;
and data bit 0)                                                      ``lock_next`` made
LOCK inverted                           ``inv_0``            i25     ``lock_n`` made
LOCK copy for loads outside i25         ``buf_0``            i25     ``lock_copy`` made
Address bits 9:4 = 000001, 9:8 and      ``nor2_0``           i25     ``_01054_``, ``_01065_`` in; ``decode_high`` made
1:0 = 00
Address bits 3:2 = 01                   ``mux2_0``           i25     S on address bit 3, A0 bit 2, A1 ``_01051_``
Address = 0x014                         ``and2_0``           i25     ``decode_lock`` made
Write to 0x014                          ``mux2_0`` (AND)     i23     ``decode_lock`` and ``access_write`` in
Not (read of 0x014)                     ``nand2_0``          i28     ``decode_lock`` and ``access_read`` in
Read of 0x014 with no header_read       ``nor2_0``           i28     ``_01039_`` in; ``lock_read`` made
ring_out_data[0] next = old or          ``ao21_0`` (a21o)    i28     D of ``ring_out_data[0]`` cut; old net in,
(read of 0x014 and LOCK)                                             ``read_data0`` made
Address bits 3:1 in 001 to 111 with     ``xor2_0``           i25     ``_01105_`` and address bit 3 in
bit 3 clear
Not (settings address and LOCK)         ``nand2_0``          i25     ``settings_lock`` made
Locked settings write                   ``nor2_0``           i23     ``_01104_`` in; ``settings_refuse`` made
status_refused next = old or locked     ``or2_0``            i25     D of ``status_refused`` cut; old net in,
settings write                                                       ``refused_next`` made
DWELL enable (active low) or LOCK       ``mux2_1`` (OR)      i25     ``_01533_`` cut at its driver
SETTLE enable and not LOCK              ``and2_0``           i23     ``_01426_`` cut at its driver
THRESHOLD enable (active low) or LOCK   ``or2_0``            i23     ``_01719_`` cut at its driver
THRESHOLD enable (active low) or LOCK   ``or2_0``            i28     ``_01151_`` cut at its driver
HEADER0 enable and not LOCK             ``mux2_1`` (AND)     i23     ``_01749_`` cut at its driver
HEADER1 enable and not LOCK             ``and2_0``           i28     ``_01677_`` cut at its driver
SUBARRAY_MASK enable and not LOCK       ``mux2_0`` (AND)     i28     ``eco1_net_mask_write`` cut at its driver
======================================  ===================  ======  ================================================

Cell names are short for ``spare_<island>_<cell>``. A multiplexer serves as
an AND gate (S and A0 on one input, A1 on the other) or an OR gate (S and
A1 on one input, A0 on the other), so that kinds of which an island holds
one are not all taken from the same islands. The 22 cells are 11 in i25, 5
in i23 and 6 in i28: by kind, 1 flip-flop, 5 multiplexers, 3 AND2, 3 OR2,
3 NOR2, 2 NAND2, 2 a21o, 1 XOR2, 1 inverter and 1 buffer.

4 Runs
======

Every run of the stage started from release 1.2's routed database (run
``spares``). The stage takes about 25 seconds on 4 threads.

======  ========  ============================================================  ======================================
Run     Commit    Result                                                        Decided
======  ========  ============================================================  ======================================
e2a     189b965-  stage complete; RESET_B on the synchronizer's output net,     reset from the tree's nets that reach
                  1,000 um away on Metal5                                       reset pins (R5-1)
e2b     189b965-  stage complete; SCE on the input buffer's net of              scan enable from nets that drive SCE
                  ``scan_en``, 258 um away                                      pins, polarity traced (R5-2)
e2c     189b965   equivalence and register checks fail on                       the read term leaves out
                  ``ring_out_data[0]``                                          ``header_read``
e2d     41f6088   equivalence, register, frozen and physical checks pass;       patched bench (R5-6)
                  power and IR fail in the workload's register check at 0x014
eco2    b3def3b   SIGNOFF PASS, 30 checks, record written                       release 1.3
======  ========  ============================================================  ======================================

In run e2c the equivalence check found that the output register takes its
header branch first: in a state where ``header_read`` and ``access_read``
are both high, the RTL answers with the header's bit 0 and the first
mapping with LOCK. The read term now leaves out ``header_read``. Run eco2
also moved SUBARRAY_MASK's gate from island i24 to i28's free multiplexer,
which shortened its wires by about 200 um, and checks ``header_read`` by its
function.

5 Frozen figures
================

The sign-off's comparison of the final layout with release 1.2's routed DEF
gives the figures below (run ``eco2``). ``[frozen] keep`` holds the ports,
pins, pin order, outline and base layers, and ``layers`` TopVia1, TopMetal1,
TopVia2 and TopMetal2.

===============  ======  ======
Figure           Value   Bound
===============  ======  ======
cells_added      0       0
cells_removed    0       0
cells_resized    0       0
cells_moved      0       0
nets_rerouted    57      none
===============  ======  ======

Of the 57 nets, 22 are new and 35 were routed again: 11 tie nets that lost
loads (two of them have no load left), the 7 write-enable nets and the two
D nets that were cut, and the nets that gained a load (the address bits 2
and 3, ``access_write``, ``access_read``, ``mid_data[0]``, the five decode
nets, ``_01039_``, the clock leaf, the reset and scan-enable nets and the scan
net of ``command_payload[54]``). The changed wires lie on Metal1 to Metal5
and Via1 to Via4. Metal5 and Via4 change because three nets that gained a
load ran on Metal5 (``mid_data[0]`` from the west end and the address bits 2
and 3), and a changed net is routed whole, and because the router took
Metal5 for ten of the new and changed nets. The top metals and the grid are
unchanged.

6 Before and after
==================

Release 1.2 is run ``spares`` and release 1.3 is run ``eco2``. Slack is in ns
from the sign-off command, skew from the own check.

==============================  ==================  ==================
Figure                          Release 1.2         Release 1.3
==============================  ==================  ==================
Setup, func, slow               +1.4267             +1.4260
Setup, func, typical            +2.3282             +2.3275
Setup, func, fast               +2.7382             +2.7379
Hold, func, slow                +0.2904             +0.2915
Hold, func, typical             +0.1592             +0.1598
Hold, func, fast                +0.0803             +0.0807
Setup, shift, slow              +6.0667             +6.0667
Setup, shift, typical           +6.6680             +6.6680
Setup, shift, fast              +6.9889             +6.9889
Hold, shift, slow               +0.2904             +0.2915
Hold, shift, typical            +0.1592             +0.1598
Hold, shift, fast               +0.0803             +0.0807
Workload power                  35.98 mW            35.99 mW
Leakage                         12.59 uW            12.59 uW
Clock-tree power                10.54 mW            10.54 mW
Static IR drop                  0.136% (1.63 mV)    0.136% (1.63 mV)
DRC, LVS, antennas              clean               clean
clk skew, slow                  0.470 ns            0.471 ns
clk skew, typical               0.289 ns            0.290 ns
clk skew, fast                  0.186 ns            0.186 ns
Running-best loop, setup        +1.825              +1.825
Running-best loop, hold         +0.259              +0.259
Scan chains                     4, 5, 8 at 942,     4, 5, 8 at 942,
                                939, 425            939, 426
Spare flip-flops apart          96                  95
Wire length                     2,146,743 um        2,152,513 um
Utilization                     58.6%               58.6%
Coverage, lines and branches    98.8%, 97.8%        98.8%, 97.8%
Mutants, all and control        90%, 95%            90%, 95%
==============================  ==================  ==================

Setup at the slow corner fell by 0.7 ps and the clk skew rose by 1 ps at the
slow and typical corners. No clk net was touched, and the clk tree's cells
are those of release 1.2, so both come from coupling to the new wires near
the ring node. Hold at every corner rose by up to 1.1 ps.

7 New paths
===========

The paths through the 22 used cells, into their inputs and into the pins
that the change rewired (76 endpoints) were timed with the sign-off's own
parasitics and set-up of run ``eco2``, one corner and mode a session, by
``make eco2-new-paths`` (``runs/new_paths_eco2.txt``). The worst of them is
below, with the whole design's worst slack for comparison; in each session
the design's figure equals the sign-off's.

===============  =====  =============  ==============  ===========================================
Corner           Mode   Design (ns)    New paths (ns)  Worst new path
===============  =====  =============  ==============  ===========================================
slow             func   +1.426 setup   +19.346 setup   ``mid_data[0]`` to ``status_refused``
fast             func   +0.081 hold    +0.195 hold     ``command_payload[54]`` to the lock's SCD
slow             shift  +6.067 setup   +34.346 setup   ``mid_data[0]`` to ``status_refused``
fast             shift  +0.081 hold    +0.195 hold     ``command_payload[54]`` to the lock's SCD
===============  =====  =============  ==============  ===========================================

The new paths are ring paths on the 25 ns ``ring_clk``, so their setup slack
is large; the longest starts at ``mid_data[0]`` at the west end and crosses
the settings decode. The closest hold is the scan path into the lock
flip-flop, whose source and the lock share one clock leaf; it holds 0.195 ns
at the fast corner against the stage's own figure of 0.198 ns. No delay cell
of the pool was needed. The typical corner lies between the two (+21.600
setup, +0.332 hold in mode ``func``).

8 Spare pool
============

The spare check of run ``eco2`` takes a spare cell into the pool only while
every input is on a tie net and no output is connected; the 22 used cells
are listed apart. The pool before and after, by kind, with each kind's
largest distance from a flip-flop to its nearest free spare, is below.

=========  ===========  ===========  ===============  ===============
Kind       Release 1.2  Release 1.3  Reach 1.2 (um)   Reach 1.3 (um)
=========  ===========  ===========  ===============  ===============
sdfrbpq_1  96           95           249.5            249.5
inv_1      96           95           236.3            236.3
buf_1      48           47           246.3            246.3
buf_2      48           48           247.8            247.8
nand2_1    48           46           240.9            240.9
nor2_1     48           45           252.7            282.5
and2_1     48           45           251.9            282.8
or2_1      48           45           261.0            281.1
xor2_1     48           47           258.4            258.4
mux2_1     96           91           255.3            255.3
a21o_1     48           46           248.9            248.9
o21ai_1    48           48           239.4            239.4
dlygate4   48           48           258.2            258.2
tiehi      48           48           243.5            243.5
tielo      240          240          n/a              n/a
=========  ===========  ===========  ===============  ===============

Every kind stays within the bound of 300 um. NOR2, AND2 and OR2 lose their
cells in all three islands next to the ring node, so the ring's own
registers are now the farthest from them (``command_copy[57]`` and
``command_copy[49]`` of the core side, 281 to 283 um). A second fix in the
ring node would take these kinds from islands i20, i22, i24, i26 or i27.

9 Picture
=========

The picture below, written by ``make eco2-picture``, marks the reconnected
cells by the net they drive and draws the new and rerouted wires over
release 1.2's cell density, with the ring node enlarged.

.. image:: r08_eco2_changes.png
   :alt: Cells and wires that ECO 2 changed, run eco2

10 Not run, and weak points
===========================

- The bench runs at S = 4 only. It does not test a refused START or a
  refused bank read while LOCK is set, a ring or core reset while the
  CONFIG_LOCK write itself is in flight, or a START crossing at a core reset
  with LOCK set.
- That all six locked writes behind a crossing START land before the core
  copies the START rests on the slowed core clock of ECO 1's run, not on a
  measurement.
- The mutant draw of the patched RTL put no mutant into the lock logic; the
  lock's tests were seen to fail on 20 faulty copies of the ring node
  instead. The four survivors are release 1.0's listed ones.
- No capture patterns test the lock's logic; the scan shift check covers
  chain 8 with the lock flip-flop at 426 flip-flops.
- Metal5 and Via4 are not frozen, since the router takes a changed net whole
  (section 5).
- The west end's ``clk`` leaf reach (design review, R4-5) stays open: this
  change took a ``ring_clk`` flip-flop.
- The ECO 1 stage's own hold check (run record R06) extracted the wires
  without handing them to the timer, which the layout tool does only with
  ``-for_timing`` (its log says so), so its hold figures saw no wires. The
  ECO 2 stage hands them over. The released ECO 1 stage is left as it is;
  release 1.1's hold was always judged by the sign-off command.
