==================================
Razorbill acquisition engine runs
==================================

1 Run table
===========

Each run that decided something is listed below with the commit it was made
from. WNS, TNS and hold are slow-corner setup and worst hold (fast corner
after the clock tree). Before the clock tree the clocks are ideal. Area is the
standard-cell and SRAM area from the flow's reports.

======  ========  =======================  ========  ========  ======  ========  ===  ==========
Run     Commit    Stage reached            WNS (ns)  TNS (ns)  Hold    Overflow  DRC  Area (um2)
======  ========  =======================  ========  ========  ======  ========  ===  ==========
R01     58dc081   synthesis, S = 2, 4, 8   n/a       n/a       n/a     n/a       n/a  see record
R02     154961d   detailed placement       -1.112    -51.05    -0.645  0.096     n/a  1,255,014
R02a    154961d   placement repair copy    +0.947    0.00      +0.022  n/a       n/a  n/a
R03     f4c867c   detailed placement       +0.815    0.00      -0.642  n/a       n/a  1,286,666
be1     f4c867c   GDS                      +1.368    0.00      +0.112  0         0    1,435,356
be2     f4c867c   GDS                      +1.504    0.00      +0.128  0         0    n/a
be3     f4c867c   GDS                      +1.479    0.00      +0.129  0         0    n/a
be4     f4c867c   GDS, sign-off            +1.398    0.00      +0.130  0         0    1,354,811
be5     f4c867c   GDS, sign-off            +1.461    0.00      +0.129  1 edge    0    1,347,203
main    f31756a   make signoff, clean      +1.461    0.00      +0.129  1 edge    0    1,347,203
be6     d2c6c98   GDS, sign-off            +1.474    0.00      +0.082  0         0    1,342,225
be7     62ff84f   GDS, sign-off            +1.446    0.00      +0.082  0         0    1,343,357
main    62eb1ca   make signoff, clean      +1.446    0.00      +0.082  0         0    1,343,357
main    a58c953   make signoff, clean      +1.446    0.00      +0.082  0         0    1,343,357
main    29e3be0   make signoff, clean      +1.446    0.00      +0.082  0         0    1,343,357
eco1a   e7ae953-  ECO on 1.0, GDS          +1.454    0.00      +0.049  n/a       0    n/a
eco1b   e7ae953-  ECO on 1.0, GDS          +1.454    0.00      +0.049  n/a       0    n/a
eco1c   e7ae953   ECO on 1.0, sign-off     +1.242    0.00      +0.080  n/a       0    n/a
eco1    ddf4d33   ECO on 1.0, sign-off     +1.429    0.00      +0.080  0         0    1,345,584
eco1    08f8e75   eco-signoff, clean       +1.429    0.00      +0.080  0         0    1,345,584
sp1     10ecc49-  spares on 1.1, timing    +1.429    0.00      +0.080  0         n/a  n/a
sp2     10ecc49-  spares on 1.1, routing   n/a       n/a       n/a     0         n/a  n/a
sp3     10ecc49-  spares on 1.1, GDS       n/a       n/a       n/a     0         0    n/a
sp4     10ecc49-  spares on 1.1, GDS       n/a       n/a       n/a     0         0    n/a
spares  26edb01   spares on 1.1, sign-off  +1.427    0.00      +0.080  0         0    1,360,913
spares  9cb4259   spares-signoff, clean    +1.427    0.00      +0.080  0         0    1,360,913
e2a     189b965-  ECO 2 on 1.2, stage      n/a       n/a       n/a     0         n/a  n/a
e2b     189b965-  ECO 2 on 1.2, stage      n/a       n/a       n/a     0         n/a  n/a
e2c     189b965   ECO 2 on 1.2, equiv      n/a       n/a       n/a     0         n/a  n/a
e2d     41f6088   ECO 2 on 1.2, sign-off   +1.426    0.00      +0.081  0         0    1,360,913
eco2    b3def3b   ECO 2 on 1.2, sign-off   +1.426    0.00      +0.081  0         0    1,360,913
eco2    79927ab   eco2-signoff, clean      +1.426    0.00      +0.081  0         0    1,360,913
eco2    75327ea   eco2-signoff, clean      +1.426    0.00      +0.081  0         0    1,360,913
v2a     d1382ab-  GDS, power               +1.435    0.00      +0.076  n/a       n/a  n/a
v2b     bcba4c1-  GDS, power               +1.432    0.00      +0.082  n/a       n/a  n/a
v2c     bcba4c1-  GDS, power               +1.434    0.00      +0.067  n/a       n/a  n/a
v2d     bcba4c1-  GDS, power               +1.349    0.00      +0.059  n/a       n/a  n/a
v2e     bcba4c1-  GDS, power               +1.503    0.00      +0.083  n/a       n/a  n/a
v2f     bcba4c1-  GDS, power               +1.372    0.00      +0.070  n/a       n/a  n/a
v2g     bcba4c1-  GDS, power               +1.388    0.00      +0.082  n/a       n/a  n/a
v2h     bcba4c1-  GDS, power               +1.517    0.00      +0.085  n/a       n/a  n/a
v2i     bcba4c1-  GDS, power               +1.363    0.00      +0.081  n/a       n/a  n/a
v2j     a8671b5-  GDS, power               +1.415    0.00      +0.086  n/a       n/a  n/a
v2k     a8671b5-  GDS, power               +1.541    0.00      +0.075  n/a       n/a  n/a
v2l     92d961c-  GDS, power               +1.430    0.00      +0.085  n/a       n/a  n/a
v2      92d961c   GDS, spare stage, sign-  +1.419    0.00      +0.079  1 edge    0    1,315,506
                  off (run v2-spares)
