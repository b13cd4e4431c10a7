--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -94,7 +94,8 @@
 four lanes transfers the final sample of a dwell to the handshake cycle. With
 ``beam_cmd_ready`` held high it is 21 cycles at S = 4 and S = 8, and 19 at
 S = 2, when the join has not delayed the dwell's last slot. A late sample adds
-its delay of at most three cycles. It must be at most 28.
+its delay of at most three cycles. The latency is the same at every value of
+SUBARRAY_MASK. It must be at most 28.
 
 The status outputs are listed below. Each is a register.
 
@@ -150,6 +151,8 @@
 0x004    THRESHOLD       RW      16384     bits 15:0
 0x005    HEADER0         RW      0         header bits 15:0 (bit k set: b_k = -1)
 0x006    HEADER1         RW      0         header bits 31:16
+0x007    SUBARRAY_MASK   RW      0xF       bits 3:0, bit n set: subarray n in the sum
+                                           (section 5.4)
 0x008    STATUS          R       see 5.3   status bits
 0x009    COARSE_RESULT   R       0         bits 6:4 hypothesis, bits 3:0 wide beam
 0x00A    FINE_RESULT     R       0         bits 10:8 hypothesis, bits 7:0 narrow index
@@ -177,19 +180,44 @@
 0     busy             a sweep is running, or a START is on its way
 1     done             the last sweep reached DONE
 2     found            CONFIRM reached THRESHOLD
-3     refused          the last CONTROL or BANK_SELECT write was refused, or
-                       its command was withdrawn
+3     refused          the last CONTROL or BANK_SELECT write was refused
+                       (section 6), or its command was withdrawn
 4     aborted          the last sweep ended by ABORT
 5     core_ready       the core is out of reset and answers the ring
 10:8  phase            the phase code
 ====  ===============  ======================================================
 
+5.4 Subarray mask
+-----------------
+
+Bit n of SUBARRAY_MASK set puts subarray n into the cross-subarray sum, and
+in a sweep the metric of a subarray left out enters the sum as 0
+(specification, section 3.6). Bits 15:4 are ignored on write and read as 0,
+so a write of 0x0010 sets the mask to 0. A write to address 0x007, which
+release 1.0 ignored, now changes the mask. A START copies the mask with DWELL,
+SETTLE, THRESHOLD and HEADER (section 6), and the sweep uses that copy in
+every phase. No register shows the copy.
+
+A subarray left out of the sum is still received on its lane, and its metric
+bank entries and capture buffer are written as before, so firmware can watch
+it in its bank and bring it back.
+
+THRESHOLD is compared with the masked sum as it stands. Firmware therefore
+scales THRESHOLD with the number of subarrays in the mask, from the largest
+reachable sum given in the specification (section 3.6).
+
+At mask 0xF the block behaves as release 1.0 at every port in mode ``func``,
+cycle for cycle, a read of address 0x007 aside. In mode ``shift`` the chains
+that hold the new flip-flops are longer (specification, section 12.3).
+
 6 Requests that meet
 ====================
 
 - START in IDLE or DONE starts a sweep. START in COARSE to REPLAY is ignored
-  by the core and the sweep goes on. START with DWELL outside 64 to 1,024 is
-  refused (refused set, no sweep).
+  by the core and the sweep goes on. START with DWELL outside 64 to 1,024, or
+  with SUBARRAY_MASK 0, is refused in every phase (refused set, no sweep, and
+  a running sweep goes on). An ABORT, or a CONTROL write with both bits set,
+  is never refused for the mask.
 - A CONTROL write with both bits set performs ABORT only.
 - A CONTROL write that arrives while the previous command is still crossing
   is refused (refused set). A command crossing takes at most 12 ring cycles.
@@ -209,8 +237,12 @@
   entry as written. A read that reaches the core first is performed before
   the burst.
 - A write to BANK_SELECT while a read is pending is refused (refused set).
-- Writes to DWELL, SETTLE, THRESHOLD and HEADER during a sweep take effect at
-  the next START.
+- Writes to DWELL, SETTLE, THRESHOLD, HEADER and SUBARRAY_MASK during a
+  sweep take effect at the next START. A START takes the values that the
+  registers hold when its CONTROL write is accepted. A later write, even one
+  made while that START is still crossing, affects only the next START. A
+  START that the core ignores during a sweep, and every ABORT, leave the
+  sweep's copy unchanged.
 
 7 Crossings and resets
 ======================
@@ -247,9 +279,10 @@
 the status outputs fall at the next ``clk`` edge. The ring domain sees
 core_ready low, its STATUS copy returns to the core's reset values, a START
 or bank read in flight is refused, and a pending snapshot is sent again once
