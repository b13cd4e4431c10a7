========================================
Razorbill acquisition engine plan review
========================================

1 Scope
=======

The architecture plan was reviewed against the requirements before any
design work, and a second review of the plan and requirements followed. The
change for release 1.1 had a review of its own before its RTL was written
(section 4), the spare-cell pool of release 1.2 one of its plan (section
5), and the configuration lock of release 1.3 one of its plan and RTL patch
(section 6). Each finding below was shown with a concrete failing case. The fix is now
part of the specification, the interface or the flow, and the named bench
run, model self-check, check or flow run covers it. Bench runs are named by their
``+test`` argument.

2 First review
==============

The findings of the first review are listed below.

=====  =================================================  ========  ==================================================  ==============================
Case   Failing case                                       Severity  Fix                                                 Covered by
=====  =================================================  ========  ==================================================  ==============================
DR-1   At S = 4 the next slot's segment sums overwrote    serious   Combiner input register loaded with all S sums      every bench run (all eight
       the sums that hypotheses 5 to 7 still read.                  when the last segment is written.                   hypotheses compared in banks)
DR-2   A lane one cycle late fired the join early, so     serious   A slot starts when all four holding registers are   ``lane_jitter``
       the next slot lasted 7 cycles.                               full and 8 cycles have passed since the last
                                                                    start.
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
DR-10  An asynchronous core reset changed                 minor     Output-port registers take the synchronized reset   ``core_reset``, four-state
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
R2-2   A core reset released inside a skewed group left   serious   At most three cycles of lane skew. After a core     ``core_reset_cut`` (releases
       the lanes paired one sample apart until the next             reset and after REPLAY the join discards samples    5.1 and 6.1)
       reset.                                                       until it has counted four cycles with no transfer
                                                                    and ``tready`` high on at least one lane. Releases
                                                                    up to 6.0 counted the cycles before ``tready``
                                                                    rose, so with a front end that drops refused
                                                                    samples a group cut by the reset was still paired
                                                                    one sample apart.
R2-3   Rotating about the first segment turned each       serious   Rotation about the header's centre, and REPLAY      model self-check,
       hypothesis' total by a different angle, so                   steps 2/3 apart whose rounded phase sets differ.    ``lane_jitter`` (``between_steps``)
       ``|I| + |Q|`` favoured a step two away.
R2-4   A ring reset during a START crossing let the       serious   The receiver waits three of its own cycles after    ``ring_reset``
       core start on cleared or torn settings.                      copying a payload and uses it only if the
                                                                    request is still high, in both directions.
R2-5   A STATUS read right after START returned the       minor     A START write sets busy and clears done and found   ``control``
       previous sweep's done and found.                             in the ring copy; older snapshots are discarded.
=====  =================================================  ========  ==================================================  ==============================

4 Review of the subarray mask
=============================

The change for release 1.1, the SUBARRAY_MASK register at address 0x007 and
its gate in the cross-subarray sum, was reviewed against the requirements and
the release 1.0 documents, RTL, bench and model before its RTL was written, by
working concrete cases through the command crossing. The cases were mask
writes during a sweep and during a START crossing, START and ABORT with mask
0 in every phase, ring and core resets around a START, sums over one and two
subarrays against THRESHOLD, equal sums, REPLAY, the metric banks and capture
buffers, mask 0xF in both modes, the address decode and the register check,
and those that failed are listed below.

=====  =================================================  ========  ==================================================  ==============================
Case   Failing case                                       Severity  Fix                                                 Covered by
=====  =================================================  ========  ==================================================  ==============================
R3-1   Mask 0x1 with THRESHOLD at its reset value of      serious   THRESHOLD is compared with the masked sum as it     ``mask_single`` (found with
       16,384. The sum is subarray 0's metric alone, at             stands. The specification gives the largest sum,    THRESHOLD 16,384 and 15,000),
       most 15,752 at S = 4 (15,750 and 15,760 at S = 2             k x 15,752 at S = 4 for k subarrays in the mask,    ``mask_pair``
       and 8), so ``stat_found`` never rises for any                and the interface has firmware scale THRESHOLD
       input.                                                       with k.
R3-2   A sweep at mask 0x7 had no expected results. The   minor     The model sums only the subarrays in the mask       model self-check,
       reference model and its generated cases knew no              and refuses a START with mask 0, and the case       ``mask_single``, ``mask_pair``
       mask, so the sums, winners, found and banks of a             generator writes masked cases.
       masked sweep could not be compared bit-exact.
R3-3   The release 1.0 register check (run                minor     The bench's register check expects 0x000F at        ``workload``
       ``workload``) expected address 0x007 to read 0 at            reset and after a write of 0xFFFF, and 0x0000
       reset and after a write of 0xFFFF. Release 1.1               after a write of 0xFFF0. Address 0x007 has left
       reads 0x000F both times, so the run failed at the            the unlisted addresses, and 0x014 and 0x3FF
       reset value.                                                 remain the unlisted checks.
R3-4   At mask 0xF the block was to behave as release     minor     Release 1.0 behaviour at mask 0xF is stated for     scan shift simulation, scan
       1.0 at every port. The change adds 16 flip-flops             mode ``func``. The new flip-flops are scan          chain check of the ECO layout
       (8 on ``ring_clk``, 8 on ``clk``). Scanned, chain            flip-flops, the ring ones in chain 8 (425) and
       8 grows from 417 to 425 and ``scan_out`` in mode             the core ones in chains of their own tap group,
       ``shift`` differs from release 1.0. Unscanned,               as the specification states.
       full scan is lost.
R3-5   Mask 0x7 written, START accepted, ring reset       minor     The interface's ring reset rule (section 7.2)       ``mask_ring_reset`` (reset
       three core cycles after the core's copy. The                 states that SUBARRAY_MASK returns to 0xF, that a    before and after the third
       sweep runs on 0x7 while SUBARRAY_MASK reads 0xF,             START the core has taken keeps its copied mask,     check cycle)
       and no register shows the sweep's mask, so                   and that firmware rewrites SUBARRAY_MASK after a
       CONFIRM_SUM and found cannot be matched to a                 ring reset and aborts a sweep that STATUS then
       mask. A START without a rewrite sums the blocked             shows busy.
       subarray again.
=====  =================================================  ========  ==================================================  ==============================

5 Spare-cell pool review
========================

The plan of the spare-cell pool for release 1.2 (island mix, grid, tie
scheme, distance bound and stage steps) was reviewed on release 1.1's routed
database. The cases were ECO 1 redone from the pool alone, a one-register fix
at each end of the strip and beside each kind of SRAM, a spare flip-flop taken
into the ``ring_clk`` and ``clk`` domains (clock leaf, skew, hold at the fast
corner, scan), the tie nets under the antenna rules, leakage and IR drop at
the slow and fast corners, and mode ``shift``. Skew (at least 0.19 ns left to
the 0.6 ns limit), hold of a used spare (+0.14 ns or more at the fast corner),
tie-net antennas and leakage (0.68 uW for the pool) passed. The faults are
listed below.