v2      4867245   v2-signoff, clean        +1.419    0.00      +0.079  1 edge    0    1,315,506
v3a     86e134e-  GDS, spare stage, sign-  +0.089    0.00      +0.081  n/a       0    n/a
                  off
v3b     86e134e-  GDS, spare stage, sign-  +0.184    0.00      +0.085  n/a       0    n/a
                  off
v3c     aa16b69-  GDS, spare stage, sign-  +0.024    0.00      +0.079  n/a       0    1,338,835
                  off
v3      d06180d   v3-signoff, clean        +0.024    0.00      +0.079  2 edges   0    1,338,835
v3      117af50   v3-signoff, clean        +0.024    0.00      +0.079  2 edges   0    1,338,835
v4a     cdb9ca1-  GDS, spare stage, sign-  +0.098    0.00      +0.056  0         0    n/a
                  off timing
v4b     cdb9ca1   GDS, spare stage, sign-  +0.213    0.00      +0.081  0         0    n/a
                  off
v4c     b41ac46   GDS, spare stage, sign-  +0.262    0.00      +0.080  0         0    1,337,905
                  off (run v4-spares)
v4      453ff33   v4-signoff, clean        +0.262    0.00      +0.080  0         0    1,337,905
v5a     0683dcd-  GDS, spare stage, sign-  +0.099    0.00      +0.056  0         0    n/a
                  off
v5b     07eb31c   GDS, spare stage, sign-  +0.068    0.00      +0.074  0         0    n/a
                  off
v5c     8ac39dc   GDS, spare stage, sign-  +0.114    0.00      +0.088  0         0    1,394,658
                  off (run v5-spares)
v5      49c6ed7   v5-signoff, clean        +0.114    0.00      +0.088  0         0    1,394,658
v6s-a   scratch   placement                n/a       n/a       n/a     n/a       n/a  n/a
v6s-a2  scratch   global placement,        n/a       n/a       n/a     n/a       n/a  n/a
                  stopped
v6s-b   scratch   placement                n/a       n/a       n/a     n/a       n/a  n/a
v6s-c   scratch   global route             +0.136    n/a       n/a     11 edges  n/a  n/a
v6s-d   scratch   grid                     n/a       n/a       n/a     n/a       n/a  n/a
v6s-e   scratch   routed, sign-off timing  -0.006    n/a       n/a     n/a       n/a  n/a
v6a     cd470e4-  GDS, spare stage, sign-  +0.049    0.00      +0.075  0         0    1,265,595
                  off (run v6-spares)
