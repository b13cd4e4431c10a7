==========================================
Razorbill acquisition engine specification
==========================================

1 Design
========

The acquisition engine (``razorbill_acq``) finds the satellite beacon for the
Ku-band user terminal. It steers the four analog subarrays through 16 wide
beams, then through the 16 narrow beams inside the best wide beam, and holds
the best narrow beam for one confirmation dwell. The confirmation dwell is
captured and replayed under finer frequency hypotheses. For every beam, each
subarray's samples are correlated against the 32-symbol pi/2-BPSK beacon
header under eight frequency hypotheses, the four subarray metrics are summed,
and a running-best register keeps the strongest candidate.

The block is one flat IHP SG13G2 macro of about 32,000 standard cells and
eight single-port SRAMs. The core clock ``clk`` runs at 133 MHz (7.52 ns) and
the register ring clock ``ring_clk`` at 40 MHz, asynchronous to the core.
Ports, registers and the behaviour seen at them are given in the interface
specification (Razorbill acquisition engine interface).

2 Units
=======

The units and their instance names are listed below. The floorplan scripts
find them by these names.

==========================  =========================  ==========================================
Instance                    Module                     Contents
==========================  =========================  ==========================================
``u_corr0`` .. ``u_corr3``  ``acq_corr``               lane holding register, 64 x 12-bit delay
                                                       line, time-shared partial correlator,
                                                       combiner input register, segment combiner
``u_sum``                   ``acq_sum``                pair adders, saturating final adder
``u_sched``                 ``acq_sched``              lane join, slot timing, sweep state
                                                       machine, running best, results, beam
                                                       command register, status outputs
``u_capture0`` .. ``3``     ``acq_capture``            sample packing, write and replay
                                                       addressing, one 256 x 48 SRAM
``u_metric0`` .. ``3``      ``acq_metric``             eight peak registers, bank writes,
                                                       firmware read port, one 256 x 32 SRAM
``u_ring``                  ``acq_ring``               ring stages, node decoder, registers,
                                                       clock-domain crossings
==========================  =========================  ==========================================

The segment count ``SEGMENTS`` (S) is a parameter of the top with the values
2, 4 or 8. It is chosen from the first synthesis as the value that gives the
cell count nearest 32,000 (section 9).

3 Correlation
=============

3.1 Samples and slots
---------------------

Lane N carries subarray N. A sample is ``{Q[5:0], I[5:0]}``, both two's
complement (-32 to 31). One sample of each subarray arrives every 8 cycles.
The four samples of one instant are joined into a sample slot (interface
specification, section 3). At each slot start every delay line shifts by one
sample, so the window ``w[0..63]`` holds the 64 newest samples, ``w[0]`` the
oldest and ``w[63]`` the newest.

3.2 Partial correlation
-----------------------

Header symbol k (k = 0 to 31) is ``h_k = b_k * j^k``, where ``b_k`` is -1 when
bit k of the HEADER registers is 1 and +1 otherwise. Symbol k meets window
sample ``w[2k]``. The product of a sample with the conjugate symbol needs only
sign changes and swaps:

=========  ==================  ==================
k mod 4    real part           imaginary part
=========  ==================  ==================
0          ``b_k * I``         ``b_k * Q``
1          ``b_k * Q``         ``-b_k * I``
2          ``-b_k * I``        ``-b_k * Q``
3          ``-b_k * Q``        ``b_k * I``
=========  ==================  ==================

Segment s (s = 0 to S-1) covers symbols ``s*L`` to ``s*L + L - 1`` with
L = 32/S. Its sums ``X_s`` and ``Y_s`` are the exact sums of the real and
imaginary parts over its symbols. Their magnitude is at most ``32 * L``, so
they are 11, 10 and 9 bits wide for S = 2, 4 and 8.

3.3 Phase table
---------------

The 16 phases are ``2*pi*p/16``. The coefficients are the signed 6-bit values
``C[p] = round(31 * cos(2*pi*p/16))`` and ``S[p] = round(31 * sin(2*pi*p/16))``,
rounded half away from zero. The table runs 31, 29, 22, 12, 0 and so on; no
coefficient is -32.

3.4 Hypotheses
--------------

Every slot is evaluated under eight hypotheses h = 0 to 7. Hypothesis h
rotates segment s by phase index ``p(h, s)``, taken about the centre of the
header so that the common rotation of the total is the same for every
hypothesis. With ``c = (S - 1) / 2``:

- COARSE, FINE and CONFIRM dwells use the step ``d_h = 2h - 8`` phase indices
  per segment, and ``p(h, s) = d_h * (s - c) mod 16``. Because ``d_h`` is even
  this is an integer.
- REPLAY uses the steps ``d* + e_h`` with ``e_h = (2h - 7) / 3``, that is
  d* - 7/3 to d* + 7/3 in steps of 2/3, where ``d* = 2h* - 8`` is the step of
  the FINE winner. ``p(h, s) = (d* * (s - c) + r(e_h * (s - c))) mod 16``,
  where ``r`` rounds half away from zero.

The REPLAY steps are chosen so that the eight rounded phase sets differ at
S = 4 and S = 8. At S = 2 only three sets differ (h = 0 to 2, 3 and 4, and
5 to 7), so REPLAY can report only hypotheses 0, 3 and 5 there. At S = 4 the
rounded steps are uneven, with effective slopes of about 0.6, 1.4, 2.0 and
2.6 phase indices per segment on each side of d*.

3.5 Rotation and metric
-----------------------

For hypothesis h the rotated segment is

- ``U_s = (X_s * C[p] >>> 2) + (Y_s * S[p] >>> 2)``
- ``V_s = (Y_s * C[p] >>> 2) - (X_s * S[p] >>> 2)``

where ``>>>`` is an arithmetic shift right, which truncates towards minus
infinity. Each of the four products is shifted on its own. The subarray
metric is ``M = |sum U_s| + |sum V_s|``.

One product is at most ``256 * 31 = 7,936`` before the shift (S = 4), and a
rotated segment has ``|U_s| + |V_s|`` at most 3,968. The combiner's bound on
the subarray metric is therefore 15,872 for every S, which fits in 14 bits.
The largest metric that lane samples can produce is lower, because a sample
component cannot be +32: 15,750, 15,752 and 15,760 at S = 2, 4 and 8, found by
exhaustive search in the reference model.

3.6 Cross-subarray sum
----------------------

For each slot and hypothesis the four subarray metrics are added and the sum
saturates at 16 bits (65,535). The largest sum that lane samples can produce
is 63,008 at S = 4 (63,000 and 63,040 at S = 2 and 8), below the combiner's
bound of 4 x 15,872 = 63,488. The saturation limit is therefore not reached by
any input since the two-bit product shift (design review, case R2-1). The
saturating adder is kept, because the limit is part of the arithmetic.

3.7 Running best
----------------

A candidate is the tuple (sum, beam, hypothesis, offset). It replaces the
running best when the best is empty, when its sum is greater, when the sums
are equal and its beam index is lower, or when the sums and beams are equal
and its hypothesis is lower. All other ties keep the best, so the earlier
offset wins. The running best is emptied at the start of every sweep phase.
The update is made in one cycle, with each candidate judged against the best
written in the cycle before. On the routed design of run be7 the loop's
worst path has 1.826 ns of setup slack at the slow corner and 0.259 ns of
hold slack at the fast corner in the sign-off's own timing, as given in the
running-best loop excerpt of the run records.

The offset of a candidate is the index of its slot among the dwell's metric
slots, 0 for the slot of the dwell's 64th sample.

