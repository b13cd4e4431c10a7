diff --git a/tb/acq_tb_pkg.sv b/tb/acq_tb_pkg.sv
index bb04585..67c04ca 100644
--- a/tb/acq_tb_pkg.sv
+++ b/tb/acq_tb_pkg.sv
@@ -21,6 +21,7 @@ package acq_tb_pkg;
   localparam logic [9:0] REG_THRESHOLD      = 10'h004;
   localparam logic [9:0] REG_HEADER0        = 10'h005;
   localparam logic [9:0] REG_HEADER1        = 10'h006;
+  localparam logic [9:0] REG_SUBARRAY_MASK  = 10'h007;
   localparam logic [9:0] REG_STATUS         = 10'h008;
   localparam logic [9:0] REG_COARSE_RESULT  = 10'h009;
   localparam logic [9:0] REG_FINE_RESULT    = 10'h00A;
@@ -93,6 +94,7 @@ package acq_tb_pkg;
   localparam int CASE_LATENCY_MAX  = 'h11;
   localparam int CASE_METRIC_SLOTS = 'h12;
   localparam int CASE_METRIC_SPAN  = 'h13;
+  localparam int CASE_LEFT_OUT     = 'h14;
   localparam int CASE_RESULTS      = 'h40;
   localparam int CASE_PORTS        = 'h48;
   localparam int CASE_RESULT_MASK  = 'h49;
@@ -116,6 +118,11 @@ package acq_tb_pkg;
     return word;
   endfunction
 
+  // SUBARRAY_MASK of the case, from the subarrays that its header leaves out
+  function automatic logic [3:0] case_mask();
+    return ~case_word(CASE_LEFT_OUT)[3:0];
+  endfunction
+
   // Lane k's sample of instant i: {skew[1:0], tdata[11:0]}
   function automatic logic [13:0] case_sample(int instant, int lane);
     logic [31:0] word;
@@ -163,8 +170,8 @@ package acq_tb_pkg;
       fail("case", $sformatf("%s holds more instants than the bench reads", path));
       return 1'b0;
     end
