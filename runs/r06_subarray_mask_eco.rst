====================================================
R06 Subarray mask, an ECO on the release 1.0 layout
====================================================

1 Change
========

Release 1.1 adds the SUBARRAY_MASK register at address 0x007. A START
copies it with the other settings, a START with mask 0 is refused, and in a
sweep a masked subarray's metric enters the cross-subarray sum as 0. The
gate sits in front of the pair-adder registers, so the beam-command latency
stays 21 cycles (24 with late samples). The change was reviewed before its
RTL (design review, section 4) and is made as an ECO on the signed-off
routed database of release 1.0, whose RTL and scripts stay as they are.

Every source change is a patch in ``eco/`` that ``make eco-source`` applies
to a copy under ``build/eco1/src``: the RTL (16 new registers, the address
decode, the refusal, the wider command payload and copy, and the gate), the
model and its cases, the bench with five new runs in three simulations, and
the specification and interface. The nine runs of release 1.0 pass on the
ECO's RTL, and the only change to them is the register check's expected value
at 0x007 (design review, case R3-3). The patched RTL is synthesized in full
as the reference netlist of the equivalence check, and the layout is not
made from it.

This is an all-layer ECO, because release 1.0 carries no spare cells. The
ECO stage (``flow/eco1.tcl``) adds every new cell by name in free sites
near its fan-in while each 1.0 cell is locked, removes only fill cells,
wires the new logic into the nets that the patch changes, and routes those
nets again. Synthesis merged the 56 metric bits' gates into the adders'
first gates, and the ECO cannot, so it places one AND gate on each metric
net that feeds the adders (58 nets).

2 Runs
======

Every run of the ECO stage started from the same 1.0 database. The runs that
decided something are listed below, and the run table gives their commits. Setup is the slow corner's and hold the
fast corner's, both from the sign-off command. Skew is the own check's at
the slow corner, against the specification's 0.6 ns.

======  ==============================  ========  ========  =========  ======  ================
Run     Equivalence and register check  Setup     Hold      clk skew   Added   Decided
======  ==============================  ========  ========  =========  ======  ================
eco1a   388 registers differ            +1.4535   +0.0488   not run    137     shared inverter,
                                                                               read select
eco1b   pass                            +1.4536   +0.0489   0.601 ns   141     leaf choice
eco1c   pass                            +1.2422   +0.0803   0.478 ns   138     scan stitching
eco1    pass                            +1.4291   +0.0803   0.470 ns   138     release 1.1
======  ==============================  ========  ========  =========  ======  ================

In run eco1a the equivalence check found the next states of 384 metric bank
registers (``u_metricN.g_peak[].offset`` and ``value``) and of
``ring_out_data[3:0]`` different from the patched synthesis. Each bank's
compare shares an inverter of one metric bit with the pair adder, and the
ECO had moved that inverter behind the gate. The stage now finds the cells
of the adders' cone that feed other logic and gives the adders a copy of such
an inverter on the gated net. The read of 0x007 was qualified with
``~mid_sop``, while the output register selects the header decode, so the two
differed in a state that the register-by-register compare reaches. The read
term now uses the header decode itself, which is ``access_read``'s data
input.

In run eco1b the own skew check failed at the slow corner: latency 1.462 to
2.063 ns, skew 0.601 ns, earliest ``u_sched.sweep_mask[1]``. Its leaf clocked
clock gates, whose branches arrive early by design. New registers now take,
of the eight nearest leaves with room that clock flip-flops alone, the one
whose registers' mean arrival lies nearest the median, measured on the 1.0
wires before any edit.

In run eco1c setup fell to +1.242 ns on the path below, because the four
sweep-mask registers were stitched into one chain run with the command copy
bits, 1,000 um away, which put 147 fF on the register's output.

::

  Startpoint: u_sched.sweep_mask[1]$_DFFE_PP_
  Endpoint: u_sum.pair01_sum[14]$_DFF_P_
      4  147.1956    0.9316    1.0271    3.2493 ^ u_sched.sweep_mask[1]$_DFFE_PP_/Q
      8   41.7676    0.1676    0.4860    3.7353 ^ eco1_sweep_mask1_0/X (sg13g2_buf_2)
                                          1.2422   slack (MET)

Each sweep-mask register is now stitched on its own ahead of the nearest
chain register of its tap group, and its buffers take the gates in order of
place. Setup came back to +1.429 ns, 0.024 ns under release 1.0, on a
capture buffer's read path that the ECO does not touch. Hold was checked at
the fast corner on every endpoint that the ECO made or rewired, to the flow's
margin of 0.05 ns. In runs eco1a and eco1b three scan inputs took a delay
cell, and eco1 needed none.

