==============================
R02 First placement at 7.52 ns
==============================

1 Run
=====

The full design at commit 154961d (S = 4) was synthesized and taken through
floorplan, macro and pin placement, power grid, scan flip-flop replacement,
scan stitching, global and detailed placement with the slow and fast corners.
Clocks are ideal. OCV of 5%, the 0.23 ns setup uncertainty, the scan
flip-flops and the 68 clock gates are in. The run also wrote a copy repaired
by the flow's post-placement timing repair (R02a).

2 Figures
=========

The figures of both databases are listed below.

====================  ==================  ==================
Figure                R02 placed          R02a repaired copy
====================  ==================  ==================
slow setup WNS        -1.112 ns           +0.947 ns
slow setup TNS        -51.05 ns           0
fast hold WNS         -0.267 ns           +0.022 ns
running-best slack    +2.15 ns            +2.27 ns
utilization           54.4%               n/a
GPL overflow          0.096               n/a
instances             39,265              n/a
====================  ==================  ==================

3 Worst paths
=============

All 20 worst endpoints before repair are in ``u_corr0.u_partial``. The path
runs from the segment step register through the segment select, the sign and
swap logic and the 8-term adder into the segment register and its three held
copies::

  u_corr0.u_partial.step -> segment select (about 0.2 pF a select bit)
                         -> 8-term adder -> segment_x, g_held[*].sum
  slack -1.11 ns to -0.78 ns (slow corner)

The select bits and the selected sample bits each drive about 0.2 to
0.26 pF, which costs about 2.5 ns as placed, and the adder about 4 ns.

The running-best loop closes with 2.15 ns to spare. Its worst path runs from
``u_sched.u_best.best_sum[1]`` through the 16-bit compare into
``best_offset[4]`` in 4.78 ns.

4 Decision
==========

The partial-correlator path is fixed in the RTL before the clock tree: a
registered, duplicated decode of the step replaces the shared select, so the
placed design meets the period without relying on repair.
