diff -ru a/rtl/acq_capture.sv b/rtl/acq_capture.sv
--- a/rtl/acq_capture.sv
+++ b/rtl/acq_capture.sv
@@ -46,8 +46,8 @@
   // ------------------------------------------------------------------------
 
   // A word is read for every fourth replay sample: the read is issued in
-  // the cycle after the fetch, registered beside the macro one cycle later
-  // and unpacked in the cycle after that.
+  // the cycle after the fetch, and the macro's output is taken two cycles
+  // later, as the sample is unpacked.
   logic [9:0] replay_index;
   logic       fetch_read;
   logic       fetch_output;
@@ -121,10 +121,43 @@
     .read_data  (macro_data)
   );
 
-  // The read access takes most of the cycle, so the output is registered
-  // beside the macro with nothing in between. The macro holds its output
-  // between reads.
-  always_ff @(posedge clk) begin
+  // Two-cycle read. The macro's access takes 5.26 ns or more at the slow
+  // corner, nearly all of a 5.55 ns period, so its output is taken two
+  // edges after the read edge: the first replay sample of the word passes
+  // the word and sample selects to the replay register, and the word is kept
+  // in read_word for the other three. The macro changes its output only on
+  // a read and holds it between reads, and reads come at least 32 cycles
+  // apart (one word for four replay samples, one sample every 8 cycles).
+  logic read_settle;
+  logic read_capture;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_settle  <= 1'b0;
+      read_capture <= 1'b0;
+    end else begin
+      read_settle  <= memory_read;
+      read_capture <= read_settle;
+    end
+  end
+
+  // No read reaches the macro at the edge between a read and the capture
+  // of its output.
+  read_spacing: assert property (@(posedge clk) disable iff (!rst_n) memory_read |=> !memory_read);
+
+  // The word register loads once a word, behind a gate of its own: a
+  // multiplexer shared with the replay register's would keep synthesis
+  // from gating it.
+  logic read_clk;
+
+  acq_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_capture),
+    .test_enable (scan_mode),
+    .gated_clk   (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
     read_word <= macro_data;
   end
 
@@ -132,9 +165,15 @@
   // Replay unpacking
   // ------------------------------------------------------------------------
 
+  // The first sample of a word is taken in the cycle that the word itself
+  // is captured, from the macro's output.
+  logic [47:0] replay_word;
+
+  assign replay_word = read_capture ? macro_data : read_word;
+
   always_ff @(posedge clk) begin
     if (fetch_select) begin
-      replay_sample <= read_word[12*replay_index[1:0] +: 12];
+      replay_sample <= replay_word[12*replay_index[1:0] +: 12];
     end
   end
 
diff -ru a/rtl/acq_metric.sv b/rtl/acq_metric.sv
--- a/rtl/acq_metric.sv
+++ b/rtl/acq_metric.sv
@@ -103,7 +103,8 @@
   logic       memory_read;
   logic       read_pending;
   logic       read_issue;
-  logic       read_output;
+  logic       read_settle;
+  logic       read_capture;
 
   // A read goes to the macro in the cycle it arrives unless the burst owns
   // the port, and then waits at most eight cycles. The requester holds the
@@ -118,19 +119,28 @@
     end
   end
 
-  // The read is in the macro in the cycle after the issue (memory_read
-  // high), its output is registered one cycle later, and read_done marks
-  // the registered data.
+  // Two-cycle read. The read is in the macro in the cycle after the issue
+  // (memory_read high). The macro's access takes 5.13 ns or more at the
+  // slow corner, nearly all of a 5.55 ns period, so its output is
+  // registered two cycles later (read_capture high), and read_done marks
+  // the registered data. The macro changes its output only on a read, and
+  // a read is issued once for each request.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      read_output <= 1'b0;
-      read_done   <= 1'b0;
+      read_settle  <= 1'b0;
+      read_capture <= 1'b0;
+      read_done    <= 1'b0;
     end else begin
-      read_output <= memory_read;
-      read_done   <= read_output;
+      read_settle  <= memory_read;
+      read_capture <= read_settle;
+      read_done    <= read_capture;
     end
   end
 
+  // No read reaches the macro at the edge between a read and the capture
+  // of its output.
+  read_spacing: assert property (@(posedge clk) disable iff (!rst_n) memory_read |=> !memory_read);
+
   // ------------------------------------------------------------------------
   // Memory port
   // ------------------------------------------------------------------------
@@ -181,9 +191,18 @@
     .read_data  (macro_data)
   );
 
-  // The read access takes most of the cycle, so the output is registered
-  // beside the macro with nothing in between.
-  always_ff @(posedge clk) begin
+  // The output is registered beside the macro with nothing in between, only
+  // in the cycle that the read's data is taken, behind a gate of its own.
+  logic read_clk;
+
+  acq_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_capture),
+    .test_enable (scan_mode),
+    .gated_clk   (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
     read_data <= macro_data;
   end
 
diff -ru a/rtl/acq_ring_core.sv b/rtl/acq_ring_core.sv
--- a/rtl/acq_ring_core.sv
+++ b/rtl/acq_ring_core.sv
@@ -96,19 +96,22 @@
   // Reset stretch and ready level
   // ------------------------------------------------------------------------
 
-  // The crossing signals stay at their reset values for seven cycles after
-  // the core reset ends, more than two ring periods, so the ring domain
-  // sees even a one-cycle core reset.
-  logic [2:0] stretch_count;
+  // The crossing signals stay at their reset values for ten cycles after
+  // the core reset ends, more than two ring periods at a core clock of
+  // 5.55 ns (55.5 ns against 50 ns), so the ring domain sees even a
+  // one-cycle core reset.
+  localparam logic [3:0] STRETCH_CYCLES = 4'd10;
+
+  logic [3:0] stretch_count;
   logic       alive;
 
-  assign alive = &stretch_count;
+  assign alive = stretch_count == STRETCH_CYCLES;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      stretch_count <= 3'd0;
+      stretch_count <= 4'd0;
     end else if (!alive) begin
-      stretch_count <= stretch_count + 3'd1;
+      stretch_count <= stretch_count + 4'd1;
     end
   end
 
