=============================================
Razorbill acquisition engine release 1.0
=============================================

1 Release
=========

Release 1.0 of ``razorbill_acq`` is commit 29e3be0, whose clean rebuild (run
main) equals the routed block of run be7 in every recorded figure. The
commit after it changes only the documents that report its runs. It holds
the RTL at SEGMENTS = 4 with the partial correlator change that followed the
freeze (specification, section 13), the frozen outline of
3,144.96 x 786.24 um, and the layout flow with its scan, clock, power grid
and repair scripts.
The release commit and the runs behind each figure are named in the README.

2 Contents
==========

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

3 Building the views
====================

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

4 What was run
==============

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

5 What was not run
==================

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

6 Known limits
==============

The open items stand in the sign-off's pending list with their reasons, and
in the integration notes (section 8). In short:

- The 16-bit saturation of the cross-subarray sum cannot be reached.
- Eight mutants survive the bench. Each is equivalent at the ports, changes
  only a latency that the interface leaves free, or shows only in scan mode.
- The register check rests about 950 of 25,260 compare points (949 in be7,
  951 in the release run), the combiners' metric outputs, on random cycles. The equivalence check of the placed
  netlist proves them.
- The SRAM inputs keep 696 hold buffers, which the macros' hold time needs.