v51a    07239b3-  GDS, spare stage, sign-  +0.217    0.00      +0.088  0         0    1,400,445
                  off
v61a    07239b3-  GDS, spare stage, sign-  +0.240    0.00      +0.054  0         0    1,264,889
                  off
v51b    5b70308-  GDS, spare stage, sign-  +0.139    0.00      +0.086  0         0    1,402,563
                  off (run v5-spares)
v61b    5b70308-  GDS, spare stage, sign-  +0.241    0.00      +0.085  0         0    1,270,737
                  off (run v6-spares)
======  ========  =======================  ========  ========  ======  ========  ===  ==========

Runs eco1a to eco1 are the ECO stage of release 1.1 on the routed database
of release 1.0 (run main of 29e3be0), and run record R06 gives what each
decided. Runs eco1a and eco1b were made from the files of the ECO stage
before they were first committed (marked e7ae953-). Their WNS and hold are
the sign-off command's, and only its timing, equivalence and frozen checks
were run on them. Run eco1 is release 1.1: its whole sign-off run ended in
SIGNOFF PASS with 30 checks passed and renewed the record of figures of the
ECO's configuration. Overflow is that of the global routing of the changed
nets, which the stage checks since run eco1, and DRC the router's count.

Runs sp1 to ``spares`` are the spare stage of release 1.2 on the routed
database of release 1.1 (run eco1), and run record R07 gives what each
decided. Runs sp1 to sp4 were made from the stage's files before they were
first committed (marked 10ecc49-). Only the sign-off's timing, frozen,
equivalence and electrical checks were run on sp1, and sp3 and sp4 were
judged by the router's report and a comparison of their nets with release
1.1's DEF. Run ``spares`` was made from the files of 10ecc49, and its whole
sign-off with the record (commit 26edb01) ended in SIGNOFF PASS with 30
checks passed. Overflow is that of the global routing of the tie nets.

Release 1.2 is commit 9cb4259. ``make spares-signoff`` from a clean checkout
of it (``build/`` empty, 8 threads) rebuilt release 1.0's layout, ECO 1 and
the spare stage in 19 minutes (1,168 s). Its routed DEF is byte for byte
that of run ``spares``, and its sign-off ended in SIGNOFF PASS with 31
checks passed, the record included. The spare check, the own checks and the
34 view checks passed in the same run, and ``signoff run --release`` with
the configuration of release 1.2 on that database ended in SIGNOFF PASS with
31 checks passed (620 s). Its summary lines are kept in this folder as the
sign-off excerpt of release 1.2. In the same checkout ``make eco-signoff``
(release 1.1, 713 s) and ``make signoff`` (release 1.0, 735 s) ended in
SIGNOFF PASS with 31 and 30 checks passed, their own checks and 34 view
checks passing.

Runs e2a to eco2 are the metal-only stage of release 1.3 (ECO 2) on the
routed database of release 1.2 (run ``spares``), and run record R08 gives
what each decided. Runs e2a and e2b were made from the stage's files before
they were first committed (marked 189b965-) and judged by the stage's
report. The sign-off's lock, design, frozen, equivalence and register checks
were run on e2c, and all but the function checks on e2d. Run eco2 was made
from the files of b3def3b, and its whole sign-off with the record ended in
SIGNOFF PASS with 30 checks passed. WNS and hold are the sign-off's, and
overflow is that of the global routing of the changed nets.