-the core is ready. After the reset ends, the first lane transfer can take
-place in the first cycle in which ``tready`` is high, and alignment
-(section 3.2) applies.
+the core is ready. SUBARRAY_MASK and the other ring registers keep their
+values, so the first START after the reset takes the mask as written. After
+the reset ends, the first lane transfer can take place in the first cycle in
+which ``tready`` is high, and alignment (section 3.2) applies.
 
 7.2 Ring reset alone
 --------------------
@@ -262,3 +295,9 @@
 third check cycle, about two core cycles after the copy. A later reset finds
 the START already answered, and the sweep runs on the copied settings. A packet that enters in the first ring cycle after the
 reset ends is handled normally.
+
+The ring reset returns SUBARRAY_MASK to 0xF, while a START that the core has
+already taken keeps its copied mask. No register shows the mask in use.
+After a ring reset, firmware therefore rewrites SUBARRAY_MASK, so that the
+next START leaves out the same subarrays, and aborts a sweep that STATUS then
+shows busy, because its CONFIRM_SUM and found cannot be matched to a mask.
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -11,8 +11,9 @@
 the best narrow beam for one confirmation dwell. The confirmation dwell is
 captured and replayed under finer frequency hypotheses. For every beam, each
 subarray's samples are correlated against the 32-symbol pi/2-BPSK beacon
-header under eight frequency hypotheses, the four subarray metrics are summed,
-and a running-best register keeps the strongest candidate.
+header under eight frequency hypotheses, the metrics of the subarrays in the
+subarray mask are summed, and a running-best register keeps the strongest
+candidate.
 
 The block is one flat IHP SG13G2 macro of about 32,000 standard cells and
 eight single-port SRAMs. The core clock ``clk`` runs at 133 MHz (7.52 ns) and
@@ -32,7 +33,8 @@
 ``u_corr0`` .. ``u_corr3``  ``acq_corr``               lane holding register, 64 x 12-bit delay
                                                        line, time-shared partial correlator,
                                                        combiner input register, segment combiner
-``u_sum``                   ``acq_sum``                pair adders, saturating final adder
+``u_sum``                   ``acq_sum``                subarray mask gate, pair adders,
+                                                       saturating final adder
 ``u_sched``                 ``acq_sched``              lane join, slot timing, sweep state
                                                        machine, running best, results, beam
                                                        command register, status outputs
@@ -135,12 +137,25 @@
 3.6 Cross-subarray sum
 ----------------------
 
-For each slot and hypothesis the four subarray metrics are added and the sum
-saturates at 16 bits (65,535). The largest sum that lane samples can produce
-is 63,008 at S = 4 (63,000 and 63,040 at S = 2 and 8), below the combiner's
-bound of 4 x 15,872 = 63,488. The saturation limit is therefore not reached by
-any input since the two-bit product shift (design review, case R2-1). The
-saturating adder is kept, because the limit is part of the arithmetic.
+For each slot and hypothesis the metrics of the subarrays in the sweep's mask
+are added and the sum saturates at 16 bits (65,535). The mask is the copy of
+SUBARRAY_MASK taken at the sweep's start (section 4.4), and a subarray whose
+bit is clear enters the sum as 0. The gate is placed in front of the
+pair-adder registers, so the sum keeps its two stages (section 5). The
+correlator, metric bank and capture buffer of a masked subarray work as
+before, and the saturation and the tie order (section 3.7) are unchanged.
+
+With all four subarrays in the mask, the largest sum that lane samples can
+produce is 63,008 at S = 4 (63,000 and 63,040 at S = 2 and 8), below the
+combiner's bound of 4 x 15,872 = 63,488. The saturation limit is therefore not
+reached by any input since the two-bit product shift (design review, case
+R2-1). The saturating adder is kept, because the limit is part of the
+arithmetic.
+
+With k subarrays in the mask, the largest sum is k x 15,752 at S = 4.
+THRESHOLD is compared with the masked sum as it stands, so firmware scales
+THRESHOLD with k (design review, case R3-1). At its reset value of 16,384, a
+sweep over one subarray never sets ``stat_found``.
 
 3.7 Running best
 ----------------
@@ -220,13 +235,20 @@
 4.4 Start, abort and results
 ----------------------------
 
