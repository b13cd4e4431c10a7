========================================
Razorbill acquisition engine plan review
========================================

1 Scope
=======

The architecture plan was reviewed against the requirements before any
design work, and a second review of the plan and requirements followed. Each
finding below was shown with a concrete failing case. The fix is now part of
the specification, and the named bench run, model self-check or flow run
covers it. Bench runs are named by their ``+test`` argument.

2 First review
==============

The findings of the first review are listed below.

=====  =================================================  ========  ==================================================  ==============================
Case   Failing case                                       Severity  Fix                                                 Covered by
=====  =================================================  ========  ==================================================  ==============================
DR-1   At S = 4 the next slot's segment sums overwrote    serious   Combiner input register loaded with all S sums      every bench run (all eight
       the sums that hypotheses 5 to 7 still read.                  when the last segment is written.                   hypotheses compared in banks)
DR-2   A lane one cycle late fired the join early, so     serious   A slot starts when all four holding registers are   ``lane_jitter``
       the next slot lasted 7 cycles.                               full and 8 cycles have passed since the last start.
DR-3   A core reset during a pending bank read left the   serious   Ready levels, withdraw and record on ready low,     ``core_reset``, ``ring_reset``
       ring waiting for an acknowledge for ever.                    resets stretched across the crossing.
DR-4   The latency at S = 8 was 25 cycles, and the count  minor     Latency counted from the last lane's final          ``workload`` (FIGURE
       start was undefined with skewed lanes.                       transfer; 21 cycles at S = 4 and 8.                 beam_latency_cycles), all runs
DR-5   A five-bit product shift left the 16-bit           minor     Superseded by R2-1: the shift is two bits and the   ``full_scale``, model
       saturation unreachable.                                      saturation is again unreachable, listed as a miss.  self-check
DR-6   A CONFIRM dwell overwrote the winner's FINE row    minor     Only COARSE and FINE dwells write the banks.        ``workload`` (bank read of the
       in the metric bank.                                                                                              winning row after DONE)
DR-7   The FINE winner's step d* was lost when the        minor     d* (h*) held in its own register at the FINE to     ``lane_jitter``
       running best was cleared at CONFIRM.                         CONFIRM jump.                                       (``between_steps`` case)
DR-8   REPLAY steps d* + h - 4 were off centre and        minor     Steps centred on d*, revised by R2-3.               ``lane_jitter``
       mostly repeated coarse steps.                                                                                    (``between_steps`` case)
DR-9   Metrics per 8 cycles over whole dwells can never   minor     The figure counts slots with a full window and      ``workload`` (FIGURE
       reach 32 (30.0 at 1,024 samples).                            the cycles they span.                               metrics_per_8_cycles)
DR-10  An asynchronous core reset changed               minor     Output-port registers take the synchronized reset   ``core_reset``, four-state
       ``beam_cmd_valid`` at an untimed moment.                     on a clock edge; ``beam_cmd_data`` has no reset.    simulation
DR-11  ``scan_out`` tied low in the RTL disagreed with    minor     ``scan_out`` is the chain tail ANDed with           equivalence check in CI, scan
       the stitched netlist.                                        ``scan_mode`` in a wrapper.                         shift simulation
DR-12  Metal5 straps at the IR pitch missed the SRAM      minor     Macro straps placed from each instance's origin     flow supply check in CI,
       supply bands.                                                and orientation by its pin bands.                   sign-off grid and ir
=====  =================================================  ========  ==================================================  ==============================

3 Second review
===============

The cases of the second review are listed below.

=====  =================================================  ========  ==================================================  ==============================
Case   Failing case                                       Severity  Fix                                                 Covered by
=====  =================================================  ========  ==================================================  ==============================
R2-1   With a one-bit product shift, a wide beam at       serious   Products shifted by two bits. The largest sum is    model self-check, ``full_scale``
       (+/-17, +/-17) and one 5.2 dB stronger both                  63,008, so strong beams keep their order.           (``wide_beams`` case)
       saturated at 65,535 and the weaker won the tie.
R2-2   A core reset released inside a skewed group left   serious   At most three cycles of lane skew. After a core     ``core_reset``
       the lanes paired one sample apart until the next             reset and after REPLAY the join discards samples
       reset.                                                       until four cycles pass with no transfer.
R2-3   Rotating about the first segment turned each       serious   Rotation about the header's centre, and REPLAY      model self-check,
       hypothesis' total by a different angle, so                   steps 2/3 apart whose rounded phase sets differ.    ``lane_jitter`` (``between_steps``)
       ``|I| + |Q|`` favoured a step two away.
R2-4   A ring reset during a START crossing let the       serious   The receiver waits three of its own cycles after    ``ring_reset``
       core start on cleared or torn settings.                      copying a payload and uses it only if the
                                                                    request is still high, in both directions.
R2-5   A STATUS read right after START returned the       minor     A START write sets busy and clears done and found   ``control``
       previous sweep's done and found.                             in the ring copy; older snapshots are discarded.
=====  =================================================  ========  ==================================================  ==============================
