===========================================
Razorbill acquisition engine release notes
===========================================

1 Release 1.3
=============

1.1 Change
----------

Release 1.3 adds the CONFIG_LOCK register at address 0x014 (interface,
section 5.5), so that firmware can protect the sweep settings once they are
written. Bit 0, LOCK, is set by a write with bit 0 set and cleared only by
the ring reset. While LOCK is set, a write to DWELL, SETTLE, THRESHOLD,
HEADER0, HEADER1 or SUBARRAY_MASK leaves the register unchanged and sets
refused in STATUS. CONTROL, BANK_SELECT, every read and the core are
unchanged, and with LOCK clear the block behaves as release 1.1 at every
port in mode ``func``, a read of 0x014 aside. A driver of release 1.1 runs
unchanged as long as it does not write 0x014. After a ring reset, firmware
writes the settings, reads STATUS, and then writes 0x0001 to CONFIG_LOCK;
a core reset keeps the lock.

1.2 How it is built
-------------------

The RTL, model, bench and documents of release 1.3 are patches in
``eco/eco2/`` that make applies after ECO 1's to a copy under
``build/eco2/src``; the patched RTL is synthesized in full as the
equivalence checks' reference. The layout is a stage on release 1.2's
routed database (``flow/eco2.tcl``), which make rebuilds from release 1.0
through ECO 1 and the spare stage. ``make eco2-signoff`` rebuilds them, runs
the stage, and then the sign-off command with
``signoff/razorbill_acq_eco2.toml`` and the own checks. The hand-off views of
release 1.3 are written into ``build/flow/eco2/views``, with the same names
and contents as before (section 4.3). The change, its mapping onto the spare
cells and its figures before and after are in run record R08.

1.3 What changed in the layout
------------------------------

The stage connected 22 spare cells of islands i23, i25 and i28 and routed 57
nets, 22 of them new, on Metal1 to Metal5 and Via1 to Via4. It added,
removed, moved and resized no cell and left the fill, the top metals and the
grid as they were (run ``eco2``). Chain 8 grows from 425 to 426 flip-flops,
with the LOCK flip-flop between ``command_payload[54]`` and
``command_payload[63]``; the other chains are unchanged. The pins, outline
and supply grid are unchanged, so the abstract's pins and the integration
notes' tables still hold. The pool keeps 794 spare cells, and every kind
still reaches every flip-flop within 300 um.

1.4 What was run
----------------

The checks run for release 1.3, and their results, are listed below.

==========================================  ==========================================
Run                                         Result
==========================================  ==========================================
Sign-off of run ``eco2``, ``--record``      SIGNOFF PASS, 30 checks, record written
Own checks on run ``eco2``                  spare check (282.8 of 300 um), skew,
                                            utilization, scan (chain 8 at 426, 95
                                            spares apart) and four-state pass
``make views`` on run ``eco2``              34 of 34 view checks pass
``make eco2-layout-broken``                 the stage's check stops it on node 2
Spare check on a copy with OR2 cells used   fails, 516.2 um against 300 um
``.ci/run``, clean clone of 41b32dd         passed, 257 s on 6 threads
``make eco2-signoff``, clean, 75327ea       SIGNOFF PASS, 31 checks, 14 minutes
Own checks in the same run                  spare check, stage check, skew,
                                            utilization, scan, four-state and 34
                                            view checks pass
CI targets beside that sign-off             pass; both patched copies untouched
``signoff run --release`` on that database  SIGNOFF PASS, 31 checks
``make spares-signoff`` (1.2)               SIGNOFF PASS, 31 checks, own checks and
                                            34 view checks pass, same checkout
``make eco-signoff`` (1.1), same checkout   SIGNOFF PASS, 31 checks, own checks and
                                            34 view checks pass
``make signoff`` (1.0), same checkout       SIGNOFF PASS, 30 checks, own checks and
                                            34 view checks pass
==========================================  ==========================================

Release 1.3 is commit 75327ea, and the commits after it change only the
documents that report these runs. The summary lines of its ``--release``
run are kept in the run records as the sign-off excerpt of release 1.3.

1.5 What was not run
--------------------

