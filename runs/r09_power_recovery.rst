=========================================================
R09 Power recovery, release 2.0
=========================================================

1 Change
========

Release 2.0 lays out release 1.3's function anew, from release 1.3's RTL
(the patched copy under ``build/eco2/src``), in the floorplan, pins, pin
order and outline of the earlier releases. Synthesis infers clock gates on
registers with an enable, and the clock tree is built with tap groups cut
at the column edges, small leaf buffers, gated trees held as built and each
gate at the centre of its registers (specification, section 12.4). The
spare stage of release 1.2 then adds the spare pool to the routed layout.
The aim was a workload power of at most 32.39 mW at the typical corner, 10%
below release 1.3's 35.99 mW (run ``eco2``).

2 Analysis of release 1.3
=========================

The sign-off's power check of run ``eco2`` was broken down by group,
register unit, enable activity and clock-tree level (``make power-analysis
FLOW_RUN=eco2 SIGNOFF_OUT=build/signoff/eco2``; the full tables are in
``runs/power_eco2.rst``). The groups are listed below.

==================  =========  ========  =======
Group               Instances  mW        Share
==================  =========  ========  =======
registers           8,021      19.599    54.5%
clock tree          1,589      10.538    29.3%
SRAM macros         8          0.034     0.1%
logic and the rest  238,537    5.813     16.2%
total                          35.985
==================  =========  ========  =======

Of the registers' 19.60 mW, 18.87 mW is the internal power of the register
cells, which their clock pins dominate, and 0.72 mW the switching of their
outputs. The registers fall into the classes below by their clock.

==========================  =====  =======  ============
Registers                   Count  mW       uW each
==========================  =====  =======  ============
free clock, no enable       1,712  10.713   6.26
free clock, with an enable  828    4.337    5.24
behind the RTL's 64 gates   4,960  3.780    0.76
``ring_clk``, with enable   359    0.582    1.62
==========================  =====  =======  ============

The 1,176 flip-flops of the four combiners draw 7.73 mW on the free clock
and have no enable, so synthesis cannot gate them. The 828 free flip-flops
with an enable are the candidates. Their enable share was traced from each
register's data cone under the workload's activity for 789 of the 828
bits. The largest groups load in very few cycles: ``command_copy`` (69
bits, 0.39 mW) in none, ``snapshot_payload`` (77 bits) in 3.3%,
``bank_data`` in 0.7%, the metric banks' ``memory_entry`` in 0.2%, the
correlators' ``hold_data`` in 5.6%. The capture buffers' ``replay_index``
loads in 98.7%.

The ``clk`` tree has 1,449 buffers and 64 gates on 14 levels with 195.0 mm
of wire and draws 10.26 mW, ``ring_clk``'s 76 cells 0.28 mW. Its 335
``buf_4`` leaves on the free clock draw 3.61 mW. The 679 leaves behind the
RTL's gates are all ``sg13g2_buf_16``, although none drives more than 8
sinks. The tap trees' call of the tree builder sizes them up after the
gated trees are built, to bring the gated registers earlier (section 4).

3 Review
========

The plan was reviewed on trial layouts v2a and v2c before the release runs
(design review, section 7). Rows R6-1 to R6-9 are listed there with their
fixes and covering runs. The serious one was R6-1: the small leaf buffers
of trial v2c did not reach the gated trees, whose leaves the tap trees' call
had sized up to ``buf_16`` again. Every limit passed on v2c, including the
gate enables' setup (+2.55 ns worst inferred gate) and hold (+0.134 ns) and
the SRAMs' hold (+0.117 ns worst).

4 Runs
======

Each trial ran the whole flow from synthesis and the sign-off's power check
on its routed layout (``--only power``). Power is the workload's at the
typical corner, setup and hold the flow's final report at the slow and fast
corners, before the spare stage. Trials were made with the settings given
on the command line before they were committed.

