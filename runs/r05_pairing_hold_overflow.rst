==========================================================
be6 Register pairing, hold repair by class and routing
==========================================================

1 Register pairing
==================

The sign-off configuration of be5 listed the partial correlators' registers
as retimed, but none of them had been moved. At S = 4 the partial correlator
has one adder tree, and its term, header, count and held-sum registers were
arrays with a dimension of one entry. Synthesis names such a bit with the
extra index (``held_x[0][0][8]``) and the register check's reading of the
RTL without it (``held_x[0][8]``), so 364 registers stayed unpaired.

The registers are now one-dimensional arrays indexed by tree and symbol, or
plain vectors, at every segment count (commit 6cb02b3). The new RTL's
netlist was proved equal to the RTL of the freeze at f4c867c with
``make equivalence-freeze`` (mode replace, registers free, ``scan_en`` at 0,
7 minutes). Bench, coverage and mutants passed again on the new RTL. The
register check of be6 passed with no retimed entry. It still prints this
note:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 807 s
           note: not a full proof: 949 of 25260 compare points rest on 20000
           random cycles (u_corr0.u_combiner.metric[10], ...)

The 949 points are the combiners' metric outputs, behind the rotation
multipliers, which the check samples instead of proving. The equivalence
check of the placed netlist covers them in full.

2 Hold buffers by class
=======================

``make hold-classes`` sorts the hold buffers of a routed run by endpoint and
by whether launch and capture hang on the same column tap. The classes of
be5 and be6 are listed below, with buffer area and workload power from each
run's sign-off power report.

=================================  =====  =====  =========  =========  ========  ========
Class                              be5    be6    be5 um2    be6 um2    be5 uW    be6 uW
=================================  =====  =====  =========  =========  ========  ========
SRAM data, address, enable, mask   774    756    10,071     9,962      11.1      10.3
Shift paths                        672    12     4,915      87         30.4      1.1
Functional register paths          180    53     1,306      385        9.8       1.5
Ports                              46     11     348        80         7.5       4.1
All                                1,672  832    16,642     10,514     58.7      17.0
=================================  =====  =====  =========  =========  ========  ========

In be5, 225 of the shift-path buffers sat between flip-flops on different
column taps: the chains were cut into eight slices of equal count along x,
which do not follow the four column trees. The other 447 were on shift paths
inside one tree, where the flow's hold margin of 0.1 ns, set for the SRAMs,
exceeded what a direct Q to scan-input path gives.

Two fixes followed. The ``clk`` flip-flops are now shared into four groups
of equal count, one for each tap, with each clock gate and its flip-flops
kept whole. Every group holds two chains of 936 or 937 flip-flops, and the
clock trunk hands each flip-flop to the tap of its group (commit 2573eaa).
The flow's hold margin is 0.05 ns, and the SRAM clock pins carry 0.05 ns
more hold uncertainty in the layout constraints, so the SRAM inputs keep
their margin (commit abe55dd).

For the SRAM inputs, ``make sram-clock`` compares each SRAM clock pin with
the registers that launch its inputs at the fast corner. In be6 every SRAM
clock arrives 0.113 to 0.150 ns before the mean of its launch registers, so
the clock already works for hold there. The delay that remains is the
macros' own hold time, 0.16 to 0.34 ns at the fast corner against a
clock-to-output of about 0.14 ns. Moving the SRAM clocks earlier still would
spend the skew budget: the SRAMs are already the earliest ``clk`` sinks, at
0.408 ns of skew against the specification's 0.6 ns at the slow corner.

.. code-block:: text

   SRAM                            A_CLK registers earliest     mean   latest mean-A_CLK
   u_capture0.u_sram.u_macro       0.652        59    0.763    0.786    0.800      0.134
   u_metric3.u_sram.u_macro        0.675        41    0.785    0.788    0.789      0.113

The hold buffers fell from 1,672 to 832, their area from 16,642 to
10,514 um2 and their workload power from 58.7 to 17.0 uW. The workload power
of the block rose from 34.84 to 35.28 mW, because the clock tree's share
rose from 9.46 to 9.91 mW. The tap groups do not end at the column edges:
the outer 1% of a group's flip-flops lie up to 250 um past its column, and
some gated trees reach further, so the tap trees are longer.

3 Global routing overflow
=========================

Global routing of be5 left one Metal4 gcell edge one track over its adjusted
capacity, and detailed routing started anyway.

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   violation type: Vertical congestion
       srcs: net:_08803_ net:_08804_ net:_08835_ net:net13218 net:net13507 net:net13511 net:net9834
       comment: capacity:6 usage:7 congestion:1
       bbox = (417.6000, 446.4000) - (424.8000, 453.6000) on Layer -

The edge lies on the VDD strap at x = 417.76 to 421.76 um, in the middle of
the first correlator's combiner, whose AND-OR cells (``a22oi``,
``a221oi``) crowd there. Each rail-to-strap via stack was as wide as the
4 um strap, so at every rail it closed all Metal2 and Metal4 tracks under
the strap. The stacks now have two cuts a level, which frees those tracks:
the vertical resources of Metal2 and Metal4 rose from 508,165 to 548,914
tracks, the first-pass overflow fell from 1,172 tracks on 772 edges to 388
on 250, and global routing of be6 ended with none. The derived static drop
of the grid rises from 0.3% to 0.4%, and the sign-off measured 0.24%
(2.93 mV) against 0.09% before.

The stage after global routing now stops when the router left any edge over
capacity. On be5's global-route database it stops with
``[ERROR FLW-0963] Global routing left 1 gcell edges over capacity``.

4 Before and after
==================

The figures below are the sign-off command's (slack, power, IR, DRC) and the
project's own checks (skew, utilization) on be5 and be6.

==============================  ============  ============
Figure                          be5           be6
==============================  ============  ============
Setup WNS, slow corner          +1.483 ns     +1.455 ns
Setup TNS                       0             0
Hold WNS, fast corner           +0.113 ns     +0.075 ns
Global-route overflow           1 edge        0
DRC                             0             0
Cell and SRAM area              1,347,203     1,342,225
Workload power                  34.84 mW      35.28 mW
Static IR drop                  0.09%         0.24%
Hold buffers                    1,672         832
clk skew, slow                  0.400 ns      0.408 ns
clk skew, typical               0.254 ns      0.263 ns
clk skew, fast                  0.167 ns      0.192 ns
Utilization                     58.0%         57.8%
==============================  ============  ============

``make signoff`` on be6 ended in SIGNOFF PASS with 30 checks passed, and the
project's own checks passed: skew, utilization, 9 of 9 chains through the
scan shift check, the four-state check and the view checks.

5 Not done
==========

The SRAM inputs keep 756 hold buffers, because their cause is the macros'
hold time. The 949 sampled compare points of the register check remain.
