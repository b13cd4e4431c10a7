=========================================================
R12 Memory self-test, release 5.0
=========================================================

1 Change
========

Release 5.0 adds a memory built-in self-test (BIST) of the eight SRAMs to
release 3.0, the 180 MHz grade, in release 3.0's strip of 3,144.96 x
786.24 um with its ports, pin places, macro places and grid. The RTL and
bench changes are patches on release 3.0's copy (``eco/v5/rtl.patch``,
``eco/v5/bench.patch``, ``eco/v5/design.patch``), and the interface
specification of release 5.0 is ``eco/v5/doc.patch``. The plan is the
specification's section 15. The aims were the specification's limits of
release 5.0 (``signoff/razorbill_acq_v5.limits.toml``, release 3.0's under
the new name), the power goal of at most 40.1 mW on the bench's workload
with the BIST idle, and the goal ``bench_mbist_cycles`` of at most 65,536.

2 Plan and review
=================

Each macro is tested by March C- with seven data backgrounds (bit i of
background k is bit k - 1 of i, and background 0 is all zeros), all eight
macros at once on their BIST ports, with each read taken two cycles after
its read edge as the functional reads are. A controller beside the
scheduler sends one registered operation of 16 bits to a port unit at each
macro, which drives the BIST pins and holds the 48-bit or 32-bit compare,
so only the operation and one fail bit a macro cross the strip.
``A_BIST_CLK`` shares ``A_CLK``'s net. A fresh review worked ten cases
through the draft and found two serious and three minor faults (design
review, section 10, rows R9-1 to R9-5): the quiet cycles of ``A_BIST_EN``
at a core reset, a stale result after a ring reset, the untimed
``A_BIST_EN`` pin, the pin counts at the macro edges and the macros'
access energy. Each was fixed in the plan before the RTL was written. The
RTL, and the bench written apart from it from the specification, then
moved four figures of the plan (the 16-bit operation, the 27 flip-flops
of a port unit, CONTROL bit 2 taken only with bits 15:3 clear, and the
crossing bound of 30 ring cycles), which sections 15 and the interface
give.

3 Runs
======

Each trial went through the whole layout flow, the spare stage and the
sign-off's timing or its whole run.

=====  =========  ================================================  ========  ========  ========  ===============================================
Trial  Commit     Change                                            Setup,    Hold,     Power,    Decided
                                                                    slow      fast      typical
=====  =========  ================================================  ========  ========  ========  ===============================================
v5a    0683dcd-   release 3.0's RTL with ``A_BIST_CLK`` on ``clk``  +0.099    +0.056    36.03 mW  the flow and its checks; the tree stage first
                  only                                                                            stopped (FLW-0902), fixed in scan stitching
v5b    07eb31c    the self-test's RTL                               +0.068    +0.074    39.50 mW  mutants 24 of 30 (fail); the BIST's idle
                                                                                                  registers cost 2.85 mW
v5c    8ac39dc    its registers clocked only when used, three       +0.114    +0.088    38.71 mW  release layout (run v5-spares), SIGNOFF PASS
                  more bench tests                                                                with the record
=====  =========  ================================================  ========  ========  ========  ===============================================