======  ===============================================================  =====  ======  ======  ==================================
Run     Settings                                                         mW     Setup   Hold    Decided
======  ===============================================================  =====  ======  ======  ==================================
eco2    release 1.3                                                      35.99  +1.426  +0.081  the base
v2a     inferred gates (172 on 783 bits), release 1.3's tree             32.48  +1.435  +0.076  gating saves 3.5 mW
v2b     v2a, tap groups at the column edges                              32.50  +1.432  +0.082  columns alone save nothing
v2c     v2b, leaf clusters on ``buf_1``, ``buf_2``, ``buf_4``            31.39  +1.434  +0.067  small leaves on the tap trees
v2d     v2c with tap groups of equal count                               31.18  +1.349  +0.059  columns kept for setup
v2e     v2c, replay index left ungated                                   31.87  +1.503  +0.083  gated leaves vary run to run
v2f     v2d, gated trees held as built                                   30.30  +1.372  +0.070  gated leaves stay small
v2g     v2d, replay index left ungated                                   31.00  +1.388  +0.082  replay index left ungated
v2h     columns, small leaves, gated trees held, fan-out 8 at the top    30.74  +1.517  +0.085  the tree settings
v2i     v2h with tap groups of equal count                               30.92  +1.363  +0.081  columns kept
v2j     v2h, gates at the centre of their registers                      29.54  +1.415  +0.086  gates moved
v2k     v2j, at most 8 bits a gate (112 gates)                           30.25  +1.541  +0.075  not taken (R6-8)
v2l     v2j, ``ring_clk`` leaves of at most 7                            29.63  +1.430  +0.085  release 2.0's layout
======  ===============================================================  =====  ======  ======  ==================================

Gating alone (v2a) took 3.5 mW off the registers and left the tree's 10.6
mW as it was. The first tries of v2c (buffers up to ``buf_8`` for the whole
tree) and of v2h and v2i stopped at the flow's check of clock fan-out: the
tree builder put 10 or 11 loads on a tap's net. With the library's limit set
as a design limit (``CTS_MAX_FANOUT``) it keeps 8 there too.

The leaf buffers of the tap trees fell to ``buf_1``, ``buf_2`` and ``buf_4``
in v2c, but the gated trees' leaves stayed ``buf_16``: the tap trees' call
of the tree builder had sized them up from the ``buf_4`` of their own call,
as a probe of the tree step between the two calls showed (792 ``buf_4``
after the first, 805 ``buf_16`` after the second). Holding the gated trees'
buffers as built (v2f, v2h) took their leaves' power from 1.2 to 0.5 mW.

In v2h, 16 of 236 gates still stood over 250 um from the centre of their
registers, where their enable logic had pulled them, and the tap trees
needed many buffers to reach those gates early. With each gate moved to
the centre of its registers before the tree (v2j), the buffers above the
free leaves fell from 114 to 78, and the power by 1.2 mW.

The eight gates on the capture buffers' replay index are enabled in 98.8%
of the workload's cycles. Each costs its gate and tree, about 31 uW, and
saves about 4 uW, so the index keeps its multiplexers. Trials v2e and v2g
differ from v2c and v2d in that alone, and moved by +0.48 and -0.18 mW:
the gated trees' clustering changes from run to run by more than this
group is worth.

In v2j every ``ring_clk`` leaf held 8 flip-flops, so the spare check found
no ``ring_clk`` leaf with room for a metal-only fix. The ring tree is now
built in a call of its own with leaves of at most 7 (v2l), which cost 0.09
mW.

Runs v2 and v2-spares are release 2.0's layout and its spare stage, made
with 8 threads from the committed settings. The routed DEF of run v2 is
byte for byte that of v2l, which ran with 6 threads. The whole sign-off of
run v2-spares with the record ended in SIGNOFF PASS with 30 checks passed.
Release 2.0 is commit 4867245. Its clean ``make v2-signoff`` (864 s)
rebuilt the routed DEFs of runs v2 and v2-spares byte for byte and ended in
SIGNOFF PASS with 31 checks passed, the record included, with every own
check passing, and ``signoff run --release`` on that database ended in
SIGNOFF PASS with 31 checks passed (sign-off excerpt of release 2.0).

