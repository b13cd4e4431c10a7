--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -74,12 +74,25 @@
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
+skewed group. During REPLAY every lane transfer is discarded.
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
@@ -393,6 +406,10 @@
 release 3.0. The ring's two-stage release already holds its signals for more
 than three core periods.
 
+``rst_n`` and ``ring_rst_n`` are asynchronous. A rise closer to the next
+clock edge than the recovery time of the reset synchronizer can be taken one
+edge later, and the cycle in which the reset rises is then the next one.
+
 Snapshots run continuously, one about every 10 ring cycles. The ring ignores
 snapshots while a command is crossing, and afterwards uses a snapshot only
 when its answer flag matches the command just answered. The core changes that
@@ -418,30 +435,35 @@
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
