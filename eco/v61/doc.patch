--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -55,8 +55,13 @@
 cycle in which ``laneN_tvalid`` and ``laneN_tready`` are both high.
 ``laneN_tready`` is high exactly when the core is out of reset and the lane's
 holding register is empty. The holding register fills in the cycle after a
-transfer and is emptied two cycles after the slot's last transfer, so a lane
-that transfers in cycle t is not ready in cycles t+1 and t+2 at least.
+transfer and is emptied when its slot starts, so ``tready`` is high again in
+the cycle after the slot start: three cycles after the slot's last transfer,
+or later when the join delays the slot (section 3.1). A lane whose sample is
+paired is therefore not ready in cycles t+1 and t+2 after its transfer in
+cycle t. After a transfer that the join discards (section 3.2), the lane is
+ready again in cycle t+3, or in cycle t+2 when a REPLAY slot starts in
+cycle t+1.
 
 The four samples of one instant must transfer within four consecutive cycles
 (a lane skew of at most three cycles, jitter included), and the first
@@ -68,18 +73,35 @@
 A slot starts when all four holding registers are full and at least 8 cycles
 have passed since the previous slot start, two cycles after the last of the
 four transfers. A late sample therefore delays its slot but never shortens
-the next one.
+the next one. After an ABORT in REPLAY, a REPLAY slot that falls in the
+first cycle in which ``stat_phase`` shows IDLE still starts, and the next
+lane slot starts at least 8 cycles after it.
 
 3.2 Alignment
 -------------
 
 After a core reset, and after REPLAY, the join accepts and discards lane
-samples until four consecutive cycles have passed with no transfer on any
-lane. The quiet cycles are counted from the release of the core reset and
-from the end of REPLAY. A transfer in cycle t is paired when cycles t-4 to
-t-1 had no transfer, and pairing then continues. This keeps the samples of one instant together
-when the reset ends in the middle of a skewed group. During REPLAY every lane
-transfer is discarded.
+samples until it has counted four quiet cycles. A quiet cycle has no
+transfer on any lane and ``tready`` high on at least one lane. A cycle in
+which every ``tready`` is low is not counted and does not restart the count,
+because the front end may have dropped a sample that was refused in it.
+After a core reset the count starts with the first cycle in which
+``tready`` is high (section 7.1). After REPLAY it starts with the last cycle
+in which ``stat_phase`` shows REPLAY. Every transfer restarts the count, and
+a transfer in cycle t is paired when at least four quiet cycles have been
+counted before t. Pairing then continues until the next REPLAY. This keeps
+the samples of one instant together when the reset ends in the middle of a
+skewed group. During REPLAY every lane transfer is discarded. A slot that
+has not started when REPLAY is entered is dropped with its samples, and its
+lanes are ready again by the third cycle of REPLAY.
+
+For example, ``rst_n`` rises in cycle 98, so ``tready`` is high from cycle
+101. A front end that drops refused samples presents an instant on lanes 0,
+2 and 3 in cycle 100, where it is refused, and on lane 1 in cycle 103. Only
+cycles 101 and 102 have been counted, so the transfer of cycle 103 is
+discarded. Cycles 104 to 107 are counted, the next instant transfers in
+cycles 108 (lanes 0, 2 and 3) and 111 (lane 1) and is paired, and its slot
+starts in cycle 113.
 
 4 Beam command link
 ===================
@@ -105,7 +127,13 @@
 ``stat_busy``      a sweep is running (phases 1 to 4)
 ``stat_done``      the last sweep ended in DONE; cleared by the next start
 ``stat_found``     the CONFIRM winner's sum reached THRESHOLD
-``stat_phase``     the phase code (specification, section 4.1)
+``stat_phase``     the phase code (specification, section 4.1). At the
+                   end of a phase's last dwell, ``stat_phase`` changes in
+                   the cycle in which ``beam_cmd_valid`` rises for the
+                   next phase's first command, 19 cycles after the slot
+                   start of the dwell's last slot (17 at S = 2). REPLAY
+                   has no command and is entered at the same point after
+                   the CONFIRM dwell, with ``stat_found``.
 =================  ======================================================
 
 5 Register ring