=====  =================================================  ========  ==================================================  ==============================
Case   Failing case                                       Severity  Fix                                                 Covered by
=====  =================================================  ========  ==================================================  ==============================
R4-1   One spare flip-flop with CLK, D, SCD, SCE and      serious   None needed in the design. The sign-off's           sign-off of run ``spares``
       RESET_B on a TIELO net, added to release 1.1: the            constrained check takes a clock pin held by a tie   (constrained, clocks)
       timer's ``check_setup`` reports one unclocked                cell as constant, and the pool's 96 tied clock
       register pin, also with case analysis on it. The             pins pass it. The flow's own check at placement
       pool has 96 such pins.                                       does not see the spares.
R4-2   Release 1.1's ``u_sched.sweep_mask[0]`` taken off  moderate  A flip-flop off every chain counts apart only if    ``scan-spares-broken`` (fails
       its chain, still clocked and feeding the sum, and            its name matches, each of CLK, D, SCD, SCE and      as required), scan shift of
       renamed as a spare: the scan trace, which counted            RESET_B is held by a tie cell or a constant, and    run ``spares`` (96 spares
       spares apart by name, passed.                                its outputs are open.                               apart, 9 of 9 chains)
R4-3   18 island points on a halo edge, inside the SRAM   moderate  The read-register regions are keep-out areas of     run ``spares``: island spread
       read-register bands of the floorplan. 341 pool               the stage, queried from the database, as are the    18.5 to 66.2 um, placement
       cells land in the bands, which hold the read-data            halos and pin channels. The stage puts each cell    check and frozen placement
       registers alone, and a legalizer then moves 351              in free sites itself and does not legalize.         pass
       cells by up to 87 um.
R4-4   ECO 1 redone from the pool: 68 AND functions       moderate  The mix holds one MUX2 for each flip-flop and a     spare check (mix of every
       against 48 AND2 cells. With AND-OR and MUX2 as               TIEHI as a logic-1 source. The specification        island)
       AND gates, 25 of the 56 metric gates and 6 of the            states that the pool serves control and
       16 enable multiplexers lie beyond the 260 um                 register-map fixes of a few registers, and that a
       bound (up to 547 um). The mix had one MUX2 for               change as wide as ECO 1's metric gating stays an
       two flip-flops, and every ECO 1 register needed              all-layer change.
       one.
R4-5   At the west end every ``clk`` leaf that clocks     minor     None in the pool. The spare check gives each        spare check of run ``spares``
       flip-flops alone has 8 sinks. The nearest leaf               island's distance to the nearest leaf with room,    (leaf columns); in releases
       with room is 445 um from the westmost island's               and the integration notes state that the ECO that   5.1 and 6.1, spare checks of
       flip-flops, where the clock slew is estimated at             takes such a spare times its clock branch.          runs ``v5-spares`` and
       144 ps against the 150 ps limit.                             Releases 5.1 and 6.1 build leaves of at most seven  ``v6-spares``
                                                                    flip-flops, so that every leaf has room.
R4-6   The plan gave the pool's area as about 13,500      minor     The specification gives the figures of run          spare check of run ``spares``
       um2 (14,108 um2 by its own mix) and ECO 1's cells            ``spares`` (15,328 um2 with the changed mix) and
       as reaching x = 2,300 um (2,370 um).                         ECO 1's span from its run record.
=====  =================================================  ========  ==================================================  ==============================

6 Review of ECO 2 (release 1.3)
===============================

The change for release 1.3, the CONFIG_LOCK register at address 0x014 made
with the spare cells of release 1.2 in the metal and via layers alone, was
reviewed against the requirements, the specification and interface of release
1.1 and the island table of the integration notes. The review read the plan of
the change and its RTL patch on the ring node, and checked the gate mapping on
the routed design of release 1.2 (its DEF read with a short script). No
simulation of the patched RTL and no timing run was made.

The RTL passed every case worked. A locked write to each of the six settings
registers leaves it unchanged and sets refused in every phase and while a
START crosses, because the START's payload is taken when its CONTROL write is
accepted. LOCK, written by a packet whose header enters in ring cycle t, is
set at the end of cycle t + 3, so a settings write in the next packet, acted on
in cycle t + 5, is refused. Only the ring reset clears LOCK, a CONFIG_LOCK write
neither sets nor clears refused, a write with bit 0 clear changes nothing, and
a read of 0x014 returns LOCK in bit 0 with bits 15:1 at 0. With LOCK clear
every new term is inactive, so the ports behave as in release 1.1.

The plan's Boolean identities hold over all 16,384 combinations of write,
read, address, data bit 0 and LOCK. The decode nets A to D and the seven
write-enable roots exist in the netlist with the stated functions and
polarities, and each of the 69 settings flip-flops holds its value with its
roots held inactive (3,000 random vectors each). Every new path in mode
``func`` passes through at least one gate. The shortest are LOCK through its
own AND-OR gate, which stays on one leaf, and LOCK through the read AND-OR gate
into ``ring_out_data[0]``, whose leaf is another. These are left to the
sign-off's hold at the fast corner, and no fault was shown there. No tie net is
reused for a constant, which matters because 192 of the 240 tie nets already
drive 8 inputs. The nearest ``ring_clk`` leaf with room
(``clknet_leaf_56_ring_clk``, 12.9 um from i25 in the island table) has 7
sinks, and LOCK makes it 8. The faults are listed below.

=====  =================================================  ========  ==================================================  ==============================
Case   Failing case                                       Severity  Fix                                                 Covered by
=====  =================================================  ========  ==================================================  ==============================
R5-1   LOCK's RESET_B taken from the reset net of a       serious   RESET_B from a net of the ring reset                ``config_lock`` (ring reset
       nearby ring flip-flop, as planned. Of the 41 ring            synchronizer's buffer tree with fewer than 8        with LOCK set), four-state
       flip-flops within 60 um of island i25, 20 have               loads, found by query and traced back to the        simulation, equivalence of the
       RESET_B on a TIEHI (every ``command_payload`` bit            synchronizer by the stage                           final netlist (all planned)
       on the leaf that would clock LOCK uses                       (``u_ring_reset_sync_tree_0_15``, 7 loads, about
       ``net8073``) and 16 on a reset buffer that                   40 um from i25).
       already has 8 loads
       (``u_ring_reset_sync_tree_0_29``, that of the
       nearest one). On a TIEHI, LOCK is unknown after
       power-up and the ring reset never clears it.
R5-2   SCE taken from a nearby scan-enable net. 93 of     serious   SCE from a net that already drives SCE pins and     equivalence with ``scan_en``
       the 1,494 nets of the ``scan_en`` buffer tree                has fewer than 8 loads, checked by the stage for    held at 0, scan shift
       carry it inverted, between inverter pairs, two of            polarity from ``scan_en`` (``net11904`` or          simulation of chain 8 at 426
       them within 40 um of i25 (``net14138``,                      ``net13947``, 5 loads each, about 20 um from i25).  flip-flops (planned)
       ``net14139``). On such a net LOCK loads SCD in
       every cycle of mode ``func``. Four nearby nets
       that do drive SCE pins (``net11703``,
       ``net12167``, ``net12645``, ``net15521``) already
       have 8 loads.