4 Sweep
=======

4.1 Phases
----------

The scheduler runs the phases below. ``stat_phase`` carries the code.

====  ========  ============================================================
Code  Phase     Action
====  ========  ============================================================
0     IDLE      after reset and after an abort
1     COARSE    16 dwells on wide beams 0 to 15
2     FINE      16 dwells on the narrow beams ``{w*, n}``, n = 0 to 15
3     CONFIRM   one dwell on the FINE winner ``{w*, n*}``
4     REPLAY    the captured CONFIRM dwell, replayed under the REPLAY steps
5     DONE      results valid until the next start
====  ========  ============================================================

``w*`` is the beam of the COARSE winner, and ``n*`` and ``h*`` the beam and
hypothesis of the FINE winner. ``stat_found`` is set at the end of CONFIRM
when the CONFIRM winner's sum is at least THRESHOLD.

4.2 Dwells
----------

Each COARSE, FINE and CONFIRM dwell begins with a beam command. Sample slots
that start before the command's handshake belong to no dwell. The first
SETTLE slots that start after the handshake are discarded, and the next DWELL
slots form the dwell. A slot belongs to the new beam when its slot start is
in cycle H + 1 or later, where H is the handshake cycle. A slot that starts in
cycle H belongs to no dwell. A slot starts two cycles after the last lane
transfer of its samples, or 8 cycles after the previous slot start if that is
later.

DWELL is 64 to 1,024 samples in steps of 4, and SETTLE 0 to 255 slots. A dwell
of N samples gives N - 63 metric slots, from its 64th sample to its last,
because the window then holds only that dwell's samples. Each metric slot
gives 32 metrics (4 subarrays x 8 hypotheses) and 8 candidates.

REPLAY needs no command. Its first slot starts 8 cycles after REPLAY is
entered and the next ones every 8 cycles, fed from the capture buffers, so it
gives DWELL - 63 metric slots.

4.3 Beam commands
-----------------

The beam command word is listed below.

=======  ===========  ===================================================
Bits     Field        Value
=======  ===========  ===================================================
15:14    kind         1 coarse, 2 fine, 3 track (CONFIRM)
13:8     sweep tag    the tag of the sweep (section 4.4)
7:0      index        coarse: ``{0000, wide[3:0]}``; fine and track:
                      ``{wide[3:0], narrow[3:0]}``
=======  ===========  ===================================================

4.4 Start, abort and results
----------------------------

A start copies DWELL, SETTLE, THRESHOLD and HEADER from the register ring and
increments the 6-bit sweep tag. A start is accepted in IDLE and DONE and
ignored in every other phase. An abort in COARSE, FINE, CONFIRM or REPLAY ends
the sweep once any pending command handshake has completed, and returns to
IDLE with the aborted status bit set. An abort in IDLE or DONE does nothing.
A dwell cut short by an abort writes no bank entries, and the result
registers keep whatever they held at the abort. The join keeps pairing lane
samples in IDLE and DONE and across an abort.

The winner of each phase is kept as a result (interface specification,
section 5).

5 Pipeline and latency
======================

Cycle 0 is the cycle in which the last of the four lanes transfers the final
sample of a dwell. Each step below ends in a register.

=====  ==================================================================
Cycle  Step
=====  ==================================================================
0      lane transfer into the holding registers
1      join (all holding registers full) registered at mid-length
2      slot start broadcast; delay lines shift at the end of the cycle;
       segment 0's signed terms registered from the window before the shift
3-6    segment s summed into its register in cycle 3+s while the next
       segment's terms are registered (two segments a cycle at S = 8;
       cycles 3-4 at S = 2)
6      all S sums copied into the combiner input register
7-14   hypotheses 0 to 7 enter the combiner (products registered)
8-15   rotated segments added
9-16   magnitude ``|U| + |V|`` registered (subarray metric)
10-17  pair sums registered near the quarter points
11-18  saturated sum registered at mid-length (the candidate)
19     running best updated with hypothesis 7; next beam decided
20     beam command register loaded
21     ``beam_cmd_valid`` high; handshake with ``beam_cmd_ready`` high
=====  ==================================================================

``beam_cmd_valid`` therefore rises 19 cycles after the slot start of the
dwell's last slot (17 at S = 2). The latency is 21 cycles at S = 4 and S = 8,
and 19 at S = 2, against the bound of 28. When the join delays a slot because
of a late sample, the delay (at most three cycles) adds to the latency, and
the following slots keep it until the lanes fall idle.

HEADER, the REPLAY mode and h* are read by the correlators from cycle 1 to
cycle 13 of every counted slot, so the scheduler changes them only at a start
or a phase change.

6 Memories
==========

6.1 Capture buffers
-------------------

Each capture buffer (256 x 48) holds one subarray's last dwell, four samples
a word, sample ``4a + i`` of the dwell at bits ``12i + 11`` to ``12i`` of word
a. Every COARSE, FINE and CONFIRM dwell is written from address 0, its DWELL
samples only (no settle slots). REPLAY reads the words in order and feeds one
sample a subarray every 8 cycles into the delay lines. Lane samples that
arrive during REPLAY are accepted and discarded.

6.2 Metric banks
----------------

Each metric bank (256 x 32) holds one subarray's peak for every beam and
hypothesis of the last COARSE and FINE sweeps. The address is
``{phase, beam[3:0], hypothesis[2:0]}`` with phase 0 for COARSE and 1 for
FINE, beam being the wide index in COARSE and the narrow offset n in FINE. The
entry is ``{tag[5:0], offset[9:0], peak[15:0]}``: the subarray's largest
metric over the dwell's metric slots for that hypothesis, the offset of its
first occurrence, and the sweep tag. The eight entries of a dwell are written
in the eight cycles after its last metric. CONFIRM and REPLAY write nothing.

7 Clocks, modes and resets
==========================

=============  =======  =======  ==================================
Clock          func     shift    Uncertainty (hold, setup)
=============  =======  =======  ==================================
``clk``        7.52 ns  40 ns    0.05 ns, 0.23 ns
``ring_clk``   25 ns    40 ns    0.05 ns, 0.23 ns
=============  =======  =======  ==================================

Mode ``func`` holds ``scan_en`` and ``scan_mode`` at 0, and mode ``shift``
holds both at 1. Each domain has its own reset, asserted asynchronously and
released through a two-stage reset synchronizer. In scan mode the
synchronizer output is replaced by the reset port. Registers that drive
output ports take the synchronized reset on a clock edge. Every clock-domain
crossing is inside ``u_ring`` (interface specification, section 7).

8 Implementation notes
======================

SRAMs, clock gates, synchronizers, reset synchronizers and scan-output gates
sit behind wrapper modules. The SRAM read data is registered beside the macro
with no logic in between. Clock gates are ``sg13g2_slgcp_1`` with the test
enable driven by ``scan_mode``; the gated groups are the delay lines, the
segment registers, the peak registers and the capture staging.

9 Sizing
========

The first synthesis of the full design gave 28,026 cells at S = 2, 34,543 at
S = 4 and 49,978 at S = 8 (estimates, before scan flip-flops and layout
buffering). S = 4 is nearest to 32,000 and is the value of ``SEGMENTS``. The
counts and the run are given in the run records (R01).

10 Floorplan
============

10.1 Outline
------------

The outline is a 4:1 rectangle sized for a starting utilization of 53%. At
S = 4 the standard cells and SRAMs cover 1,119,732 um2 and the scan
flip-flops add 109,633 um2, which gives a core of 6,468 sites by 198 rows.
The sizes are listed below.