@@ -140,7 +168,9 @@
 -------------
 
 All registers are 16 bits wide and live in the ring domain. Reads of
-addresses not listed return 0, and writes to them are ignored.
+addresses not listed return 0, and writes to them are ignored. Bits that a
+row does not list are ignored on write and read as 0, except CONTROL bits
+15:3 (section 5.6).
 
 =======  ==============  ======  ========  ===============================================
 Address  Name            Access  Reset     Contents
@@ -157,7 +187,8 @@
                                            (section 5.4)
 0x008    STATUS          R       see 5.3   status bits
 0x009    COARSE_RESULT   R       0         bits 6:4 hypothesis, bits 3:0 wide beam
-0x00A    FINE_RESULT     R       0         bits 10:8 hypothesis, bits 7:0 narrow index
+0x00A    FINE_RESULT     R       0         bits 10:8 hypothesis, bits 7:0 beam index
+                                           ``{w*, n*}``, as in the beam command
 0x00B    CONFIRM_SUM     R       0         CONFIRM winner's sum
 0x00C    CONFIRM_OFFSET  R       0         bits 9:0 CONFIRM winner's offset
 0x00D    REPLAY_RESULT   R       0         bits 2:0 REPLAY winner's hypothesis
@@ -340,16 +371,18 @@
 - A STATUS read after a START write shows busy set and done and found clear,
   because the START write sets the copy so at once. Snapshots requested before
   the core has answered the START are discarded.
-- A START while core_ready is low is refused: it sets refused and clears
-  busy. A bank read while core_ready is low is accepted and completes at once
-  with error set. BANK_DATA is meaningful only while valid is set.
+- A START, an ABORT or an MBIST start while core_ready is low is refused
+  (refused set), and a START also clears busy. A bank read while core_ready
+  is low is accepted and completes at once with error set and valid clear.
+  BANK_DATA is meaningful only while valid is set.
 - A CONTROL write with none of START, ABORT and MBIST does nothing and
   leaves refused as it was.
 - An accepted CONTROL or BANK_SELECT write clears refused, also when a
   settings write refused by the lock set it. A write to CONFIG_LOCK neither
   sets nor clears refused.
-- An accepted START clears the results, done, found and aborted. An ABORT
-  keeps found.
+- An accepted START clears the results, done, found and aborted. The result
+  registers, SWEEP_TAG and aborted keep their values until the first
+  snapshot after the core has answered the START. An ABORT keeps found.
 - A firmware bank read that reaches the core from the cycle of a dwell's
   last metric to the last load of its burst's write register (specification,
   section 16.6) waits for the write burst to finish and returns the entry as
@@ -357,7 +390,8 @@
   the whole burst of 32 entries, at most 34 core cycles (eight in release
   5.0), and BANK_STATUS shows pending meanwhile. A read that reaches the
   core first is performed before the burst (specification, section 16.6).
-- A write to BANK_SELECT while a read is pending is refused (refused set).
+- A write to BANK_SELECT while a read is pending is refused (refused set)
+  and leaves BANK_SELECT as it was.
 - Writes to DWELL, SETTLE, THRESHOLD, HEADER and SUBARRAY_MASK during a
   sweep take effect at the next START. A START takes the values that the
   registers hold when its CONTROL write is accepted. A later write, even one
@@ -412,6 +446,10 @@
 release 3.0. The ring's two-stage release already holds its signals for more
 than three core periods.
 
+``rst_n`` and ``ring_rst_n`` are asynchronous. A rise closer to the next
+clock edge than the recovery time of the reset synchronizer can be taken one
+edge later, and the cycle in which the reset rises is then the next one.
+
 Snapshots run continuously, one about every 10 ring cycles. The ring ignores
 snapshots while a command is crossing, and afterwards uses a snapshot only
 when its answer flag matches the command just answered. The core changes that
@@ -425,9 +463,13 @@
 asserted, not at once. ``rst_n`` low abandons the sweep and clears the sweep tag, so the first START
 accepted after it gives tag 1. ``laneN_tready``, ``beam_cmd_valid`` and
 the status outputs fall at the next ``clk`` edge. The ring domain sees