R5-3   The plan's inputs break the library's fanout       moderate  LOCK's D from the existing inverted copy of         flow fanout check of the
       limit of 8. The copy of ``mid_data[0]`` near the             ``mid_data[0]`` (``_01030_``, 3 loads) as           changed nets, sign-off slew,
       node is the net of ``fanout9375``, a buffer at x             ``o21ai(~mid_data[0], ~wd, ~LOCK)`` with ``~wd``    capacitance and fanout
       = 902 um that already drives 8 loads, so LOCK's              from a NAND2. The address terms come from existing  (planned)
       a21o makes 9. ``access_address[1]`` (8 loads)                decode nets found by truth table, or one existing
       gains ``y1``, and ``access_address[2]`` (7 loads)            load of each bit moves to a spare buffer that also
       gains ``q2`` and ``y1``, so both reach 9.                    takes the new loads. The stage checks fanout on
                                                                    every changed net before routing.
R5-4   The seven gates on the write-enable roots, built   moderate  Each root gate is a MUX2 selected by the old root   spare check of the change
       from AND2 and OR2 as the plan permits, take the              net, with A0 = LOCK and A1 = old for an active-low  (used cells out of the pool,
       one AND2 of all seven islands near the node and              root and A0 = old and A1 = ~LOCK for an             reach by kind, planned)
       the OR2 of five. Measured on the routed design of            active-high one. With the fix of R5-3, LOCK drives
       release 1.2 with those cells removed, the nearest            7 inputs and ~LOCK 5. With the MUX2 of i23, i24,
       free AND2 is then 428.5 um from                              i25 and i28 used, the reach is at most 271.2 um
       ``u_ring.u_node.snapshot_copy[70]`` (1,650, 51               for MUX2 and 282.8 um for AND2.
       um) and the nearest OR2 306.8 um from
       ``dwell_setting[8]``, against the bound of 300
       um.
R5-5   The chain-8 flip-flop nearest i25,                 minor     LOCK goes between ``command_payload[55]`` and       sign-off hold in mode
       ``settle_setting[7]``, has its predecessor on                ``command_payload[51]``, which follow each other    ``shift`` at the fast corner,
       ring_clk leaf 57 and its successor on leaf 55,               on chain 8 and both sit on leaf 56, so both new     scan shift simulation
       while LOCK is clocked from leaf 56. Stitched                 shift paths have zero skew. i25's delay cell stays  (planned)
       there, as the plan allows, both new shift paths              in reserve for hold.
       go without logic from Q to SCD across two leaves.
R5-6   The register check of run ``workload`` writes      moderate  0x014 leaves the unlisted checks, and 0x015 and     ``workload``, ``config_lock``
       0xFFFF to 0x014 as an unlisted address and                   0x3FF take their place. LOCK is tested in a run of  (planned)
       expects it to read 0. In release 1.3 the write               its own that ends with a ring reset.
       sets LOCK, the read returns 0x0001, and every
       settings write of the run's sweeps after it is
       refused.
R5-7   Firmware writes START, which is accepted and       minor     Refused is defined as the result of the last        ``config_lock`` (locked write
       clears refused, and then THRESHOLD while LOCK is             CONTROL, BANK_SELECT or locked settings write, or   during a START crossing, then
       set and the START is still crossing. STATUS reads            a withdrawn command. Section 6 adds the lock rules  a STATUS read, planned)
       busy and refused together, which the interface               and has firmware read STATUS after its settings
       (section 5.3) defines as a refused CONTROL write,            writes and before START, and read the outcome of a
       although the sweep runs. In the other order, an              START from busy and SWEEP_TAG. Section 7.2 states
       accepted START clears the refused bit of a locked            that the ring reset clears LOCK and that firmware
       write before firmware sees it. Sections 5.2, 5.3,            rewrites the settings and CONFIG_LOCK after it.
       6 and 7.2 of the interface do not yet state LOCK
       at all.
R5-8   After the change the spare check still takes       moderate  The check reads the nets. A spare is free while     spare check of the change, and
       every cell named ``spare_<island>_<kind>_<n>`` as            every input is on a tie net and its outputs are     one run on a layout where a
       free, since it reads names and places only. It               open. Used cells are counted apart by kind and      used cell is counted as free,
       counts the used cells (about 20) in the pool,                island, the mix is checked with them counted, a     which must fail (planned)
       leaves LOCK out of the block's flip-flops, and               used flip-flop counts among the block's
       reports the reach of release 1.2 (261.0 um). A               flip-flops, and the reach of every kind is taken
       check that dropped the used cells by name would              over free cells against the 300 um bound.
       instead fail every island that gave a cell (i20
       to i28) for a mix short of its count.
=====  =================================================  ========  ==================================================  ==============================

The rows marked planned were covered in release 1.3 as listed below (run
``eco2``, run record R08).

- R5-1: the stage takes RESET_B from the ring reset tree, traced from the
  synchronizer's output through buffers and the reset multiplexer's data
  input (``u_ring_reset_sync_tree_0_15``, nearest other pin 43.7 um). Bench
  run ``lock_resets`` sees the ring reset clear LOCK and the core reset
  keep it, and the four-state and equivalence checks pass.
- R5-2: the stage takes SCE from a net that drives scan-enable pins and is
  reached from ``scan_en`` through an even number of inverters
  (``net11904``). The equivalence checks pass with ``scan_en`` held at 0, and
  the scan shift check passes chain 8 at 426 flip-flops.
- R5-3: the mapping takes its address terms from existing decode nets found
  by function and ``mid_data[0]`` from its register's own net (3 loads), and
  the stage stops if a changed net drives more than 8 inputs. The sign-off's
  electrical check passes.
- R5-4: the seven enable gates are two OR2, two AND2 and three MUX2 cells of
  islands i23, i25 and i28. The spare check of the change gives AND2 282.8
  um, OR2 281.1 um and NOR2 282.5 um, all within 300 um.
- R5-5: LOCK sits between ``command_payload[54]`` and ``command_payload[63]``,
  which are on LOCK's own clock leaf. Their shift hold slacks at the fast
  corner are 0.198 and 0.219 ns in the stage's check.
- R5-6: the register check of ``workload`` uses 0x015 as the unlisted
  address and reads 0x014 as CONFIG_LOCK's reset value. ``lock_registers``,
  ``lock_sweep`` and ``lock_resets`` test the lock.
- R5-7: the interface (section 5.5) has firmware read STATUS after its
  settings writes and before START, and ``lock_registers`` checks the refused
  rules.
- R5-8: the spare check counts a spare in the pool only while its inputs
  are tied and its outputs open, and lists used cells apart. On a copy of
  release 1.2's DEF with the OR2 cells of islands i00 to i02 marked used it
  fails (516.2 um against 300 um).

7 Review of the power plan (release 2.0)
========================================