Release 1.3 is commit 75327ea. ``make eco2-signoff`` from a clean checkout
of it (``build/`` empty, 8 threads) rebuilt releases 1.0 to 1.2 and the
metal-only stage in 14 minutes (852 s). Its routed DEF is byte for byte that
of run eco2, those of releases 1.0 to 1.2 are byte for byte as before, and
its sign-off ended in SIGNOFF PASS with 31 checks passed, the record
included. The spare check, the stage's check on a bad input, the own checks
and the 34 view checks passed in the same run, and ``signoff run
--release`` with the configuration of release 1.3 on that database ended in
SIGNOFF PASS with 31 checks passed (598 s). Its summary lines are kept in
this folder as the sign-off excerpt of release 1.3. In the same checkout
``make spares-signoff`` (743 s), ``make eco-signoff`` (701 s) and ``make
signoff`` (596 s) ended in SIGNOFF PASS with 31, 31 and 30 checks passed,
their own checks and 34 view checks passing. The clean run of candidate
79927ab (863 s) had passed the same way before commit 41b32dd shared the ECO
stages' queries and copy targets.

Runs v2a to v2l are trials of release 2.0, a new layout of release 1.3's
function, and run record R09 gives what each decided. Each ran the whole
flow from synthesis with its settings given on the command line, before
they were committed (marked with the commit that took them, and a dash),
and only the sign-off's power check on its routed layout. WNS and hold are
the flow's final report at the slow and fast corners. Run v2 is release
2.0's layout, made from the files of 92d961c with 8 threads, and its routed
DEF is byte for byte that of v2l (6 threads). Run v2-spares is the spare
stage on it, and its whole sign-off with the record ended in SIGNOFF PASS
with 30 checks passed (WNS and hold here are the sign-off's). Overflow is
that of the last global routing.

Runs v3a to v3c are trials of release 3.0, the 180 MHz grade (``clk`` at
5.55 ns), and run record R10 gives what each decided. Each ran the whole
flow from the patched copy's synthesis, the spare stage and the sign-off of
``signoff/razorbill_acq_v3.toml``, from files that the marked commit took.
WNS and hold are the sign-off's at the slow and fast corners. The first
release candidate was commit d06180d. ``make v3-signoff`` from a clean
checkout of it (``build/`` empty, ``HOME`` an empty folder, 8 threads)
rebuilt release 1.0's layout, release 1.3's patched copy, release 3.0's
patched copy, its layout and its spare stage in 2,036 s. Its routed DEFs
are byte for byte those of trial v3c (SHA-256 87e8fe0f for run v3, 1c97eabd
for run v3-spares), and its sign-off ended in SIGNOFF PASS with 32 checks
passed, the record and the two faults included. The spare check, clock
skew, utilization, scan shift, four-state and 34 view checks passed in the
same run, and ``signoff run --release`` with the configuration of release
3.0 on that database ended in SIGNOFF PASS with 32 checks passed (1,390 s).
In clean checkouts of d06180d ``make v2-signoff`` (1,615 s) ended in
SIGNOFF PASS with 31 checks passed, and, one after another in a second
checkout, ``make signoff`` (629 s), ``make eco-signoff`` (680 s), ``make
spares-signoff`` (668 s), ``make eco2-signoff`` (715 s) and ``make
v2-signoff`` (796 s) ended in SIGNOFF PASS with 30, 31, 31, 31 and 31
checks passed, their own checks and 34 view checks passing. Every routed
DEF of releases 1.0 to 2.0 is byte for byte that of its release (runs main,
eco1, spares, eco2, v2 and v2-spares). In that second checkout ``make
v3-signoff`` (897 s, reusing release 1.0's layout and release 1.3's copy)
ended in SIGNOFF PASS with 32 checks passed, and its routed DEFs are again
those of trial v3c. Overflow for run v3 is that of the last global
routing's last iteration before its final report, which shows none. Release
3.0 is commit 117af50, which corrects one comment of the RTL patch (design
review, R7-2) and otherwise differs from d06180d in documents, reports and
the period analysis script. ``make v3-signoff`` from a clean checkout of it
ended in SIGNOFF PASS with 32 checks passed and every own check passing in
1,000 s, with the routed DEFs of trial v3c; ``signoff run --release`` ended
in SIGNOFF PASS, 32 checks (907 s); in a second clean checkout ``make
signoff`` (722 s), ``make eco-signoff`` (748 s), ``make spares-signoff``
(847 s), ``make eco2-signoff`` (793 s) and ``make v2-signoff`` (805 s)
ended in SIGNOFF PASS with every routed DEF byte for byte as released; and
``.ci/run`` passed with an empty ``HOME`` (511 s, 6 threads). Its
``--release`` summary lines are kept in this folder as the sign-off excerpt
of release 3.0.

Runs v4a to v4c are trials of release 4.0, the 2:1 derivative, and run
record R11 gives what each decided. Each ran release 3.0's synthesis in its
own folder and the whole layout flow in the 2:1 outline, the spare stage and
the sign-off's timing of ``signoff/razorbill_acq_v4.toml``; v4a ran without
the ``beam_cmd_ready`` region and with release 3.0's strap offset, from the
files of cdb9ca1 otherwise. v4b's whole sign-off ended in SIGNOFF FAIL on
the record alone, and its abstract could not be written. v4c's whole
sign-off with the record (at e43b8ea) ended in SIGNOFF PASS with 31 checks
passed. Release 4.0 is commit 453ff33. ``make v4-signoff`` from a clean
checkout of it (``build/`` empty, ``HOME`` an empty folder, 8 threads) ended
in SIGNOFF PASS with 31 checks passed and every own check passing in 1,029
s, and its routed DEFs are byte for byte those of trial v4c (SHA-256
b136a8d9 for run v4, 1273ea1f for run v4-spares). ``signoff run --release``
on that database ended in SIGNOFF PASS with 32 checks passed (947 s). In a
second clean checkout of 453ff33, one after another with 8 threads, ``make
signoff`` (814 s), ``make eco-signoff`` (794 s), ``make spares-signoff``
(835 s), ``make eco2-signoff`` (770 s), ``make v2-signoff`` (817 s) and
``make v3-signoff`` (962 s) ended in SIGNOFF PASS with 29, 31, 31, 31, 31
and 32 checks passed (release 1.0's lock check had no lock beside the
checkout when it started), their own checks and view checks passing, and
every routed DEF of releases 1.0 to 3.0 is byte for byte as released
(SHA-256 67bba959 for run main, 5dbc6df2 for eco1, 6866dd65 for spares,
48de75ec for eco2, 51d1b987 for v2, 51af50b1 for v2-spares, 87e8fe0f for v3
and 1c97eabd for v3-spares). They had passed the same way at 7f0a8f9, before
the grid's strap offset became a setting. ``.ci/run`` passed with an empty
``HOME`` on a clean clone of 4f985df, whose scripts are the release's (582
s, 6 threads).

