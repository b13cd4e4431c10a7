=============================================
be1 to be5 Clock tree, routing and sign-off
=============================================

1 First clock tree
==================

The stock tree on the R03 placement gave -0.78 ns and 0.85 ns of clk skew,
over the 0.6 ns limit. The worst path was the recovery path from the core
reset synchronizer: slew-only buffering had strung about 420 reset loads on a
chain of 22 buffers, 5.2 ns long. The skew came from the tree builder
spending skew on timing with nothing to bound it, and from the SRAMs and
clock gates being clocked early.

2 Fixes
=======

The reset trees were rebuilt as balanced trees by location, at most 8 loads
a buffer. The ``clk`` trunk was built by script from the pin to the core's
centre and out to one tap a column at equal distance, the gated trees were
built before the tap trees with a skew bound of 0.3 ns, and buffers ahead of
the earlier taps lined up the taps' latencies. Timing repair runs again on
extracted wires after detailed routing, mainly for hold into the SRAMs,
whose data pins need 0.88 ns of hold at the slow corner.

3 Runs
======

The runs and what each one decided are listed below.

=====  =====================================  ======================================
Run    Result                                 Next step
=====  =====================================  ======================================
be1    skew 0.612 ns, then 0.428 ns with      electrical failed on 46 clock pins
       balancing; setup +1.368 ns             over fanout 8 and 9 unbuffered
                                              ``scan_out`` ports
be2    setup +1.504 ns, skew 0.397 ns         the buffered ``scan_out`` net kept the
                                              port's name, giving a loop and two
                                              drivers; stopped
be3    setup +1.479 ns                        bracketed buffer names were lost in
                                              the SPEF; stopped
be4    whole sign-off: 27 checks pass         gatesim, rtl and record fail
be5    whole sign-off: 27 checks pass         same three; see section 4
=====  =====================================  ======================================

4 Sign-off of be5
=================

The sign-off command ran on be5 in both modes at the slow, typical and fast
corners. Timing, clocks, electrical, DRC, LVS, grid, power and IR passed. Its
figures are listed below.

==============================  ==========  ==========  ==========
Figure                          slow        typical     fast
==============================  ==========  ==========  ==========
setup WNS, func                 +1.483 ns   +2.361 ns   +2.762 ns
hold WNS, func                  +0.350 ns   +0.203 ns   +0.113 ns
clk skew, own script            0.400 ns    0.254 ns    0.167 ns
==============================  ==========  ==========  ==========

Power on the workload was 34.8 mW, of which the clock took 9.5 mW, and the
static drop was 0.09% (1.1 mV) with the supplies fed at both ends of every
TopMetal1 strap. Utilization was 58.0%, DRC 0 and router violations 0. The
running-best loop had +2.67 ns at the slow corner after routing.

Three checks failed, none of them in the layout:

- gatesim: every run failed from random start states because the bench
  counted a handshake at the first clock edge, before the reset had acted on
  ``beam_cmd_valid``. The bench now counts transfers only after the first
  reset and while ``rst_n`` is high.
- rtl: 364 registers in the partial correlators could not be paired, because
  synthesis names array registers with one index more than the check's own
  reading of the RTL where a dimension has one entry. They are listed under
  ``[[retimed]]`` with that reason, and the equivalence target proves the
  placed netlist equal to the RTL.
- record: ``runs/signoff.csv`` had no row yet.

In be5 global routing left one gcell edge one track over the adjusted
capacity, with free tracks nearby, and detailed routing was clean.

5 Sign-off after the fixes
==========================

With the bench counting transfers only after reset and the partial
correlators' registers paired through the equivalence proof, the gatesim and
rtl checks passed on be5 (18 of 18 and 7 of 7 items). The whole sign-off run
on be5 with ``--record`` then ended in SIGNOFF PASS, 29 checks passed and
frozen, rebuilt, levels, faults and record not applicable. The rtl check
rests 954 of 25,452 compare points, all in the combiners' metric outputs, on
20,000 random cycles rather than a full proof, and says so in a note.
