=================================
R03 Partial correlator timing fix
=================================

1 Cause
=======

In R02 every one of the 20 worst endpoints before repair was in a partial
correlator (-1.11 ns, TNS -51.0 ns). The segment step register drove a
select over the whole window, each select bit and each selected sample bit
loaded with about 0.2 pF, and the 8-term adder and four destination registers
followed in the same cycle.

2 Fix
=====

The RTL was changed at commit f4c867c without moving any port timing. A
registered one-hot segment choice drives an and-or select into a registered
term stage, and the adder tree sums the terms in the next cycle. Segment 0's
terms are taken from the window in the slot-start cycle, before it shifts,
so the combiner input register still loads at the end of cycle 6. The header
bits of the chosen segment and the count of negated terms are registered a
cycle ahead. The held segment sums became one shift register. The combiner
reads a local copy of the sweep settings through a phase register, which
removed a strip-length wire from its coefficient lookup.

3 Result
========

The figures before and after at the slow corner, placed and before the
flow's timing repair, are listed below.

=============================  ============  ============
Figure                         R02           R03
=============================  ============  ============
WNS                            -1.112 ns     +0.815 ns
TNS                            -51.05 ns     0
partial correlator, worst      -1.11 ns      +2.31 ns
combiner, worst                +0.68 ns      +1.37 ns
cells at synthesis             34,586        35,072
registers                      7,405         7,909
clock gates                    68            64
=============================  ============  ============

The worst placed paths after the fix were ``beam_cmd_ready`` into the
scheduler's sample index (+0.82 ns), the settle counter (+1.12 ns) and the
lane valid inputs into ``tready`` (+1.17 ns). The bench passed at S = 2, 4
and 8, and the equivalence check passed on the placed netlist.
Global placement is not timing-driven, so single paths moved by up to 1.7 ns
between otherwise similar netlists.