-A start copies DWELL, SETTLE, THRESHOLD and HEADER from the register ring and
-increments the 6-bit sweep tag. A start is accepted in IDLE and DONE and
-ignored in every other phase. An abort in COARSE, FINE, CONFIRM or REPLAY ends
-the sweep once any pending command handshake has completed, and returns to
-IDLE with the aborted status bit set. An abort in IDLE or DONE does nothing.
-A dwell cut short by an abort writes no bank entries, and the result
-registers keep whatever they held at the abort. The join keeps pairing lane
+A start copies DWELL, SETTLE, THRESHOLD, HEADER and SUBARRAY_MASK from the
+register ring and increments the 6-bit sweep tag. The ring takes the values
+that the registers hold when it accepts the CONTROL write, and the scheduler
+keeps its copy through COARSE, FINE, CONFIRM and REPLAY, so CONFIRM_SUM and
+REPLAY_SUM are sums over the same subarrays. The scheduler's copies have no
+reset, because every sweep starts with a new copy. A start is accepted in
+IDLE and DONE and ignored in every other phase. An ignored start and every
+abort leave the scheduler's copies unchanged. The ring refuses a start whose
+DWELL is out of range or whose mask is 0 (interface specification, section
+6). An abort in COARSE, FINE, CONFIRM or REPLAY ends the sweep once any
+pending command handshake has completed, and returns to IDLE with the aborted
+status bit set. An abort in IDLE or DONE does nothing. A dwell cut short by
+an abort writes no bank entries, and the result registers keep whatever they
+held at the abort. The join keeps pairing lane
 samples in IDLE and DONE and across an abort.
 
 The winner of each phase is kept as a result (interface specification,
@@ -252,7 +274,7 @@
 7-14   hypotheses 0 to 7 enter the combiner (products registered)
 8-15   rotated segments added
 9-16   magnitude ``|U| + |V|`` registered (subarray metric)
-10-17  pair sums registered near the quarter points
+10-17  masked metrics' pair sums registered near the quarter points
 11-18  saturated sum registered at mid-length (the candidate)
 19     running best updated with hypothesis 7; next beam decided
 20     beam command register loaded
@@ -263,7 +285,9 @@
 dwell's last slot (17 at S = 2). The latency is 21 cycles at S = 4 and S = 8,
 and 19 at S = 2, against the bound of 28. When the join delays a slot because
 of a late sample, the delay (at most three cycles) adds to the latency, and
-the following slots keep it until the lanes fall idle.
+the following slots keep it until the lanes fall idle. The subarray mask
+gates the metrics ahead of the pair-sum registers and adds no cycle, so the
+latency is the same at every mask.
 
 HEADER, the REPLAY mode and h* are read by the correlators from cycle 1 to
 cycle 13 of every counted slot, so the scheduler changes them only at a start
@@ -700,17 +724,26 @@
 
 Every flip-flop is a scan flip-flop, swapped in after the floorplan. The
 chains are stitched by location after the first global placement, eight on
-``clk`` (936 or 937 flip-flops each) and one on ``ring_clk`` (417), so no
-lockup latch is needed. The ``clk`` flip-flops are shared into four groups
-of equal count, one for each column tap. A clock gate and its flip-flops go
-whole to the column of the flip-flops' centre, and the directly clocked
-flip-flops fill each group in order of x. Each group holds two chains, its
-west and east halves, so that every shift path lies inside one tap's tree. No chain ends on a synchronizer's first stage, and
+``clk`` (936 or 937 flip-flops each in release 1.0) and one on ``ring_clk``
+(417 in release 1.0), so no lockup latch is needed. The ``clk`` flip-flops
+are shared into four groups of equal count, one for each column tap. A clock
+gate and its flip-flops go whole to the column of the flip-flops' centre, and
+the directly clocked flip-flops fill each group in order of x. Each group
+holds two chains, its west and east halves, so that every shift path lies
+inside one tap's tree. No chain ends on a synchronizer's first stage, and
 the SRAMs are not in the chains. ``scan_en`` is distributed by a buffer tree,
 and each ``scan_out`` port has its own buffer. The 64 clock gates are
 ``sg13g2_slgcp_1`` behind a wrapper, with the test enable driven by
 ``scan_mode``.
 
+The 16 flip-flops added in release 1.1 are scan flip-flops as well, stitched
+into the routed design of release 1.0. The eight on ``ring_clk``
+(SUBARRAY_MASK and the mask bits of the command payload) join chain 8, which
+grows from 417 to 425. The eight on ``clk`` join chains of their own tap
+group, the four mask bits of the core's command copy together and each of the
+scheduler's four mask bits alone. The integration notes give the length of
+every chain.
+
 12.4 Release 2.0
 ----------------
 
@@ -921,6 +954,10 @@
 f4c867c passed (mode replace, registers free, scan_en held at 0), and the
 bench, coverage and mutant runs passed again on the new RTL.
 
+Release 1.1 adds the subarray mask (sections 3.6 and 4.4) as a change made on
+the routed design of release 1.0, after a review of its own (design review,
+section 4). The outline is unchanged.
+
 14 Known limits
 ===============
 