The power plan of release 2.0 (specification, section 12.4, in its draft
before the release runs) was reviewed against the requirements, the
specification of release 1.3 and the power analysis of run record R09. The
review worked its cases on trial layouts v2a (inferred gates alone) and v2c
(gates, tap groups at the column edges and leaf buffers limited to
``buf_1``, ``buf_2`` and ``buf_4``), with timing runs one corner a session
on their routed databases, the sign-off's crossings, clocks, electrical and
slack checks on v2c, and the per-instance power and activity of the
sign-off's power check of v2a, v2c and ``eco2``.

Every limit passed on v2c. The worst clock-gate enable path at the slow
corner is +2.55 ns for an inferred gate (``clockgate$_47``, reached 0.63 ns
before its registers) and +2.17 ns for an RTL gate, and the worst enable
hold at the fast corner +0.134 ns. Every gate's test enable traces to
``scan_mode``. No scan link crosses taps, and the worst shift hold from a
gated to a free register, or back, is +0.103 ns. All eight SRAMs meet hold
at the fast corner (worst +0.117 ns against +0.132 ns in release 1.3). The
mean clock latency of free, inferred-gated and RTL-gated registers lies
within 12 ps at each corner, and no worst path is set by a gate's depth. Of
the inferred gates only the eight on the capture buffers' replay index are
enabled in more than 3 of 4 cycles (98.8%). The faults are listed below.

=====  =================================================  ========  ==================================================  ==============================
Case   Failing case                                       Severity  Fix                                                 Covered by
=====  =================================================  ========  ==================================================  ==============================
R6-1   The gated trees kept ``sg13g2_buf_16`` leaves: in  serious   The gated trees are held as built after their own   power analysis of run v2 (leaf
       v2c 967 of 984 gated leaf drivers are ``buf_16``,            call (CTS_HOLD_GATED_TREES), and each gate stands   cells by master), sign-off
       drawing 1.99 mW with the trees above them,                   at the centre of its registers                      power and slack
       because the tap trees' call sizes them up.                   (CLOCK_GATES_AT_CENTRE).
R6-2   The plan's rule of enables high in 3 of 4 cycles   minor     The rule is stated by bit count from the fitted     per-gate table of the power
       is too loose: a gate pays only below 0.22 of the             costs (0.22, 0.32, 0.41, 0.47 for 2 to 5 bits). No  analysis of run v2
       cycles for two bits and 0.47 for five.                       gated group lies between.
R6-3   16 of 236 gates in v2c stand over 250 um from      minor     Each gate moves to its registers' centre before     run v2j against v2h, the
       their registers' centre (``u_held_gate`` of                  the tree. SRAM read registers keep their band and   picture of run record R09
       ``u_corr3``: 1,198 um), and 275 gated registers              their tap by the registers that feed the SRAM,
       lie outside their tap's column.                              listed.
R6-4   Capture through the inferred gates is not          minor     Specification section 12.4 and the integration      listed, scan shift check only
       described: with ``scan_mode`` at 1 the 743 gated             notes say it. No capture patterns are made.
       bits load where the RTL holds.
R6-5   172 tie cells drove nothing once the inferred      minor     The flow removes each tie cell with its net when    sign-off electrical and LVS
       gates' test enables took ``scan_mode``.                      its gate's test enable is reconnected.
R6-6   The ``ring_clk`` leaves with room move away from   minor     Listed with the figures of the release's spare      spare check of run v2-spares,
       the west islands (738 to 1,511 um), since no ring            check in the integration notes.                     integration notes
       flip-flop is placed west of x = 1,336 um.
R6-7   The longest chain grows from 937 to 1,073 flip-    minor     The chain lengths and shift time are given in the   scan shift check's chain table
       flops, so a pattern shifts 14% longer.                       integration notes.
R6-8   Synthesis splits 46 enables into 172 gates of at   minor     Tried: at most 8 bits a gate gave 112 gates and     runs v2k and v2j
       most 5 bits. At most 8 bits a gate was estimated             30.25 mW, against 29.54 mW with the default split,
       to save 0.15 mW.                                             both with the gates at their registers' centre.
                                                                    Not taken.
R6-9   The plan said that the ring's crossing registers   minor     Text corrected: the core-side crossing registers    sign-off crossings check (9 of
       keep their multiplexers, but ``command_copy`` and            are gated, their gates' enables coming from the     9)
       ``bank_copy`` are gated, and it called the tree              synchronized levels, and the tree is leaner in
       leaner although it has more buffers.                         power, not in cells.
=====  =================================================  ========  ==================================================  ==============================

Each row was covered as follows, on release 2.0's layout (run v2-spares)
unless a trial is named.

- R6-1: the gated trees are held as built after their own call, and their
  leaves are 806 ``buf_4``, 158 ``buf_8`` and 28 ``buf_2`` cells, none
  ``buf_16``. They draw 0.53 mW against 1.41 mW in v2c, and the clock tree
  7.75 mW against 10.54 mW in release 1.3. The sign-off's power and slack
  checks pass.
- R6-2: the specification states the enable share below which a gate pays,
  by bit count. In trial v2a only the replay index's eight gates lay above
  it, and the replay index keeps its multiplexers.
- R6-3: every gate moves to the centre of its registers before the tree
  (trial v2j against v2h: 78 buffers above the free leaves against 114,
  29.54 mW against 30.74 mW). Gated groups whose registers spread, and the
  SRAM read registers, still reach past a column's edge, as the picture of
  run record R09 shows. That stays listed.
- R6-4: the specification (section 12.4) and the integration notes say what
  capture does through the inferred gates. No capture patterns are made, so
  it stays listed.
- R6-5: the flow removes the tie cells with their nets. The sign-off's
  electrical, LVS and netlist checks pass.
- R6-6: the spare check gives the ``ring_clk`` leaf with room up to 1,475.9
  um from the islands at both ends (33 islands over 300 um). It is listed
  in the integration notes. The ``ring_clk`` leaves now hold at most 7
  flip-flops, because with 8 every leaf was full and the spare check
  failed.
- R6-7: the integration notes give the chain lengths (835 to 1,094 on
  ``clk``) and the shift time of a full load (43.8 us at 25 MHz). The scan
  shift check passes all nine chains.
- R6-8: at most 8 bits a gate was tried (trial v2k) and not taken.
- R6-9: the specification's section 12.4 states what is gated and calls
  the tree leaner in power. The sign-off's crossings check passes (9 of 9).

8 Review of the 180 MHz plan (release 3.0)
==========================================