=========  =====================  ====================
Item       Size (um)              Note
=========  =====================  ====================
die        3,144.96 x 786.24      exactly 4:1
core       3,104.64 x 748.44      origin (20.16, 18.90)
column     776.16 wide            one per subarray
halo       35 around each SRAM    30 to 40 planned
=========  =====================  ====================

The margins of 20.16 um (42 sites) and 18.9 um (5 rows) leave room for the
supply ring that the kit's grid expects 20 um inside the die.

10.2 Columns and macros
-----------------------

The strip is cut into four columns of equal width, one for each subarray in
lane order from west to east. The data flow runs north to south in each
column. Capture buffer N (596.48 x 118.78 um) is placed in R0 at the east
end of the top of column N, with its pins facing south, so the lane's pins
and holding registers use the gap of about 180 um to its west. Metric bank N
(416.64 x 118.78 um) is placed in MX at the bottom of column N with its pins
facing north. Banks 0 and 3 are centred in their columns, while banks 1 and 2
stand 320 um apart, which leaves the centre of the south edge to the beam
command and status pins and the scheduler above them. The middle band of
about 440 um between the halos holds the correlators, with the sum running
east to west along its south side and the scheduler and ring at mid-length.
The SRAM read-data registers are kept in a 30 um band just outside each halo
on the pin side.

10.3 Pins
---------

The lane pins sit on the north edge in lane order, each lane in the gap west
of its capture buffer. ``beam_*``, ``stat_*``, ``clk``, ``rst_n`` and the scan
ports sit at the centre of the south edge, ``ring_in_*``, ``ring_clk`` and
``ring_rst_n`` on the west edge, and ``ring_out_*`` on the east edge. Signal
pins are on Metal2 (north and south) and Metal3 (west and east).

10.4 Spare cells
----------------

From release 1.2 on, the block carries a pool of spare cells in its base
layers, so that a later functional fix can be made in the metal and via
layers alone. Releases 1.0 and 1.1 carry none. The spare cells are added to
release 1.1's routed database in free sites. No cell of release 1.1 moves,
and only the tie nets and the fill are new.

The pool's size follows from two figures. ECO 1 needed 16 scan flip-flops,
each with an enable multiplexer, 68 two-input AND functions (56 of them
gating metric bits), inverters, buffers and AND-OR gates (run record R06), and the usual practice is a pool
of 1 to 2% of the block's cells. Release 1.1 has 42,265 standard cells, so
the pool was set near 2% and holds 816 spare cells, with 96 flip-flops, six
times ECO 1's 16. The pool serves control and register-map fixes of a few
registers. A change as wide as ECO 1's gating of 56 metric bits stays an
all-layer change. Every island holds the mix listed below, at the drive
strengths that ECO 1 used.

====================  ========================  =====  ==============================
Kind                  Cell                      Count  Use
====================  ========================  =====  ==============================
scan flip-flop        ``sg13g2_sdfrbpq_1``      2      register with reset
multiplexer           ``sg13g2_mux2_1``         2      enable of each flip-flop
inverter              ``sg13g2_inv_1``          2
buffer                ``sg13g2_buf_1``          1
buffer                ``sg13g2_buf_2``          1      fanout, a short clock branch
NAND2, NOR2           ``sg13g2_nand2_1``,       1, 1
                      ``sg13g2_nor2_1``
AND2, OR2             ``sg13g2_and2_1``,        1, 1
                      ``sg13g2_or2_1``
XOR2                  ``sg13g2_xor2_1``         1
AND-OR                ``sg13g2_a21o_1``         1
OR-AND-invert         ``sg13g2_o21ai_1``        1
delay                 ``sg13g2_dlygate4sd3_1``  1      hold repair
logic 1               ``sg13g2_tiehi``          1      reset of a flip-flop without
                                                       one, output left open
====================  ========================  =====  ==============================

The islands sit on a regular grid over the core of 12 columns and 3 rows, at
a pitch of 258.72 x 249.48 um, so three grid columns make one subarray
column. Between the quarter points of the strip (x = 796.32 to 2,348.64 um),
in the two southern rows, the column pitch is halved to 129.36 um, because
the sum, the scheduler and the register ring sit there and control and
register-map fixes land there, as ECO 1's did. This gives 48 grid cells and
one island in each. An island's point is the site nearest its grid cell's
centre that lies outside the SRAM halos, the SRAM read-register bands and
the pin channels (the core within 40 um of a group of pins and 20 um either
side of it). Its cells take the free sites nearest that point. A site clear
of other nets' Metal1 and Metal2 wires is preferred, then one with a free
Metal2 column over every pin, up to 40 um farther than the nearest free
site, so that the router reaches every spare pin without moving other
nets.

A flip-flop inside a grid cell is at most half a pitch in each direction,
254 um, from the cell's centre, and a cell of the island may lie up to 40 um
farther. An island moved out of a halo or band is moved towards the
flip-flops of its grid cell, since none sit in the halo or band either. The
bound is therefore taken as 300 um (Manhattan, cell centres) from every
flip-flop of the block to its nearest spare of every kind. The check
``make spares-check`` counts the pool by island and kind and measures, for
each kind, the largest distance from any flip-flop to its nearest spare.
The figures of run ``spares`` are listed below.

==============================  ===========================
Figure                          Run ``spares``
==============================  ===========================
islands                         48, 17 spare cells each
spare cells                     816 (1.93% of 42,265)
tie cells                       240 (5 for each island)
area                            15,328 um2 with the ties
utilization                     57.9% before, 58.6% after
largest distance, any kind      261.0 um (OR2), bound 300
largest distance, flip-flop     249.5 um
island spread                   18.5 to 66.2 um
==============================  ===========================

Every input of a spare cell is tied low by a TIELO cell of its island, at
most 8 inputs a tie cell because of the library's fanout limit, through
wires on the metal layers, so that a metal change can cut a tie and connect
the pin elsewhere. Outputs are left open. A spare flip-flop has D, SCD, SCE,
CLK and RESET_B tied low, so it is held in reset with Q at 0, adds no clock
load or skew, and is on no scan chain. The scan check counts such a
flip-flop apart only when its name is ``spare_<island>_sdff_<n>``, every
input is tied and its outputs are open. Spare and tie cells are
named ``spare_<island>_<kind>_<n>`` and are marked dont_touch, and the tie
nets are named ``spare_<island>_tie_<n>``.

A metal-only ECO that takes a spare flip-flop connects its CLK to a clock
leaf of the domain with fewer than 8 sinks, SCE to ``scan_en``, SCD and Q
into a chain of its clock's tap group, and RESET_B to the domain's reset or
to the island's TIEHI. The distance from each island to the nearest leaf
with room is given in the integration notes. At the west end it reaches 694
um, and there the ECO's own sign-off must time the longer clock branch.

10.5 Release 4.0, the 2:1 derivative
------------------------------------

Release 4.0 places release 3.0's design (section 12.5) in a 2:1 slot of a
second SoC. The RTL, netlist, clocks, modes, port budgets, layers and IR
limit are release 3.0's, and the ports keep their edges and their order on
each edge. The floorplan, pins, power grid, clock tree and spare grid are
laid out anew for the outline below.

==============  =========================  ===============================
Item            Size (um)                  Note
==============  =========================  ===============================
die             2,116.80 x 1,058.40        2,240,421 um2, aspect 2.000
core            2,076.48 x 1,020.60        origin (20.16, 18.90)
core sites      4,326 by 270 rows          margins of 42 sites and 5 rows
column          519.12 wide                one per subarray, clock taps
halo            35 around each SRAM        as in releases 1.0 to 3.0
==============  =========================  ===============================

