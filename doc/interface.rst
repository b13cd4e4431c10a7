=====================================
Razorbill acquisition engine interface
=====================================

1 Overview
==========

This document gives everything that is seen at the ports and registers of
``razorbill_acq``. Numbers in the functional description refer to the
specification (Razorbill acquisition engine specification).

2 Ports
=======

Every input is driven by ``sg13g2_buf_4`` and every output drives 20 fF. The
budgets count from the mean clock arrival at the registers.

============================  ===  =====  ==========  =====  =================
Port                          Dir  Width  Clock       Edge   Budget
============================  ===  =====  ==========  =====  =================
``clk``                       in   1                  south  7.52 ns period
``rst_n``                     in   1      async       south
``lane0_tdata`` .. ``lane3``  in   12     clk         north  3.0 ns input
``laneN_tvalid``              in   1      clk         north  3.0 ns input
``laneN_tready``              out  1      clk         north  3.0 ns output
``beam_cmd_data``             out  16     clk         south  3.8 ns output
``beam_cmd_valid``            out  1      clk         south  3.8 ns output
``beam_cmd_ready``            in   1      clk         south  3.8 ns input
``stat_busy``                 out  1      clk         south  3.8 ns output
``stat_done``                 out  1      clk         south  3.8 ns output
``stat_found``                out  1      clk         south  3.8 ns output
``stat_phase``                out  3      clk         south  3.8 ns output
``ring_clk``                  in   1                  west   25 ns period
``ring_rst_n``                in   1      async       west
``ring_in_valid``             in   1      ring_clk    west   11 ns input
``ring_in_sop``               in   1      ring_clk    west   11 ns input
``ring_in_data``              in   16     ring_clk    west   11 ns input
``ring_out_valid``            out  1      ring_clk    east   11 ns output
``ring_out_sop``              out  1      ring_clk    east   11 ns output
``ring_out_data``             out  16     ring_clk    east   11 ns output
``scan_en``                   in   1      static      south  25% of period
``scan_mode``                 in   1      static      south  25% of period
``scan_in``                   in   9      clk, ring   south  25% of period
``scan_out``                  out  9      clk, ring   south  25% of period
============================  ===  =====  ==========  =====  =================

Every output port is driven by a register, except ``scan_out``, which is the
AND of its chain's last flip-flop and ``scan_mode`` and is low in mode
``func``. Chains 0 to 7 are on ``clk`` and chain 8 on ``ring_clk``.

3 Sample lanes
==============

Lane N is an AXI4-Stream sink for subarray N. A transfer takes place in a
cycle in which ``laneN_tvalid`` and ``laneN_tready`` are both high.
``laneN_tready`` is high exactly when the core is out of reset and the lane's
holding register is empty. The holding register fills in the cycle after a
transfer and is emptied two cycles after the slot's last transfer, so a lane
that transfers in cycle t is not ready in cycles t+1 and t+2 at least.

The four samples of one instant must transfer within four consecutive cycles
(a lane skew of at most three cycles, jitter included), and the first
transfers of consecutive instants must be at least 8 cycles apart.

3.1 Join
--------

A slot starts when all four holding registers are full and at least 8 cycles
have passed since the previous slot start, two cycles after the last of the
four transfers. A late sample therefore delays its slot but never shortens
the next one.

3.2 Alignment
-------------

After a core reset, and after REPLAY, the join accepts and discards lane
samples until four consecutive cycles have passed with no transfer on any
lane. The quiet cycles are counted from the release of the core reset and
from the end of REPLAY. A transfer in cycle t is paired when cycles t-4 to
t-1 had no transfer, and pairing then continues. This keeps the samples of one instant together
when the reset ends in the middle of a skewed group. During REPLAY every lane
transfer is discarded.

4 Beam command link
===================

``beam_cmd_data`` and ``beam_cmd_valid`` form a valid/ready source. Once
``beam_cmd_valid`` is high, the word is held until the cycle in which
``beam_cmd_ready`` is high, which is the handshake. ``beam_cmd_valid`` falls
in the cycle after the handshake. The word format is given in the
specification, section 4.3. ``beam_cmd_data`` has no reset.

