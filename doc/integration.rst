===========================================
Razorbill acquisition engine integration
===========================================

1 Block
=======

``razorbill_acq`` is delivered as one hard macro for the strip between the
digital front end and the terminal control subsystem. The outline is
3,144.96 x 786.24 um (4:1) and is fixed from RTL freeze on. The macro is
placed in R0, so that its sample lanes face the front end on the north
edge and its beam command and status ports face the control subsystem on
the south edge. The register ring enters on the west edge and leaves on
the east edge.

The abstract obstructs Metal1 to Metal5 over the whole block. TopMetal1
carries the block's supply straps and is free between them, and TopMetal2
is left to the chip. The figures and tables below come from the routed
design of run be7 and its sign-off, and each names its run.

2 Pins
======

Every signal pin sits on the die edge, on Metal2 on the long edges and on
Metal3 on the short ones. The lanes sit in the front end's lane order from
west to east, each in the gap west of its capture buffer. The budgets hold
for a driver of ``sg13g2_buf_4`` strength at every input and 20 fF on every
output. The ports are specified in the interface specification (Razorbill
acquisition engine interface, section 2).

.. include:: integration_pins.rst

The abstract gives each pin its antenna figures from the routed block: every
input its gate area and every output its diffusion area. Fifteen ring inputs
and ``scan_in[0]`` have an antenna diode inside the block as well, and their
pins give its diffusion area too. The chip's antenna check and repair
therefore see the block's side of each net that crosses the edge. The
abstract of the clean rebuild of commit 29e3be0 (run main) gives 86 inputs
with a gate area and 54 outputs with a diffusion area.

3 Interfaces
============

The four lanes are AXI4-Stream sinks. The front end must deliver the four
samples of one instant within four consecutive cycles (skew of at most three
cycles, jitter included), and the first transfers of consecutive instants
must be at least 8 cycles apart. A front end that drops a refused sample is
allowed. After a core reset, and after REPLAY, the block discards samples
until it has counted four cycles without a transfer, and it counts only
cycles in which at least one lane is ready (interface specification, section
3.2). The samples of one instant are therefore always combined.

The beam command link is a valid/ready source whose word is held until the
handshake. With ready held high the beam command leaves 21 cycles after the
last sample of a dwell, against the beamformer bound of 28. The status
outputs are registers and change together.

Every ring word leaves the block three ``ring_clk`` cycles after it enters.
While ``ring_rst_n`` is low the block holds ``ring_out_valid`` low. It drops
every word that enters while ``ring_rst_n`` is low or in the ``ring_clk``
cycle in which it rises, so the chip's ring passes nothing through this node
during its reset. A word that enters in the next cycle is handled normally
(interface specification, section 7.2).

The rules above for the end of a reset hold for releases 5.1 and 6.1.
Releases 1.0 to 6.0 have two faults there, which releases 5.1 and 6.1 mend:

- A ring word that enters in the first ring cycle after ``ring_rst_n`` rises
  is lost.
- After a core reset, a skewed group cut by the reset can be paired one
  sample apart with a front end that drops refused samples.

4 Clocks and resets
===================

4.1 Clocks
----------

``clk`` is the 133 MHz core clock and ``ring_clk`` the 40 MHz ring clock.
The two are asynchronous, and every crossing between them is inside the
block. In mode ``shift`` both run at 25 MHz. The block holds its own clock
trees, and its port budgets count from the mean arrival at its registers.
The mean arrivals from the clock pins, as measured by the sign-off on run
be7 in mode ``func``, are listed below. The timing models hold them
already, and the hand-off constraints turn them into fixed port delays.

============  ========  ========  ========
Clock         slow      typ       fast
============  ========  ========  ========
``clk``       1.985 ns  1.271 ns  0.873 ns
``ring_clk``  0.821 ns  0.541 ns  0.377 ns
============  ========  ========  ========

4.2 Reset order
---------------

Each reset is asserted asynchronously and released inside the block through
a two-stage synchronizer, so either can be driven straight from the chip's
reset controller. The registers that drive output ports take the reset at
the first clock edge after it is asserted, so the outputs change only at
clock edges, and each clock should run while its reset is low.
``beam_cmd_data`` has no reset and is meaningful only while
``beam_cmd_valid`` is high.

The two resets may be asserted and released in any order, and a reset of
one domain alone is allowed at any time (interface specification,
section 7). After both are released, firmware must wait for ``core_ready``
(STATUS bit 5) before it writes START, because a START while
``core_ready`` is low is refused. The front end may transfer in the first
cycle in which ``laneN_tready`` is high.

5 Power
=======

5.1 Supply pins and the chip's grid
-----------------------------------

The block has one supply, VDD and VSS. Inside, Metal1 rails, Metal5 straps
and the TopMetal1 straps form the grid, and each SRAM has Metal5 straps of
its own.

.. include:: integration_supply.rst

The IR figure below assumes that the chip feeds every TopMetal1 strap of
both nets through TopVia2 at both of its ends, inside the common span, and
nowhere else. The chip's TopMetal2 grid must feed each strap at least as
well, for example with straps across both ends of the block, or across the
whole block at a pitch of 374 um or less (half a strap) with a via at every
crossing of its own net.

5.2 IR drop
-----------

The specification allows a static drop of 3% per rail (32 mV at 1.08 V) for
the chip and the block together. The block takes 0.4% (4.3 mV), the drop
derived for its grid in the specification (section 11), and leaves 2.6%
(28 mV) to the chip's grid from its supply to the TopVia2 feeds.

The sign-off measured the block's drop on run be7 with ideal sources at both
ends of each TopMetal1 strap (y = 20.0 and 766.0 um), 82 for each net, as
listed in the power sources of the sign-off configuration. The current is
the workload's at the typical corner (35.9 mW at 1.20 V, section 5.3),
spread over the cells by their own power. The worst drop is 1.62 mV on VDD
and 1.51 mV on VSS, 0.13% of 1.20 V on each. By proportion to the current
the drop is about 1.5 mV at the slow corner and 1.8 mV at the fast corner
(estimates), within the share at every corner.

5.3 Workload power
------------------

The sign-off reports the power of the bench's sustained workload (a full
sweep at dwell 256 and settle 2, 1.16 ms of operation) at the typical
corner only. ``make corner-power`` finds the power of the routed netlist
with each corner's Liberty files and the sign-off's parasitics of that
corner, under the activity that the sign-off counted on every pin over the
workload. No clock is defined, so the clock nets behind the clock gates keep
their counted activity. The SRAM models give the read data a clocked arc, on
which the timer takes no activity, so a copy of each model gives that arc as
combinational.