Release 3.0's placed cells (857,482 um2) and SRAMs (481,354 um2) fill
63.2% of this core, against 57.6% of the strip. A capture buffer is
596.48 um wide and a column 519.12 um, so the four capture buffers no
longer fit side by side along the north edge (2,385.92 um against
2,076.48 um without halos). They are placed in two rows instead. Rotating
them by 90 degrees was not taken, because the SRAMs' supply pins would then
run along Metal4 against its preferred direction, and four 596.48 um
columns would cut the core into strips across the cross-subarray sum.

The SRAMs are placed as listed below (lower-left corner, DEF orientation
names in parentheses).

=================  ==================  ===========  ====================
SRAM               Place (um)          Orientation  Pins face
=================  ==================  ===========  ====================
capture buffer 0   (20.16, 918.54)     R0 (N)       south
capture buffer 1   (411.84, 699.30)    R0 (N)       south
capture buffer 2   (1,108.80, 699.30)  R0 (N)       south
capture buffer 3   (1,500.00, 918.54)  R0 (N)       south
metric bank 0      (20.16, 18.90)      MX (FS)      north
metric bank 1      (506.88, 18.90)     MX (FS)      north
metric bank 2      (1,193.28, 18.90)   MX (FS)      north
metric bank 3      (1,680.00, 18.90)   MX (FS)      north
=================  ==================  ===========  ====================

Capture buffers 0 and 3 fill the north-west and north-east corners, where
their halos fall mostly outside the core. Capture buffers 1 and 2 form a
second row below the first row's pin channel, which takes that row's halo,
its 30 um read-register band and the second row's halo (100.46 um). Between
buffers 1 and 2 a lane channel of 100.48 um (two halos and 30.48 um of rows)
brings lanes 1 and 2 down to their correlators. Each correlator then lies
below its capture buffer: correlators 0 and 3 in the west and east thirds
under the corner buffers, 1 and 2 under the second row. The metric banks
stand in pairs from the south corners, two halos apart, and the gap of
269.76 um between banks 1 and 2 (199.76 um of rows) keeps the centre of the
south edge for the beam command and status pins with the scheduler, the
sum and the register ring behind them. No region holds the sum or the
running-best register: the placer puts them between the correlators, where
their nets pull them. In run v4-spares the best register stands at (858,
280) um, up to 1,741 um (Manhattan) from correlator 3's flip-flops, and the
paths into the pair sums and the loop keep more than 0.5 ns of setup slack
at the slow corner (run record R11).

Every SRAM has its 266 (256 x 48) or 186 (256 x 32) signal pins on Metal2
along its pin edge, 2.24 um apart on average. The 35 um halo on that side
gives each pin its own vertical track (a Metal2 track every 0.48 um) and
about 80 horizontal Metal3 tracks to fan out before the read-register band,
which route releases 1.0 to 3.0 showed to be enough. The same halo on the
other sides keeps the rows clear of the corners that the fan-out turns
round. Halos and bands are keep-outs for placement only, and Metal5 and
wires over the halos stay free for routing.

The pins keep the edges and the order of the earlier releases, on Metal2 at
a pitch of 1.92 um on the north and south edges and on Metal3 at 2.52 um on
the west and east edges. Each lane enters next to its capture buffer. Lanes
0 and 3 enter 20 um beyond the halos of the corner buffers (centres at x =
684.1 and 1,432.5 um), and lanes 1 and 2 sit side by side over the lane
channel (centres at 1,044.1 and 1,073.0 um, 4 um apart). The beam command,
status, clock, reset and scan pins are centred on the south edge (1,015.2
to 1,101.6 um), and the ring input and output pins are centred on the west
and east edges (505.3 to 553.1 um and 507.8 to 550.6 um). The positions of
every pin are given in the integration notes.

The scheduler registers that ``beam_cmd_ready`` reaches through logic are
held in a region behind the south pins, between the halos of banks 1 and 2
and within 100 um of the south edge. The port leaves 1.75 ns of the period
after its input delay, while these registers' other inputs start at
registers and have the whole period. Of the 1.75 ns, the setup uncertainty
takes 0.23 ns and the register's setup 0.34 ns, and the registers' clock
arrives about 0.17 ns before the mean clock that the budget counts from,
which leaves about 1.0 ns for the input buffer and seven cells of logic
(0.79 ns in trial v4b). The wire takes 0.03 ns, so placement can gain no
more on this path.

The power grid keeps release 3.0's straps and via stacks: Metal1 rails,
TopMetal1 straps of 4 um at a pitch of 75.6 um (27 a net) and Metal5 straps
of 2 um between them, and each SRAM's own Metal5 straps over its supply
bands. The TopMetal1 straps stand half a pitch east of release 3.0's, so
that a VSS and VDD pair (x = 1,054.36 and 1,062.36 um) crosses the rows of
the lane channel, which no strap reached otherwise. The chip feeds both ends
of each TopMetal1 strap, which now runs 1,020.6 um. At the sizing current of
section 11 (185 mA a rail) the block's own drop is estimated below.

==============================  ===========================  ========
Element                         Size                         Drop
==============================  ===========================  ========
Metal1 rail between straps      0.44 um wide, 75.6 um span   0.15 mV
Via stack at a crossing         Via1 to TopVia1, 3 cuts      1.3 mV
TopMetal1 strap, fed at ends    4 um wide, 1,020.6 um long   4.6 mV
==============================  ===========================  ========

The sum, about 6.1 mV (0.56% of 1.08 V), leaves most of the 3% to the
chip's grid. Each strap carries 6.9 mA over 5.4 ohm, against 4.5 mA over
3.9 ohm in the strip, so the strap's share of the drop doubles. The ring
that the kit's grid can add is left out, as in the earlier releases,
because the chip connects to the strap ends.

The ``clk`` trunk of section 12 is kept: a buffer at the pin, a root at the
core's centre (1,058.40, 529.20) and a balanced trunk east and west along
the core's middle to one tap a column (x = 279.72, 798.84, 1,317.96 and
1,837.08 um). The farthest sink of a tap lies 769.9 um away (half a column
and half the core height), against 762.3 um in the strip. The SRAM clock
pins are on the pin edges, 170 um (second row) to 392 um (north row, metric
banks) from the trunk's line, and they are counted with the flip-flops in
the 0.6 ns skew bound. The tree builder's bound stays 0.3 ns. The scan
chains keep their plan: eight ``clk`` chains, two to each tap's group of
flip-flops, and one ``ring_clk`` chain. Their lengths follow the
flip-flops in each column, from about 850 to 1,110 (1,110 cycles of the
25 MHz shift, 44.4 us a load).

The spare pool of section 10.4 sits on a grid of 9 columns and 6 rows at a
pitch of 230.72 x 170.10 um. Six of the 54 grid cells lie wholly in SRAMs,
halos and read-register bands, so the pool keeps its 48 islands of 17 spare
cells. A flip-flop is at most 200.4 um from its grid cell's centre, and the
bound of 300 um to a spare of every kind stands. The islands follow the
rules of section 10.4, including the distance to a ``clk`` leaf with room.
The ``ring_clk`` tree stays in the register ring at the centre, so islands
away from it are farther than 300 um from a ``ring_clk`` leaf with room
(35 of 48 in trial v4b, up to 1,198 um), and a metal-only fix that takes a
spare flip-flop there must time that branch.