The beam-command latency is counted from the cycle in which the last of the
four lanes transfers the final sample of a dwell to the handshake cycle. With
``beam_cmd_ready`` held high it is 21 cycles at S = 4 and S = 8, and 19 at
S = 2, when the join has not delayed the dwell's last slot. A late sample adds
its delay of at most three cycles. It must be at most 28.

The status outputs are listed below. Each is a register.

=================  ======================================================
Output             Meaning
=================  ======================================================
``stat_busy``      a sweep is running (phases 1 to 4)
``stat_done``      the last sweep ended in DONE; cleared by the next start
``stat_found``     the CONFIRM winner's sum reached THRESHOLD
``stat_phase``     the phase code (specification, section 4.1)
=================  ======================================================

5 Register ring
===============

5.1 Packets
-----------

The ring carries 16-bit words on ``ring_clk``. A packet is a header word with
``ring_in_sop`` high, followed in the next cycle by one data word with
``ring_in_sop`` low, both with ``ring_in_valid`` high.

=======  =========  ====================================================
Bits     Field      Value
=======  =========  ====================================================
15:12    node       the node number (parameter ``NODE``, default 3)
11:10    op         0 read, 1 write, 2 read response, 3 reserved
9:0      address    the register address
=======  =========  ====================================================

Every word leaves the block exactly three ring cycles after it enters, with
its valid and sop flags. A packet whose node matches and whose op is write
writes the data word into the register and leaves unchanged. A packet whose
node matches and whose op is read leaves with op 2 and its data word replaced
by the register contents at the time the data word passes. All other packets,
and a header that is not followed in the next cycle by a data word, pass
unchanged and perform nothing. ``ring_out_data`` and ``ring_out_sop`` are
undefined while ``ring_out_valid`` is low.

5.2 Registers
-------------

All registers are 16 bits wide and live in the ring domain. Reads of
addresses not listed return 0, and writes to them are ignored.

=======  ==============  ======  ========  ===============================================
Address  Name            Access  Reset     Contents
=======  ==============  ======  ========  ===============================================
0x000    ID              R       0x5241    block identifier
0x001    CONTROL         W       0         bit 0 START, bit 1 ABORT; reads 0
0x002    DWELL           RW      256       bits 10:2, dwell in samples; bits 1:0 read 0
0x003    SETTLE          RW      2         bits 7:0, settle slots
0x004    THRESHOLD       RW      16384     bits 15:0
0x005    HEADER0         RW      0         header bits 15:0 (bit k set: b_k = -1)
0x006    HEADER1         RW      0         header bits 31:16
0x008    STATUS          R       see 5.3   status bits
0x009    COARSE_RESULT   R       0         bits 6:4 hypothesis, bits 3:0 wide beam
0x00A    FINE_RESULT     R       0         bits 10:8 hypothesis, bits 7:0 narrow index
0x00B    CONFIRM_SUM     R       0         CONFIRM winner's sum
0x00C    CONFIRM_OFFSET  R       0         bits 9:0 CONFIRM winner's offset
0x00D    REPLAY_RESULT   R       0         bits 2:0 REPLAY winner's hypothesis
0x00E    REPLAY_SUM      R       0         REPLAY winner's sum
0x00F    SWEEP_TAG       R       0         bits 5:0 tag of the last accepted start
0x010    BANK_SELECT     RW      0         bits 9:8 bank, bits 7:0 address; a write
                                           requests a read
0x011    BANK_STATUS     R       0         bit 0 valid, bit 1 error, bit 2 pending
0x012    BANK_DATA0      R       0         entry bits 15:0
0x013    BANK_DATA1      R       0         entry bits 31:16
=======  ==============  ======  ========  ===============================================

5.3 STATUS
----------

The STATUS bits are listed below. Bits 0 to 4 and the phase are the ring
domain's copy of the core's status, renewed by snapshots.

