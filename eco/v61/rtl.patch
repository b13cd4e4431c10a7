--- a/rtl/acq_ring_node.sv
+++ b/rtl/acq_ring_node.sv
@@ -118,17 +118,19 @@
   logic        mid_sop;
   logic [15:0] mid_data;
 
+  // The input register takes no reset, so it holds the word that enters in
+  // the cycle after ring_rst_n rises when the synchronized reset releases
+  // the decode register. Words sampled earlier go no further.
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
-      in_valid  <= 1'b0;
       mid_valid <= 1'b0;
     end else begin
-      in_valid  <= ring_in_valid;
       mid_valid <= in_valid;
     end
   end
 
   always_ff @(posedge ring_clk) begin
+    in_valid <= ring_in_valid;
     in_sop   <= ring_in_sop;
     in_data  <= ring_in_data;
     mid_sop  <= in_sop;
--- a/rtl/acq_sched.sv
+++ b/rtl/acq_sched.sv
@@ -9,6 +9,7 @@
   input  logic        rst_n,
 
   input  logic [3:0]  hold_full,
+  input  logic [3:0]  lane_ready,
   output logic [3:0]  hold_clear,
   output logic        slot_start,
   output logic        replay_select,
@@ -112,6 +113,7 @@
     .clk           (clk),
     .rst_n         (rst_n),
     .hold_full     (hold_full),
+    .lane_ready    (lane_ready),
     .replay_mode   (replay_mode),
     .replay_run    (replay_run),
     .hold_clear    (hold_clear),
--- a/rtl/acq_sched_join.sv
+++ b/rtl/acq_sched_join.sv
@@ -6,6 +6,7 @@
   input  logic       clk,
   input  logic       rst_n,
   input  logic [3:0] hold_full,
+  input  logic [3:0] lane_ready,
   input  logic       replay_mode,
   input  logic       replay_run,
   output logic [3:0] hold_clear,
@@ -23,6 +24,7 @@
   logic [3:0] hold_full_seen;
   logic [3:0] hold_rise;
   logic       transfer_seen;
+  logic       ready_seen;
 
   assign hold_rise     = hold_full & ~hold_full_seen;
   assign transfer_seen = |hold_rise;
@@ -30,8 +32,10 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       hold_full_seen <= 4'd0;
+      ready_seen     <= 1'b0;
     end else begin
       hold_full_seen <= hold_full;
+      ready_seen     <= |lane_ready;
     end
   end
 
@@ -40,7 +44,9 @@
   // ------------------------------------------------------------------------
 
   // quiet_count holds the number of consecutive cycles without a transfer
-  // before the cycle that transfer_seen describes, saturated at 4.
+  // before the cycle that transfer_seen describes, saturated at 4. A cycle
+  // with every tready low is not counted: the front end may have dropped a
+  // sample that the block refused in it.
   logic [2:0] quiet_count;
   logic       aligned;
   logic       quiet_enough;
@@ -56,7 +62,7 @@
     end else begin
       if (replay_mode || transfer_seen) begin
         quiet_count <= 3'd0;
-      end else if (!quiet_enough) begin
+      end else if (ready_seen && !quiet_enough) begin
         quiet_count <= quiet_count + 3'd1;
       end
       aligned <= pairing;
--- a/rtl/razorbill_acq.sv
+++ b/rtl/razorbill_acq.sv
@@ -275,6 +275,7 @@
     .clk               (clk),
     .rst_n             (core_rst_n),
     .hold_full         (hold_full),
+    .lane_ready        ({lane3_tready, lane2_tready, lane1_tready, lane0_tready}),
     .hold_clear        (hold_clear),
     .slot_start        (slot_start),
     .replay_select     (replay_select),