-    $display("BENCH case %s: dwell %0d settle %0d, %0d commands, %0d instants", name,
-             case_word(CASE_DWELL), case_word(CASE_SETTLE), case_word(CASE_COMMANDS),
+    $display("BENCH case %s: dwell %0d settle %0d mask %h, %0d commands, %0d instants", name,
+             case_word(CASE_DWELL), case_word(CASE_SETTLE), case_mask(), case_word(CASE_COMMANDS),
              case_word(CASE_INSTANTS));
     return 1'b1;
   endfunction
diff --git a/tb/acq_tb_ring.sv b/tb/acq_tb_ring.sv
index 7cba2e3..94fdb8d 100644
--- a/tb/acq_tb_ring.sv
+++ b/tb/acq_tb_ring.sv
@@ -60,6 +60,7 @@ module acq_tb_ring (
   logic [15:0] shadow_threshold;
   logic [15:0] shadow_header0;
   logic [15:0] shadow_header1;
+  logic [15:0] shadow_mask;
   logic [15:0] shadow_bank_select;
 
   initial begin
@@ -112,6 +113,7 @@ module acq_tb_ring (
     shadow_threshold   = 16'd16384;
     shadow_header0     = 16'h0000;
     shadow_header1     = 16'h0000;
+    shadow_mask        = 16'h000F;
     shadow_bank_select = 16'h0000;
   endfunction
 
@@ -119,12 +121,13 @@ module acq_tb_ring (
 
   function automatic void shadow_write(logic [9:0] address, logic [15:0] data);
     case (address)
-      REG_DWELL:       shadow_dwell       = data & 16'h07FC;
-      REG_SETTLE:      shadow_settle      = data & 16'h00FF;
-      REG_THRESHOLD:   shadow_threshold   = data;
-      REG_HEADER0:     shadow_header0     = data;
-      REG_HEADER1:     shadow_header1     = data;
-      REG_BANK_SELECT: shadow_bank_select = data & 16'h03FF;
+      REG_DWELL:         shadow_dwell       = data & 16'h07FC;
+      REG_SETTLE:        shadow_settle      = data & 16'h00FF;
+      REG_THRESHOLD:     shadow_threshold   = data;
+      REG_HEADER0:       shadow_header0     = data;
+      REG_HEADER1:       shadow_header1     = data;
+      REG_SUBARRAY_MASK: shadow_mask        = data & 16'h000F;
+      REG_BANK_SELECT:   shadow_bank_select = data & 16'h03FF;
       default: ;
     endcase
   endfunction
@@ -134,20 +137,21 @@ module acq_tb_ring (
   function automatic bit expected_read(logic [9:0] address, output logic [15:0] value);
     expected_read = 1'b1;
     case (address)
-      REG_ID:        value = ID_VALUE;
-      REG_CONTROL:   value = 16'h0000;
-      REG_DWELL:     value = shadow_dwell;
-      REG_SETTLE:    value = shadow_settle;
-      REG_THRESHOLD: value = shadow_threshold;
-      REG_HEADER0:   value = shadow_header0;
-      REG_HEADER1:   value = shadow_header1;
+      REG_ID:            value = ID_VALUE;
+      REG_CONTROL:       value = 16'h0000;
+      REG_DWELL:         value = shadow_dwell;
+      REG_SETTLE:        value = shadow_settle;
+      REG_THRESHOLD:     value = shadow_threshold;
+      REG_HEADER0:       value = shadow_header0;
+      REG_HEADER1:       value = shadow_header1;
+      REG_SUBARRAY_MASK: value = shadow_mask;
       REG_STATUS, REG_COARSE_RESULT, REG_FINE_RESULT, REG_CONFIRM_SUM, REG_CONFIRM_OFFSET,
       REG_REPLAY_RESULT, REG_REPLAY_SUM, REG_SWEEP_TAG, REG_BANK_SELECT, REG_BANK_STATUS,
       REG_BANK_DATA0, REG_BANK_DATA1: begin
         value         = 16'h0000;
         expected_read = 1'b0;
       end
-      default:       value = 16'h0000;
+      default:           value = 16'h0000;
     endcase
   endfunction
 
diff --git a/tb/razorbill_acq_tb.sv b/tb/razorbill_acq_tb.sv
index 328d3da..6d06571 100644
--- a/tb/razorbill_acq_tb.sv
+++ b/tb/razorbill_acq_tb.sv
@@ -415,6 +415,47 @@ module razorbill_acq_tb;
     return {sweep_tag, entry[25:0]};
   endfunction
 
+  // Set while a START refused during the sweep is expected: refused then
+  // stays set until the next accepted CONTROL or BANK_SELECT write, so the
+  // STATUS watcher accepts it and the results expect it.
+  bit          refused_held     = 1'b0;
+
+  // With mask_after_start set, the START is followed in the next packet by
+  // a SUBARRAY_MASK write, which lands while the START is still crossing.
+  bit          mask_after_start = 1'b0;
+  logic [15:0] next_mask        = 16'h000F;
+
+  // START, the mask write, a second START and reads of the mask and STATUS
+  // in back-to-back packets. The second START finds the first still
+  // crossing and is refused, which shows that the write came in time.
+  // At the stated clocks the core copies the payload about 20 ns after the
+  // request rises, before the next packet can reach the register. The core
+  // clock therefore runs at a quarter of the ring clock's rate until the
+  // mask has been read back, so that the core copies after the write.
+  task automatic start_then_mask(input logic [15:0] mask);
+    int          tags[3];
+    logic [15:0] value;
+    bit          delivered;
+    real         stated_ns;
+    refused_held = 1'b1;
+    stated_ns    = period_ns;
+    period_ns    = 4.0 * ring_period_ns;
+    void'(u_ring.push_packet(OP_WRITE, REG_CONTROL, CONTROL_START));
+    void'(u_ring.push_packet(OP_WRITE, REG_SUBARRAY_MASK, mask));
+    void'(u_ring.push_packet(OP_WRITE, REG_CONTROL, CONTROL_START));
+    tags[0] = u_ring.push_packet(OP_READ, REG_SUBARRAY_MASK, 16'h0000);
+    tags[1] = u_ring.push_packet(OP_READ, REG_STATUS, 16'h0000);
+    u_ring.wait_response(tags[0], value, delivered);
+    period_ns = stated_ns;
+    if (!delivered || value !== (mask & 16'h000F))
+      fail("mask", $sformatf("%s: SUBARRAY_MASK read right after the write that follows START gave %h, expected %h",
+                             case_name, value, mask & 16'h000F));
+    u_ring.wait_response(tags[1], value, delivered);
+    if (!delivered || (value & 16'h001F) !== 16'h0009)
+      fail("mask", $sformatf("%s: STATUS %h after a second START behind the mask write, expected busy and refused",
+                             case_name, value));
+  endtask
+
   // Starts the case's sweep; the first handshake is the case's cycle 0.
   task automatic start_case_body(output bit started, output int base);
     int waited;
@@ -423,6 +464,11 @@ module razorbill_acq_tb;
     wait_lanes_quiet();
     configure(int'(case_word(CASE_DWELL)), int'(case_word(CASE_SETTLE)), int'(case_word(CASE_THRESHOLD)),
               case_word(CASE_HEADER));
+
+    // The mask is written only when the register holds another value, so
+    // the runs of release 1.0 send no extra packet, and a mask written
+    // earlier (during a sweep or before a reset) is the one that START takes.
+    if (u_ring.shadow_mask != {12'd0, case_mask()}) u_ring.write(REG_SUBARRAY_MASK, {12'd0, case_mask()});
     commands = int'(case_word(CASE_COMMANDS));
     base     = u_beam.handshakes;
     u_beam.script_base  = base;
@@ -432,7 +478,9 @@ module razorbill_acq_tb;
     u_beam.set_ready(READY_SCRIPT);
     u_lanes.arm_case();
     follow_start();
-    u_ring.write(REG_CONTROL, CONTROL_START);
+    refused_held = 1'b0;
+    if (mask_after_start) start_then_mask(next_mask);
+    else u_ring.write(REG_CONTROL, CONTROL_START);
     waited = 0;
     while (u_beam.handshakes == base && waited < 2000) begin
       @(negedge clk);
@@ -450,10 +498,12 @@ module razorbill_acq_tb;
   // Plays a started case to its end and checks everything it lists.
   // bank_reads: 0 none, 1 a sample, 2 every listed entry.
   // The ring's STATUS copy during a sweep: busy, never ahead of the phase
-  // outputs, and quiet for a while after a ring reset.
+  // outputs, refused only where the test expects it, and quiet for a while
+  // after a ring reset.
   bit watch_active  = 1'b0;
   bit watch_running = 1'b0;
   int watch_reads   = 0;
+  int watch_refused = 0;
 
   task automatic watch_status();
     logic [15:0] status;
@@ -476,8 +526,9 @@ module razorbill_acq_tb;
       watch_reads++;
       phase = stat_phase;
       if (!delivered || u_ring.reset_epoch != epoch || stat_busy !== 1'b1) continue;
-      if (!status[STATUS_BUSY] || status[STATUS_DONE] || status[STATUS_REFUSED] || status[STATUS_ABORTED] ||
-          !status[STATUS_CORE_READY] || status[10:8] < PHASE_COARSE || status[10:8] > phase ||
+      if (status[STATUS_REFUSED] && refused_held) watch_refused++;
+      if (!status[STATUS_BUSY] || status[STATUS_DONE] || (status[STATUS_REFUSED] && !refused_held) ||
+          status[STATUS_ABORTED] || !status[STATUS_CORE_READY] || status[10:8] < PHASE_COARSE || status[10:8] > phase ||
           (status[STATUS_FOUND] && status[10:8] < PHASE_REPLAY))
         fail("status", $sformatf("%s: STATUS %h during the sweep, with stat_phase %0d", case_name, status, phase));
     end
@@ -677,6 +728,7 @@ module razorbill_acq_tb;
       if (!mask[n]) continue;
       expected = case_word(CASE_RESULTS + n)[15:0];
       if (n == 7) expected = {10'd0, sweep_tag};
+      if (n == 0 && refused_held) expected[STATUS_REFUSED] = 1'b1;
       u_ring.read_checked(REG_STATUS + 10'(n), value);
       if (value !== expected)
         fail("results", $sformatf("%s: register %h reads %h, expected %h", case_name, REG_STATUS + 10'(n),
@@ -909,10 +961,10 @@ module razorbill_acq_tb;
     expect_register(REG_THRESHOLD, 16'd16384, "reset value");
     expect_register(REG_HEADER0, 16'h0000, "reset value");
     expect_register(REG_HEADER1, 16'h0000, "reset value");
+    expect_register(REG_SUBARRAY_MASK, 16'h000F, "reset value");
     expect_register(REG_STATUS, 16'h0020, "reset value");
     for (int address = REG_COARSE_RESULT; address <= REG_BANK_DATA1; address++)
       expect_register(10'(address), 16'h0000, "reset value");
-    expect_register(10'h007, 16'h0000, "unlisted address");
     expect_register(10'h014, 16'h0000, "unlisted address");
     expect_register(10'h3FF, 16'h0000, "unlisted address");
 
@@ -922,6 +974,10 @@ module razorbill_acq_tb;
     u_ring.write(REG_THRESHOLD, 16'hA5C3);
     u_ring.write(REG_HEADER0, 16'h1234);
     u_ring.write(REG_HEADER1, 16'hFEDC);
+    u_ring.write(REG_SUBARRAY_MASK, 16'hFFF0);
+    expect_register(REG_SUBARRAY_MASK, 16'h0000, "bits 15:4 alone written");
+    u_ring.write(REG_SUBARRAY_MASK, 16'hFFFF);
+    expect_register(REG_SUBARRAY_MASK, 16'h000F, "all ones written");
     expect_register(REG_DWELL, 16'h07FC, "all ones written");
     expect_register(REG_SETTLE, 16'h00FF, "all ones written");
     expect_register(REG_THRESHOLD, 16'hA5C3, "written");
@@ -930,7 +986,6 @@ module razorbill_acq_tb;
 
     // read-only and unlisted registers ignore writes
     u_ring.write(REG_ID, 16'h0000);
-    u_ring.write(10'h007, 16'hFFFF);
     u_ring.write(10'h014, 16'hFFFF);
     u_ring.write(10'h2A5, 16'hFFFF);
     for (int address = REG_STATUS; address <= REG_SWEEP_TAG; address++)
@@ -939,7 +994,6 @@ module razorbill_acq_tb;
     u_ring.write(REG_BANK_DATA0, 16'hFFFF);
     u_ring.write(REG_BANK_DATA1, 16'hFFFF);
     expect_register(REG_ID, ID_VALUE, "after a write");
-    expect_register(10'h007, 16'h0000, "after a write");
     expect_register(10'h014, 16'h0000, "after a write");
     expect_register(10'h2A5, 16'h0000, "after a write");
     expect_register(REG_STATUS, 16'h0020, "after a write");
@@ -1521,6 +1575,235 @@ module razorbill_acq_tb;
     print_latency();
   endtask
 
+  // ------------------------------------------------------------------ subarray mask
+
+  // A write and a read of the same register in back-to-back packets.
+  task automatic write_read_back(input logic [9:0] address, input logic [15:0] data, input logic [15:0] expected,
+                                 input string what);
+    int          tag;
+    logic [15:0] value;
+    bit          delivered;
+    void'(u_ring.push_packet(OP_WRITE, address, data));
+    tag = u_ring.push_packet(OP_READ, address, 16'h0000);
+    u_ring.wait_response(tag, value, delivered);
+    if (!delivered || value !== expected)
+      fail("mask", $sformatf("%s: register %h read in the packet after the write gave %h, expected %h", what,
+                             address, value, expected));
+  endtask
+
+  // Each subarray alone in the sum. The first case reads every bank entry,
+  // so the banks of the three subarrays left out are seen written in full.
+  task automatic test_mask_single();
+    for (int lane = 0; lane < 4; lane++)
+      run_case($sformatf("mask_single%0d", lane), (lane == 0) ? 2 : 1);
+    print_latency();
+  endtask
+
+  task automatic test_mask_pair();
+    u_ring.traffic_rate = 20;
+    run_case("mask_pair", 1);
+    u_ring.traffic_rate = 0;
+    print_latency();
+  endtask
+
+  // START refused with no subarray in the sum, on free-running lanes; the
+  // mask never refuses ABORT.
+  task automatic test_mask_zero();
+    logic [15:0] status;
+
+    u_lanes.start_free(2, seed);
+    configure(64, 0, 0, 32'h3C5A_96E1);
+
+    // START with mask 0 in IDLE
+    write_read_back(REG_SUBARRAY_MASK, 16'hFFF0, 16'h0000, "mask 0 in IDLE");
+    u_ring.write(REG_CONTROL, CONTROL_START);
+    expect_no_command(300, "START with mask 0 in IDLE");
+    if (stat_phase !== PHASE_IDLE || stat_busy !== 1'b0) fail("mask", "START with mask 0 left IDLE");
+    expect_status(16'h071F, 16'h0008, "START with mask 0 in IDLE");
+    expect_register(REG_SWEEP_TAG, 16'h0000, "START with mask 0 in IDLE");
+
+    // ABORT, and START with ABORT, are taken with mask 0
+    u_ring.write(REG_CONTROL, CONTROL_ABORT);
+    expect_no_command(300, "ABORT in IDLE with mask 0");
+    expect_status(16'h071F, 16'h0000, "ABORT in IDLE with mask 0");
+    u_ring.write(REG_CONTROL, CONTROL_START);
+    expect_no_command(300, "second START with mask 0");
+    expect_status(16'h071F, 16'h0008, "second START with mask 0");
+    u_ring.write(REG_CONTROL, CONTROL_START | CONTROL_ABORT);
+    expect_no_command(300, "START with ABORT and mask 0");
+    expect_status(16'h071F, 16'h0000, "START with ABORT and mask 0");
+
+    // a mask that is not 0 does not make a DWELL out of range legal
+    u_ring.write(REG_SUBARRAY_MASK, 16'h0001);
+    u_ring.write(REG_DWELL, 16'd60);
+    u_ring.write(REG_CONTROL, CONTROL_START);
+    expect_no_command(300, "START with DWELL 60 and mask 1");
+    expect_status(16'h071F, 16'h0008, "START with DWELL 60 and mask 1");
+    u_ring.write(REG_DWELL, 16'd64);
+
+    // ABORT of a sweep after the mask was set to 0
+    start_free_sweep("START with mask 1");
+    wait_commands(u_beam.handshakes + 3, 3000);
+    write_read_back(REG_SUBARRAY_MASK, 16'h0000, 16'h0000, "mask 0 in COARSE");
+    abort_sweep("ABORT with mask 0");
+    expect_status(16'h0008, 16'h0000, "ABORT with mask 0");
+
+    // START with mask 0 after the abort keeps aborted
+    u_ring.write(REG_CONTROL, CONTROL_START);
+    expect_no_command(300, "START with mask 0 after an abort");
+    expect_status(16'h071F, 16'h0018, "START with mask 0 after an abort");
+    u_lanes.stop_free();
+
+    // a sweep checked against the model, then START with mask 0 in DONE,
+    // which keeps done, found and the results
+    run_case("mask_single2", 1);
+    write_read_back(REG_SUBARRAY_MASK, 16'h0000, 16'h0000, "mask 0 in DONE");
+    u_ring.write(REG_CONTROL, CONTROL_START);
+    expect_no_command(300, "START with mask 0 in DONE");
+    if (stat_phase !== PHASE_DONE || stat_done !== 1'b1) fail("mask", "START with mask 0 left DONE");
+    expect_status(16'h071F, 16'h050E, "START with mask 0 in DONE");
+    expect_register(REG_CONFIRM_SUM, case_word(CASE_RESULTS + 3)[15:0], "START with mask 0 in DONE");
+    expect_register(REG_SWEEP_TAG, {10'd0, sweep_tag}, "START with mask 0 in DONE");
+    print_latency();
+  endtask
+
+  // A mask written during a sweep reads back at once and takes effect only
+  // at the next START that the core takes. A START during the sweep carries
+  // the new mask across and is ignored by the core. A START with mask 0
+  // during the sweep is refused, and the sweep ends as its case lists.
+  task automatic test_mask_during_sweep();
+    bit          started;
+    int          base;
+    logic [15:0] status;
+
+    if (!load_case(case_folder, "mask_pair", segments)) return;
+    start_case(started, base);
+    if (!started) return;
+    wait_commands(base + 4, 3000);
+    write_read_back(REG_SUBARRAY_MASK, 16'h0005, 16'h0005, "mask written in COARSE");
+    u_ring.write(REG_CONTROL, CONTROL_START);
+    wait_commands(u_beam.handshakes + 2, 3000);
+    expect_status(16'h070F, 16'h0101, "START in COARSE after a mask write");
+    wait_phase(PHASE_FINE, 60000);
+    write_read_back(REG_SUBARRAY_MASK, 16'h0000, 16'h0000, "mask written in FINE");
+
+    // START with mask 0 in FINE
+    refused_held = 1'b1;
+    u_ring.write(REG_CONTROL, CONTROL_START);
+    read_status(status);
+    if ((status & 16'h001F) !== 16'h0009 || status[10:8] < PHASE_COARSE || status[10:8] > stat_phase)
+      fail("mask", $sformatf("START with mask 0 in FINE: STATUS %h, expected busy and refused in the sweep",
+                             status));
+
+    // The case's end is awaited from FINE, so that the STATUS watcher reads
+    // in FINE too.
+    fork
+      begin
+        wait_phase(PHASE_CONFIRM, 60000);
+        write_read_back(REG_SUBARRAY_MASK, 16'hFFF5, 16'h0005, "mask written in CONFIRM");
+      end
+      finish_case(base, 1);
+    join
+    $display("BENCH %0d STATUS reads in the sweep showed the refused START", watch_refused);
+    if (watch_refused == 0) fail("mask", "no STATUS read in the sweep after the refused START");
+
+    // mask_swap is the sky of mask_pair under mask 0x5, already written.
+    // A write of 0xA follows its START while the START crosses, and the
+    // next START, that of mask_pair, takes 0xA.
+    mask_after_start = 1'b1;
+    next_mask        = 16'hFFFA;
+    run_case("mask_swap", 1);
+    mask_after_start = 1'b0;
+    run_case("mask_pair", 0);
+    print_latency();
+  endtask
+
+  // A ring reset; SUBARRAY_MASK is read in the first ring cycle after the
+  // synchronized reset ends and holds its reset value.
+  task automatic ring_reset_mask(input int low_cycles, input string what);
+    int          tag;
+    int          rate;
+    logic [15:0] value;
+    bit          delivered;
+    rate = u_ring.traffic_rate;
+    ring_reset(low_cycles);
+    u_ring.traffic_rate = 0;
+    @(posedge ring_clk);
+    @(negedge ring_clk);
+    tag = u_ring.push_packet(OP_READ, REG_SUBARRAY_MASK, 16'h0000);
+    u_ring.wait_response(tag, value, delivered);
+    if (!delivered || value !== 16'h000F)
+      fail("reset", $sformatf("%s: SUBARRAY_MASK read in the first ring cycle after the reset gave %h (delivered %b)",
+                              what, value, delivered));
+    u_ring.traffic_rate = rate;
+  endtask
+
+  task automatic test_mask_ring_reset();
+    bit          started;
+    int          base;
+    int          tag;
+    bit          delivered;
+    logic [15:0] value;
+    logic [15:0] status;
+    logic [2:0]  phase_before;
+    int          offsets[4] = '{0, 1, 2, 9};
+
+    // core reset alone: the ring keeps the mask, and the next START takes it
+    u_ring.write(REG_SUBARRAY_MASK, 16'h0002);
+    core_reset(4);
+    tag = u_ring.push_packet(OP_READ, REG_SUBARRAY_MASK, 16'h0000);
+    u_ring.wait_response(tag, value, delivered);
+    if (!delivered || value !== 16'h0002)
+      fail("reset", $sformatf("SUBARRAY_MASK read right after a core reset gave %h (delivered %b)", value, delivered));
+    wait_status(STATUS_CORE_READY, 1'b1, 100, status);
+    run_case("mask_single1", 1);
+
+    // ring reset in FINE: the register returns to 0xF, the sweep keeps 0x2
+    u_ring.traffic_rate = 20;
+    start_case(started, base);
+    if (!started) return;
+    wait_phase(PHASE_FINE, 60000);
+    ring_reset_mask(3, "ring reset in FINE");
+    finish_case(base, 1);
+    u_ring.traffic_rate = 0;
+
+    // Ring resets while a START with mask 0x2 crosses. A START withdrawn by
+    // the reset leaves no sweep, and the next START takes the reset value
+    // 0xF; one already answered runs on the mask it copied.
+    foreach (offsets[i]) begin
+      if (!load_case(case_folder, "mask_single1", segments)) return;
+      wait_lanes_quiet();
+      configure(int'(case_word(CASE_DWELL)), int'(case_word(CASE_SETTLE)), int'(case_word(CASE_THRESHOLD)),
+                case_word(CASE_HEADER));
+      u_ring.write(REG_SUBARRAY_MASK, 16'h0002);
+      phase_before = stat_phase;
+      base = u_beam.handshakes;
+      u_beam.script_base  = base;
+      u_beam.script_count = 0;
+      u_beam.set_ready(READY_HIGH);
+      u_lanes.arm_case();
+      follow_start();
+      tag = u_ring.push_packet(OP_WRITE, REG_CONTROL, CONTROL_START);
+      wait_packet_entered(tag, offsets[i]);
+      ring_reset_mask(2, "ring reset with START crossing");
+      repeat (300) @(negedge clk);
+      if (u_beam.handshakes > base) begin
+        $display("BENCH START with mask 2 survived a ring reset %0d ring cycles after it", offsets[i]);
+        if (offsets[i] == 0) fail("reset", "a ring reset in the ring cycle after START did not withdraw it");
+        finish_case(base, 1);
+      end else begin
+        $display("BENCH START with mask 2 withdrawn by a ring reset %0d ring cycles after it", offsets[i]);
+        u_lanes.disarm();
+        follower_expect = 1'b0;
+        if (stat_phase !== phase_before)
+          fail("reset", $sformatf("no beam command, yet the phase went from %0d to %0d", phase_before, stat_phase));
+        expect_status(16'h0701, {5'd0, phase_before, 8'h00}, "START withdrawn by a ring reset");
+        run_case("mask_full", 1);
+      end
+    end
+    print_latency();
+  endtask
+
   // ------------------------------------------------------------------ dispatch
 
   // Each run is a process of its own, which keeps every built function small.
@@ -1530,6 +1813,30 @@ module razorbill_acq_tb;
   bit control_run    = 1'b0;
   bit core_reset_run = 1'b0;
   bit ring_reset_run = 1'b0;
+  bit mask_run       = 1'b0;
+
+  // A mask run may name several tests, joined by commas, which then run
+  // one after the other in one simulation.
+  string mask_tests[$];
+
+  function automatic void split_tests(string names);
+    int first;
+    first = 0;
+    for (int i = 0; i <= names.len(); i++) begin
+      if (i == names.len() || names.getc(i) == ",") begin
+        mask_tests.push_back(names.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+  endfunction
+
+  function automatic bit mask_tests_known();
+    if (mask_tests.size() == 0) return 1'b0;
+    foreach (mask_tests[i])
+      if (!(mask_tests[i] inside {"mask_single", "mask_pair", "mask_zero", "mask_during_sweep", "mask_ring_reset"}))
+        return 1'b0;
+    return 1'b1;
+  endfunction
 
   initial begin
     wait (run_started && case_run);
@@ -1566,6 +1873,22 @@ module razorbill_acq_tb;
     run_finished = 1'b1;
   end
 
+  initial begin
+    wait (run_started && mask_run);
+    foreach (mask_tests[i]) begin
+      $display("BENCH test %s", mask_tests[i]);
+      case (mask_tests[i])
+        "mask_single":       test_mask_single();
+        "mask_pair":         test_mask_pair();
+        "mask_zero":         test_mask_zero();
+        "mask_during_sweep": test_mask_during_sweep();
+        "mask_ring_reset":   test_mask_ring_reset();
+        default: ;
+      endcase
+    end
+    run_finished = 1'b1;
+  end
+
   // ------------------------------------------------------------------ main
 
   initial begin
@@ -1585,8 +1908,10 @@ module razorbill_acq_tb;
     join_none
 
     $display("BENCH run %s, S = %0d, clk period %0.3f ns", test_name, segments, period_ns);
+    split_tests(test_name);
+    mask_run = mask_tests_known();
     if (!(test_name inside {"workload", "dwell_limits", "full_scale", "lane_jitter", "ready_low", "control",
-                            "bank_collide", "core_reset", "ring_reset"}))
+                            "bank_collide", "core_reset", "ring_reset"}) && !mask_run)
       fail("bench", $sformatf("no run named %s", test_name));
     case_run       = (test_name inside {"workload", "dwell_limits", "full_scale", "lane_jitter", "ready_low"});
     control_run    = (test_name inside {"control", "bank_collide"});
diff --git a/design.json b/design.json
index 18413c2..68ddab1 100644
--- a/design.json
+++ b/design.json
@@ -70,7 +70,10 @@
       "+test=control",
       "+test=bank_collide",
       "+test=core_reset",
-      "+test=ring_reset"
+      "+test=ring_reset",
+      "+test=mask_single,mask_pair",
+      "+test=mask_zero,mask_during_sweep",
+      "+test=mask_ring_reset"
     ]
   },
   "spec": "doc/spec.rst",