.. include:: integration_power.rst

At the typical corner (typ_1p20V_25C) the script's 35.87 mW equals the
sign-off's 35.87 mW for run be7, so the sign-off's figure is the typical
corner's. Per rail the block draws 27.1 mA at the slow corner, 29.9 mA at
the typical corner and 33.2 mA at the fast corner. The eight SRAMs account
for 0.03 mW by the kit's models, which is an estimate.

6 Test
======

6.1 Scan
--------

``scan_mode`` high replaces both reset synchronizers by the reset ports,
opens every clock gate and enables ``scan_out``, which is low in mode
``func``. It is held high for the whole test. ``scan_en`` high shifts and
low captures. While the chains shift, ``rst_n`` and ``ring_rst_n`` are held
high and both clocks run at 25 MHz, with a quarter of the period as the
budget at every scan port. A bit at ``scan_in[i]`` reaches ``scan_out[i]``
after as many rising edges as the chain is long, and no chain inverts.
Chains 0 to 7 shift on ``clk`` and chain 8 on ``ring_clk``. No chain crosses
between the clocks, so they need no fixed phase in shift and the chains have
no lockup latches.

.. include:: integration_chains.rst

The 7,909 flip-flops are all on the chains, so a full load takes 937 shift
cycles (37.5 us at 25 MHz). The shift was simulated on the routed netlist.
Capture was not simulated, and no test patterns are delivered.

6.2 SRAM BIST and test inputs
-----------------------------

The SRAM wrappers tie every BIST input inactive (``A_BIST_EN``,
``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN`` low, and
the BIST address, data and mask at 0), the byte mask ``A_BM`` to all ones and
``A_DLY`` high. The block has no BIST controller and no test port to the
SRAMs, and the SRAMs are not in the chains. In a capture cycle the
registers beside each SRAM take its read data, which test pattern generation
must treat as unknown unless the SRAM was written first. Firmware can read
every metric bank entry through BANK_SELECT, while the capture buffers are
read only by a REPLAY dwell.

7 Timing views
==============

``make views`` writes the hand-off views of a run into its ``views``
folder. What each view holds is listed below.

=========================================  ==============================================
View                                       Holds
=========================================  ==============================================
``razorbill_acq.gds``                      layout with the SRAMs merged
``razorbill_acq.lef``                      abstract with signal and supply pins
``razorbill_acq.v``                        routed netlist without supply pins
``razorbill_acq_<corner>.lib``             mode ``func`` at one corner, as setup and
                                           hold at the inputs and clock to output at
                                           the outputs
``razorbill_acq_<corner>.spef``            the block's wires at one corner, for flat
                                           timing with the netlist
``razorbill_acq_<mode>_<corner>.sdc``      constraints of mode ``func`` or ``shift``
                                           at one corner, with fixed port delays
=========================================  ==============================================

Each SPEF is extracted with the kit's rules as in the sign-off's timing,
with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
corner, and each model is written from its own corner's SPEF in a session
of its own. The constraint files stand alone. Their port delays are fixed
numbers from that corner's clock arrival at the register nearest the mean,
and every exception keeps its reason as a comment. Each file is read back in
a plain timer session with the views alone, and ``make views`` fails on an
error, a warning or an unconstrained port.

The timing models cover mode ``func`` only, and mode ``shift`` is timed flat
with the netlist, the parasitics and the constraints of that mode. How
closely each model agrees with the flat netlist is given at the end of this
document (Timing models and the flat design).

The running-best loop in the scheduler is the block's one-cycle
compare-and-select path. In the sign-off's own timing of run be7 (its
parasitics, 5% derates and uncertainty, mode ``func``) its worst path has
1.826 ns of setup slack at the slow corner and 0.259 ns of hold slack at the
fast corner. The paths are given in the running-best loop excerpt of the
run records.

8 Open items
============

The items below remain open on run be7.

- The 16-bit saturation of the cross-subarray sum cannot be reached by any
  lane input (specification, section 14). The bench drives the largest
  reachable sum instead.
- Eight mutants of the RTL survive the bench. Each is equivalent at the
  ports or changes only a latency that the interface leaves free, such as
  the cycle at which a firmware bank read meets a write burst. The scan
  output's mutant shows only in scan mode, where the scan shift simulation
  covers it.
- Test covers the shift of every chain only. Capture, test patterns and the
  SRAMs' own test are left to the chip (section 6).
- The timing models cover mode ``func`` only (section 7).
- The IR share holds up to a block current of about 80 mA. At the 185 mA
  from which the grid was sized (specification, section 11) the same grid
  would drop about 10 mV (0.9%) by proportion, which is an estimate and
  more than the share. The workload draws at most 33.2 mA.

9 Release 1.1
=============

Release 1.1 adds the SUBARRAY_MASK register at address 0x007 (interface,
section 5.4) as an ECO on the routed block of release 1.0 (run eco1, run
record R06). Pins, outline, supply pins and grid, clocks, resets and the
port budgets are unchanged, so sections 2 to 5.2 hold for both releases.
What integration sees differently is listed below.

- Register map. 0x007 now reads and writes the mask (reset 0xF). A driver
  of release 1.0 that writes 0x007 changes the mask. THRESHOLD is compared
  with the masked sum, so firmware scales it with the number of subarrays in
  the mask, and writes the mask again after a ring reset.
- Scan. The 16 new registers are on the chains. Chain 4 has 942 flip-flops,
  chain 5 has 939 and chain 8 has 425, and the others are unchanged, so a
  full load takes 942 shift cycles (37.7 us at 25 MHz). The 7,925
  flip-flops are all on the chains.
- Views. ``make eco-signoff`` writes the views of release 1.1 into
  ``build/flow/eco1/views``, under the same names as those of release 1.0
  and checked the same way. How closely each model agrees with the flat
  netlist is given at the end of this document (Timing models and the flat
  design, release 1.1).
- Power and IR drop. The workload draws 35.97 mW at the typical corner
  (35.87 mW in release 1.0), with a static drop of 0.135% (1.62 mV), so the
  IR share of section 5.2 still holds.
- Running-best loop. In the sign-off's own timing of run eco1 its worst path
  has 1.824 ns of setup slack at the slow corner and 0.259 ns of hold slack
  at the fast corner (running-best loop excerpt of release 1.1 in the run
  records).

10 Release 1.2
==============