- The bench runs at S = 4 only, and does not test a refused START or bank
  read while LOCK is set, a reset while the CONFIG_LOCK write itself is in
  flight, or a START crossing at a core reset with LOCK set.
- The mutant draw put no mutant into the lock logic; its tests were seen
  to fail on 20 faulty copies of the ring node instead.
- Metal5 and Via4 are not frozen, since the router routes a changed net
  whole and three of the nets that gained a load ran on Metal5.
- The west end's ``clk`` leaf reach stays as in release 1.2 (design review,
  R4-5), since this change took a ``ring_clk`` flip-flop.
- The items of section 2.5 after its first, which this release closes,
  and those of sections 3.5 and 4.5 hold for release 1.3 as well.


2 Release 1.2
=============

2.1 Change
----------

Release 1.2 is release 1.1 with a pool of spare cells in its base layers
(specification, section 10.4), so that a later functional fix can be made
in the metal and via layers alone. The function, RTL, register map, pins,
outline, supply grid, clocks and scan chains are those of release 1.1, and
a driver of release 1.1 runs unchanged.

2.2 How it is built
-------------------

The pool is a stage on release 1.1's routed database
(``flow/spares.tcl``), which make rebuilds from release 1.0 through ECO 1.
``make spares-signoff`` rebuilds release 1.0's layout, applies ECO 1, runs
the spare stage, and then the sign-off command with
``signoff/razorbill_acq_spares.toml`` and the own checks, the spare check
among them. The hand-off views of release 1.2 are written into
``build/flow/spares/views``, with the same names and contents as before
(section 4.3). How the pool was derived and placed, and its figures before
and after, are in run record R07.

2.3 What changed in the layout
------------------------------

The stage added 48 islands of 17 spare cells and 5 tie cells, 1,056 cells in
all, in free sites. It moved and removed no cell of release 1.1 and routed
no net of release 1.1 again: only the 240 tie nets and the fill are new
(run ``spares``). Utilization rises from 57.9% to 58.6%. The pins, outline,
supply grid and scan chains are unchanged, so the abstract's pins and the
integration notes' tables still hold. The spare flip-flops are held in
reset and are on no chain until an ECO takes them.

2.4 What was run
----------------

The checks run for release 1.2, and their results, are listed below.

==========================================  ==========================================
Run                                         Result
==========================================  ==========================================
Sign-off of run ``spares``, ``--record``    SIGNOFF PASS, 30 checks, record written
Own checks on run ``spares``                spare check (261.0 of 300 um), skew,
                                            utilization, scan (96 spares apart) and
                                            four-state pass
``make views`` on run ``spares``            34 of 34 view checks pass
``make spares-check-broken``                its check fails on the bad input
``make scan-spares-broken``                 its check fails on the bad input
``make views-broken``                       both checks fail on the bad inputs
``.ci/run``, clean clone of f52cb85         passed, 7 minutes on 6 threads
``make spares-signoff``, clean, 9cb4259     SIGNOFF PASS, 31 checks, 19 minutes
Own checks in the same run                  spare check, skew, utilization, scan,
                                            four-state and 34 view checks pass
``signoff run --release`` on that database  SIGNOFF PASS, 31 checks
``make eco-signoff`` (1.1), same checkout   SIGNOFF PASS, 31 checks, own checks and
                                            34 view checks pass
``make signoff`` (1.0), same checkout       SIGNOFF PASS, 30 checks, own checks and
                                            34 view checks pass
==========================================  ==========================================

Release 1.2 is commit 9cb4259, and the commits after it change only the
documents that report these runs. The summary lines of its ``--release``
run are kept in the run records as the sign-off excerpt of release 1.2.

2.5 What was not run
--------------------

- No ECO has used the pool yet, so no metal-only change has been made or
  signed off on release 1.2 with the base layers kept.
- The spare flip-flops are held in reset with their clocks tied, so scan
  does not test them until an ECO takes them into a chain.
- The clock slew of a long branch to a spare flip-flop at the west end was
  estimated in the review, not measured (design review, R4-5).
- The items of sections 3.5 and 4.5 hold for release 1.2 as well.


3 Release 1.1
=============

3.1 Change
----------

