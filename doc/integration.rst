===========================================
Razorbill acquisition engine integration
===========================================

1 Block
=======

``razorbill_acq`` is delivered as one hard macro for the strip between the
digital front end and the terminal control subsystem. The outline is
3,144.96 x 786.24 um (4:1) and is fixed from RTL freeze on. Its sample lanes
face the front end on the north edge, and its beam command and status ports
face the control subsystem on the south edge. The register ring enters on the
west edge and leaves on the east edge.

2 Clocks and resets
===================

``clk`` is the 133 MHz core clock and ``ring_clk`` the 40 MHz ring clock. The
two are asynchronous, and every crossing between them is inside the block.
Each reset is asserted asynchronously and released inside the block through a
two-stage synchronizer, so either reset can be driven straight from the
chip's reset controller. The registers that drive output ports take the
reset at the first clock edge after it is asserted, so the outputs change
only at clock edges and stay inside their budgets. ``beam_cmd_data`` has no
reset and is meaningful only while ``beam_cmd_valid`` is high.

A reset of one domain alone is allowed at any time. Its effects are given in
the interface specification (section 7).

3 Front end
===========

The four lanes are AXI4-Stream sinks. The front end must deliver the four
samples of one instant within four consecutive cycles (skew of at most three
cycles, jitter included), and the first transfers of consecutive instants
must be at least 8 cycles apart. A front end that drops a refused sample is
allowed: after a core reset the block discards samples until the lanes have
been idle for four cycles, so samples of one instant are always combined.

4 Control subsystem
===================

The beam command link is a valid/ready source whose word is held until the
handshake. With ready held high the beam command leaves 21 cycles after the
last sample of a dwell, against the beamformer bound of 28. The status
outputs are registers and change together.

5 Timing budgets
================

The port budgets below are those of the block's constraints. They count from
the mean clock arrival at the block's registers.

==========================  =========  ======================================
Ports                       Budget     Outside
==========================  =========  ======================================
``lane*``                   3.0 ns     the abutting front end
``beam_*``, ``stat_*``      3.8 ns     the control subsystem's own registers
``ring_in_*``, ``ring_out*``11.0 ns    the register ring
``scan_*``                  25%        the test controller
==========================  =========  ======================================

6 Power
=======

The block has one supply, VDD and VSS, with its pins on TopMetal1 straps
4 um wide at a 75.6 um pitch. The abstract obstructs Metal1 to Metal5 over
the whole block and leaves TopMetal1 between the straps and all of TopMetal2
free for the chip. The block's
own static drop is about 0.3% by the grid derivation in the specification
(section 11), which leaves the rest of the 3% per rail to the chip's grid.

7 Test
======

Scan mode is entered with ``scan_mode`` high, which replaces both reset
synchronizers by the reset ports and opens every clock gate. ``scan_en``
selects shift. There are nine chains, eight on ``clk`` and one on
``ring_clk``, from ``scan_in[i]`` to ``scan_out[i]``. Each ``scan_out`` is
gated by ``scan_mode`` and is low in functional mode. Both clocks run at
25 MHz in mode ``shift``. The SRAMs are not in the chains, and their BIST
inputs are tied inactive.

8 Views
=======

``make views`` writes the hand-off views from the routed database into the
run's ``views`` folder. They are listed below.

===================================  ==========================================
View                                 Contents
===================================  ==========================================
``razorbill_acq.gds``                layout with the SRAMs merged
``razorbill_acq.lef``                abstract with signal and supply pins
``razorbill_acq.v``                  final netlist without supply pins
``razorbill_acq_<corner>.lib``       timing model of mode func, one a corner
``razorbill_acq_<corner>.spef``      parasitics, one a corner
``razorbill_acq_func.sdc``           constraints of mode func
``razorbill_acq_shift.sdc``          constraints of mode shift
===================================  ==========================================

The three SPEF files come from one nominal extraction, because the flow's
extraction rules have a single model. The sign-off timing scales the
capacitance by 1.12 at the slow corner and 0.88 at the fast corner, so the
slow views are slightly optimistic and the fast ones slightly pessimistic
against it. The constraint files take their port delays from the mean clock
arrival with a procedure of the sign-off installation, which an integration
elsewhere must provide or replace by fixed delays. ``scan_out`` has no
timing arcs in mode func, where it is held low.