The cells fill 64.6% of the rows outside the halos, bands and the
``beam_cmd_ready`` region at global placement (the placer's figure), and
the placement density of 0.70 stands 8% above that, against 12% in release
3.0 (0.60 over 53.7%). The trials routed with no gcell over capacity at
this density. Release 3.0's global routing used
18.6% of the tracks on Metal2 to Metal5 with no gcell over capacity, and the
same wires in a core 8.8% smaller are expected to use about 20%. The
narrowest channels with rows are the lane channel and the north row's pin
channel, each about 100 um wide with 30 um of rows, and they carry the two
lanes' 28 wires and the north buffers' pin fan-out. The trials' tightest
global-routing area is instead one gcell at the boundary of correlators 0
and 1, about (432 to 475, 504 to 533) um, at 97 to 98% of what detailed
routing can fill.

11 Power grid
=============

Signals route on Metal1 to Metal5. The grid is Metal1 rails, Metal5
horizontal straps and TopMetal1 vertical straps, and TopMetal1 carries the
block's supply pins. TopMetal2 is left to the chip.

The straps are sized for a static drop of at most 3% per rail (32 mV at
1.08 V). The placed design of run R02 draws 175 mW at the slow corner with
default activity, and 200 mW is taken, so about 185 mA flows in each rail. The
figures below use sheet resistances of 0.135 ohm/sq for Metal1 and
0.021 ohm/sq for TopMetal1.

==============================  ===========================  ========
Element                         Size                         Drop
==============================  ===========================  ========
Metal1 rail between straps      0.44 um wide, 75.6 um span   0.13 mV
Via stack at a crossing         Via1 to TopVia1, 3 cuts      1.3 mV
TopMetal1 strap, fed at ends    4 um wide, 75.6 um pitch     2.2 mV
==============================  ===========================  ========

The block's own drop is therefore about 4 mV (0.4%), and the rest of the 3%
is left to the chip's grid, whose drop adds to the block's. The via stacks
between the rails and the TopMetal1 straps have three cuts a level, so that
they leave most of the Metal2 and Metal4 tracks under the straps open (run
record be6 and be7). The sign-off command measured 35.9 mW on the bench
workload and a static drop of 0.13% (1.6 mV) on the routed design of run
be7, fed at both ends of every TopMetal1 strap. That is about two and a half
times the drop per milliampere of the derivation above, which spreads the
current evenly over the grid. Scaled to 185 mA, it would be about 10 mV
(0.9%), still within the 3%. Metal5 straps of
2 um at the same pitch tie the TopMetal1 straps together between the rails.

Each SRAM has its supply pins upright on Metal4. ``VDD!`` covers only the
band on the pin side and ``VDDARRAY!`` the rest of the height, while ``VSS!``
runs the full height. Each SRAM therefore gets Metal5 straps of its own,
placed from its origin and orientation by the bands of its master's pins: one
VDD strap in the ``VDD!`` band, two in the ``VDDARRAY!`` band and VSS straps
between them.

12 Clock tree, scan and clock gating
====================================

12.1 Core clock
---------------

The ``clk`` tree starts with a buffer at the pin and a trunk to a root at
the core's centre. From the root a balanced east-west trunk, held on Metal3
to Metal5 with a buffer every half column, reaches one tap in each column at
the same distance of 1.5 column widths. The 64 clock gates' own trees are
built first, with buffers only, and the four column trees below the taps
second, so each gate is reached early by the delay of its own tree. Leaf
clusters hold at most 8 sinks, the library's fanout limit, and the tree
builder works to a skew bound of 0.3 ns. Buffers ahead of the earlier taps
then line up the taps' latencies. Each flip-flop and clock gate is taken by
the tap of its scan group (section 12.3), and each SRAM clock pin by the tap
of most of the registers that drive its inputs, where it is a leaf like the
flip-flops. Skew over every ``clk`` flip-flop and SRAM
clock pin must be at most 0.6 ns at every corner. The ``ring_clk`` tree is
separate.

12.2 Resets
-----------

The synchronized resets drive about 420 loads each. They are distributed by
balanced buffer trees built by location, at most 8 loads a buffer, with a
separate branch for loads that read the reset inverted, so the recovery and
removal checks see short, even paths.

12.3 Scan and clock gating
--------------------------

Every flip-flop is a scan flip-flop, swapped in after the floorplan. The
chains are stitched by location after the first global placement, eight on
``clk`` (936 or 937 flip-flops each) and one on ``ring_clk`` (417), so no
lockup latch is needed. The ``clk`` flip-flops are shared into four groups
of equal count, one for each column tap. A clock gate and its flip-flops go
whole to the column of the flip-flops' centre, and the directly clocked
flip-flops fill each group in order of x. Each group holds two chains, its
west and east halves, so that every shift path lies inside one tap's tree. No chain ends on a synchronizer's first stage, and
the SRAMs are not in the chains. ``scan_en`` is distributed by a buffer tree,
and each ``scan_out`` port has its own buffer. The 64 clock gates are
``sg13g2_slgcp_1`` behind a wrapper, with the test enable driven by
``scan_mode``.

12.4 Release 2.0
----------------

Release 2.0 is release 1.3's function, from release 1.3's RTL, in a new
layout with the floorplan, pins, pin order and outline of the earlier
releases. It lowers the workload's power by clock gates that synthesis
infers and by a leaner clock tree. The aim is at most 32.39 mW at the
typical corner, 10% below release 1.3's 35.99 mW (run ``eco2``). Sections
12.1 to 12.3 hold for release 2.0 except where this section says otherwise.

Release 1.3 spends 19.60 mW in its registers and 10.54 mW in its clock tree
(run record R09). Its 2,540 flip-flops on a free-running clock draw 15.05
mW, about 5.9 uW each, while the 4,960 behind the RTL's 64 gates draw 0.76
uW each. Of the free-running flip-flops, 828 have an enable. Apart from the
capture buffers' replay index (98.7%), their largest groups load in under 6%
of the workload's cycles. The 1,176 flip-flops of the combiners have no
enable and stay on the free clock.

Synthesis turns each enable that at least two register bits share into a
gate of the RTL's gate cell, ``sg13g2_slgcp_1``, with the enable on GATE.
Fitted to the workload's power of trials v2a and ``eco2``, a gate with its
gated tree costs about 2.1 uW plus 29 uW times its enable share, and each
register bit behind it saves about 0.8 uW plus 4.9 uW times the share of
cycles in which it holds. A gate therefore pays only below an enable share
of about 0.22 for two bits, 0.32 for three, 0.41 for four and 0.47 for
five. The capture buffers' replay index
registers (40 bits) keep their multiplexers for this reason. Every other
gated group of the workload lies below 13%. Synthesis also leaves single
bits, and the enables that it finds late or without timing (80 bits), with
their multiplexers. Most of the 445 bits left so are the ring node's on
``ring_clk``, which draw 1.6 uW each. The crossing registers on the core
side (``command_copy``, ``bank_copy``, ``bank_data``, ``snapshot_payload``)
are gated. Their gates' enables come from the synchronized handshake levels,
as the qualified crossings of the interface specification require.
Synthesis reads the reset ports' one-period bound as their timing to the
clock edge, because the exception had kept 729 bits from their gates.
Layout and sign-off keep the exception.

The gate enables are timed as setup and hold checks of the gate's latch
against the rising edge at its CLK pin, in both modes, and the sign-off
counts them with the setup and hold checks. A gate is reached earlier than
its registers by the delay of its own gated tree, which the enable path
loses.

Synthesis ties the inferred gates' test enable low. After the floorplan the
flow connects each one to the net of the RTL's gates' test enable, which is
driven by ``scan_mode``, and removes the tie cells. Every gate is therefore
open in scan mode. In a capture cycle (``scan_mode`` at 1, ``scan_en`` at 0)
a register behind an inferred gate loads its data input where the RTL would
hold, as the registers behind the RTL's own gates already did, so the gates'
enable logic is not observed by capture. No capture patterns are made.

Before the tree is built, each clock gate moves to the centre of the
registers that it drives and is legalized there. The ``clk`` trunk and taps
are those of section 12.1. Each directly clocked flip-flop goes to the tap
of the column that it stands in, and each gate with its flip-flops to the
column of their centre, so the tap groups are cut at the column edges. The
chains then differ in length, from 835 to 1,094 flip-flops on ``clk``
(426 on ``ring_clk``). The gated trees are built first, as before, and are
then held as built, because the tap trees would otherwise size their leaves
up to ``sg13g2_buf_16`` to bring the gated registers earlier. A leaf
cluster is driven by ``sg13g2_buf_1``, ``buf_2`` or ``buf_4``, the smallest
that meets the slew aim of 84 ps for its load. Above the leaves the tree
builder chooses the buffers as before, and it keeps the library's fan-out
limit of 8 at the top of each tap's tree too. The ``ring_clk`` tree is
built on its own with at most 7 flip-flops a leaf, so that every leaf keeps
room for a spare flip-flop of a metal-only fix. The tree builder's skew bound
stays 0.3 ns, and the skew over every ``clk`` flip-flop and SRAM clock pin
must stay at most 0.6 ns at every corner.

The SRAMs stay leaves of the tap trees. Some of the registers that drive
their address and data pins are now behind inferred gates and are reached
later than the SRAM, which adds hold margin and costs setup. Hold is
repaired with the margins of release 1.0. The spare pool of section 10.4 is
added to the routed layout by the spare stage of release 1.2, with the same
islands, kinds and reach bound.

12.5 Release 3.0, the 180 MHz grade
-----------------------------------

Release 3.0 is release 1.3's function at a core clock of 5.55 ns (180 MHz)
at the slow corner, in the floorplan, pins, pin order and outline of the
earlier releases, laid out with release 2.0's settings (section 12.4). The
ring clock, scan shift, port budgets in ns, clock uncertainty, derates, the
skew bound of 0.6 ns and the beam-command bound of 28 cycles stay as they
are. The reset ports and the crossings are bounded by the core period, now
5.55 ns. The power aim is release 2.0's energy per cycle, at most 40.1 mW
at the typical corner on the bench's workload run at 5.55 ns. Sections 12.1
to 12.4 hold for release 3.0 except where this section says otherwise.

Release 2.0's routed layout, timed with its sign-off parasitics at 5.55 ns,
misses setup at the slow corner by 0.551 ns on 421 endpoints (run record
R10). 320 of them are the SRAM read registers (capture buffers' read_word,
metric banks' read_data; at most -0.490 ns), 74 the combiners' products,
rotated sums and magnitude (-0.551 ns), 20 scheduler registers reached from
``beam_cmd_ready`` (-0.355 ns), 3 pair sums (-0.155 ns) and 4 gate enables
and ``lane_tready`` registers reached from ``lane1_tvalid`` (-0.023 ns).
Hold at the fast corner is met (+0.079 ns).

SRAM reads. The kit's Liberty gives the 256 x 48 macro's clock-to-output
time as 5.26 to 5.33 ns at the slow corner (5.13 to 5.19 ns for 256 x 32),
3.12 ns at the typical and 1.92 ns at the fast corner; it states a minimum
clock pulse of 0.40 ns and no minimum period, and its datasheet a one-cycle
access. With the 5% derate, the read register's setup of 0.32 ns and the
setup uncertainty of 0.23 ns, a one-cycle read needs about 6.1 ns, and the
SRAM clock pins are already the earliest ``clk`` sinks (1.28 to 1.42 ns
against 1.43 to 1.84 ns for the flip-flops at the slow corner), so the skew
bound leaves no room to close it. The reads therefore take two cycles. The
read is registered one edge ahead of the macro as before (``memory_read``),
and the macro's output is taken at the second edge after the read edge,
when the read's flag has passed two more registers (``read_settle``,
``read_capture``). In each capture buffer the first replay sample of a word
goes from the macro through the word and sample selects to the replay
register in the same two cycles, and the word is kept in ``read_word`` for
the other three samples, so the replay keeps its timing and the replay
fetch stays four cycles ahead of its slot. Section 8's rule that the read
data is registered beside the macro with no logic in between therefore
holds for ``read_word`` and ``read_data`` but not for the replay register,
whose selects take about 1.2 ns of its two-cycle budget. In each metric
bank ``read_data`` loads in that cycle and ``read_done`` follows one cycle
later than in release 2.0: a firmware bank read takes one more core cycle
inside the ring's handshake, which no figure of the interface specification
states. ``read_word`` and ``read_data`` load only in that cycle, each behind
a gate of the RTL's gate cell with ``read_capture`` as its enable and
``scan_mode`` as its test enable; these are the SRAM read-register enables
that run record R09 names, about 1.5 mW at 7.52 ns.

The macro changes its output only on a read (a write with its read enable
low leaves it as it is), so the two-cycle path holds if no read reaches the
macro at the edge between a read and the capture of its output. In a
capture buffer a word is read once for every four replay samples, and the
replay fetches one sample every 8 cycles, so reads are at least 32 cycles
apart. In a metric bank a read is issued once for each request, requests
are single-cycle pulses of the ring's bank receiver, and the receiver sends
the next one only after ``read_done`` has answered the last. A core reset
clears ``memory_read``, ``read_settle`` and ``read_capture`` at once, so a
read in flight is dropped and nothing is captured; ``read_word`` keeps a
stale word that the replay reads only after a new read. A ring reset does
not reach these registers, and the bank receiver on ``clk`` completes a read
in flight before it goes idle. An assertion in each unit
(``read_spacing``) fails any read in the cycle after a read, and the
bench's runs exercise it: the capture buffers in every run that replays,
the metric banks in every firmware bank read. The timing constraints of the
grade declare the paths from the SRAM clock pins as two-cycle setup paths,
with hold kept at the read edge.

Datapath. No other RTL change is needed. The combiners' sums and magnitude,
the pair sums and the scheduler's port paths missed in release 2.0 because
synthesis had built them for 7.52 ns, with ripple carry chains (the
combiner's rotated sum to metric path was 5.4 ns of logic). Synthesized for
5.55 ns they close: the pipeline of section 5 is unchanged, the
beam-command latency stays 21 cycles at S = 4 (bench figure at 5.55 ns),
and the running-best update stays one cycle.

Reset stretch. The interface specification (section 7) stretches each
domain's reset to at least two periods of the other clock. The core held its
crossing signals for 7 cycles after its reset synchronizer released, 38.85 ns
at 5.55 ns against two ring periods of 50 ns. Release 3.0 holds them for 10
cycles (55.5 ns), and the interface specification of release 3.0 states
that figure.

Synthesis and layout. Synthesis reads the constraints of the grade (core
period 5.55 ns, two-cycle SRAM reads) and infers clock gates as in release
2.0. The layout takes release 2.0's settings: tap groups at the column
edges, gates at their registers' centre, leaf buffers ``buf_1`` to
``buf_4``, gated trees held, fan-out 8 at the top of each tap tree,
``ring_clk`` leaves of at most 7. Detailed routing starts only when setup
on the global routes is within 2% of the period (0.11 ns). Hold is
repaired at the fast corner with the margins of release 1.0, 0.05 ns and
0.05 ns more at the SRAM inputs. The tree builder's skew bound stays
0.3 ns against the 0.6 ns over every ``clk`` flip-flop and SRAM clock pin,
which the two-cycle reads no longer need for useful skew. The spare pool of
section 10.4 is added to the routed layout by the spare stage, with the
same islands, kinds and reach bound.

Power. Release 2.0's netlist draws 37.15 mW at the typical corner on the
workload run at 5.55 ns, against 29.63 mW at 7.52 ns: the workload takes 12%
less time at the faster clock, not 26%, since the bench's ring and port
timing stays in ns. The aim of 40.1 mW therefore leaves room for the
repair and sizing that the faster clock needs, and the gated SRAM read
registers pay for part of it. The sign-off's power check gives the eight
SRAMs together 0.04 mW. The kit's datasheet gives about 55 pJ an access at
the typical corner, and the four capture buffers, written once every four
samples of each lane, take at most 22.5 million writes a second at 5.55 ns,
about 1.24 mW if every cycle of the workload were a capture. The release
keeps that much margin below 40.1 mW, so the aim holds on either figure.

13 RTL freeze
=============

The RTL is frozen at commit f4c867c, and the outline with it. The frozen die
is 3,144.96 x 786.24 um (2,472,693 um2, aspect ratio 4.00), with a core of
3,104.64 x 748.44 um. It was derived from the 53% starting utilization of the
first synthesis, and the frozen RTL gives 53.7% at synthesis (cells, scan
flip-flops and SRAMs over the core). The routed design of run be7 fills 57.8%
of the core after clock-tree, hold and repair buffers. A later change of the
RTL needs a reason from a report, a review or a failing test.

One change followed the freeze. The partial correlator kept its terms,
header bits, negation counts and held sums in arrays with a dimension of one
entry at S = 4 (one adder tree). Synthesis names such a register bit with
the extra index and the sign-off's reading of the RTL without it, so 364
registers of the partial correlators could not be paired by name and 954
compare points of the register check rested on random simulation. The
registers are now one-dimensional arrays indexed by tree and symbol, or
plain vectors, at every segment count, with no change of function. The
equivalence proof of the new RTL's synthesized netlist against the RTL of
f4c867c passed (mode replace, registers free, scan_en held at 0), and the
bench, coverage and mutant runs passed again on the new RTL.

14 Known limits
===============

The 16-bit saturation of the cross-subarray sum cannot be reached by any
lane input since the two-bit product shift (section 3.6). The bench drives
the largest reachable sum instead, and the miss is listed among the open
items.

15 Memory built-in self-test (release 5.0)
==========================================

Release 5.0 adds a memory built-in self-test (BIST) of the eight SRAMs to
release 3.0, the 180 MHz grade, in release 3.0's strip, ports, pin places
and outline. Scan reaches no SRAM cell, so the BIST is the production test
of the 81,920 bits. Firmware or the tester starts it through the register
ring and reads its result there. No port is added. While no BIST runs, the
block behaves as release 3.0 at every port in mode ``func``, cycle for
cycle, reads of the new registers aside. The register map, the requests
that meet a BIST and the resets are specified in the interface
specification of release 5.0 (sections 5.6, 6 and 7). Release 4.0 has no
BIST.

15.1 Algorithm
--------------

Each SRAM is tested with March C- for each of seven data backgrounds, at the
core clock, all eight macros at once on their BIST ports. Writes and reads
use the whole word. N is 256, the word count of every macro. The elements
run in the order below, with D the background and ~D its complement.

=======  =========  ======================  ==========
Element  Order      Operations per address  Cycles
=======  =========  ======================  ==========
M0       up         write D                 N
M1       up         read D, write ~D        2N
M2       up         read ~D, write D        2N
M3       down       read D, write ~D        2N
M4       down       read ~D, write D        2N
M5       up         read D, no access       2N
=======  =========  ======================  ==========

Up runs the addresses 0 to 255 and down 255 to 0. In M1 to M4 the read is
in one cycle and the write to the same address in the next, and the next
address is read in the cycle after that. M5 leaves one cycle without access
after each read, because the two-cycle read (section 12.5) allows no read
at the edge after a read. A background therefore takes 11N = 2,816 cycles.
Every cell is written and read with both values and both transitions in
each address order, so that stuck-at, transition, address-decoder and
coupling faults between words are detected.

Bit i of background k (k = 1 to 6) is bit k - 1 of the bit index i, and
background 0 is all zeros. Any two bits i and j of a word differ in at least
one bit of their indices, so some background gives them opposite values,
and background 0 gives them equal ones. With D and ~D written, each pair of
bits of a word takes all four value combinations, so a coupling between two
bits of one word is detected. For the 48-bit words these are the usual
ceil(log2 48) + 1 = 7 backgrounds. For the 32-bit words six suffice, and
background 6 equals background 0, so the metric banks repeat the solid
background. The backgrounds run in the order 1, 2, 3, 4, 5, 6, 0, so that
after a complete BIST every word of every macro holds zero.

15.2 Schedule
-------------

The controller sits beside the scheduler at mid-length and sends each
cycle's operation (enables, address, background and the complement flag) to
the eight macros. A port unit beside each macro registers the operation,
drives the macro's BIST pins from that register and forms the write data
from the background and flag. The operation therefore reaches the macro
pins one cycle after the controller issues it, and the macro performs it at
the next edge.

A read's output is taken at the second edge after the read edge, as for
functional reads (section 12.5), and compared at that edge with the expected
word, which the port unit forms from the same background and flag, delayed
by two cycles. The compare result is registered at the port unit, where a
failing compare sets the fail bit for one cycle. At the next edge the
controller adds it to the fail mask and, for the first failure, records its
address, macro and background. The data path from the macro to the compare
register is a two-cycle path. The BIST adds no timing exception, because
``A_BIST_CLK`` shares the macro's clock net with ``A_CLK``, from which the
kit's Liberty times ``A_DOUT``, and release 3.0's two-cycle paths from
``A_CLK`` therefore cover the BIST's reads. An assertion in each port unit
fails a BIST read at the edge after a BIST read.

A BIST runs in the phases below, counted from the cycle in which the core
accepts the start.

=============  ========  ==================================================
Phase          Cycles    Action
=============  ========  ==================================================
accept         1         results cleared, running set, functional SRAM
                         accesses held
drain          16        a bank write burst or bank read in progress ends
enter          4         ``A_BIST_EN`` rises between two idle cycles on
                         each side
test           19,712    seven backgrounds of 2,816 cycles
exit           6         last checks, ``A_BIST_EN`` falls between two idle
                         cycles on each side
end            1         done set, running cleared, accesses released
=============  ========  ==================================================

A complete BIST therefore takes 19,740 core cycles from the accepting cycle
to the cycle in which done is set, 109.6 us at 5.55 ns. Seen from the ring,
the start and the result each cross the clock boundary, so firmware sees
done at most 30 ring cycles (0.75 us, 136 core cycles) later.

The kit allows no read or write in the cycle before and the cycle after
``A_BIST_EN`` changes (its operation table). The enter and exit phases give
each change two idle cycles on both sides. An assertion in each SRAM wrapper
fails an access at the last edge at which the macro sees the old value of
``A_BIST_EN`` or at the first edge at which it sees the new one. The
assertion stays active during a reset.

15.3 Results
------------

The controller keeps the results below in the core domain, and status
snapshots copy them to the ring's registers MBIST_STATUS and MBIST_FAIL.

================  =====  ====================================================
Result            Bits   Meaning
================  =====  ====================================================
running           1      a BIST has been accepted and has not ended
done              1      the last BIST accepted since the core reset ended
count             5      BISTs accepted since the core reset, modulo 32
fail mask         8      bit n set: capture buffer n (n = 0 to 3) or metric
                         bank n - 4 (n = 4 to 7) failed at least one compare
first address     8      address of the first failing compare
first macro       3      its macro, the lowest index when several fail at once
first background  3      its background
================  =====  ====================================================

The fail mask and the first failure are valid when done is set. A start
clears every result but the count, which it advances, so that firmware can
match its start to the result. A core reset clears every result, and
abandons a BIST in progress.

After a complete BIST every word of every macro holds zero, so a firmware
bank read returns the entry 0 until a sweep writes it. The capture buffers
are written by every dwell before REPLAY reads them, so their contents after
a BIST are not visible. The sweep's result registers, done, found, aborted,
the sweep tag and ``stat_phase`` are not changed by a BIST.

15.4 Control and requests
-------------------------

A BIST is started by CONTROL bit 2 (MBIST), written with bits 15:3 clear,
which crosses with the command handshake as START does. The core accepts it only in IDLE and DONE, with no
BIST running. While the BIST runs the scheduler stays in its phase, the join
keeps pairing lane samples, which are accepted and discarded as in IDLE and
DONE, and no capture write or bank write burst takes place. The core ignores
a START and a second MBIST while a BIST runs. An ABORT does not stop a BIST.
It reaches the scheduler, which in IDLE and DONE does nothing (section 4.4).
A firmware bank read waits until the BIST has ended and then reads the macro,
so it returns the entry that the BIST left (zero). The ring refuses an MBIST
start while a command is crossing, a bank read is pending, a sweep is
running or a BIST runs, so nothing crosses while a BIST starts.

In mode ``shift`` no macro is enabled on either port: the wrappers hold
``A_MEN``, ``A_BIST_MEN`` and ``A_BIST_EN`` low while ``scan_mode`` is high.

15.5 Resets
-----------

A core reset in the middle of a BIST clears the controller, the results and
the port units' enables, write and read flags at once, so that no macro is
enabled in the reset's first cycle, on either port. The register of
``A_BIST_EN`` has no reset. It takes the controller's cleared mode at the
first ``clk`` edge in the reset, so the macro sees the change one edge
later, with both enables low at the edges on each side of it. With ``clk``
stopped it falls at the first edge once ``clk`` runs, still with both
enables low. The access at the last edge before the reset leaves the word
that it wrote or read as the BIST left it, and the contents of every macro
are undefined until a sweep or a complete BIST writes them. After the reset
the ring sees core_ready low, and MBIST_STATUS and MBIST_FAIL return to zero
with the other status copies.

A ring reset does not reach the core, so a BIST in progress runs to its
end. The ring's copies return to zero and are renewed by the next snapshot,
which shows the BIST running and later its result. The ring refuses an MBIST
start until it has used the first snapshot after its reset, because until
then its copies cannot show a sweep or a BIST in progress. A START keeps
release 3.0's behaviour. An MBIST start whose request is in flight is
discarded by the core's three-cycle check, as a START is.

15.6 Layout
-----------

The BIST keeps release 3.0's floorplan (section 12.5). Each macro's BIST
pins sit beside its functional pins on the pin edge. In each bit group of
12.2 um (256 x 48) ``A_BIST_DIN`` stands 0.855 um from ``A_DIN`` and
``A_BIST_BM`` 0.865 um from ``A_DOUT``, and the control group of 22.4 um
holds the address, enable and clock pins of both ports 0.51 um apart.
Release 3.0 gives each unused BIST pin a tie cell of its own beside it. In
release 5.0 the control group goes from 12 to 25 driven pins and each bit
group from 2 to 3 routed pins, with ``A_DOUT`` taken by the read register
and the compare, so a 256 x 48 macro goes from 108 to 169 routed pins and a
256 x 32 macro from 76 to 121. ``A_BIST_BM`` is tied high, one tie cell a
pin, as ``A_BM`` is. The port unit of each macro (27 flip-flops, the
write-data and expected patterns and the 48-bit or 32-bit compare) is
placed in the band beside the macro's pin edge with the functional read
registers, each bit's pattern and XOR gates at its bit group and the
registers at the control group. The gcells along each pin edge are judged
at global route against release 3.0's before detailed routing starts. Only
the operation (16 bits) goes out from the controller and the fail bit comes
back, so the strip carries 16 nets out to each macro and one back. The
controller's operation register drives the port units up to about 1,750 um
away (Manhattan) in one cycle. At about 0.45 ns for each 500 um of buffered
wire at the slow corner, with the derate, clock to output, setup,
uncertainty and skew, the path takes about 3.2 ns of the 5.55 ns period.

The kit's Liberty gives ``A_BIST_EN`` no setup or hold check, although the
macro samples it at the clock edge and it switches the macro's clock
multiplexer, so no timing report holds its path. It changes only between
idle edges, which the wrapper assertion checks, and both clock inputs carry
one net, so a late arrival cannot meet an access. Its register stands in
the port unit beside the pin, and run record R12 gives the arrival at every
``A_BIST_EN`` pin at the slow and fast corners.

The self-test adds about 2,700 cells at synthesis, and synthesis fills
55.8% of the core against release 3.0's 53.6%. The floorplan check of
release 5.0 therefore holds the utilization at synthesis between 52% and
57% instead of the starting figure of 53% (section 13). In run v5-spares
the placed cells and SRAMs fill 60.0% of the core, global routing uses
20.6% of the tracks with no gcell over capacity, and the tightest gcell,
at 91%, lies at the pin edge of metric bank 3 (run record R12).

``A_BIST_CLK`` is joined to ``A_CLK`` on the macro's clock net. Both pins
then take the same clock edge, so the macro's internal clock multiplexer,
which ``A_BIST_EN`` switches, sees no step at the change. The kit's Liberty
times ``A_DOUT`` only from ``A_CLK``, and with one net the BIST's reads are
timed by that arc at the same arrival. The skew bound of 0.6 ns applies to
both pins. No clock gate is added for the BIST.

15.7 Power during a BIST
------------------------

All eight macros work together in the test phase, with five writes and
five reads in every eleven cycles. The kit's Liberty gives each operation an
energy under the enables on ``A_CLK`` and ``A_BIST_CLK``, at the typical
corner 48.44 pJ a write and 37.82 pJ a read for the 256 x 48 macro (33.45
and 26.01 pJ for the 256 x 32 macro). At 180.2 MHz the eight macros then
draw 47.7 mW at the typical corner (40.2 mW slow, 60.6 mW fast), on top of
the logic and clock tree, against 37 mW for the whole block on the
workload. The datasheet's figure of 55.14 uW/MHz (37.73 for the 256 x 32
macro), a write-through at every access, bounds them at 60.9 mW (49.0 mW
slow, 75.1 mW fast). With the workload's logic power the block draws at
most about 81 mA at the typical corner and 91 mA at the fast corner, half
the 185 mA for which the grid was sized (section 11). Release 3.0's
measured drop of 1.83 mV at 30.5 mA scales to about 5 mV (0.41%) at that
current, within the block's share of the 3%. The macros sit at the north
and south edges, where the TopMetal1 straps are fed. The project's own
analysis gives the BIST run's power at three corners from the run's
activity and the Liberty's energies, beside the sign-off's power check on
the same activity, and the static drop at that current.