Release 1.1 adds the SUBARRAY_MASK register at address 0x007 (interface,
section 5.4). Bit n set keeps subarray n in the cross-subarray sum, and the
reset value 0xF keeps all four. A START copies the mask with DWELL, SETTLE,
THRESHOLD and HEADER, a START with mask 0 is refused, and in a sweep a
masked subarray's metric enters the sum as 0 while its correlator, metric
bank and capture buffer work as before. At mask 0xF the block behaves as
release 1.0 at every port in mode ``func``, a read of 0x007 aside, and the
beam-command latency stays 21 cycles (24 with late samples).

A driver written for release 1.0 that writes address 0x007 now changes the
mask. THRESHOLD is compared with the masked sum as it stands, so firmware
scales it with the number of subarrays in the mask, and after a ring reset
firmware writes the mask again (interface, section 7.2).

3.2 How it is built
-------------------

The change is ECO 1 on the routed database of release 1.0, whose RTL and
scripts are unchanged. The RTL, model, cases, bench, specification and
interface of release 1.1 are the patches in ``eco/``, which make applies to
a copy of the sources under ``build/eco1/src``. ``make eco-signoff`` rebuilds
release 1.0's layout, applies the patches, synthesizes the patched RTL in
full as the equivalence check's reference, runs the ECO stage
(``flow/eco1.tcl``) on the 1.0 database, and then the sign-off command with
``signoff/razorbill_acq_eco1.toml`` and the own checks. The hand-off views of
release 1.1 are written into ``build/flow/eco1/views``, with the same names
and contents as those of release 1.0 (section 4.3). How the ECO was made,
and its figures before and after, are in run record R06.

3.3 What changed in the layout
------------------------------

The ECO added 138 cells, moved none and removed none, and routed 291 nets
again (run eco1). The new registers are scan flip-flops: chain 8 grows from
417 to 425, chain 4 from 936 to 942 and chain 5 from 937 to 939. The pins,
the outline and the supply grid are unchanged, so the abstract's pins and
the integration notes' pin table still hold. The timing models of release
1.1 agree with the flat netlist as closely as those of release 1.0 (Timing
models and the flat design, release 1.1).

3.4 What was run
----------------

The checks run for release 1.1, and their results, are listed below.

==============================================  ==========================================
Run                                             Result
==============================================  ==========================================
``signoff run`` with the ECO's configuration,   SIGNOFF PASS, 30 checks, record renewed
run eco1, ``--record``
Own checks on run eco1                          skew, utilization, scan, four-state pass
``make views`` on run eco1                      34 of 34 view checks pass
``.ci/run`` on a clean clone of 8e72e8a         passed, 7 minutes on 6 threads
``make eco-signoff``, clean checkout of         SIGNOFF PASS, 31 checks, 21 minutes
08f8e75
Own checks in the same run                      skew, utilization, scan, four-state pass
``make views`` in the same run                  34 of 34 view checks pass
``signoff run --release`` with the ECO's        SIGNOFF PASS, 31 checks
configuration on that database
``make signoff`` of release 1.0 in the same     SIGNOFF PASS, 30 checks, own checks and
checkout                                        34 view checks pass
==============================================  ==========================================

Release 1.1 is commit 08f8e75, and the commit after it changes only the
documents that report these runs. Commit 8e72e8a differs from it only in
the list of RTL files of the ECO sign-off's four-state check, which a clean
checkout left empty (the check failed there). The sign-off run's summary
lines are kept in the run records as the sign-off excerpt of release 1.1.

3.5 What was not run
--------------------

- The bench runs at S = 4 only. The model checks the masked sums at S = 2
  and 8.
- No capture patterns were run on the new registers. The scan shift check
  shifts every chain at its new length.
- The items of section 4.5 hold for release 1.1 as well.

4 Release 1.0
=============

4.1 Release
-----------

Release 1.0 of ``razorbill_acq`` is commit 29e3be0, whose clean rebuild (run
main) equals the routed block of run be7 in every recorded figure. The
commit after it changes only the documents that report its runs. It holds
the RTL at SEGMENTS = 4 with the partial correlator change that followed the
freeze (specification, section 13), the frozen outline of
3,144.96 x 786.24 um, and the layout flow with its scan, clock, power grid
and repair scripts.
The release commit and the runs behind each figure are named in the README.