Runs v5a to v5c are trials of release 5.0, the memory self-test, and run
record R12 gives what each decided. Each ran the synthesis and the whole
layout flow of release 5.0 in release 3.0's strip, the spare stage and the
sign-off of ``signoff/razorbill_acq_v5.toml``. Run v5a ran release 3.0's RTL
with ``A_BIST_CLK`` on ``clk`` from the files before 0683dcd. v5b's whole
sign-off ended in SIGNOFF FAIL on the mutants and the record. v5c's whole
sign-off with the record (at 8ac39dc) ended in SIGNOFF PASS with 32 checks
passed. Release 5.0 is commit 49c6ed7. ``make v5-signoff`` from a clean
checkout of it (``build/`` empty, ``HOME`` an empty folder, 8 threads, the
lock beside it) ended in SIGNOFF PASS with 32 checks passed and every own
check passing in 1,738 s, and its routed DEFs are byte for byte those of
trial v5c (SHA-256 2f2d12ea for run v5, f0ee04bb for run v5-spares).
``signoff run signoff/razorbill_acq_v5.toml --release`` on that database,
with the lock beside it, ended in SIGNOFF PASS with 32 checks passed (1,254
s on 8 cores), and its summary lines are kept in ``runs/`` as the sign-off
excerpt of release 5.0. In a clean checkout of 0683dcd, one after another
with 6 threads, ``make signoff`` (713 s), ``make eco-signoff`` (771 s),
``make spares-signoff`` (761 s), ``make eco2-signoff`` (771 s), ``make
v2-signoff`` (886 s), ``make v3-signoff`` (1,088 s) and ``make v4-signoff``
(834 s) ended in SIGNOFF PASS, and every routed DEF of releases 1.0 to 4.0
is byte for byte as released. ``.ci/run`` passed on a clean clone of 49c6ed7
(694 s, 6 threads).

