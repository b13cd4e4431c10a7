================================================================
be6 and be7 Register pairing, hold repair by class and routing
================================================================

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
7 minutes). Bench, coverage and mutants passed again on the new RTL, with
the same eight survivors. The register check of be6 and be7 passed with no
retimed entry. It still prints this note:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 754 s
           note: not a full proof: 949 of 25260 compare points rest on 20000
           random cycles (u_corr0.u_combiner.metric[10], ...)

The 949 points are the combiners' metric outputs, behind the rotation
multipliers, which the check samples instead of proving. The equivalence
check of the placed netlist covers them in full.

2 Hold buffers by class
=======================

``make hold-classes`` sorts the hold buffers of a routed run by endpoint and
by whether launch and capture hang on the same column tap. The classes of
be5 and be7 are listed below, with buffer area and workload power from each
run's sign-off power report. Run be6 had 832 buffers, 12 of them on shift
paths.

=================================  =====  =====  =========  =========  ========  ========
Class                              be5    be7    be5 um2    be7 um2    be5 uW    be7 uW
=================================  =====  =====  =========  =========  ========  ========
SRAM data, address, enable, mask   774    696    10,071     9,952      11.1      10.7
Shift paths                        672    18     4,915      131        30.4      0.6
Functional register paths          180    86     1,306      624        9.8       2.5
Ports                              46     19     348        145        7.5       5.3
All                                1,672  819    16,642     10,852     58.7      19.1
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
the registers that launch its inputs at the fast corner. In be7 every SRAM
clock arrives 0.101 to 0.135 ns before the mean of its launch registers, so
the clock already works for hold there. The delay that remains is the
macros' own hold time, 0.16 to 0.34 ns at the fast corner against a
clock-to-output of about 0.14 ns. Moving the SRAM clocks earlier still would
spend the skew budget: an SRAM is the earliest ``clk`` sink, at 0.433 ns of
skew against the specification's 0.6 ns at the slow corner.

.. code-block:: text

   SRAM                            A_CLK registers earliest     mean   latest mean-A_CLK
   u_capture0.u_sram.u_macro       0.729        59    0.842    0.851    0.861      0.121
   u_metric2.u_sram.u_macro        0.770        41    0.851    0.871    0.881      0.101

The hold buffers fell from 1,672 to 819, their area from 16,642 to
10,852 um2 and their workload power from 58.7 to 19.1 uW. The workload power
of the block rose from 34.84 to 35.87 mW, because the clock tree's share
rose from 9.46 to 10.50 mW. The tap groups do not end at the column edges:
the outer 1% of a group's flip-flops lie up to 250 um past its column, and
some gated trees reach further. The trees have 1,525 buffers and 207 mm of
wire in be7, against 1,436 and 197 mm in be5.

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
the strap.

In be6 the stacks had two cuts a level. Global routing ended with no
overflow, but the Metal3 landing of a two-cut stack is under the minimum
area, so the grid generator added 5,686 Metal3 fill patches, and the
floorplan check of the placed design failed on them:

.. code-block:: text

   FAIL  grid wires on ['Metal1', 'Metal3', 'Metal5', 'TopMetal1'] (Metal1, Metal5, TopMetal1)

Run be7 has three cuts a level, which need no patch (commit 62ff84f). The
vertical resources of Metal2 and Metal4 rose from 508,165 tracks in be5 to
542,872, the first-pass overflow fell from 1,172 tracks on 772 edges to 322
on 218, and global routing of be7 ended with none. The derived static drop
of the grid rises from 0.3% to 0.4%, and the sign-off measured 0.13%
(1.62 mV) against 0.09% in be5 and 0.24% in be6.

The stage after global routing now stops when the router left any edge over
capacity. On be5's global-route database it stops with
``[ERROR FLW-0963] Global routing left 1 gcell edges over capacity``.

4 Before and after
==================

The figures below are the sign-off command's (slack, power, IR, DRC) and the
project's own checks (skew, utilization) on be5, be6 and be7.

==============================  ============  ============  ============
Figure                          be5           be6           be7
==============================  ============  ============  ============
Setup WNS, slow corner          +1.483 ns     +1.455 ns     +1.453 ns
Setup TNS                       0             0             0
Hold WNS, fast corner           +0.113 ns     +0.075 ns     +0.080 ns
Global-route overflow           1 edge        0             0
DRC                             0             0             0
Cell and SRAM area (um2)        1,347,203     1,342,225     1,343,357
Workload power                  34.84 mW      35.28 mW      35.87 mW
Clock tree power                9.46 mW       9.91 mW       10.50 mW
Static IR drop                  0.09%         0.24%         0.13%
Hold buffers                    1,672         832           819
clk skew, slow                  0.400 ns      0.408 ns      0.433 ns
clk skew, typical               0.254 ns      0.263 ns      0.264 ns
clk skew, fast                  0.167 ns      0.192 ns      0.168 ns
Utilization                     58.0%         57.8%         57.8%
==============================  ============  ============  ============

``make signoff`` on be6 ended in SIGNOFF PASS with 30 checks passed. On be7
the record check failed, because the workload power of 35.87 mW lay 2.9%
over the 34.84 mW recorded from be5, against a tolerance of 2%. All other
checks passed, and so did the project's own: skew, utilization, 9 of 9
chains through the scan shift check, the four-state check and the view
checks. A run with ``--record`` on be7 then renewed the record.

5 Not done
==========

The SRAM inputs keep 696 hold buffers, because their cause is the macros'
hold time. The 949 sampled compare points of the register check remain.
Tap groups cut at the column edges instead of at equal counts would keep
be5's tree, with chains of about 870 to 1,040 flip-flops (an estimate from
be5's placement), but this was not run.