Release 1.2 is release 1.1 with a pool of spare cells in its base layers
(specification, section 10.4; run ``spares``, run record R07). The
function, register map, pins, outline, supply pins and grid, clocks, resets,
port budgets and scan chains are those of release 1.1, so sections 2 to 6
and 9 hold for it. What integration sees differently is listed below.

- Pool. 48 islands of 17 spare cells, each with its inputs tied low through
  5 TIELO cells of the island: 816 spare cells and 240 tie cells. No cell of
  release 1.1 moved, and no net of release 1.1 was routed again. The cells
  are named ``spare_<island>_<kind>_<n>`` and the tie nets
  ``spare_<island>_tie_<n>``. The cells are dont_touch, so no repair or
  optimization at the chip level may size, move or remove them.
- Metal-only change. A later fix takes spare cells by metal and via
  changes alone, and its sign-off configuration keeps the base layers
  (``[frozen] keep`` with ``base_layers``). It cuts a used pin from its tie
  net and wires it to its new net, and leaves every unused input tied. A
  spare flip-flop taken into use gets its CLK from a leaf of its clock with
  fewer than 8 sinks, SCE from ``scan_en``, SCD and Q in a chain of its
  clock's tap group, and RESET_B from the domain's reset tree or the
  island's TIEHI. The table below gives each island's distance to the
  nearest leaf with room.
- Scan. The chains are those of release 1.1 (942 flip-flops in the longest).
  The 96 spare flip-flops are on no chain and are held in reset with Q at 0.
  The scan check counts them apart only while every input is tied and their
  outputs are open.
- Views. ``make spares-signoff`` writes the views of release 1.2 into
  ``build/flow/spares/views``, under the same names and checked the same
  way. The abstract's pins are those of release 1.1.
- Power and IR drop. The workload draws 35.98 mW at the typical corner
  (35.97 mW in release 1.1). The pool adds 0.19 uW of leakage. The static
  drop is 0.136% (1.63 mV), so the IR share of section 5.2 still holds.
- Timing. The sign-off's setup slack at the slow corner is +1.427 ns
  (+1.429 ns in release 1.1) and its hold slack at the fast corner +0.080
  ns. The 2.4 ps of setup come from the tie wires' coupling on the
  worst path, from the scheduler's phase register to its REPLAY sum. The
  running-best loop has 1.825 ns of setup slack at the slow corner and
  0.259 ns of hold slack at the fast corner (running-best loop excerpt of
  release 1.2 in the run records), and the models agree with the flat
  netlist as closely as before (Timing models and the flat design, release
  1.2).

.. include:: integration_spares.rst

At the west end (islands i00 to i02 and i05) the nearest ``clk`` leaf with
room lies 355 to 694 um from the island, and in the east half the nearest
``ring_clk`` leaf lies 540 to 1,440 um away, since the ring's registers sit
between x = 594 and 1,748 um. The ECO that takes such a spare must time its
clock branch, including the clock slew at the flip-flop.

.. include:: views_agreement.rst

.. include:: views_agreement_eco1.rst

.. include:: views_agreement_spares.rst


11 Release 1.3
==============

Release 1.3 is release 1.2 with the configuration lock (interface, section
5.5), made as a change in the metal and via layers alone with spare cells of
release 1.2's pool (run ``eco2``, run record R08). The pins, outline, supply
pins and grid, clocks, resets, port budgets, cells and their places are those
of release 1.2, so sections 2 to 6 and 10 hold for it. What integration
sees differently is listed below.

- Register. CONFIG_LOCK at address 0x014 holds LOCK in bit 0, set by a write
  with bit 0 set and cleared only by the ring reset. While LOCK is set, a
  write to DWELL, SETTLE, THRESHOLD, HEADER0, HEADER1 or SUBARRAY_MASK
  leaves the register unchanged and sets refused in STATUS, and the packet
  passes on as before. With LOCK clear the block behaves as release 1.1 at
  every port in mode ``func``, a read of 0x014 aside.
- Firmware. After every ring reset LOCK is clear and the settings hold their
  reset values. Firmware writes the settings, reads STATUS to see that none
  was refused, writes 0x0001 to CONFIG_LOCK and then STARTs. A core reset
  leaves LOCK and the settings as they are. A START with a locked DWELL
  outside its range or a locked mask of 0 is refused until the next ring
  reset, so firmware locks only settings that a START accepts.
