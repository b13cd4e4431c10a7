--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -1,6 +1,6 @@
-=====================================
+======================================
 Razorbill acquisition engine interface
-=====================================
+======================================
 
 1 Overview
 ==========
@@ -128,8 +128,9 @@
 
 Every word leaves the block exactly three ring cycles after it enters, with
 its valid and sop flags. A packet whose node matches and whose op is write
-writes the data word into the register and leaves unchanged. A packet whose
-node matches and whose op is read leaves with op 2 and its data word replaced
+writes the data word into the register, unless the configuration lock
+refuses it (section 5.5), and leaves unchanged. A packet whose node matches
+and whose op is read leaves with op 2 and its data word replaced
 by the register contents at the time the data word passes. All other packets,
 and a header that is not followed in the next cycle by a data word, pass
 unchanged and perform nothing. ``ring_out_data`` and ``ring_out_sop`` are
@@ -166,6 +167,7 @@
 0x011    BANK_STATUS     R       0         bit 0 valid, bit 1 error, bit 2 pending
 0x012    BANK_DATA0      R       0         entry bits 15:0
 0x013    BANK_DATA1      R       0         entry bits 31:16
+0x014    CONFIG_LOCK     RW      0         bit 0 LOCK, set by a write of 1 (section 5.5)
 =======  ==============  ======  ========  ===============================================
 
 5.3 STATUS
@@ -180,8 +182,10 @@
 0     busy             a sweep is running, or a START is on its way
 1     done             the last sweep reached DONE
 2     found            CONFIRM reached THRESHOLD
-3     refused          the last CONTROL or BANK_SELECT write was refused
-                       (section 6), or its command was withdrawn
+3     refused          since the last accepted CONTROL or BANK_SELECT
+                       write, a CONTROL or BANK_SELECT write was refused,
+                       a command was withdrawn, or a settings write was
+                       refused while LOCK was set (section 6)
 4     aborted          the last sweep ended by ABORT
 5     core_ready       the core is out of reset and answers the ring
 10:8  phase            the phase code
@@ -194,9 +198,9 @@
 in a sweep the metric of a subarray left out enters the sum as 0
 (specification, section 3.6). Bits 15:4 are ignored on write and read as 0,
 so a write of 0x0010 sets the mask to 0. A write to address 0x007, which
-release 1.0 ignored, now changes the mask. A START copies the mask with DWELL,
-SETTLE, THRESHOLD and HEADER (section 6), and the sweep uses that copy in
-every phase. No register shows the copy.
+release 1.0 ignored, now changes the mask while LOCK is clear (section 5.5).
+A START copies the mask with DWELL, SETTLE, THRESHOLD and HEADER (section 6),
+and the sweep uses that copy in every phase. No register shows the copy.
 
 A subarray left out of the sum is still received on its lane, and its metric
 bank entries and capture buffer are written as before, so firmware can watch
@@ -206,9 +210,43 @@
 scales THRESHOLD with the number of subarrays in the mask, from the largest
 reachable sum given in the specification (section 3.6).
 