4.2 Contents
------------

The release contains the items below. The layout views are not stored in
the repository and are built from it.

===========================  =====================================================
Item                         Where
===========================  =====================================================
RTL, one module a file       ``rtl/``
Reference model and cases    ``model/``, ``tests/cases/``
Self-checking testbench      ``tb/``
Constraints by mode          ``constraints/``
Synthesis and layout flow    ``flow/``, ``tools/``
Sign-off configuration       ``signoff/``
Specification and notes      ``doc/``
Run table and records        ``runs/``
Hand-off views               built by ``make signoff`` or ``make views``
===========================  =====================================================

4.3 Building the views
----------------------

``make signoff`` rebuilds the block from the RTL to GDS in
``build/flow/main``, runs the sign-off and the project's own checks, and
writes the hand-off views into ``build/flow/main/views``. On a routed run,
``make views FLOW_RUN=NAME`` writes and checks the views alone. The views are
listed below.

=========================================  ==============================================
View                                       Contents
=========================================  ==============================================
``razorbill_acq.gds``                      layout with the SRAMs merged
``razorbill_acq.lef``                      abstract with signal and supply pins
``razorbill_acq.v``                        routed netlist without supply pins
``razorbill_acq_<corner>.lib``             timing model of mode ``func`` at one corner
``razorbill_acq_<corner>.spef``            parasitics at one corner
``razorbill_acq_<mode>_<corner>.sdc``      stand-alone constraints of one mode and corner
=========================================  ==============================================

The tables and the picture of the integration notes are written by
``make integration-tables`` and ``make unit-picture``, the model agreement
by ``make views-agreement`` and the running-best loop excerpt by
``make loop-slack``, each from a finished run.

4.4 What was run
----------------

The checks that were run for the release, and their results, are listed
below.

==============================================  ==========================================
Run                                             Result
==============================================  ==========================================
``make signoff`` on run be7                     29 checks pass, the record fails (power)
``signoff run --record`` on run be7             SIGNOFF PASS, figures recorded
``.ci/run`` on a clean clone of 62ff84f         passed, 9 minutes on 6 threads
``make signoff``, clean checkout of 62eb1ca     SIGNOFF PASS, 30 checks, 24 minutes
Own checks in the same run                      skew, utilization, scan, four-state pass
``make views`` in the same run                  34 of 34 view checks pass
``signoff run --release`` on that database      SIGNOFF PASS, 30 checks
``make signoff``, clean checkout of a58c953     SIGNOFF PASS, 30 checks, 16 minutes
``signoff run --release`` on that database      SIGNOFF PASS, 30 checks
``make signoff``, clean checkout of 29e3be0     SIGNOFF PASS, 30 checks, 17 minutes
Own checks in the same run                      skew, utilization, scan, four-state pass
``make views`` in the same run                  34 of 34 view checks pass
``signoff run --release`` on that database      SIGNOFF PASS, 30 checks
``.ci/run`` on a clean clone of 29e3be0         passed, 5 minutes on 6 threads
==============================================  ==========================================

4.5 What was not run
--------------------

- No capture test patterns were generated or simulated. The scan shift
  check covers the chains only.
- The SRAMs have no BIST controller or test port in the block.
- The timing models hold mode ``func`` only. Mode ``shift`` is timed flat.
- The kit's extra DRC rules are left out of the sign-off run, as its
  configuration states.
- The workload power leaves out glitch power, since the activity comes from
  a simulation without cell delays.
- The IR drop was measured with ideal sources at the ends of the TopMetal1
  straps, not with the chip's own grid.

4.6 Known limits
----------------

The open items stand in the sign-off's pending list with their reasons, and
in the integration notes (section 8). In short:

- The 16-bit saturation of the cross-subarray sum cannot be reached.
- Eight mutants survive the bench. Each is equivalent at the ports, changes
  only a latency that the interface leaves free, or shows only in scan mode.
- The register check rests about 950 of 25,260 compare points (949 in be7,
  951 in the release run), the combiners' metric outputs, on random cycles. The equivalence check of the placed
  netlist proves them.
- The SRAM inputs keep 696 hold buffers, which the macros' hold time needs.