The timing plan of release 3.0 (specification, section 12.5, in its draft
before the release runs) was reviewed against the requirements, the change
request of the grade, the specification and interface specification of release
1.3, and the analysis of run record R10. The review worked its cases on
trial v3a (two-cycle reads without the read registers' gates), with timing
runs one corner a session on its routed database and the sign-off's
parasitics, a testbench of its own around one metric bank at 5.55 ns with
the kit's SRAM model, and the bench logs of the trial's sign-off run.

The two-cycle read paths have +4.073 ns (capture buffers, to the replay
register through the selects) and +5.056 ns (metric banks) at the slow
corner, and their hold check falls at the read edge, as ``-hold 1`` places
it: +1.631 ns at the fast corner for ``read_data``, +1.757 ns for
``read_word`` and +1.870 ns for the replay register. The kit's datasheet and
model both leave the output unchanged on a write with the read enable low.
Reads of a capture buffer are 32 cycles apart; a write and a read cannot
meet in one cycle, since sample writes stop in REPLAY. The metric bank's
requests are at least about 8 cycles apart, and a read just before a burst
returns the entry read, since the burst's first write changes no output.
The assertion ``read_spacing`` fired in the review's testbench on two
requests in consecutive cycles, so it is live in the bench's build. A core
reset 0 to 4 cycles into a read gave no ``read_done``; a ring reset leaves
the core's read to finish, and no new request can reach the core before it
has (at most 14 core cycles, 78 ns, against at least about 86 ns). The
running-best loop has +0.853 ns at the slow corner to a gate's enable. The
port path from ``beam_cmd_ready`` is the design's worst setup path (+0.089
ns in v3a), its register 0.173 ns ahead of the mean clock. The crossings'
bounds at 5.55 ns keep +4.451 ns or more, and the qualified crossings'
windows are counted in cycles. The beam-command latency stays 21 cycles
(24 at most over the bench's runs) and the running-best update one cycle.
Scan shift was read from the trial's sign-off only. The faults are listed
below.

=====  =================================================  ========  ==================================================  ==============================
Case   Failing case                                       Severity  Fix                                                 Covered by
=====  =================================================  ========  ==================================================  ==============================
R7-1   The two-cycle read exception gave its reason as    minor     The constraint cites the specification's section    sign-off exceptions check
       a section of the specification that does not                 12.5.
       exist.
R7-2   Section 8 of the specification says the read data  minor     Section 12.5 states the exception: the replay       slow-corner timing of the
       is registered beside the macro with no logic in              register's selects take about 1.2 ns of its         SRAM paths in run record R10
       between, and the plan said the first replay                  two-cycle budget.
       sample goes straight to the replay register; the
       replay register is reached through two selects
       (1.199 ns).
R7-3   The core holds its crossing signals 7 cycles       minor     The stretch is 10 cycles (55.5 ns), stated in       bench core_reset and
       after its reset, 38.85 ns at 5.55 ns, less than              section 12.5 and the interface specification of     ring_reset runs at 5.55 ns,
       the two ring periods (50 ns) that the interface              release 3.0.                                        sign-off crossings check
       specification's section 7 states.
R7-4   The power plan rests on the sign-off's SRAM        minor     Section 12.5 gives an estimate from the datasheet   sign-off power check of the
       figure (0.04 mW for eight macros); the                       (about 1.24 mW at most) and the release keeps that  release against 40.1 mW
       datasheet's 55 pJ an access gives up to about                much margin below 40.1 mW.
       1.24 mW for the capture buffers' writes.
=====  =================================================  ========  ==================================================  ==============================

Each row was covered as follows, on release 3.0's layout (run v3-spares)
and its sign-off.

- R7-1: ``constraints/reads_v3.sdc`` cites the specification's section
  12.5. The sign-off's exceptions check passes (3 of 3).
- R7-2: section 12.5 states that the replay register takes the first sample
  through the selects, and so does the capture buffer's comment in release
  3.0's RTL patch. The path from the SRAM clock pins to the replay
  registers is given in run record R10 with the other SRAM paths.
- R7-3: the core's reset stretch is 10 cycles, stated in section 12.5 and in
  release 3.0's interface specification (section 7). The bench's
  core_reset and ring_reset runs pass at 5.55 ns, and the sign-off's
  crossings check passes (9 of 9).
- R7-4: section 12.5 gives the datasheet's estimate. The sign-off's power
  check gives 36.65 mW, so the goal holds with the estimate's 1.24 mW added
  (37.89 mW against 40.1 mW).

9 Review of the 2:1 derivative (release 4.0)
============================================

The floorplan plan of release 4.0 (specification, section 10.5, in its
draft before the release runs) was reviewed against the requirements, the
change request of the derivative and the specification. The review recomputed
the plan's figures and checked them on the routed databases of trials v4a
and v4b, with their sign-off timing runs, which it did not run again.

The SRAM places match the script's arithmetic, no two halos overlap, and
six grid cells of the spare grid lie wholly in kept-out areas. The lanes
enter in order, 23.3 to 55.4 um from their own capture buffers. In trial
v4b the pair sums keep +0.980 ns of setup and the running-best loop
+1.096 ns at a gate's enable, the lane inputs +0.736 ns and the outputs
+0.687 ns or more, and hold from the ports +0.081 ns at the fast corner.
The two-cycle SRAM reads keep +4.535 ns of setup and +1.649 ns of hold at
the read edge, and the SRAM inputs +0.133 ns of hold. Global routing used
19.98% of the tracks with no gcell over capacity. The grid's drop adds to
about 6 mV by the plan's derivation, every flip-flop has a spare of each
kind within 230.7 um and a ``clk`` leaf with room within 256.0 um of every
island (i02 at 166.1 um), and the chains hold 855 to 1,109 flip-flops.
The faults are listed below.

=====  =================================================  ========  ==================================================  ==============================
Case   Failing case                                       Severity  Fix                                                 Covered by
=====  =================================================  ========  ==================================================  ==============================
R8-1   The plan gave the placement density's margin as    minor     Section 10.5 takes the placer's figure: 64.6% at    global placement and routing
       release 3.0's 13% over 63.6%, but the placer                 global placement, 0.70 stands 8% above it, against  of run v4-spares (run record
       counts 64.6% once the ``beam_cmd_ready`` region              12% in release 3.0; the trials routed with no       R11)
       is set, and 0.70 stands 8% above that.                       gcell over capacity.
R8-2   The plan put the sum and running-best register     minor     Section 10.5 says that the placer places them and   pair-sum and loop slack of run
       within about 780 um of the farthest correlator,              gives the measured distance; no region is set,      v4-spares (run record R11)
       an x distance that no script holds; in trial v4b             since those paths keep more than 0.5 ns.
       the best register is 1,343 um (Manhattan) from
       correlator 3's farthest flip-flops.