-At mask 0xF the block behaves as release 1.0 at every port in mode ``func``,
-cycle for cycle, a read of address 0x007 aside. In mode ``shift`` the chains
-that hold the new flip-flops are longer (specification, section 12.3).
+At mask 0xF and with LOCK clear, the block behaves as release 1.0 at every
+port in mode ``func``, cycle for cycle, a read of address 0x007 aside. In
+mode ``shift`` the chains that hold the flip-flops added since release 1.0
+are longer (specification, section 12.3).
+
+5.5 Configuration lock
+----------------------
+
+CONFIG_LOCK lets firmware protect the sweep settings once they are written.
+The settings registers are DWELL, SETTLE, THRESHOLD, HEADER0, HEADER1 and
+SUBARRAY_MASK. Bit 0 of CONFIG_LOCK is LOCK. A write with bit 0 set sets
+LOCK, and a write with bit 0 clear leaves it as it is. Bits 15:1 are ignored
+on write and read as 0, and a read returns LOCK in bit 0. Only the ring reset
+clears LOCK. A core reset leaves it set (section 7.1).
+
+While LOCK is set, a write to a settings register leaves the register
+unchanged and sets refused in STATUS (section 6). The packet passes through
+the ring as before (section 5.1). CONTROL, BANK_SELECT, every read and the
+core domain work as without the lock, so a START while LOCK is set copies
+the settings as they were locked. A refused settings write and a refused
+CONTROL or BANK_SELECT write set the same refused bit, and an accepted START
+clears it, so firmware that writes settings while LOCK may be set reads
+STATUS after those writes and before its START to learn whether one was
+refused.
+
+Firmware writes the settings first and then writes CONFIG_LOCK with bit 0
+set. A START with a locked DWELL outside 64 to 1,024, or with a locked
+SUBARRAY_MASK of 0, is refused until the next ring reset, so firmware locks
+only settings that a START accepts. After a ring reset LOCK is clear and the
+settings are at their reset values, so firmware writes them and locks them
+again.
+
+With LOCK clear the block behaves as release 1.1 at every port in mode
+``func``, cycle for cycle, a read of address 0x014 aside. The beam-command
+latency, the throughput and the metric path are unchanged. In mode ``shift``
+chain 8, the ``ring_clk`` chain, holds the LOCK flip-flop and is one
+flip-flop longer than in release 1.1 (specification, section 12.3).
 
 6 Requests that meet
 ====================
@@ -229,7 +267,9 @@
   with error set. BANK_DATA is meaningful only while valid is set.
 - A CONTROL write with neither bit set does nothing and leaves refused as it
   was.
-- An accepted CONTROL or BANK_SELECT write clears refused.
+- An accepted CONTROL or BANK_SELECT write clears refused, also when a
+  settings write refused by the lock set it. A write to CONFIG_LOCK neither
+  sets nor clears refused.
 - An accepted START clears the results, done, found and aborted. An ABORT
   keeps found.
 - A firmware bank read that reaches the core while that bank is being written
@@ -243,6 +283,11 @@
   made while that START is still crossing, affects only the next START. A
   START that the core ignores during a sweep, and every ABORT, leave the
   sweep's copy unchanged.
+- While LOCK is set, a settings write is refused in every phase and while a
+  START is crossing, and the START keeps the values that it took.
+- Packets are handled in ring order. A settings write in any packet after
+  the CONFIG_LOCK write that sets LOCK, the very next packet included, is
+  refused, and one in a packet before it takes effect.
 
 7 Crossings and resets
 ======================
@@ -279,10 +324,11 @@
 the status outputs fall at the next ``clk`` edge. The ring domain sees
 core_ready low, its STATUS copy returns to the core's reset values, a START
 or bank read in flight is refused, and a pending snapshot is sent again once
-the core is ready. SUBARRAY_MASK and the other ring registers keep their
-values, so the first START after the reset takes the mask as written. After
-the reset ends, the first lane transfer can take place in the first cycle in
-which ``tready`` is high, and alignment (section 3.2) applies.
+the core is ready. SUBARRAY_MASK, LOCK and the other ring registers keep
+their values, so the first START after the reset takes the mask as written
+and locked settings stay locked. After the reset ends, the first lane
+transfer can take place in the first cycle in which ``tready`` is high, and
+alignment (section 3.2) applies.
 
 7.2 Ring reset alone
 --------------------
@@ -301,3 +347,6 @@
 After a ring reset, firmware therefore rewrites SUBARRAY_MASK, so that the
 next START leaves out the same subarrays, and aborts a sweep that STATUS then
 shows busy, because its CONFIRM_SUM and found cannot be matched to a mask.
+
+The ring reset clears LOCK as well. Firmware then writes every setting, not
+only SUBARRAY_MASK, and sets LOCK again (section 5.5).
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -43,7 +43,8 @@
 ``u_metric0`` .. ``3``      ``acq_metric``             eight peak registers, bank writes,
                                                        firmware read port, one 256 x 32 SRAM
 ``u_ring``                  ``acq_ring``               ring stages, node decoder, registers,