Runs v6s-a to v6a are trials of release 6.0, the memory derivative, and run
record R13 gives what each decided. Trials v6s-a to v6s-e ran the layout
flow of release 6.0 in the second SoC's strip on a scratch netlist, with the
two 1024-word macros in place of two of release 5.0's and register
stand-ins for the other six, before the RTL existed. That netlist was never
committed and its builds were not kept, so only the figures of their
decisions remain, and n/a marks a figure that was not measured or not kept.
v6s-c's WNS is that of global routing, before a 35 um channel between the
macros' halos cleared its overflow, and v6s-e's is the sign-off's timing on
the routed scratch netlist, before the ``beam_cmd_ready`` region. Trial v6a
ran release 6.0's RTL through synthesis, the whole layout flow, the spare
stage and the sign-off of ``signoff/razorbill_acq_v6.toml``, from the files
that commits 72d34ec and cd470e4 took (marked cd470e4-). Its WNS and hold
are the sign-off's at the slow and fast corners, and its overflow that of
the last global routing (22.24% of the tracks). Its whole sign-off ended in
SIGNOFF FAIL with 28 checks passed, failing gatesim on the bench's SRAM
model and the record, which needs a run with ``--record``. With the model
fixed, the design, bench and gatesim checks alone passed on the same
netlist. A later layout of v6a's files gave a routed DEF byte for byte that
of the sign-off (SHA-256 b09fafb2 for run v6-spares).

Runs v51a to v61b are trials of releases 5.1 and 6.1, which mend two
faults at the ends of the ring and core resets, and run record R14 gives
what each decided. Each ran the patched copy's synthesis, the whole layout
flow in its release's strip, the spare stage and the whole sign-off of
``signoff/razorbill_acq_v5.toml`` or ``signoff/razorbill_acq_v6.toml``.
Trials v51a and v61a ran the mended RTL with clock leaves of eight and the
bench of releases 5.0 and 6.0, from the files that commits 224daf9 and
07239b3 took (marked 07239b3-). v61a's first layout stopped before the
clock tree on a buffer that repair had put on a reset synchronizer's scan
path, and the layout above followed the reset tree script's fix. Both
whole sign-offs ended in SIGNOFF FAIL with 27 checks passed, failing the
bench, coverage, mutants and gate simulation on the bench's ring agent, the
gate simulation also on one start of ``mbist_report``, whose ring reset
test met the same agent, and the record. Trials v51b and v61b ran clock leaves of at most seven and the
bench of 3da6e3a, from the files that 5b70308 took, and their whole
sign-offs with the record ended in SIGNOFF PASS with 31 checks passed. They
are runs v5, v5-spares, v6 and v6-spares of releases 5.1 and 6.1. WNS and
hold are the sign-off's at the slow and fast corners, overflow that of the
last global routing, and DRC the sign-off's.

Release 2.0 is commit 4867245. ``make v2-signoff`` from a clean checkout of
it (``build/`` empty, ``HOME`` an empty folder, 8 threads) rebuilt release
1.0's layout, release 1.3's patched copy, the layout of release 2.0 and its
spare stage in 14 minutes (864 s). Its routed DEFs are byte for byte those
of runs v2 and v2-spares, and its sign-off ended in SIGNOFF PASS with 31
checks passed, the record included. The spare check, clock skew,
utilization, scan shift, four-state and 34 view checks passed in the same
run, and ``signoff run --release`` with the configuration of release 2.0 on
that database ended in SIGNOFF PASS with 31 checks passed (554 s). Its
summary lines are kept in this folder as the sign-off excerpt of release
2.0. In the same checkout ``make eco2-signoff`` (741 s), ``make
spares-signoff`` (611 s), ``make eco-signoff`` (661 s) and ``make signoff``
(540 s) ended in SIGNOFF PASS with 31, 31, 31 and 30 checks passed, their
own checks and 34 view checks passing, and the routed DEFs of releases 1.0
to 1.3 are byte for byte those of runs main, eco1, spares and eco2.