-core_ready low, its STATUS copy returns to the core's reset values, a START
-or bank read in flight is refused, and a pending snapshot is sent again once
-the core is ready. SUBARRAY_MASK, LOCK and the other ring registers keep
+core_ready low, and its STATUS copy returns to the core's reset values in the
+ring cycle after STATUS first shows core_ready clear. A START or bank read in
+flight is refused, and the bank read completes at once with error set and
+valid clear. A pending snapshot is sent again once the core is ready. The
+result registers and SWEEP_TAG keep their values while core_ready is low and
+read 0, the core's reset values, from the first snapshot after core_ready
+returns. SUBARRAY_MASK, LOCK and the other ring registers keep
 their values, so the first START after the reset takes the mask as written
 and locked settings stay locked. A memory self-test in progress is
 abandoned. No SRAM is enabled in the reset's first cycle, the SRAMs'
@@ -437,30 +479,35 @@
 core cycles and two ring cycles after ``rst_n`` rises, so a START, an MBIST
 start or a bank read in the first ring cycles after the reset ends is
 refused (a bank read ends with error set) or taken, depending on the phase
-of the two clocks. After the reset ends, the first lane
-transfer can take place in the first cycle in which ``tready`` is high, and
-alignment (section 3.2) applies.
+of the two clocks. ``tready`` rises on every lane in the third cycle after
+the one in which ``rst_n`` rises, the first lane transfer can take place in
+that cycle, and alignment (section 3.2) applies.
 
 7.2 Ring reset alone
 --------------------
 
-``ring_rst_n`` low returns every ring register to its reset value, holds
-``ring_out_valid`` low and ignores ``ring_in_*``. A running sweep continues on
-the settings it copied at its start, and status snapshots resume after the
-reset. A START whose request was in flight is discarded by the core's
-three-cycle check when the reset reaches the core's synchronizer before the
-third check cycle, about two core cycles after the copy. A later reset finds
-the START already answered, and the sweep runs on the copied settings. A packet that enters in the first ring cycle after the
-reset ends is handled normally. A memory self-test in progress runs to its
-end. MBIST_STATUS and MBIST_FAIL read 0 after the reset until a snapshot
-renews them, and then show the test running or its result, with STATUS bit
-6 set while it runs. The ring refuses an MBIST start until it has used the
-first snapshot after the reset, since its copies cannot show a sweep or a
-test in progress before. A START is refused while the ring does not yet see
-core_ready, or once a snapshot that it has used shows a test running, and
-is taken otherwise. The core ignores a START that reaches it while a test
-runs. An MBIST
-start whose request was in flight is discarded as a START is.
+``ring_rst_n`` low returns every ring register to its reset value and holds
+``ring_out_valid`` low. A word that enters while ``ring_rst_n`` is low, or in
+the ring cycle in which it rises and the reset ends, is dropped. A word
+enters in the ring cycle that ends with the ``ring_clk`` edge at which it is
+sampled. A packet that enters in the first ring cycle after the reset ends
+is handled normally. When a packet's header is dropped, its data word passes
+on alone and performs nothing.
+
+A running sweep continues on the settings it copied at its start, and status
+snapshots resume after the reset. A START whose request was in flight is
+discarded by the core's three-cycle check when the reset reaches the core's
+synchronizer before the third check cycle, about two core cycles after the
+copy. A later reset finds the START already answered, and the sweep runs on
+the copied settings. A memory self-test in progress runs to its end.
+MBIST_STATUS and MBIST_FAIL read 0 after the reset until a snapshot renews
+them, and then show the test running or its result, with STATUS bit 6 set
+while it runs. The ring refuses an MBIST start until it has used the first
+snapshot after the reset, since its copies cannot show a sweep or a test in
+progress before. A START is refused while the ring does not yet see
+core_ready, or once a snapshot that it has used shows a test running, and is
+taken otherwise. The core ignores a START that reaches it while a test runs.
+An MBIST start whose request was in flight is discarded as a START is.
 
 The ring reset returns SUBARRAY_MASK to 0xF, while a START that the core has
 already taken keeps its copied mask. No register shows the mask in use.