No trial had an overflow at global routing, and detailed routing left no
violation. In run v5-spares global routing used 20.64% of the tracks
(release 3.0: 18.64%) and 3,201 mm of wire (2,895 mm), with no gcell over
capacity. Its tightest gcell, at (2,390.4, 129.6) to (2,419.2, 158.4) um,
lies at the pin edge of metric bank 3, 91% of what detailed routing can
fill (release 3.0's tightest: 88%, elsewhere). The BIST pins therefore
raise the demand along the pin edges, as review row R9-4 foresaw, within
capacity.

4 Failing classes and their fixes
=================================

What failed or came short, and its fix, is listed below.

====================================  ================  =============================================  ==================
Failure                               Seen in           Cause                                          Fix
====================================  ================  =============================================  ==================
tree stage stopped, FLW-0902          v5a, first run    chain 3 ended on the core reset                scan stitching keeps a
                                                        synchronizer's last stage, so ``scan_out``'s   reset
                                                        gate loaded the reset tree's root              synchronizer's
                                                                                                       last stage off a
                                                                                                       chain's end
floorplan check, utilization          v5b               55.6% at synthesis against 53% +/- 1, the      grown strip
                                                        starting figure, with the self-test added      plan: 52% to 57%
                                                                                                       at synthesis
mutants, 24 of 30                     v5b               no run made a compare fail, a START taken      three bench tests
                                                        after a ring reset in mid-test, the SRAM       (R12 section 7)
                                                        enable in scan mode
power, 2.85 mW over release 3.0       v5b               about 250 self-test flip-flops clocked in      load enables on
                                                        every cycle                                    the port units'
                                                                                                       and the
                                                                                                       controller's
                                                                                                       registers
====================================  ================  =============================================  ==================

The floorplan check of the grown strip was seen failing at 58.2% on a cell
report whose total was scaled by 5%, and passes at 55.8% on the release's
RTL (``.ci/run`` at 49c6ed7). The release 1.0 routed DEF stayed
byte for byte with the new scan stitching rule (67bba959), and every
release's DEF did in the later clean runs.

5 Timing
========

Worst slack in ns from the sign-off of each release (release 3.0, run
v3-spares; release 5.0, run v5-spares).

==========  ===============  ==============  ==============
Mode        Check, corner    Release 3.0     Release 5.0
==========  ===============  ==============  ==============
func        setup, slow      +0.024          +0.114
func        setup, typical   +0.583          +0.648
func        setup, fast      +0.904          +0.954
func        hold, slow       +0.286          +0.287
func        hold, typical    +0.155          +0.164
func        hold, fast       +0.079          +0.088
shift       setup, slow      +4.466          +4.312
shift       setup, typical   +4.892          +4.804
shift       setup, fast      +5.124          +5.087
shift       hold, slow       +0.286          +0.287
shift       hold, typical    +0.155          +0.164
shift       hold, fast       +0.079          +0.088
==========  ===============  ==============  ==============

The worst setup path is still the port path from ``beam_cmd_ready`` into
the scheduler (+0.114 ns). By class at the slow corner (``make
v5-period-analysis``): combiners +0.124, scheduler +0.114, partial
correlators +0.565, sums +0.521, gate enables +0.575, ``lane_tready``
+0.479, ring +0.948, SRAM inputs +1.259, SRAM to ``read_word`` +4.776,
SRAM to the replay register +4.078 and SRAM to ``read_data`` +4.913. At
the fast corner the SRAM paths keep +1.655 ns of hold or more at the read
edge, and the SRAM inputs +0.118 ns.

The self-test's paths (``make v5-bist-paths``, with the sign-off's
parasitics) keep the margins below. Its worst path is the expected word in
a port unit, from the compare's background register through the pattern
decode and the 32-bit compare tree to the fail register (metric bank 0,
+0.166 ns), whose launch comes behind a clock gate of the pipeline's
enable.

===============================================  ============  ===========
Paths                                            Setup, slow   Hold, fast
===============================================  ============  ===========
expected word to the compare register            +0.166        n/a
operation, controller to port units              +1.074        +0.164
port units to the SRAMs' BIST pins               +1.259        +0.118
SRAM output to the compare register, two cycles  +2.002        +1.855
fail bits to the controller                      +3.101        +0.277
===============================================  ============  ===========

The kit's Liberty gives ``A_BIST_EN`` no check. Its arrival from the port
unit's mode register is 2.278 to 2.407 ns at the slow corner and 0.840 to
0.880 ns at the fast corner, against clock arrivals at the SRAMs of 1.205
to 1.376 and 0.509 to 0.596 ns, so it settles within the cycle of its
change. It changes only between idle edges, as the wrapper assertion
checks.

The port paths against the clock that the budgets count from (the mean
arrival, 1.507 ns early and 1.665 ns late at the slow corner) keep the
margins below.

======================  ==============  ==============
Paths                   Setup, slow     Hold, fast
======================  ==============  ==============
lane inputs             +0.479          +0.088
``lane_tready`` out     +1.621          +0.171
``beam_cmd_ready`` in   +0.114          +0.154
beam command out        +0.857          +0.164
status out              +0.728          +0.200
scan inputs             +2.447          +0.094
ring inputs             +12.747         +0.120
ring outputs            +12.537         +0.263
reset ports             +2.377          none timed
======================  ==============  ==============

The crossings keep +4.312 ns (``clk`` to ``ring_clk``) and +4.568 ns
(back) against the 5.55 ns bound. The snapshot grew from 77 to 106 bits and
the command from 70 to 71 bits, each held by its request as before.

The running-best loop (``make v5-loop-slack``, ``runs/loop_slack_v5.txt``)
keeps +1.060 ns of setup slack at the slow corner and +0.245 ns of hold at
the fast corner (release 3.0: +1.097 and +0.255 ns).

The ``clk`` skew over the 7,860 flip-flops, the 8 ``A_CLK`` and the 8
``A_BIST_CLK`` pins is 0.453, 0.289 and 0.198 ns at the slow, typical and
fast corners (``make clock-skew`` on run v5-spares), against 0.471, 0.298
and 0.203 ns in release 3.0 and the bound of 0.6 ns. Each macro's two clock
pins are on one net, so they arrive together.

6 Power
=======