3 Frozen figures
================

The sign-off's comparison of the ECO's final layout with the 1.0 routed DEF
gives the figures below (run eco1). Fill cells do not count.

===============  ======  ==========================================
Figure           Value   Bound
===============  ======  ==========================================
cells_added      138     at most 184
cells_removed    0       at most 0, the patch removes no logic
cells_resized    0       none set
cells_moved      0       at most 0
nets_rerouted    291     none set
===============  ======  ==========================================

The bound on added cells is derived from the patched synthesis, which has
76 cells more than release 1.0's (35,165 against 35,089). By hand the gate
cannot merge into the adders' first gates, so each of those cells may take
two, and each of the 16 new registers keeps room for a delay cell on its
data and on its scan input: 2 x 76 + 2 x 16 = 184. The 138 cells are 16
registers, 12 tie cells for the registers without reset, 58 metric gates,
4 copies of shared inverters, 8 buffers of the sweep mask, 39 gates of the
ring node, copy and scheduler, and one buffer where the scheduler's START
select had no room for a load.

4 Before and after
==================

Release 1.0 is run main of commit 29e3be0 (equal to be7), and release 1.1 is
run eco1. Slack is in ns from the sign-off command, skew from the own check.

==============================  ==================  ==================
Figure                          Release 1.0         Release 1.1
==============================  ==================  ==================
Setup, func, slow               +1.4533             +1.4291
Setup, func, typical            +2.3294             +2.3283
Setup, func, fast               +2.7389             +2.7383
Hold, func, slow                +0.2888             +0.2904
Hold, func, typical             +0.1583             +0.1592
Hold, func, fast                +0.0798             +0.0803
Setup, shift, slow              +6.0893             +6.0671
Setup, shift, typical           +6.6743             +6.6681
Setup, shift, fast              +6.9964             +6.9890
Hold, shift, slow               +0.2888             +0.2904
Hold, shift, typical            +0.1583             +0.1592
Hold, shift, fast               +0.0798             +0.0803
Workload power                  35.87 mW            35.97 mW
Clock-tree power                10.50 mW            10.53 mW
Static IR drop                  0.135% (1.62 mV)    0.135% (1.62 mV)
DRC, LVS, antennas              clean               clean
clk skew, slow                  0.433 ns            0.470 ns
clk skew, typical               0.264 ns            0.289 ns
clk skew, fast                  0.168 ns            0.186 ns
Running-best loop, setup        +1.826              +1.824
Running-best loop, hold         +0.259              +0.259
Scan chains 0 to 3, 6, 7        936 or 937          unchanged
Scan chain 4                    936                 942
Scan chain 5                    937                 939
Scan chain 8 (``ring_clk``)     417                 425
Registers                       7,909               7,925
Utilization                     57.8%               57.9%
==============================  ==================  ==================

The sign-off run of eco1 ended in SIGNOFF PASS with 30 checks passed (frozen
included, record renewed with ``--record``), and the bench's 12 runs passed
with beam latency 21 to 24 cycles and 32 metrics per 8 cycles. Coverage is
98.8% of lines and 97.8% of branches, and 90% of the mutants and 95% of
those in control logic are caught. The four survivors are release 1.0's, in
the same code, and are listed in the sign-off's pending list. The register
check rests 950 of 25,308 compare points on random cycles, as in 1.0.

The picture below, written by ``make eco-picture``, marks the added cells
by group on the 1.0 floorplan.

.. image:: r06_eco_cells.png
   :alt: Cells added by the ECO on the floorplan of release 1.0, run eco1

5 Not run, and weak points
==========================

- The bench runs at S = 4 only. The model checks the masked sums at S = 2 and
  8.
- A SUBARRAY_MASK write can reach the register while a START crosses only if
  the core is slow against the ring. The bench shows that the START keeps its
  mask by running the core clock at 100 ns for about 300 ns of that run; at
  the specified clocks the core copies the payload before any later write
  arrives.
- The bench samples the refused bit during a sweep, and requires it only
  right after the refused START and at the sweep's end.
- No capture patterns were run on the new registers. The scan shift check
  shifts every chain at its new length.
- The ECO does not retime or resize 1.0 cells, so 1.0's 696 SRAM hold
  buffers stay as they are.