- Metal-only change. 22 spare cells of islands i23, i25 and i28 are
  connected by wires and vias on Metal1 to Metal5 and Via1 to Via4. No cell
  was added, removed, moved or resized, and the fill is unchanged
  (sign-off's frozen check with ``base_layers``). The top metals and the
  grid (TopVia1, TopMetal1, TopVia2, TopMetal2) are unchanged, so the
  chip's supply connection stays as it is.
- Pool left. 794 spare cells and 240 tie cells remain free. Every kind's
  farthest flip-flop lies within the bound of 300 um; NOR2, AND2 and OR2
  now reach 282.5, 282.8 and 281.1 um, since the three islands next to the
  ring node gave theirs. The cells used are named in run record R08, and
  the spare check lists them apart.
- Scan. Chain 8, on ``ring_clk``, holds the LOCK flip-flop between
  ``command_payload[54]`` and ``command_payload[63]`` and is 426 flip-flops
  long. The clk chains are unchanged. The 95 unused spare flip-flops stay
  off the chains.
- Views. ``make eco2-signoff`` writes the views of release 1.3 into
  ``build/flow/eco2/views``, under the same names and checked the same way.
  The abstract's pins are those of release 1.2.
- Power and IR drop. The workload draws 35.99 mW at the typical corner
  (35.98 mW in release 1.2), and the static drop is 0.136% (1.63 mV).
- Timing. The sign-off's setup slack at the slow corner is +1.426 ns and its
  hold slack at the fast corner +0.081 ns (release 1.2: +1.427 and +0.080
  ns). The lock's new paths have +19.346 ns of setup slack at the slow
  corner on the 25 ns ring clock and +0.195 ns of hold slack at the fast
  corner (run record R08, section 7).

.. include:: views_agreement_eco2.rst

12 Release 2.0
==============

Release 2.0 is release 1.3's function in a new layout, with clock gates
inferred by synthesis and a leaner clock tree (specification, section 12.4,
run ``v2-spares``, run record R09). The RTL, register map, ports, pins, pin
order, outline, supply pins and grid, clocks, resets and port budgets are
those of release 1.3, so sections 2 to 5.2 and 11's register and firmware
notes hold for it. What integration sees differently is listed below.

- Power. The bench's workload draws 29.63 mW at the typical corner, 17.7%
  below release 1.3's 35.99 mW. The figures at each corner are listed
  below, from ``make corner-power`` on the sign-off's parasitics and
  activity of each release.

  ===============  =================  ======================
  Corner           Release 1.3, eco2  Release 2.0, v2-spares
  ===============  =================  ======================
  slow_1p08V_125C  29.41 mW           24.36 mW
  typ_1p20V_25C    35.99 mW           29.63 mW
  fast_1p32V_m40C  43.99 mW           36.18 mW
  ===============  =================  ======================

  Per rail the block draws about 22.6 mA at the slow corner, 24.7 mA at the
  typical corner and 27.4 mA at the fast corner. The static drop is 0.133%
  (1.60 mV).
- Views. ``make v2-signoff`` writes the views of release 2.0 into
  ``build/flow/v2-spares/views`` under the same names, checked the same way.
  The GDS, netlist, SPEF and the three Liberty models are new. The LEF
  abstract has release 1.3's pins and outline. The models' agreement with
  the flat netlist is given at the end of this document.
- Timing. The sign-off's setup slack at the slow corner is +1.419 ns and its
  hold slack at the fast corner +0.079 ns (release 1.3: +1.426 and +0.081
  ns). Shift mode has +5.80 ns of setup slack at the slow corner and +0.079
  ns of hold slack at the fast corner. The ``clk`` skew is 0.433, 0.272 and
  0.178 ns at the slow, typical and fast corners. The running-best loop now
  ends partly at the enables of 7 inferred clock gates, with +2.682 ns of
  setup slack at the slow corner and +0.320 ns of hold slack at the fast
  corner.
- Scan. The chains on ``clk`` change length, since each tap group now ends
  at its column's edges. Chains 0 to 7 hold 843, 843, 1,094, 1,094, 977,
  978, 835 and 836 flip-flops, chain 8 on ``ring_clk`` 426. A full load
  takes 1,094 shift cycles (43.8 us at 25 MHz) against 942 in release 1.3.
  ``scan_mode`` high opens the 164 inferred gates as it opens the RTL's 64,
  so in a capture cycle every register loads its data input, and the
  enables' logic is not observed. No capture patterns are delivered.
- Spare pool. The 48 islands of section 10 are in the new layout with 816
  spare and 240 tie cells. Every flip-flop has a spare of each kind within
  250.4 um. Every island has a ``clk`` leaf with room within 294.8 um, so a
  metal-only fix on ``clk`` needs no long branch at the west end any more
  (R4-5). The nearest ``ring_clk`` leaf with room is up to 1,475.9 um away
  at both ends of the block (33 islands over 300 um), because the ring node
  sits at mid-length. A fix that takes a ``ring_clk`` spare flip-flop there
  must time that branch. The islands of release 2.0 follow.

.. include:: integration_spares_v2.rst

.. include:: views_agreement_v2.rst

13 Release 3.0
==============

Release 3.0 is the 180 MHz grade: release 1.3's function, laid out as
release 2.0 is, with the core clock ``clk`` at 5.55 ns at the slow corner
(specification, section 12.5, run ``v3-spares``, run record R10). The
register map, ports, pins, pin order, outline, supply pins and grid, the
ring clock, scan shift and the port budgets in ns are those of releases
1.3 and 2.0, so sections 2 to 5.2 and 11's register and firmware notes hold
for it. What integration sees differently is listed below.

- Clock. ``clk`` runs at up to 180 MHz (5.55 ns at the slow corner, with
  5% OCV, 0.23 ns of setup and 0.05 ns of hold uncertainty). ``ring_clk``
  stays at 40 MHz and the scan shift at 25 MHz. The port budgets are those
  of section 4 in ns (lanes 3.0 ns, beam command and status 3.8 ns, ring 11
  ns), so at 5.55 ns they leave the chip less of each cycle than at 7.52
  ns.
- Latency. No latency at the ports changes in cycles. The beam-command
  latency is 21 ``clk`` cycles on the bench (at most 28), now 116.6 ns, and
  32 metrics leave every 8 cycles, so a lane carries 22.5 MS/s. The SRAM
  reads take two core cycles inside the block. A firmware bank read takes
  one more core cycle inside the ring's handshake, a figure that the
  interface specification does not state and firmware does not see except
  as a slightly later BANK_STATUS.
- Resets. The core holds its crossing signals for 10 ``clk`` cycles after
  its reset synchronizer releases (55.5 ns, two ring periods), against 7 in
  the earlier releases, as the interface specification of release 3.0
  states (section 7). The reset order of section 4.2 is unchanged.
- Power. The bench's workload at 5.55 ns draws 36.65 mW at the typical
  corner, within the goal of 40.1 mW (release 2.0's energy per cycle). The
  figures at each corner are listed below, from ``make corner-power`` on
  the sign-off's parasitics and activity of each release.

  ===============  ======================  ======================
  Corner           Release 2.0, v2-spares  Release 3.0, v3-spares
                   (7.52 ns)               (5.55 ns)
  ===============  ======================  ======================
  slow_1p08V_125C  24.36 mW                30.01 mW
  typ_1p20V_25C    29.63 mW                36.65 mW
  fast_1p32V_m40C  36.18 mW                44.79 mW
  ===============  ======================  ======================

  Per rail the block draws about 27.8 mA at the slow corner, 30.5 mA at the
  typical corner and 33.9 mA at the fast corner, within the IR share of
  section 8. The static drop is 0.153% (1.83 mV). The sign-off gives the
  eight SRAMs 0.04 mW together; the kit's datasheet suggests up to about
  1.24 mW for the capture buffers' writes, which the figures above leave
  out.
- Views. ``make v3-signoff`` writes the views of release 3.0 into
  ``build/flow/v3-spares/views`` under the same names, checked the same
  way, with ``clk`` at 5.55 ns in the models and the constraint files. The
  GDS, netlist, SPEF and the three Liberty models are new. The LEF abstract
  has the pins and outline of the earlier releases. The models' agreement
  with the flat netlist is given at the end of this document. The views of
  release 2.0 remain those of the 133 MHz grade.
- Timing. The sign-off's setup slack at the slow corner is +0.024 ns, on
  the port path from ``beam_cmd_ready`` to the scheduler, and its hold
  slack at the fast corner +0.079 ns. Shift mode has +4.466 ns of setup
  slack at the slow corner and +0.079 ns of hold slack at the fast corner.
  The ``clk`` skew is 0.471, 0.298 and 0.203 ns at the slow, typical and
  fast corners. The running-best loop has +1.097 ns of setup slack at the
  slow corner and +0.255 ns of hold slack at the fast corner.
- Scan. Chains 0 to 7 hold 859, 859, 1,063, 1,063, 1,071, 1,072, 763 and
  763 flip-flops, chain 8 on ``ring_clk`` 426. A full load takes 1,072
  shift cycles (42.9 us at 25 MHz) against 1,094 in release 2.0.
  ``scan_mode`` high opens the 124 inferred gates, the RTL's gates and the
  read registers' gates, so in a capture cycle every register loads its
  data input. No capture patterns are delivered.
- Spare pool. The 48 islands of section 10 are in the new layout with 816
  spare and 240 tie cells. Every flip-flop has a spare of each kind within
  269.7 um (the delay cell the farthest) and a spare flip-flop within 247.0
  um. Every island but i02 has a ``clk`` leaf with room within 300 um; i02,
  at the north-west corner, is 351.6 um from one. The nearest ``ring_clk``
  leaf with room is up to 1,452.2 um away (22 islands over 300 um). A
  metal-only fix that takes a spare flip-flop at those islands must time
  that branch. The islands of release 3.0 follow.

.. include:: integration_spares_v3.rst

.. include:: views_agreement_v3.rst

14 Release 4.0
==============

Release 4.0 is release 3.0 in the 2:1 slot of a second SoC (specification,
section 10.5, run ``v4-spares``, run record R11). Its register map,
clocks, modes, port budgets and timing constraints are release 3.0's, and
section 13 holds for it except where this section says otherwise. What
integration sees differently is listed below.

- Outline and abstract. The macro is 2,116.80 x 1,058.40 um (2,240,421
  um2, aspect 2.00). The LEF abstract is new, with the pins below, the
  supply straps on TopMetal1 and obstructions on Metal1 to Metal5 over the
  whole macro. TopMetal2 stays free for the chip.
- Pins. Every port of release 1.0 stays on its edge in the same order:
  lanes 0 to 3 on the north edge in lane order, each next to its capture
  buffer (lanes 0 and 3 at x = 684.1 and 1,432.5 um, lanes 1 and 2 side by
  side at 1,044.1 and 1,073.0 um), the beam command, status, clock, reset
  and scan pins at the centre of the south edge, the ring input, ring
  clock and ring reset at the middle of the west edge and the ring output
  at the middle of the east edge. The positions of every pin follow.

.. include:: integration_pins_v4.rst

- Power grid. The supply pins are 27 TopMetal1 straps a net, 4 um wide at
  a pitch of 75.6 um over the core's height, VDD from x = 79.56 um and VSS
  from x = 71.56 um (half a pitch east of release 3.0's). The chip connects
  to them at their ends, where the sign-off fed the IR analysis. The
  static drop on the workload is 0.216% (2.59 mV) on VSS and 0.204% on
  VDD, and the derivation gives about 6 mV at the grid's sizing current.

.. include:: integration_supply_v4.rst

- Timing views. The GDS, LEF, netlist, SPEF, the three Liberty models and
  the constraints of both modes at each corner are new and written the
  same way, with ``clk`` at 5.55 ns. The sign-off's setup slack at the slow
  corner is +0.262 ns (a combiner path) and its hold slack at the fast
  corner +0.080 ns; the port path from ``beam_cmd_ready`` keeps +0.269 ns
  against its 3.8 ns budget. The ``clk`` skew is 0.353, 0.226 and 0.157 ns at the slow,
  typical and fast corners. The models' agreement with the flat netlist is
  given at the end of this section.
- Power. On the bench's workload at 5.55 ns the block draws the figures
  below, within the goal of 40.1 mW at the typical corner.

.. include:: integration_power_v4.rst

- Scan. The chains are stitched anew by location; their lengths follow.
  A full load takes 1,109 shift cycles (44.4 us at 25 MHz), against 1,072 in release 3.0.

.. include:: integration_chains_v4.rst

- Spare pool. The 48 islands sit on a grid of 9 x 6 cells. Every
  flip-flop has a spare of each kind within 217.8 um and a spare
  flip-flop within 197.4 um, and every island has a ``clk`` leaf with room
  within 246.9 um. The nearest ``ring_clk`` leaf with room is up to
  1,203.1 um away (36 islands over 300 um), so a metal-only fix that takes
  a spare flip-flop there must time that branch. The islands follow.

.. include:: integration_spares_v4.rst

.. include:: views_agreement_v4.rst

15 Releases 5.0 and 5.1
=======================

Release 5.0 is release 3.0 with a memory built-in self-test (BIST) of the
eight SRAMs (specification, section 15, run record R12). Release 5.1 is
release 5.0 with the two reset mends of section 3, laid out anew with the
same pins, outline and grid, and its views replace those of release 5.0
(run record R14). Both have release 3.0's ports, pins, pin order,
outline, supply straps, clocks, modes, port budgets and timing
constraints, and section 13 holds for them except where this section says
otherwise. The figures below are those of release 5.1, from run
``v5-spares`` of commit 0bd5994 and its sign-off. What integration sees
differently is listed below.

- Registers. CONTROL bit 2 (MBIST) starts a test when it is written with
  bit 1 and bits 15:3 clear. STATUS bit 6 is set while a test runs or its
  start awaits the core's answer. MBIST_STATUS (0x015) gives running, done,
  fail, a count of accepted tests and the failed macros, and MBIST_FAIL
  (0x016) the address, macro and background of the first failing compare
  (interface specification of releases 5.0 and 5.1, section 5.6). Every
  other register and every port behaves as in release 3.0 while no test
  runs, apart from the reset mends of section 3.
- Test sequence. With the block in IDLE or DONE, firmware or the tester
  writes 0x0004 to CONTROL, polls STATUS until bit 6 is clear, and reads
  MBIST_STATUS. The test passed when done is set, fail is clear and count
  has advanced by one. It runs March C- with seven data backgrounds on all
  eight SRAMs at once at the core clock and takes 19,740 core cycles
  (109.6 us at 5.55 ns), and the two crossings add at most 30 ring cycles.
  The bench's self-test run on release 5.1 saw 19,802 core cycles from the
  ring. A start is refused (STATUS refused set) while a sweep or a test
  runs, a command crosses, a bank read is pending, the core is in reset,
  or before the first status snapshot after a ring reset.
- Memories and results afterwards. A complete test leaves every SRAM word
  at zero, so a bank read returns 0 until a sweep writes that entry. The
  sweep's results, ``stat_*`` outputs and phase are unchanged. A core reset
  in mid-test abandons it, clears MBIST_STATUS and MBIST_FAIL and leaves
  the SRAMs' contents undefined until a sweep or a complete test writes
  them. A ring reset does not stop a test.
- Clock. Each SRAM's ``A_BIST_CLK`` is on the same ``clk`` net as its
  ``A_CLK``, so the block's clock tree has 16 SRAM clock pins. In run
  v5-spares the ``clk`` skew over 7,861 flip-flops and the 16 pins is
  0.403, 0.250 and 0.174 ns at the slow, typical and fast corners, and
  every clock leaf clocks at most seven flip-flops. The BIST adds no timing
  exception, and its worst path, from metric bank 2's port unit to
  ``A_BIST_DIN[11]``, keeps +1.089 ns of setup slack at the slow corner.
  The mean arrivals that the sign-off measured in mode ``func`` are listed
  below, and the timing models and the hand-off constraints hold them as in
  section 4.1.

  ============  ========  ========  ========
  Clock         slow      typ       fast
  ============  ========  ========  ========
  ``clk``       1.670 ns  1.059 ns  0.720 ns
  ``ring_clk``  0.965 ns  0.625 ns  0.438 ns
  ============  ========  ========  ========

- Test mode. In scan mode (``scan_mode`` high) no SRAM is enabled on
  either port, so the SRAMs keep their contents through scan shift and
  capture. The BIST's flip-flops, about 408, are on the chains. No capture
  patterns are delivered.
- Power. On the bench's workload with the BIST idle the block draws the
  figures below. At the typical corner that is 39.98 mW, 0.12 mW below the
  goal of 40.1 mW. Release 5.0 drew 38.71 mW, and most of the difference is
  in the clock tree, which draws 12.10 mW with 2,193 cells against 11.01 mW
  with 2,038 cells in release 5.0.

.. include:: integration_power_v5.rst

- Power during a test. All eight SRAMs work in ten of every eleven cycles.
  From the bench's test run's own activity on the layout of run v5-spares
  (run v5-bist), the block draws the figures below, with the Liberty's
  access energies and, as the bound, with the datasheet's write-through
  energy for every access. The sign-off's static drop at the test's
  activity is 0.217% (2.60 mV) on VSS and 0.168% (2.01 mV) on VDD at the
  typical corner, and at most 0.282% (3.72 mV) scaled to the bound at the
  fast corner. The chip's supply must carry that current for the 110 us of
  a test.

  ================  ==========  ==========  ==========  ============  ==========  ============
  Corner            Logic       SRAMs       Total       Current       Bound       Bound
                    (mW)        (mW)        (mW)        (mA)          (mW)        (mA)
  ================  ==========  ==========  ==========  ============  ==========  ============
  slow_1p08V_125C   24.78       33.21       57.99       53.7          73.48       68.0
  typ_1p20V_25C     30.72       40.53       71.25       59.4          91.26       76.1
  fast_1p32V_m40C   37.38       54.32       91.70       69.5          112.10      84.9
  ================  ==========  ==========  ==========  ============  ==========  ============

- Supply. The straps are release 3.0's, fed at their ends as before. On
  the workload the static drop is 0.216% (2.59 mV) on VSS and 0.167%
  (2.01 mV) on VDD.

.. include:: integration_supply_v5.rst

- Scan. The chains are stitched anew by location, and their lengths
  follow. A full load takes 1,121 shift cycles (44.8 us at 25 MHz),
  against 1,093 in release 5.0.

.. include:: integration_chains_v5.rst

- Spare pool. The 48 islands of section 10 are in the new layout. Every
  flip-flop has a spare of each kind within 264.0 um (the delay cell the
  farthest) and a spare flip-flop within 236.9 um. Because no clock leaf
  clocks more than seven flip-flops, every leaf that clocks flip-flops
  alone has room for a spare flip-flop, and every island has such a
  ``clk`` leaf within 287.9 um (i02 the farthest). The nearest ``ring_clk``
  leaf is up to 1,438.7 um away (i47, 31 islands over 300 um). A
  metal-only fix that takes a spare flip-flop at those islands must time
  that branch. The islands follow.

.. include:: integration_spares_v5.rst

- Open items. Beside those of section 8, the workload power meets its
  goal by only 0.12 mW, the worst setup path is the port path from
  ``beam_cmd_ready`` (+0.139 ns), and no capture patterns are delivered.
  The power and drop during a test rest on the test run's activity at the
  typical corner, scaled to the other corners, and on the kit's access
  energies (estimates). The bench's tests of the reset mends do not cover
  alignment after REPLAY with a front end that drops refused samples, four
  lanes refused in one cycle, or a ring reset in a running sweep with a
  header in the first ring cycle after it.
- Timing views. ``make v5-signoff`` writes the views of release 5.1 into
  ``build/flow/v5-spares/views`` under the same names, checked the same
  way (34 view checks), with ``clk`` at 5.55 ns. The GDS, netlist, SPEF,
  the three Liberty models and the constraint files are new, and the LEF
  abstract keeps release 3.0's pins, outline and supply straps. The
  sign-off's setup slack at the slow corner is +0.139 ns, on the port path
  from ``beam_cmd_ready`` to ``u_sched.dwell_armed``, and its hold slack at
  the fast corner +0.086 ns, on the lane input ``lane3_tdata[1]``. The
  running-best loop keeps +0.932 ns of setup at the slow corner and +0.309
  ns of hold at the fast corner (running-best loop excerpt of run
  v5-spares in the run records). The models' agreement with the flat
  netlist of run v5-spares follows.

.. include:: views_agreement_v5.rst

16 Releases 6.0 and 6.1
=======================

Release 6.0 is release 5.0's function on two 1024-word SRAMs in the strip
of a second SoC (specification, section 16, run record R13). Release 6.1
is release 6.0 with the two reset mends of section 3, laid out anew with
the same pins, outline and grid, and its views replace those of release
6.0 (run record R14). Both have the register addresses, clocks, modes,
port budgets and order of the pins on each edge of releases 5.0 and 5.1,
and section 15 holds for them except where this section says otherwise.
The figures below are those of release 6.1, from run ``v6-spares`` of
commit 0bd5994 and its sign-off. What the integrator and firmware see
differently is listed below.

- Outline and abstract. The macro is 2,948.16 x 737.10 um (2,173,089 um2,
  aspect 4.00), and its core is 2,907.84 x 699.30 um at (20.16, 18.90). The
  LEF abstract has 140 signal pins on Metal2 and Metal3, the supply straps
  on TopMetal1 and obstructions on Metal1 to Metal5 over the whole macro.
  TopMetal2 stays free for the chip.
- Pins. Every port of release 1.0 stays on its edge in the same order.
  Lanes 1 and 2 enter 20 um west and east of the capture memory's halo,
  lanes 0 and 3 at the middle of the outer quarters, each over its
  correlator. The groups are listed below (centres of the first and last
  pin), and every pin follows.

  ====================================================================  ======  ========================  =======
  Group                                                                 Edge    Span (um)                 Layer
  ====================================================================  ======  ========================  =======
  ``lane0_tdata[11:0]``, ``tvalid``, ``tready``                         north   x 371.04 to 396.00        Metal2
  ``lane1_*``                                                           north   x 1,262.40 to 1,287.36    Metal2
  ``lane2_*``                                                           north   x 2,182.08 to 2,207.04    Metal2
  ``lane3_*``                                                           north   x 2,552.16 to 2,577.12    Metal2
  ``scan_*``, ``clk``, ``rst_n``, ``beam_cmd_*``, ``stat_*`` (46 pins)  south   x 1,430.88 to 1,517.28    Metal2
  ``ring_clk``, ``ring_rst_n``, ``ring_in_*`` (20 pins)                 west    y 344.82 to 392.70        Metal3
  ``ring_out_*`` (18 pins)                                              east    y 347.34 to 390.18        Metal3
  ====================================================================  ======  ========================  =======

.. include:: integration_pins_v6.rst

- Power grid. The supply pins are 38 TopMetal1 straps a net, 4 um wide at
  a pitch of 75.6 um over the core's height, VSS from x = 71.56 um and VDD
  from x = 79.56 um, half a pitch east of release 5.1's, so that a VSS and
  VDD pair (x = 1,281.16 and 1,289.16 um) crosses the channel between the
  macros. Metal5 straps run across at the same pitch from y = 58.59 um, and
  each macro has Metal5 straps of its own over its supply bands. The chip
  feeds both ends of every TopMetal1 strap (y = 20.0 and 717.0 um), where
  the sign-off fed the IR analysis at 76 points a net. On the workload the
  static drop is 0.177% (2.12 mV) on VSS and 0.162% (1.95 mV) on VDD, and
  the specification derives about 3.8 mV (0.35%) at the grid's sizing
  current, within the block's share of 0.4% (section 5.2).

.. include:: integration_supply_v6.rst

- Memories. The two macros stand side by side at mid-length as one wall,
  with a halo of 35 um around each and a routing channel of 35 um between
  the halos (x = 1,272.44 to 1,307.56 um). The metric memory is
  ``u_metric_memory.u_sram.u_macro`` and the capture memory
  ``u_capture.u_sram.u_macro``. Places are lower-left corners.

  ==========  =====================================  ====================  ===============  ==============================
  Memory      Macro and size                         Place (um)            Orientation      Contents
  ==========  =====================================  ====================  ===============  ==============================
  metric      ``RM_IHPSG13_1P_1024x32_c2_bm_bist``,  (820.80, 18.90)       MX, pins north   metric bank n at addresses
              416.64 x 336.46 um                                                            256n to 256n + 255
  capture     ``RM_IHPSG13_1P_1024x64_c2_bm_bist``,  (1,342.56, 378.00)    R0, pins south   capture buffer k at addresses
              784.48 x 336.46 um                                                            256k to 256k + 255, bits 63:48
                                                                                            zero
  ==========  =====================================  ====================  ===============  ==============================

  Both macros keep the connections of releases 5.0 and 5.1: ``A_DLY`` tied
  high, ``A_BM`` and ``A_BIST_BM`` tied to all ones, and a two-cycle read
  whose ``A_DOUT`` drives only a read register beside the macro. In the
  timing of run v6-spares with the sign-off's parasitics and set-up, the
  capture memory's read path keeps +2.626 ns of setup at the slow corner
  and +2.421 ns of hold at the fast corner, and the metric memory's +2.639
  and +2.451 ns. In scan mode (``scan_mode`` high) no SRAM is enabled on
  either port, so both keep their contents through scan shift and capture.
- Clocks. Each macro's ``A_BIST_CLK`` is on the same ``clk`` net as its
  ``A_CLK``, so the clock tree has 4 SRAM clock pins beside 7,598
  flip-flops. The ``clk`` skew over them is 0.436, 0.272 and 0.178 ns at
  the slow, typical and fast corners, and every clock leaf clocks at most
  seven flip-flops. The mean arrivals that the sign-off measured on run
  v6-spares in mode ``func`` are listed below, and the timing models and
  the hand-off constraints hold them as in section 4.1.

  ============  ========  ========  ========
  Clock         slow      typ       fast
  ============  ========  ========  ========
  ``clk``       1.800 ns  1.138 ns  0.771 ns
  ``ring_clk``  1.189 ns  0.740 ns  0.487 ns
  ============  ========  ========  ========

- Registers. MBIST_STATUS (0x015) and MBIST_FAIL (0x016) are restated for
  two macros (interface specification of releases 6.0 and 6.1, section
  5.6), and every other register keeps its fields. MBIST_STATUS reads as
  below.

  ======  ==========  ====================================================
  Bits    Name        Meaning
  ======  ==========  ====================================================
  0       running     the test runs in the core
  1       done        the last test accepted since the core reset ended
  2       fail        at least one compare failed in the last test
  7:3     count       tests accepted by the core since the core reset,
                      modulo 32
  8       capture     the capture memory failed
  11:9    reserved    read 0
  12      metric      the metric memory failed
  15:13   reserved    read 0
  ======  ==========  ====================================================

  MBIST_FAIL holds the first failing compare while fail is set, and reads 0
  otherwise.

  ======  ============  ==================================================
  Bits    Name          Meaning
  ======  ============  ==================================================
  9:0     address       address of the failing read, bits 9:8 the subarray
  10      macro         0 capture memory, 1 metric memory
  13:11   background    data background
  15:14   reserved      read 0
  ======  ============  ==================================================

  Bits 10:8 of MBIST_FAIL therefore read as release 5.1's macro number (0
  to 3 capture buffer n, 4 to 7 metric bank n - 4) and bits 7:0 as its
  word address, and a test of MBIST_STATUS bits 11:8 or 15:12 as a whole
  gives release 5.1's verdict. The first failure is the failing compare of
  the earliest cycle, the capture memory where both fail in the same
  cycle, so where two buffers or two banks fail it can name another one
  than release 5.1.
- Test sequence and duration. The sequence is that of section 15: with the
  block in IDLE or DONE, firmware or the tester writes 0x0004 to CONTROL,
  polls STATUS until bit 6 is clear, and reads MBIST_STATUS. The test
  passed when done is set, fail is clear and count has advanced by one. It
  runs March C- on both macros in parallel at the core clock, seven data
  backgrounds on the capture memory's 64 bits and six different ones on
  the metric memory's 32 bits, and takes 78,900 core cycles (437.9 us at
  5.55 ns) in the core. The two crossings add at most 30 ring cycles (136
  core cycles), and the bench's self-test run on release 6.1 saw 78,941
  core cycles from the ring. A start is refused in the cases of section 15.
- Memories and results afterwards. A complete test leaves every word of
  both macros at zero, bits 63:48 of the capture memory included, so a
  bank read returns 0 until a sweep writes that entry. The capture memory
  is written by every dwell before a replay reads it, so its contents after
  a test are never seen at the ports. The sweep's results, ``stat_*``
  outputs and phase are unchanged. A core reset in mid-test abandons it,
  clears MBIST_STATUS and MBIST_FAIL and leaves both macros undefined until
  a sweep or a complete test writes them, and a ring reset does not stop a
  test.
- Bank reads. The four banks share the metric memory's port, and a dwell's
  32 entries are written in one burst of 32 cycles after its last metric. A
  bank read that reaches the core while a burst holds the port waits for
  the whole burst, at most 34 core cycles (189 ns, 8 in release 5.1), and
  returns the entry as the burst wrote it. Done then follows the request by
  at most 38 core cycles, against 12, and BANK_STATUS shows pending set
  meanwhile. The ring sets valid at most 8 ring cycles later than without a
  burst, so firmware that polls BANK_STATUS needs no change.
- Power. On the bench's workload with the self-test idle the block draws
  36.36 mW at the typical corner, 30.3 mA a rail, within the goal of 40.1
  mW. Release 6.0 drew 35.09 mW, and most of the difference is in the
  clock tree, which draws 10.88 mW with 2,224 cells against 9.65 mW with
  2,018 cells in release 6.0. The sign-off books the two macros at 0.09
  mW, and the specification estimates their accesses at up to 1.06 mW
  (section 16.12), which the figures below leave out.

.. include:: integration_power_v6.rst

- Power during a test. Both macros work in ten of every eleven cycles.
  From the bench's self-test run's own activity on the layout of run
  v6-spares (run v6-bist), with the Liberty's access energies and with the
  datasheet's as the bound, the block draws the figures below. The
  sign-off's static drop at the test's activity is 0.289% (3.47 mV) on VSS
  and 0.220% (2.64 mV) on VDD at the typical corner, and at most 0.350%
  (4.62 mV) scaled to the bound at the fast corner, against the limit of
  3%. The chip's supply must carry that current for the 438 us of a test.

  ================  ==========  ==========  ==========  ============  ==========  ============
  Corner            Logic       SRAMs       Total       Current       Bound       Bound
                    (mW)        (mW)        (mW)        (mA)          (mW)        (mA)
  ================  ==========  ==========  ==========  ============  ==========  ============
  slow_1p08V_125C   20.77       15.61       36.38       33.7          44.22       40.9
  typ_1p20V_25C     25.81       20.41       46.22       38.5          55.25       46.0
  fast_1p32V_m40C   31.45       27.34       58.78       44.5          67.76       51.3
  ================  ==========  ==========  ==========  ============  ==========  ============

- Scan. The 8,073 flip-flops stand on the nine chains below, stitched anew
  by location, 7,598 on ``clk`` and 475 on ``ring_clk``. The chains on
  ``clk`` are uneven (518 to 1,445), because the tap columns that cut them
  are of equal width while the cells are not. A full load takes 1,445
  shift cycles (57.8 us at 25 MHz), against 1,121 in release 5.1.

.. include:: integration_chains_v6.rst

- Spare pool. The 48 islands sit on a grid of 13 x 4 cells, 1,056 cells in
  all (816 spare and 240 tie cells). Every flip-flop has a spare of each
  kind within 221.8 um (the delay cell the farthest) and a spare flip-flop
  within 209.5 um, and every island has a ``clk`` leaf with room within
  284.8 um (i34 the farthest). A ring-domain change takes its spare cells
  from the 23 ring islands, those within 300 um of a ``ring_clk``
  flip-flop, and each of them has a ``ring_clk`` leaf with room within
  290.0 um (i02), inside the 300 um of the specification (section
  16.11.9). The other islands lie up to 1,642.0 um from such a leaf (i47),
  so a change there stays a change on ``clk``. The islands follow.

.. include:: integration_spares_v6.rst

- Open items. Beside those of sections 8 and 15, the chains on ``clk``
  are uneven, and the worst setup path (+0.241 ns at the slow corner) runs
  inside the metric memory unit, from ``select_index[4]`` to
  ``memory_entry[9]``.
- Timing views. ``make v6-signoff`` writes the views of release 6.1 into
  ``build/flow/v6-spares/views`` under the same names, checked the same
  way (34 view checks), with ``clk`` at 5.55 ns. The GDS, netlist, SPEF,
  the three Liberty models and the constraints of both modes at each corner
  are new, and the LEF abstract keeps release 6.0's pins, outline and
  supply straps. The sign-off's setup slack at the slow corner is +0.241
  ns, on the path from ``u_metric_memory.select_index[4]`` to
  ``u_metric_memory.memory_entry[9]``, and its hold slack at the fast
  corner +0.085 ns, on the ring input ``ring_in_data[2]``. The port path
  from ``beam_cmd_ready`` keeps +0.260 ns against its 3.8 ns budget. The
  self-test's path from the capture memory's port unit to the macro, which
  was release 6.0's worst at +0.049 ns, keeps +0.805 ns. The running-best
  loop keeps +0.877 ns of setup at the slow corner and +0.301 ns of hold
  at the fast corner (running-best loop excerpt of run v6-spares in the
  run records). The models' agreement with the flat netlist of run
  v6-spares follows.

.. include:: views_agreement_v6.rst
