--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -146,7 +146,8 @@
 Address  Name            Access  Reset     Contents
 =======  ==============  ======  ========  ===============================================
 0x000    ID              R       0x5241    block identifier
-0x001    CONTROL         W       0         bit 0 START, bit 1 ABORT; reads 0
+0x001    CONTROL         W       0         bit 0 START, bit 1 ABORT, bit 2 MBIST;
+                                           reads 0
 0x002    DWELL           RW      256       bits 10:2, dwell in samples; bits 1:0 read 0
 0x003    SETTLE          RW      2         bits 7:0, settle slots
 0x004    THRESHOLD       RW      16384     bits 15:0
@@ -168,6 +169,9 @@
 0x012    BANK_DATA0      R       0         entry bits 15:0
 0x013    BANK_DATA1      R       0         entry bits 31:16
 0x014    CONFIG_LOCK     RW      0         bit 0 LOCK, set by a write of 1 (section 5.5)
+0x015    MBIST_STATUS    R       0         memory self-test state and fail mask
+                                           (section 5.6)
+0x016    MBIST_FAIL      R       0         first failing compare (section 5.6)
 =======  ==============  ======  ========  ===============================================
 
 5.3 STATUS
@@ -188,6 +192,9 @@
                        refused while LOCK was set (section 6)
 4     aborted          the last sweep ended by ABORT
 5     core_ready       the core is out of reset and answers the ring
+6     mbist            an accepted MBIST start awaits the core's answer, or
+                       the last snapshot used shows the test running
+                       (section 5.6)
 10:8  phase            the phase code
 ====  ===============  ======================================================
 
@@ -248,6 +255,61 @@
 chain 8, the ``ring_clk`` chain, holds the LOCK flip-flop and is one
 flip-flop longer than in release 1.1 (specification, section 12.3).
 
+5.6 Memory self-test
+--------------------
+
+A write of CONTROL with bit 2 (MBIST) set, bit 1 clear and bits 15:3 clear
+starts the memory built-in self-test of the eight SRAMs (specification,
+section 15). Bit 0 is then ignored. A write with any of bits 15:3 set is
+taken by bits 1:0 alone, as in release 3.0, so that a value that release
+3.0 ignored (0xFFFC, for example) still does nothing. The test runs in the core for 19,740 core cycles (109.6 us at
+5.55 ns) and needs no other register. STATUS bit 6 (mbist) is set at once by
+the accepted write and falls once a snapshot shows the test ended, and
+MBIST_STATUS then holds the result. Bit 6 clears when core_ready falls.
+
+=====  ==========  =========================================================
+Bits   Name        Meaning
+=====  ==========  =========================================================
+0      running     the test runs in the core
+1      done        the last test accepted since the core reset ended
+2      fail        at least one compare failed in the last test
+7:3    count       tests accepted by the core since the core reset, modulo
+                   32
+11:8   capture     bit 8 + n set: capture buffer n failed
+15:12  metric      bit 12 + n set: metric bank n failed
+=====  ==========  =========================================================
+
+MBIST_FAIL gives the first failing compare of the last test, while fail is
+set. Where several macros fail in the same cycle, the lowest macro number is
+given. It reads 0 while fail is clear.
+
+=====  ==========  =========================================================
+Bits   Name        Meaning
+=====  ==========  =========================================================
+7:0    address     word address of the failing read
+10:8   macro       0 to 3 capture buffer n, 4 to 7 metric bank n - 4
+13:11  background  data background (specification, section 15.1)
+15:14  reserved    read 0
+=====  ==========  =========================================================
+
+Both registers are the ring domain's copies of the core's results, renewed
+by snapshots like STATUS. A start clears the core's results, and the copies
+show the clear with the first snapshot after the core has answered the
+start. Seen from the ring, the start and the result each cross the clock
+boundary, and the two crossings add at most 30 ring cycles (136 core cycles)
+to the 19,740 core cycles between the accepted write and the fall of STATUS
+bit 6. Firmware starts the test with the block in IDLE or DONE, waits until
+STATUS bit 6 is clear, and reads MBIST_STATUS. The test passed when done is
+set, fail is clear and count has advanced by one since the start. After a complete test every word of every SRAM holds
+zero, so a bank read returns the entry 0 until a sweep writes that entry.
+The sweep's results, the status outputs and the phase are not changed by the
+test.
+
+While ``scan_mode`` is high no SRAM is enabled on either port, so a bank
+read with ``scan_en`` low completes and returns the word of that bank's last
+read before ``scan_mode`` rose, and the entry is read again once
+``scan_mode`` is low.
+
 6 Requests that meet
 ====================
 