-                                                       clock-domain crossings
+                                                       configuration lock, clock-domain
+                                                       crossings
 ==========================  =========================  ==========================================
 
 The segment count ``SEGMENTS`` (S) is a parameter of the top with the values
@@ -239,8 +240,11 @@
 register ring and increments the 6-bit sweep tag. The ring takes the values
 that the registers hold when it accepts the CONTROL write, and the scheduler
 keeps its copy through COARSE, FINE, CONFIRM and REPLAY, so CONFIRM_SUM and
-REPLAY_SUM are sums over the same subarrays. The scheduler's copies have no
-reset, because every sweep starts with a new copy. A start is accepted in
+REPLAY_SUM are sums over the same subarrays. While the configuration lock is
+set, the ring refuses writes to these registers, so every start copies the
+values written before the lock (interface specification, section 5.5). The
+scheduler's copies have no reset, because every sweep starts with a new
+copy. A start is accepted in
 IDLE and DONE and ignored in every other phase. An ignored start and every
 abort leave the scheduler's copies unchanged. The ring refuses a start whose
 DWELL is out of range or whose mask is 0 (interface specification, section
@@ -287,7 +291,9 @@
 of a late sample, the delay (at most three cycles) adds to the latency, and
 the following slots keep it until the lanes fall idle. The subarray mask
 gates the metrics ahead of the pair-sum registers and adds no cycle, so the
-latency is the same at every mask.
+latency is the same at every mask. The configuration lock acts only on
+register writes in the ring domain and leaves the pipeline and the latency
+as they are.
 
 HEADER, the REPLAY mode and h* are read by the correlators from cycle 1 to
 cycle 13 of every counted slot, so the scheduler changes them only at a start
@@ -496,6 +502,20 @@
 with room is given in the integration notes. At the west end it reaches 694
 um, and there the ECO's own sign-off must time the longer clock branch.
 
+Release 1.3 is the first change made with the pool. Its configuration lock
+(interface specification, section 5.5) is built from spare cells connected
+on the metal and via layers alone. No cell is added, removed, moved or
+resized, and the fill is unchanged. The LOCK flip-flop is a spare
+``sg13g2_sdfrbpq_1`` of an island next to a ``ring_clk`` leaf with room,
+clocked from that leaf and reset by the ring domain's synchronized reset.
+Every spare cell taken into use loses its tie connections, and each of its
+inputs is then driven by the change. Hold on the new paths at the fast
+corner is repaired with the pool's delay cells or with wire. Once its inputs
+are connected, the scan check counts the LOCK flip-flop as a functional
+register of chain 8 (section 12.3), and the unused spare flip-flops stay
+apart. The cells used, their islands and the pool that is left are given in
+run record R08.
+
 10.5 Release 4.0, the 2:1 derivative
 ------------------------------------
 
@@ -744,6 +764,12 @@
 scheduler's four mask bits alone. The integration notes give the length of
 every chain.
 
+Release 1.3 adds one flip-flop, the LOCK bit of the configuration lock,
+which is a spare flip-flop of the pool (section 10.4). It is stitched into
+chain 8 by a cut and reconnection next to it, with its scan enable on
+``scan_en``, so chain 8 grows from 425 to 426. The ``clk`` chains are
+unchanged.
+
 12.4 Release 2.0
 ----------------
 
@@ -958,6 +984,13 @@
 the routed design of release 1.0, after a review of its own (design review,
 section 4). The outline is unchanged.
 
+Release 1.3 adds the configuration lock as a change on the metal and via
+layers of release 1.2's routed design, made with the spare cells of section
+10.4 only, after a review of its own (design review, section 6). The base
+layers and the outline are unchanged. The lock's function, and the rule that
+with LOCK clear the block behaves as release 1.1, are given in the interface
+specification (section 5.5).
+
 14 Known limits
 ===============
 