R8-3   ``beam_cmd_ready`` had no budget in the plan; in   minor     Section 10.5 gives the budget cell by cell. The     port paths of run v4-spares
       trial v4b it keeps +0.213 ns, 0.05 ns above the              margin is listed in run record R11 with what        against the mean clock (run
       0.16 ns that release 3.0's trials moved it, and              limits it; no clock or synthesis change was made.   record R11)
       its wire takes only 0.03 ns.
R8-4   The plan named the ``clk`` leaf reach only; 35 of  minor     Section 10.5 and the integration notes give the     spare check of run v4-spares
       48 islands are over 300 um from a ``ring_clk``               ``ring_clk`` figure; it stays an open item.
       leaf with room (up to 1,197.6 um).
R8-5   The plan named the lane channel and the north      minor     Section 10.5 names the tightest area. The trunk is  global routing of run
       row's pin channel as the narrowest; the trials'              one net, detailed routing left no violation there,  v4-spares (run record R11)
       tightest global-routing area is one gcell at                 and the pins and trunk were not moved.
       (432 to 475, 504 to 533) um, 97 to 98%, on the
       ``clk`` trunk's line.
=====  =================================================  ========  ==================================================  ==============================

Each row was covered as follows, on release 4.0's layout (run v4-spares)
and its sign-off.

- R8-1: section 10.5 and the settings give the placer's 64.6% at global
  placement and the 8% margin of 0.70. Global routing of run v4-spares left
  no gcell over capacity, and detailed routing no violation (run record
  R11).
- R8-2: section 10.5 states that the placer places the sum and the
  running-best register. The pair and final sums keep +0.495 ns and the
  loop +1.200 ns of setup slack at the slow corner (run record R11,
  ``runs/loop_slack_v4.txt``).
- R8-3: section 10.5 gives the budget of ``beam_cmd_ready`` cell by cell.
  The port path keeps +0.269 ns at the slow corner and +0.159 ns of hold at
  the fast corner (``make v4-period-analysis``), and run record R11 names
  the scheduler's logic depth as its limit.
- R8-4: section 10.5 and the integration notes give the ``ring_clk`` leaf
  reach, 1,203.1 um at most with 36 islands over 300 um in run v4-spares
  (``make v4-spares-check``). It stays open, as R6-6.
- R8-5: section 10.5 names the tightest area. In run v4-spares, after the
  straps moved half a pitch, it is at 93% of what detailed routing can
  fill, with no gcell over capacity.

10 Review of the memory self-test (release 5.0)
===============================================

The plan of release 5.0, the memory built-in self-test (specification,
section 15, with sections 6, 10.2, 10.3, 11, 12 and 12.5, and the interface
specification of release 5.0, sections 5.2, 5.3, 5.6, 6, 7, 7.1 and 7.2),
was reviewed against the requirements and the change request of the release.
The review read release 3.0's RTL and read constraints, the grade's new read
constraints, the kit's SRAM datasheet, Liberty, LEF and behavioral model,
run record R10, the SRAM timing and power tables of release 3.0, the
integration notes and the release's sign-off limits, and recomputed the
plan's figures from them. No flow, simulation or sign-off was run. Figures
that rest on release 3.0's layout or on the kit's abstract SRAM views are
estimates.

A background takes 11N = 2,816 cycles, and a BIST takes 19,740 core cycles
(109.6 us) with its 1 accept, 16 drain, 4 enter, 7 x 2,816 test, 6 exit and
1 end cycles, 30% of the goal of 65,536. A testbench that counts from the
CONTROL write on the ring to STATUS bit 6 clear sees about 19,830 core
cycles, since the start reaches the core about 6 ring cycles after the write
and the first snapshot that shows the end arrives up to about 14 ring cycles
after it. Bits 0 and 47 of a capture buffer word (indices 000000 and 101111)
take opposite values in backgrounds 1, 2, 3, 4 and 6 and equal values in
backgrounds 0 and 5, and bits 0 and 31 of a metric bank word differ in
backgrounds 1 to 5. With D and ~D each pair of bits is therefore read in all
four value combinations after both transitions of each bit, and March C- in
the plan's element order detects the stuck-at, transition, address-decoder,
inter-word and intra-word coupling faults that the change request lists. The
last background, 0, leaves every word at zero.

A BIST read and its check keep about +3.2 ns of setup at the slow corner.
The SRAM clock arrives at up to 1.58 ns and ``A_DOUT`` follows 5.45 ns later
on release 3.0's layout (5.72 ns with the 5% derate), and the 48 XOR gates,
an OR tree of three levels and about 300 um of wire along the pin edge add
about 1.4 ns, an arrival of 8.70 ns. The compare register's earliest clock
of 1.47 ns (1.40 ns derated), less its setup of 0.32 ns and the 0.23 ns of
uncertainty, puts the required time at 11.95 ns. Release 3.0's ``read_word``
keeps +4.904 ns on the same pins. Hold at the read edge keeps at least
release 3.0's +1.705 ns at the fast corner, because the compare only adds
delay to the 1.86 ns that ``A_DOUT`` takes at least. In M1 to M4 the write
between two reads leaves ``A_DOUT`` as it is, since its read enable is low
(the kit's behavioral model), so the next read, two cycles after the first,
changes ``A_DOUT`` only after the capture edge.

The port register delays ``A_BIST_EN`` and the enables by the same cycle, so
the macro pins see two idle edges on each side of each change in the enter
and exit phases. The last read is compared at the second edge after its read
edge, at the end of the second exit cycle, and recorded at the end of the
third.
The ring refuses an MBIST start while a bank read is pending or busy is set,
so no bank read or write burst is in progress when the core accepts it, and
a bank read written behind the start crosses at least two ring cycles later
and waits for the end. After a core reset the ring refuses an MBIST start
and a START, and a bank read ends with error set, until core_ready returns,
as the interface specification states.

The operation reaches capture buffer 3's control pins (x = 2,822 um, y = 646
um) 1,600 to 1,750 um (Manhattan) from the scheduler's area, a little more
than the plan's 1,550 um. At the plan's 0.45 ns for each 500 um that is at
most 1.6 ns, 1.7 ns derated, and with 0.4 ns from clock to output, 0.32 ns
of setup, 0.23 ns of uncertainty and 0.6 ns of skew the path takes about 3.2
ns of the 5.55 ns period, which leaves about +2.3 ns.

``A_BIST_CLK`` and ``A_CLK`` stand 1.53 um apart on each pin edge (x =
291.00 and 292.53 um on the 256 x 48 macro, 201.08 and 202.61 um on the 256
x 32 macro), so one leaf net gives them one arrival, and the macro's clock
multiplexer sees the same edge on both inputs when ``A_BIST_EN`` switches
it. The kit's Liberty times ``A_DOUT`` from ``A_CLK`` and the BIST inputs
against ``A_BIST_CLK``, which on one net are the same edge.

With the workload's logic power added to the plan's bound for the macros,
the block draws at most about 81 mA at the typical corner and 91 mA at the
fast corner during a BIST, half the 185 mA for which the grid was sized.
Release 3.0's measured drop of 1.83 mV at 30.5 mA scales to about 5 mV
(0.41%), within the 3%. The macros sit at the north and south edges, where
the TopMetal1 straps are fed, so the scaling does not understate their
share. The faults are listed below.

=====  =================================================  ========  ==================================================  ==============================
Case   Failing case                                       Severity  Fix                                                 Covered by
=====  =================================================  ========  ==================================================  ==============================
R9-1   A core reset asserted 1 ns after a read edge of    serious   Section 15.5. The reset clears ``A_BIST_MEN``,      bench runs with a core reset 1
       M1 clears the port unit at once, so ``A_BIST_EN``            ``A_BIST_WEN`` and ``A_BIST_REN`` at once, but the  ns after a read edge and after
       falls less than a cycle after an access. The                 register of ``A_BIST_EN`` has no asynchronous       a write edge of M1, with the
       kit's operation table allows no read or write in             reset and takes the controller's cleared enable at  assertion live, and a fault
       the cycle before or after a change of                        the first ``clk`` edge in reset, so the edges just  patch that resets
       ``A_BIST_EN``. The wrapper assertion that the                before and after its change see both enables low.   ``A_BIST_EN`` at once
       change request asks for then fails in the bench's            With ``clk`` stopped it falls at the first edge
       core reset run, or has to be turned off during               once ``clk`` runs, still with both enables low.
       reset.                                                       The assertion stays active during reset.
R9-2   A BIST passes, a sweep starts, and a ring reset    serious   In sections 5.3, 5.6, 6 and 7 of the interface      bench runs with a ring reset
       comes during COARSE. The ring's copies are 0, so             specification, bit 6 is set while an accepted       in mid-BIST and in mid-sweep,
       STATUS shows phase IDLE with busy and mbist                  start awaits its answer or the last snapshot used   each followed by MBIST and by
       clear, and an MBIST start in the first packet                shows running, and clears with core_ready. The      START in the first packet
       after the reset is accepted. The core ignores it,            ring refuses MBIST until it has used the first      after the reset
       mbist falls with the first snapshot, and                     snapshot after its reset, and START keeps release
       MBIST_STATUS shows the earlier test's done set               3.0's behaviour. MBIST_STATUS bits 7:3 count the
       and fail clear, a pass for a test that did not               tests that the core accepted (modulo 32, cleared
       run. After a ring reset in mid-BIST, bit 6 reads             by the core reset), so firmware matches its start
       0 while MBIST_STATUS shows running, which bit 6's            to its result. The acceptance rule reads "busy and
       definition does not allow.                                   mbist both clear".
R9-3   The kit's Liberty gives ``A_BIST_EN`` no setup or  minor     Section 15.6 states that the kit leaves             run record R12, arrival at
       hold check, while the datasheet samples it at the            ``A_BIST_EN`` untimed, gives the reason why that    every ``A_BIST_EN`` pin from
       clock edge and it switches the macro's clock                 is safe (it changes only between idle edges, which  its register at the slow and
       multiplexer. Its path from the port register is              the wrapper assertion checks, and both clock        fast corners, from an
       therefore in no timing report, and the timer's               inputs carry one net), and places its register      unconstrained timing report
       search for unconstrained endpoints does not list             beside the pin. Section 15.2 drops the exception
       it, since the pin has no check. Section 15.2                 from ``A_BIST_CLK``, since the two-cycle lines
       instead names an exception for paths from                    from ``A_CLK`` cover the BIST reads.
       ``A_BIST_CLK``, from which the Liberty has no
       arc.
R9-4   Section 15.6 says that release 3.0 already routes  minor     Section 15.6 gives these counts, keeps              global route of release 5.0's
       a net to each BIST pin. Synthesis maps every                 ``A_BIST_BM`` on ties high, one for each pin as     first trial, gcells along the
       constant pin to a tie cell of its own, so those              for ``A_BM``, puts each bit's pattern and XOR       eight pin edges against run
       nets are stubs beside the pins. In the kit's LEF             gates at its bit group and the port registers at    v3-spares (run record R12)
       the 22.4 um control group of the 256 x 48 macro              the control group, and judges the gcells along
       goes from 12 to 25 driven pins, 0.51 um apart                each pin edge at global route against release
       (not 0.85 um) against Metal2 tracks every 0.48               3.0's before detailed routing starts.
       um, and each 12.23 um bit group from 2 to 3
       routed pins, with ``A_DOUT`` now taken twice. A
       256 x 48 macro goes from 108 to 169 routed pins,
       a 256 x 32 macro from 76 to 121. ``A_BIST_BM`` is
       not named, and tied low as in release 3.0 it
       masks every BIST write.
R9-5   Section 15.7 says that the Liberty has no access   minor     Section 15.7 gives 40.2, 47.7 and 60.6 mW for the   own BIST power and IR analysis
       energy. The kit's Liberty gives ``A_CLK`` and                eight macros at the slow, typical and fast corners  at three corners from the BIST
       ``A_BIST_CLK`` an energy for each operation under            from the Liberty's read and write energies, with    run's activity (run record
       their enables, at the typical corner 48.44 pJ a              the datasheet's 49.0, 60.9 and 75.1 mW as the       R12)
       write, 37.82 pJ a read and 55.14 pJ a                        bound, the block's current of at most 81 mA
       write-through for the 256 x 48 macro (33.45,                 (typical) and 91 mA (fast), and the drop of about
       26.01 and 37.73 pJ for the 256 x 32 macro). The              5 mV (0.41%) scaled from release 3.0. The own
       plan takes the write-through figure for every                analysis is compared with the sign-off's power
       access, 28% above the 47.7 mW of five writes and             check on the BIST run's activity.
       five reads in every eleven cycles, and gives no
       figure for the drop.
=====  =================================================  ========  ==================================================  ==============================

Each row was covered as follows, on release 5.0's bench and layout (run
v5-spares) and its sign-off.

- R9-1: the run ``mbist_core_reset,core_reset`` asserts a core reset in
  mid-test and four more 1 ns after consecutive edges of M1's first
  background, two after write edges and two after read edges (placed by
  the bench's estimate of the crossing delay, which a debug probe outside
  the bench confirmed once), with the wrapper assertions active in reset.
  The fault ``tests/faults/v5_mode_reset_at_once.patch``, an ``A_BIST_EN``
  register with an asynchronous reset, fails that run through the wrapper
  assertion, and the sign-off's faults check caught it.
- R9-2: the run ``mbist_ring_reset,ring_reset`` makes a ring reset in
  mid-test followed in the first packet by an MBIST start and a START, a
  second one followed by a bank read, and one in COARSE after a passing
  test followed by an MBIST start, and checks refused, STATUS bit 6 and the
  count in MBIST_STATUS. The run ``mbist_ring_start,
  full_scale`` writes STARTs in the first packets after a ring reset in
  mid-test until the ring takes one, and checks that no sweep starts.
- R9-3: run record R12 gives the arrival at every ``A_BIST_EN`` pin at the
  slow and fast corners (``make v5-bist-paths``), 2.278 to 2.407 ns and
  0.840 to 0.880 ns, each within the cycle of its change.
- R9-4: global routing of run v5-spares used 20.64% of the tracks with no
  gcell over capacity, and its tightest gcell, at 91%, lies at the pin edge
  of metric bank 3 (release 3.0: 18.64%, tightest 88%). Detailed routing
  left no violation. The test right after reset passes on all eight
  macros, so every BIST write reached its cells with the masks high.
- R9-5: ``make v5-bist-power`` gives the block's power during a test at
  three corners from the test run's own activity, 57.06, 70.09 and 90.27
  mW with the Liberty's access energies and at most 110.67 mW with the
  datasheet's, and the sign-off's drop check on that activity measured
  0.158% (run record R12).

11 Review of the memory derivative (release 6.0)
================================================

The plan of release 6.0, the memory derivative (specification, section 16,
with sections 4 to 6, 12.5 and 15, and the interface specification of
release 6.0, sections 5.6, 6 and 7), was reviewed against the requirements
and the change request of the release. The review read release 5.0's RTL,
the kit's Liberty, LEF and datasheets of the 1024-word macros and the
standard cells, and recomputed the plan's figures from them. No flow,
simulation or sign-off was run, so the density and power figures are
estimates.

The four words of a capture slot are written in cycles s + 2 to s + 5, four
cycles before the next slot can reload field 0. A burst writes its 32
entries in cycles L + 3 to L + 34, and the peak registers are reloaded no
earlier than cycle L + 517, 492 cycles later at the smallest DWELL and
SETTLE. The capture memory's read path keeps +2.76 ns at the slow corner
with an access of 7.35 ns at the layout's transition and load (+2.79 ns for
the metric memory), and its hold at the fast corner +2.46 ns (+2.45 ns).
The replay's farthest delay line lies about 2,260 um from the replay
registers, which leaves about +1.8 ns, and the broadcast hypothesis index
keeps about +1.4 ns. A self-test takes 1 + 40 + 4 + 7 x 11,264 + 6 + 1 =
78,900 core cycles, and with at most 136 cycles of crossings the bench's
figure stays below 79,036, 3.5% under the goal of 81,920. The free rows
are within 0.3% of release 5.0's, and the placed cells and SRAMs fill about
64% of the core. The two macros draw about 1.06 mW on the workload against
0.48 mW, within the 1.39 mW that release 5.0 left below the goal, and 25.4
mW during a self-test at the typical corner, for a drop of about 1.5 mV
(0.12%). The pin counts (350 and 190 on Metal2 along each macro's south
edge), the pin order and the register fields pass. The faults are listed
below.