5 Power before and after
========================

The workload power of releases 1.3 and 2.0 at each corner is listed below
(``make corner-power`` on runs ``eco2`` and ``v2-spares``, each with the
sign-off's parasitics and activity of its own run).

===============  =================  ======================  ======
Corner           Release 1.3, eco2  Release 2.0, v2-spares  Change
===============  =================  ======================  ======
slow_1p08V_125C  29.41 mW           24.36 mW                -17.2%
typ_1p20V_25C    35.99 mW           29.63 mW                -17.7%
fast_1p32V_m40C  43.99 mW           36.18 mW                -17.8%
===============  =================  ======================  ======

The typical corner's figures by group and by the registers' unit are listed
below (``make power-analysis`` on both runs; the full tables of release 2.0
are in ``runs/power_v2.rst``).

===============================  =================  ======================
Group or unit                    Release 1.3, eco2  Release 2.0, v2-spares
===============================  =================  ======================
registers                        19.60 mW           15.99 mW
  correlators and combiners      11.71 mW           11.64 mW
  metric banks' control          2.17 mW            1.21 mW
  register ring                  1.95 mW            0.94 mW
  capture control                1.79 mW            1.39 mW
  scheduler                      1.61 mW            0.45 mW
  sum                            0.36 mW            0.36 mW
clock tree                       10.54 mW           7.75 mW
SRAM macros                      0.034 mW           0.034 mW
logic and the rest               5.81 mW            5.85 mW
total                            35.99 mW           29.63 mW
===============================  =================  ======================

The 743 gated register bits drew 3.83 mW in release 1.3 and draw 0.23 mW
in release 2.0. The 40 bits of the replay index and the 1,176 of the
combiners keep drawing what they did.

6 Clock tree
============

The ``clk`` tree is listed below (power analysis, section 4).

==========================  =================  ======================
Figure                      Release 1.3, eco2  Release 2.0, v2-spares
==========================  =================  ======================
buffers and inverters       1,449              1,640
clock gates                 64                 226 (162 inferred)
levels                      14                 11
wire                        195.0 mm           175.7 mm
power                       10.26 mW           7.39 mW
free leaf buffers           335 ``buf_4``,     250 ``buf_4``, 62
                            39 larger          ``buf_2``
gated leaf buffers          679 ``buf_16``     806 ``buf_4``, 158
                                               ``buf_8``, 28 ``buf_2``
==========================  =================  ======================

The tree has more buffers, but smaller ones. The ``ring_clk`` tree has 97
cells and 9.61 mm of wire against 76 cells and 10.47 mm, and draws 0.36 mW
against 0.28 mW, with its two inferred gates and leaves of at most 7.

7 Gates and registers
=====================

Synthesis inferred 164 gates on 743 register bits, 162 on ``clk`` and 2 on
``ring_clk`` (``access_address``), of at most 5 bits each. The gated groups
are the scheduler's settings, results, beam command and running best, the
ring core's copies and bank data, the metric banks' memory entry and
address, the capture buffers' memory address and replay sample, and the
correlators' holding registers. 445 enable bits keep their multiplexers:
the replay index by choice, most of the ring node's registers on
``ring_clk``, counters whose enables synthesis found late, and single bits.
Synthesis gave 33,799 cells against 35,210 for release 1.3.

8 Timing
========

The sign-off's worst slack in both modes at three corners is listed below,
in ns.

==========================  =================  ======================
Check                       Release 1.3, eco2  Release 2.0, v2-spares
==========================  =================  ======================
func setup, slow            +1.426             +1.419
func setup, typical         +2.328             +2.329
func setup, fast            +2.738             +2.745
func hold, slow             +0.291             +0.289
func hold, typical          +0.160             +0.163
func hold, fast             +0.081             +0.079
shift setup, slow           +6.067             +5.800
shift setup, typical        +6.668             +6.522
shift setup, fast           +6.989             +6.910
shift hold, fast            +0.081             +0.079
==========================  =================  ======================

The recovery gives up 0.007 ns of setup slack at the slow corner. The
running-best loop's worst setup path now ends at a gate's enable, +2.682
ns at the slow corner against +1.825 ns, and its hold slack is +0.320 ns
against +0.259 ns (loop excerpt of run v2-spares). The ``clk`` skew is
0.433, 0.272 and 0.178 ns at the slow, typical and fast corners (release
1.3: 0.471, 0.290, 0.186).

9 Layout checks
===============

The figures of the sign-off and the own checks on run v2-spares are listed
below.

=================================  =================  ======================
Figure                             Release 1.3, eco2  Release 2.0, v2-spares
=================================  =================  ======================
static IR drop                     0.136% (1.63 mV)   0.133% (1.60 mV)
DRC, LVS, antennas                 clean              clean
utilization                        58.6%              57.3%
placed cells                       43,321             42,213
wire                               2,152.5 mm         2,157.3 mm
spare cells, farthest kind         282.8 um, 794      250.4 um, 1,056 cells
                                   left
``clk`` leaf with room, farthest   694.1 um           294.8 um
``ring_clk`` leaf with room        1,439.6 um         1,475.9 um
scan chains on ``clk``             936 to 942         835 to 1,094
=================================  =================  ======================

10 Picture
==========

The ``clk`` trees of both releases are drawn in ``runs/r09_clock_trees.png``
(``make clock-tree-picture``): taps, trunk, the hull of each tap group's
registers, and the gated trees' buffers and registers in one colour for
each gate. Release 2.0's tap groups keep closer to their columns in the
correlators, and the inferred gates stand among their registers in the
scheduler and ring. Gated groups whose registers spread, and the SRAM read
registers, still reach past a column's edge (design review, R6-3).

.. image:: r09_clock_trees.png
   :alt: clk trees of releases 1.3 and 2.0, taps and gated trees coloured by gate

11 RTL changes not made
=======================

The function stays release 1.3's. Two RTL changes would save more, by the
workload's activity of run v2-spares:

- The SRAM read registers of the capture buffers (``read_word``, 192
  flip-flops, 0.97 mW) and metric banks (``read_data``, 128 flip-flops,
  0.68 mW) load in every cycle, and their outputs change in fewer than 1 in
  1,000 cycles. An enable from the read request would let synthesis gate
  them and save about 1.5 mW.
- The combiners' 1,176 flip-flops (7.73 mW) run on the free clock, and
  their pipeline holds valid data (``coef_valid``) in 45.7% of the
  workload's cycles. Gated by the valid bits, one gate a pipeline stage,
  they would save about 3 mW after the gates and their trees. This is an
  estimate from the fitted gate costs of section 4 and the design review,
  not a run.

12 Not run, and weak points
===========================

- No capture patterns were made. With ``scan_mode`` at 1 every gate is
  open, so the gates' enable logic is not observed (R6-4).
- The gated trees' clustering changes between runs by up to about 0.5 mW
  either way (v2e against v2c, v2g against v2d), so two settings that differ
  by less than that were told apart by their cause, not by their power.
- The tree builder's skew bound, the leaf cluster size on ``clk`` and the
  hold margins were not changed.
- The ``ring_clk`` leaves with room lie up to 1,475.9 um from the islands
  at both ends (R6-6).
- The sign-off's register check rests 952 of 25,311 compare points on
  random cycles (signoff/pending), as in release 1.3.
- The bench runs at S = 4 only, and the bench and its cases are release
  1.3's, unchanged.