@@ -265,8 +327,8 @@
 - A START while core_ready is low is refused: it sets refused and clears
   busy. A bank read while core_ready is low is accepted and completes at once
   with error set. BANK_DATA is meaningful only while valid is set.
-- A CONTROL write with neither bit set does nothing and leaves refused as it
-  was.
+- A CONTROL write with none of START, ABORT and MBIST does nothing and
+  leaves refused as it was.
 - An accepted CONTROL or BANK_SELECT write clears refused, also when a
   settings write refused by the lock set it. A write to CONFIG_LOCK neither
   sets nor clears refused.
@@ -288,6 +350,27 @@
 - Packets are handled in ring order. A settings write in any packet after
   the CONFIG_LOCK write that sets LOCK, the very next packet included, is
   refused, and one in a packet before it takes effect.
+- An MBIST start is accepted only with STATUS busy and mbist both clear,
+  core_ready set, no command crossing, no bank read pending, and a snapshot
+  used since the ring reset. Otherwise it is refused (refused set, mbist
+  stays as it was), so nothing crosses while a test starts.
+  An accepted MBIST start clears refused and leaves busy, done, found,
+  aborted and the results as they are.
+- The core takes an MBIST start only in IDLE and DONE with no test running,
+  and ignores it otherwise. A start that the ring accepted but the core
+  ignores leaves MBIST_STATUS as it was, and mbist falls with the first
+  snapshot after the core's answer.
+- A START while mbist is set is refused (refused set, busy stays clear). A
+  START that reaches the core while a test runs is ignored.
+- An ABORT while a test runs is accepted and does not stop the test. The
+  scheduler, in IDLE or DONE, does nothing with it.
+- A second MBIST start while a test runs is refused by the ring, and ignored
+  by the core if it reaches it.
+- A bank read that reaches the core while a test runs waits until the test
+  has ended (BANK_STATUS pending set) and then returns the entry that the
+  test left, 0 after a complete test.
+- Lane transfers while a test runs are accepted and discarded, as in IDLE
+  and DONE. The join keeps pairing lane samples.
 
 7 Crossings and resets
 ======================
@@ -327,7 +410,15 @@
 or bank read in flight is refused, and a pending snapshot is sent again once
 the core is ready. SUBARRAY_MASK, LOCK and the other ring registers keep
 their values, so the first START after the reset takes the mask as written
-and locked settings stay locked. After the reset ends, the first lane
+and locked settings stay locked. A memory self-test in progress is
+abandoned. No SRAM is enabled in the reset's first cycle, the SRAMs'
+contents are undefined until a sweep or a complete test writes them, and
+MBIST_STATUS and MBIST_FAIL read 0 once core_ready is low. An MBIST start
+in flight is refused as a START is. The ring sees core_ready again about 12
+core cycles and two ring cycles after ``rst_n`` rises, so a START, an MBIST
+start or a bank read in the first ring cycles after the reset ends is
+refused (a bank read ends with error set) or taken, depending on the phase
+of the two clocks. After the reset ends, the first lane
 transfer can take place in the first cycle in which ``tready`` is high, and
 alignment (section 3.2) applies.
 
@@ -341,7 +432,16 @@
 three-cycle check when the reset reaches the core's synchronizer before the
 third check cycle, about two core cycles after the copy. A later reset finds
 the START already answered, and the sweep runs on the copied settings. A packet that enters in the first ring cycle after the
-reset ends is handled normally.
+reset ends is handled normally. A memory self-test in progress runs to its
+end. MBIST_STATUS and MBIST_FAIL read 0 after the reset until a snapshot
+renews them, and then show the test running or its result, with STATUS bit
+6 set while it runs. The ring refuses an MBIST start until it has used the
+first snapshot after the reset, since its copies cannot show a sweep or a
+test in progress before. A START is refused while the ring does not yet see
+core_ready, or once a snapshot that it has used shows a test running, and
+is taken otherwise. The core ignores a START that reaches it while a test
+runs. An MBIST
+start whose request was in flight is discarded as a START is.
 
 The ring reset returns SUBARRAY_MASK to 0xF, while a START that the core has
 already taken keeps its copied mask. No register shows the mask in use.