=====  =================================================  ========  ==================================================  ==============================
Case   Failing case                                       Severity  Fix                                                 Covered by
=====  =================================================  ========  ==================================================  ==============================
R10-1  The plan read word 0 of the replay from cycle n +  serious   Section 16.4. The reads of word 0 start in cycle    locked bench runs with REPLAY
       5 of REPLAY and started the first replay slot 16             r, three cycles before REPLAY is entered, 16        at DWELL 64 and 1,024; bench
       cycles after REPLAY was entered, against 8 in                cycles after the slot start of the CONFIRM dwell's  test of the cycle of DONE
       release 5.0, because word 0 could not be read                last slot (14 at S = 2), and a stop before r        after CONFIRM; ABORT around
       before the decision to enter REPLAY. CONFIRM                 prevents them. The first replay slot starts 8       cycle r
       always moves to REPLAY at its dwell's end unless             cycles after REPLAY is entered, as in release 5.0,
       a stop comes first, and the port is free from the            and the 8-cycle change is taken out of section
       CONFIRM dwell's last write (cycle 7 of section 5)            16.1 and the interface specification.
       to REPLAY. As planned, the phase code of DONE and
       stat_done come 8 cycles late, a change that the
       change request does not allow at the ports.
R10-2  A bank read of entry {row, 0} that reaches the     serious   Section 16.6 and the interface specification,       bench test with bank reads
       core in the burst's first cycle L waited behind              section 6. The port is held from L to L + 33, so a  arriving before, at the first
       release 5.0's burst, which held the port from L,             read in cycle L returns the new entry as in         cycle of, during and at the
       and returned the new entry. The plan held the                release 5.0. The longest wait becomes 34 core       last entry of a burst
       port only from L + 2, so the read is performed               cycles and done follows the request by at most 38
       first and returns the previous sweep's entry and             cycles.
       tag, a data difference at the ports.
