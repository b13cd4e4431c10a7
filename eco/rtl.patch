diff --git a/rtl/acq_ring.sv b/rtl/acq_ring.sv
index 9083aa7..38c4cdc 100644
--- a/rtl/acq_ring.sv
+++ b/rtl/acq_ring.sv
@@ -23,6 +23,7 @@ module acq_ring #(
   output logic [7:0]       command_settle,
   output logic [15:0]      command_threshold,
   output logic [31:0]      command_header,
+  output logic [3:0]       command_mask,
 
   input  logic             stat_busy,
   input  logic             stat_done,
@@ -51,7 +52,7 @@ module acq_ring #(
   // synchronized in the receiving half, and the payloads are held stable
   // while their request or acknowledge is high.
   logic        command_request;
-  logic [65:0] command_payload;
+  logic [69:0] command_payload;
   logic        command_ack;
   logic        bank_request;
   logic [9:0]  bank_select;
@@ -117,6 +118,7 @@ module acq_ring #(
     .command_settle    (command_settle),
     .command_threshold (command_threshold),
     .command_header    (command_header),
+    .command_mask      (command_mask),
     .stat_busy         (stat_busy),
     .stat_done         (stat_done),
     .stat_found        (stat_found),
diff --git a/rtl/acq_ring_core.sv b/rtl/acq_ring_core.sv
index b21d7ec..c6d92ed 100644
--- a/rtl/acq_ring_core.sv
+++ b/rtl/acq_ring_core.sv
@@ -7,7 +7,7 @@ module acq_ring_core (
   input  logic             rst_n,
 
   input  logic             command_request,
-  input  logic [65:0]      command_payload,
+  input  logic [69:0]      command_payload,
   output logic             command_ack,
   input  logic             bank_request,
   input  logic [9:0]       bank_select,
@@ -25,6 +25,7 @@ module acq_ring_core (
   output logic [7:0]       command_settle,
   output logic [15:0]      command_threshold,
   output logic [31:0]      command_header,
+  output logic [3:0]       command_mask,
 
   input  logic             stat_busy,
   input  logic             stat_done,
@@ -128,7 +129,7 @@ module acq_ring_core (
   // drops the request and so discards the copy.
   logic [1:0]  command_state;
   logic [1:0]  command_wait;
-  logic [65:0] command_copy;
+  logic [69:0] command_copy;
   logic        command_take;
   logic        command_use;
   logic        answer_toggle;
@@ -192,6 +193,7 @@ module acq_ring_core (
   assign command_settle    = command_copy[55:48];
   assign command_threshold = command_copy[47:32];
   assign command_header    = command_copy[31:0];
+  assign command_mask      = command_copy[69:66];
 
   // The toggle marks snapshots taken after each answered command. It flips
   // two cycles after the answer, when the scheduler's status outputs show
diff --git a/rtl/acq_ring_node.sv b/rtl/acq_ring_node.sv
index 6f1453a..a38f4f2 100644
--- a/rtl/acq_ring_node.sv
+++ b/rtl/acq_ring_node.sv
@@ -16,7 +16,7 @@ module acq_ring_node #(
   output logic [15:0] ring_out_data,
 
   output logic        command_request,
-  output logic [65:0] command_payload,
+  output logic [69:0] command_payload,
   input  logic        command_ack,
   output logic        bank_request,
   output logic [9:0]  bank_select,
@@ -36,6 +36,7 @@ module acq_ring_node #(
   localparam logic [9:0] ADDRESS_THRESHOLD      = 10'h004;
   localparam logic [9:0] ADDRESS_HEADER0        = 10'h005;
   localparam logic [9:0] ADDRESS_HEADER1        = 10'h006;
+  localparam logic [9:0] ADDRESS_SUBARRAY_MASK  = 10'h007;
   localparam logic [9:0] ADDRESS_STATUS         = 10'h008;
   localparam logic [9:0] ADDRESS_COARSE_RESULT  = 10'h009;
   localparam logic [9:0] ADDRESS_FINE_RESULT    = 10'h00A;
@@ -173,6 +174,7 @@ module acq_ring_node #(
   logic [7:0]  settle_setting;
   logic [15:0] threshold_setting;
   logic [31:0] header_setting;
+  logic [3:0]  subarray_mask;
 
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
@@ -180,13 +182,15 @@ module acq_ring_node #(
       settle_setting    <= 8'd2;
       threshold_setting <= 16'd16384;
       header_setting    <= 32'd0;
+      subarray_mask     <= 4'hF;
     end else if (access_write) begin
       case (access_address)
-        ADDRESS_DWELL:     dwell_setting         <= mid_data[10:2];
-        ADDRESS_SETTLE:    settle_setting        <= mid_data[7:0];
-        ADDRESS_THRESHOLD: threshold_setting     <= mid_data;
-        ADDRESS_HEADER0:   header_setting[15:0]  <= mid_data;
-        ADDRESS_HEADER1:   header_setting[31:16] <= mid_data;
+        ADDRESS_DWELL:         dwell_setting         <= mid_data[10:2];
+        ADDRESS_SETTLE:        settle_setting        <= mid_data[7:0];
+        ADDRESS_THRESHOLD:     threshold_setting     <= mid_data;
+        ADDRESS_HEADER0:       header_setting[15:0]  <= mid_data;
+        ADDRESS_HEADER1:       header_setting[31:16] <= mid_data;
+        ADDRESS_SUBARRAY_MASK: subarray_mask         <= mid_data[3:0];
         default: begin
         end
       endcase
@@ -205,6 +209,7 @@ module acq_ring_node #(
   logic control_command;
   logic command_busy;
   logic dwell_legal;
+  logic start_legal;
   logic control_accept;
   logic control_refuse;
   logic command_done;
@@ -217,7 +222,8 @@ module acq_ring_node #(
   assign control_command  = control_write & (mid_data[0] | mid_data[1]);
   assign command_busy     = command_request | command_ack_sync;
   assign dwell_legal      = (dwell_setting >= 9'd16) & (dwell_setting <= 9'd256);
-  assign control_refuse   = control_command & (command_busy | ~core_ready_sync | (control_start & ~dwell_legal));
+  assign start_legal      = dwell_legal & (subarray_mask != 4'd0);
+  assign control_refuse   = control_command & (command_busy | ~core_ready_sync | (control_start & ~start_legal));
   assign control_accept   = control_command & ~control_refuse;
   assign command_withdraw = command_request & ~core_ready_sync;
   assign command_done     = command_request & core_ready_sync & command_ack_sync;
@@ -234,7 +240,7 @@ module acq_ring_node #(
 
   always_ff @(posedge ring_clk) begin
     if (control_accept) begin
-      command_payload <= {control_abort, dwell_setting, settle_setting, threshold_setting, header_setting};
+      command_payload <= {subarray_mask, control_abort, dwell_setting, settle_setting, threshold_setting, header_setting};
     end
   end
 
@@ -502,6 +508,7 @@ module acq_ring_node #(
       ADDRESS_THRESHOLD:      read_value = threshold_setting;
       ADDRESS_HEADER0:        read_value = header_setting[15:0];
       ADDRESS_HEADER1:        read_value = header_setting[31:16];
+      ADDRESS_SUBARRAY_MASK:  read_value = {12'd0, subarray_mask};
       ADDRESS_STATUS:         read_value = {5'd0, status_phase, 2'd0, core_ready_sync, status_aborted,
                                             status_refused, status_found, status_done, status_busy};
       ADDRESS_COARSE_RESULT:  read_value = {9'd0, coarse_result};
diff --git a/rtl/acq_sched.sv b/rtl/acq_sched.sv
index 0c181b9..fe43bf6 100644
--- a/rtl/acq_sched.sv
+++ b/rtl/acq_sched.sv
@@ -38,6 +38,8 @@ module acq_sched #(
   input  logic [7:0]  command_settle,
   input  logic [15:0] command_threshold,
   input  logic [31:0] command_header,
+  input  logic [3:0]  command_mask,
+  output logic [3:0]  sweep_mask,
 
   output logic [15:0] beam_cmd_data,
   output logic        beam_cmd_valid,
@@ -427,6 +429,7 @@ module acq_sched #(
       settle     <= command_settle;
       threshold  <= command_threshold;
       header     <= command_header;
+      sweep_mask <= command_mask;
     end
   end
 
diff --git a/rtl/acq_sum.sv b/rtl/acq_sum.sv
index 319b769..fbf8d07 100644
--- a/rtl/acq_sum.sv
+++ b/rtl/acq_sum.sv
@@ -9,6 +9,7 @@ module acq_sum (
   input  logic [13:0] metric1,
   input  logic [13:0] metric2,
   input  logic [13:0] metric3,
+  input  logic [3:0]  metric_mask,
   input  logic        metric_valid,
   input  logic [2:0]  metric_hyp,
   output logic [15:0] sum,
@@ -16,6 +17,22 @@ module acq_sum (
   output logic [2:0]  sum_hyp
 );
 
+  // ------------------------------------------------------------------------
+  // Subarray mask
+  // ------------------------------------------------------------------------
+
+  // A masked subarray's metric enters the pair adder as 0. The gate sits in
+  // front of the adder registers, so the sum keeps its two stages.
+  logic [13:0] masked0;
+  logic [13:0] masked1;
+  logic [13:0] masked2;
+  logic [13:0] masked3;
+
+  assign masked0 = metric0 & {14{metric_mask[0]}};
+  assign masked1 = metric1 & {14{metric_mask[1]}};
+  assign masked2 = metric2 & {14{metric_mask[2]}};
+  assign masked3 = metric3 & {14{metric_mask[3]}};
+
   // ------------------------------------------------------------------------
   // Pair adders
   // ------------------------------------------------------------------------
@@ -26,8 +43,8 @@ module acq_sum (
   logic [14:0] pair23_sum;
 
   always_ff @(posedge clk) begin
-    pair01_sum <= 15'(metric0) + 15'(metric1);
-    pair23_sum <= 15'(metric2) + 15'(metric3);
+    pair01_sum <= 15'(masked0) + 15'(masked1);
+    pair23_sum <= 15'(masked2) + 15'(masked3);
     pair01_hyp <= metric_hyp;
   end
 
diff --git a/rtl/razorbill_acq.sv b/rtl/razorbill_acq.sv
index c6337aa..ab0f6b8 100644
--- a/rtl/razorbill_acq.sv
+++ b/rtl/razorbill_acq.sv
@@ -107,6 +107,8 @@ module razorbill_acq #(
   logic [7:0]       command_settle;
   logic [15:0]      command_threshold;
   logic [31:0]      command_header;
+  logic [3:0]       command_mask;
+  logic [3:0]       sweep_mask;
 
   logic             stat_aborted;
   logic [6:0]       coarse_result;
@@ -228,6 +230,7 @@ module razorbill_acq #(
     .metric1      (metric[1]),
     .metric2      (metric[2]),
     .metric3      (metric[3]),
+    .metric_mask  (sweep_mask),
     .metric_valid (metric_valid[0]),
     .metric_hyp   (metric_hyp[0]),
     .sum          (sum),
@@ -269,6 +272,8 @@ module razorbill_acq #(
     .command_settle    (command_settle),
     .command_threshold (command_threshold),
     .command_header    (command_header),
+    .command_mask      (command_mask),
+    .sweep_mask        (sweep_mask),
     .beam_cmd_data     (beam_cmd_data),
     .beam_cmd_valid    (beam_cmd_valid),
     .beam_cmd_ready    (beam_cmd_ready),
@@ -436,6 +441,7 @@ module razorbill_acq #(
     .command_settle    (command_settle),
     .command_threshold (command_threshold),
     .command_header    (command_header),
+    .command_mask      (command_mask),
     .stat_busy         (stat_busy),
     .stat_done         (stat_done),
     .stat_found        (stat_found),