Release 1.1 is commit 08f8e75. ``make eco-signoff`` from a clean checkout of
it (``build/`` empty, 8 threads) rebuilt release 1.0's layout and the ECO in
21 minutes. Its routed DEF is byte for byte that of run eco1, and its sign-off
ended in SIGNOFF PASS with 31 checks passed, the record included. The own
checks and the 34 view checks passed in the same run, and ``signoff run
--release`` with the ECO's configuration on that database ended in SIGNOFF
PASS with 31 checks passed. Its summary lines are kept in this folder as the
sign-off excerpt of release 1.1.

Release 1.0 is commit 29e3be0. ``make signoff`` from a clean checkout of it
(run main, ``build/`` empty, 8 threads) rebuilt the design equal to be7 in
every recorded figure in 17 minutes, and ended in SIGNOFF PASS with 30
checks passed, the record check included. The project's own checks and the
34 view checks passed in the same run. The release bars, ``signoff run
--release``, on the same database ended in SIGNOFF PASS with 30 checks
passed, and its summary lines are kept in this folder as the sign-off
excerpt. ``.ci/run`` passed on a clean clone of the commit with an empty
``HOME`` in 5 minutes on 6 threads. Clean rebuilds of the earlier commits
62eb1ca (24 minutes) and a58c953 (16 minutes), which differ from 29e3be0
only in documents, gave the same figures and the same verdicts in both runs,
and the routed DEF of 29e3be0 is byte for byte that of a58c953.

The whole sign-off run on be6 with ``--release`` ended in SIGNOFF PASS with
30 checks passed. The same run on be7 failed only the record check, before
the record was renewed.

``make signoff`` on be6 ended in SIGNOFF PASS with 30 checks passed, but its
placed grid failed the floorplan check of continuous integration (Metal3
fill patches, run record be6 and be7). ``make signoff`` on be7 passed every
check but the record, since its workload power lay 2.9% over the figure
recorded from be5. The project's own checks passed on be7: clk skew 0.433,
0.264 and 0.168 ns at the slow, typical and fast corners, utilization
57.8%, 9 of 9 scan chains, the four-state check and all 34 view checks. A
run with ``--record`` on be7 renewed the record of figures in this folder,
and the running-best loop excerpt is written by ``make loop-slack`` from
the sign-off's own timing set-up of be7.

Earlier, ``make signoff`` from a clean checkout of commit f31756a (run main)
rebuilt be5 on 8 threads, equal to be5 in every recorded figure, in about
21 minutes, and ended in SIGNOFF PASS.

The be runs report the flow's own slow-corner setup and fast-corner hold on
extracted wires. The sign-off command's figures are +1.483 ns setup (slow)
and +0.113 ns hold (fast) for be5, +1.455 ns and +0.075 ns for be6, and
+1.453 ns and +0.080 ns for be7.
Area is cells plus SRAMs.

2 Records
=========

- R01 First synthesis and segment count
- R02 First placement at 7.52 ns
- R03 Partial correlator timing fix
- be1 to be5 Clock tree, routing and sign-off
- be6 and be7 Register pairing, hold repair by class and routing
- eco1a to eco1 Subarray mask, an ECO on the release 1.0 layout (R06)
- sp1 to spares Spare cells in the base layers of release 1.1 (R07)
- e2a to eco2 Configuration lock, a metal-only change on release 1.2 (R08)
- v2a to v2-spares Power recovery, release 2.0, a new layout of release 1.3's function (R09)
- v3a to v3-spares The 180 MHz grade, release 3.0 (R10)
- v4a to v4-spares The 2:1 derivative, release 4.0 (R11)
- v5a to v5-spares Memory self-test, release 5.0 (R12)
- v6s-a to v6-spares Memory derivative, release 6.0 (R13)
- v51a to v61b Reset boundaries, releases 5.1 and 6.1 (R14)