Workload power of run v5-spares with the BIST idle, from ``make
v5-corner-power`` (the typical figure is the sign-off's own), at 5.55 ns:

===============  ======================  ======================
Corner           Release 3.0, v3-spares  Release 5.0, v5-spares
===============  ======================  ======================
slow_1p08V_125C  30.01 mW                31.67 mW
typ_1p20V_25C    36.65 mW                38.71 mW
fast_1p32V_m40C  44.79 mW                47.30 mW
===============  ======================  ======================

The goal of at most 40.1 mW at the typical corner is met with 1.39 mW to
spare. By group (``runs/power_v5.rst``): registers 21.06 mW, clock tree
11.01 mW, SRAM macros 0.038 mW, logic and the rest 6.60 mW (release 3.0:
19.38, 10.64, 0.038 and 6.58 mW). The self-test adds 2.06 mW, most of it
the clock of its registers; trial v5b, with every self-test register
clocked in every cycle, drew 39.50 mW.

The BIST run's power (``make v5-bist-activity v5-bist-power``) is the test
right after reset in the bench's run ``mbist_pass,bank_collide``, counted
from the ring's acceptance of the start (991 ns) to the first STATUS read
that shows it ended (110,941 ns). Each macro made 17,920 accesses, five
writes and five reads a word in each of seven backgrounds. The timer's
total holds the Liberty's read and write energies in its macro group, and
the bound takes the datasheet's write-through energy for every access
instead.

===============  ========  ========  ========  ==========  ========  ========
Corner           Logic     SRAMs     Total     Current     Bound     Bound
                 (mW)      (mW)      (mW)      (mA)        (mW)      (mA)
===============  ========  ========  ========  ==========  ========  ========
slow_1p08V_125C  23.85     33.21     57.06     52.8        72.55     67.2
typ_1p20V_25C    29.56     40.53     70.09     58.4        90.10     75.1
fast_1p32V_m40C  35.95     54.32     90.27     68.4        110.67    83.8
===============  ========  ========  ========  ==========  ========  ========

The sign-off's drop check on that activity measured 1.84 mV on VDD and
1.90 mV on VSS (0.158%) at the typical corner. Scaled to each corner's
current it is 2.22 mV (0.169%) at the fast corner, and 2.73 mV (0.207%) on
the bound there, against the limit of 3%. The scaled figures are estimates,
since the macros' current enters at their own pins. On the workload the
drop is 1.82 mV (0.152%).

7 Function
==========

``FIGURE mbist_cycles`` is 19,802 core cycles from the ring's acceptance of
the start to the first STATUS read with bit 6 clear (the specification's
19,740 in the core plus the two crossings), against the goal of 65,536. The
sign-off's faults check caught all 17 faults: the 14 memory faults (stuck
at 0 and at 1, no rise, no fall, two addresses on one word, coupling
between words and between bits, each on the capture buffers' wrapper and
on the metric banks' wrapper), each caught by the run that starts with a
test, the ``A_BIST_EN`` register reset at once, caught by the wrapper's
assertion in the core reset run, and release 3.0's two read faults. The
bench's SRAM models place a read fault by a plusarg, and the run
``mbist_report`` checks every field of MBIST_STATUS and MBIST_FAIL for it
(address 0x69, macro 5, background 1). Coverage is 98.85% of lines and
98.23% of branches, and mutants 27 of 30 and 19 of 20 are caught. The
survivors are release 3.0's, listed in the pending list. The register
check proved 7,402 of 8,347 registers' next states and sampled the rest.

8 Layout checks
===============

Run v5-spares: DRC, LVS and antennas clean, 0 routing violations, 46,426
placed cells against 43,251 in release 3.0, 37,241 cells at synthesis
against 34,525, and 60.0% of the core filled with cells and SRAMs (57.6%).
The self-test has 1,693 cells in the layout picture's count. The chains on
``clk`` hold 902, 902, 1,088, 1,088, 1,092, 1,093, 847 and 848 flip-flops,
and chain 8 on ``ring_clk`` 487, 8,347 in all, and every chain shifts its
pattern. Every flip-flop has a spare of each kind within 264.3 um (the XOR
the farthest) and a spare flip-flop within 233.8 um, and every island a
``clk`` leaf with room within 297.3 um (i45), which closes release 3.0's
351.6 um at i02 (215.1 um here). The nearest ``ring_clk`` leaf with room is
up to 1,415.9 um away (i47), with 29 islands over 300 um, which stays open
(R6-6).

.. image:: r12_layout_v5.png
   :alt: Routed layout of release 5.0 (run v5-spares), standard cells coloured by unit

The picture (``make unit-picture FLOW_RUN=v5-spares``) draws the self-test
in black: a port unit in the band along each macro's pin edge and the
controller north of the ring at mid-length.

9 What was not run
==================

- No capture patterns were made, and the BIST was not run on the scan
  chains' capture.
- The macros' contents after a core reset in mid-test are stated as
  undefined; no run checks a particular content.
- The gate-level runs of ``mbist_scan`` pass in the sign-off's gatesim, but
  the opening of other clock gates by ``scan_mode`` in the netlist was
  reasoned about, not checked apart.
- The BIST's power and drop rest on the sign-off's activity and drop at the
  typical corner, scaled to the other corners, and on the Liberty's and the
  datasheet's access energies. No transistor-level figure exists.
- The ``ring_clk`` leaf reach (R6-6) and the items of the pending list stay
  open.