====  ===============  ======================================================
Bit   Name             Meaning
====  ===============  ======================================================
0     busy             a sweep is running, or a START is on its way
1     done             the last sweep reached DONE
2     found            CONFIRM reached THRESHOLD
3     refused          the last CONTROL or BANK_SELECT write was refused, or
                       its command was withdrawn
4     aborted          the last sweep ended by ABORT
5     core_ready       the core is out of reset and answers the ring
10:8  phase            the phase code
====  ===============  ======================================================

6 Requests that meet
====================

- START in IDLE or DONE starts a sweep. START in COARSE to REPLAY is ignored
  by the core and the sweep goes on. START with DWELL outside 64 to 1,024 is
  refused (refused set, no sweep).
- A CONTROL write with both bits set performs ABORT only.
- A CONTROL write that arrives while the previous command is still crossing
  is refused (refused set). A command crossing takes at most 12 ring cycles.
- A STATUS read after a START write shows busy set and done and found clear,
  because the START write sets the copy so at once. Snapshots requested before
  the core has answered the START are discarded.
- A START while core_ready is low is refused: it sets refused and clears
  busy. A bank read while core_ready is low is accepted and completes at once
  with error set. BANK_DATA is meaningful only while valid is set.
- A CONTROL write with neither bit set does nothing and leaves refused as it
  was.
- An accepted CONTROL or BANK_SELECT write clears refused.
- An accepted START clears the results, done, found and aborted. An ABORT
  keeps found.
- A firmware bank read that reaches the core while that bank is being written
  waits for the write burst to finish (at most eight cycles) and returns the
  entry as written. A read that reaches the core first is performed before
  the burst.
- A write to BANK_SELECT while a read is pending is refused (refused set).
- Writes to DWELL, SETTLE, THRESHOLD and HEADER during a sweep take effect at
  the next START.

7 Crossings and resets
======================

Single control bits cross through two-stage synchronizers. Multi-bit values
(the command payload, status snapshots and bank read data) are held stable in
the source domain and captured under a request and acknowledge handshake.
Each receiver drives a ready level to the other domain, low from its reset
until it has seen the request idle. A requester that sees ready low with a
request outstanding withdraws it and records the operation as not done.

A receiver that has copied a payload waits three cycles of its own clock and
uses the copy only if the synchronized request is still high. A reset of the
sending domain in the meantime therefore discards the copy.

Each domain's reset is stretched to at least two periods of the other clock
as seen across the crossing, so a short reset is never missed. The core
holds its crossing signals at their reset values for 7 cycles after its reset
is released. The ring's two-stage release already holds its signals for more
than three core periods.

Snapshots run continuously, one about every 10 ring cycles. The ring ignores
snapshots while a command is crossing, and afterwards uses a snapshot only
when its answer flag matches the command just answered. The core changes that
flag two cycles after it answers a command, when its status outputs already
show the command's effect.

7.1 Core reset alone
--------------------

The output-port registers take the reset at the first clock edge after it is
asserted, not at once. ``rst_n`` low abandons the sweep and clears the sweep tag, so the first START
accepted after it gives tag 1. ``laneN_tready``, ``beam_cmd_valid`` and
the status outputs fall at the next ``clk`` edge. The ring domain sees
core_ready low, its STATUS copy returns to the core's reset values, a START
or bank read in flight is refused, and a pending snapshot is sent again once
the core is ready. After the reset ends, the first lane transfer can take
place in the first cycle in which ``tready`` is high, and alignment
(section 3.2) applies.

7.2 Ring reset alone
--------------------

``ring_rst_n`` low returns every ring register to its reset value, holds
``ring_out_valid`` low and ignores ``ring_in_*``. A running sweep continues on
the settings it copied at its start, and status snapshots resume after the
reset. A START whose request was in flight is discarded by the core's
three-cycle check when the reset reaches the core's synchronizer before the
third check cycle, about two core cycles after the copy. A later reset finds
the START already answered, and the sweep runs on the copied settings. A packet that enters in the first ring cycle after the
reset ends is handled normally.