R10-3  The plan centred the capture memory and put the    serious   Section 16.11. The pair of macros, with two halos   floorplan check of each area's
       metric memory west of it, which leaves 524,355               and the channel between them, is centred on the     fill, seen failing once; first
       um2 of rows (35%) west of the two macros for                 strip, which gives about 693,000 um2 of rows west   global placement; area table
       correlators 0 and 1, metric units 0 and 1 and the            and 799,000 um2 east. The floorplan check holds     of run record R13
       metric memory unit. The correlators take at least            the fill of each area at global placement against
       70% of the cell area, about 146,000 um2 each, so             the density.
       the west area fills to at least 64.5%, above the
       placement density of 0.60, while the east area
       sits near 51%.
R10-4  Two capture buffers fail, buffer 1 at word 3 and   minor     Sections 16.8 and 16.10 and the interface           bench test of the self-test's
       buffer 0 at word 200, both seen in M1 of                     specification, section 5.6, state that the first    report of faults in the lower
       background 1. Release 5.0 tested the buffers in              failure is the failing compare of the earliest      and upper halves of each macro
       parallel and reported buffer 1, word 3. Release              cycle, give the order within an element and the
       6.0 reads {0, 200} before {1, 3} and reports it,             capture memory on a tie, and limit the claim to a
       while section 16.10 claimed that every failure               single failure.
       decodes as in release 5.0.
=====  =================================================  ========  ==================================================  ==============================

Each row was covered as follows, on release 6.0's bench and layout (run
v6-spares) and its sign-off.

- R10-1: the bench checks REPLAY's timing in every complete sweep. In the
  sign-off's bench runs of v6-spares all 47 such sweeps entered REPLAY 19
  cycles after the slot start of the CONFIRM dwell's last slot and left it
  after 8 x DWELL + 19 cycles, 531 cycles at DWELL 64 and 8,211 at DWELL
  1,024, so DONE and ``stat_done`` come at release 5.0's cycles. The test
  ``replay_abort`` steps an ABORT across cycle r in six sweeps, from r - 6
  to r + 4. Four ended the sweep in CONFIRM and two in REPLAY, each with
  aborted set, no DONE and no beam command, and the sweep after them
  replayed to the model's results (run v6-gatesim-fix, on the RTL and on
  v6a's synthesized and routed netlists).
- R10-2: the test ``burst_read`` places bank reads before a burst, at its
  first cycle L, in its middle and at its last entry, and steps them from
  L - 4 to L + 60 in the FINE dwells. Every read that reached the core from
  L on returned the entry as the burst wrote it, and every earlier one the
  previous sweep's. The read at L waited 36 cycles as the bench measures
  it, by STATUS polls about 9 core cycles apart, against the specified 34.
  The test ``write_resets`` made a core reset and an ABORT in the middle of
  a burst and after a word's first capture write, and the sweeps after them
  read back all 1,024 entries.
- R10-3: the floorplan check of v6a's placement holds the cells west of
  the wall to 54.8% of their rows and those east of it to 51.8%, against
  the density of 0.60, with the wall centred (1,473.92 um against
  1,474.08 um). On the broken input of ``make v6-check-floorplan-broken``,
  which moves correlator 2's registers west, the west area fills to 66.7%
  and the check fails. Run record R13 gives the area table.
- R10-4: the test ``mbist_report`` runs three self-tests with placed read
  faults. Faults at metric addresses 0x169 and 0x369 gave MBIST_STATUS
  0x100E and MBIST_FAIL 0x0D69, the lower address. Faults at address 0x2A5
  of both macros gave 0x1116 and 0x0AA5, the capture memory on a tie.
  Faults at metric address 0x3C3 and capture address 0x3C4 gave 0x111E and
  0x0FC3, the earlier read. The test ``mbist_map`` read 172 entries over all
  four banks at their addresses after a passing test and a sweep. Both
  passed in the sign-off's bench runs of v6-spares.
