diff --git a/tb/acq_tb_pkg.sv b/tb/acq_tb_pkg.sv
index 67c04ca..c1e2c27 100644
--- a/tb/acq_tb_pkg.sv
+++ b/tb/acq_tb_pkg.sv
@@ -34,12 +34,15 @@ package acq_tb_pkg;
   localparam logic [9:0] REG_BANK_STATUS    = 10'h011;
   localparam logic [9:0] REG_BANK_DATA0     = 10'h012;
   localparam logic [9:0] REG_BANK_DATA1     = 10'h013;
+  localparam logic [9:0] REG_CONFIG_LOCK    = 10'h014;
 
   localparam logic [15:0] ID_VALUE = 16'h5241;
 
   localparam logic [15:0] CONTROL_START = 16'h0001;
   localparam logic [15:0] CONTROL_ABORT = 16'h0002;
 
+  localparam logic [15:0] CONFIG_LOCK_SET = 16'h0001;
+
   // STATUS bits
   localparam int STATUS_BUSY       = 0;
   localparam int STATUS_DONE       = 1;
diff --git a/tb/acq_tb_ring.sv b/tb/acq_tb_ring.sv
index 94fdb8d..ef9c623 100644
--- a/tb/acq_tb_ring.sv
+++ b/tb/acq_tb_ring.sv
@@ -62,6 +62,8 @@ module acq_tb_ring (
   logic [15:0] shadow_header1;
   logic [15:0] shadow_mask;
   logic [15:0] shadow_bank_select;
+  logic        shadow_lock;
+  int          locked_writes = 0;
 
   initial begin
     ring_in_valid = 1'b0;
@@ -115,11 +117,19 @@ module acq_tb_ring (
     shadow_header1     = 16'h0000;
     shadow_mask        = 16'h000F;
     shadow_bank_select = 16'h0000;
+    shadow_lock        = 1'b0;
   endfunction
 
   // ------------------------------------------------------------------ register model
 
+  // With LOCK set the six settings keep their values. The core reset
+  // leaves LOCK, and only the ring reset (reset_shadow) clears it.
   function automatic void shadow_write(logic [9:0] address, logic [15:0] data);
+    if (shadow_lock && address inside {REG_DWELL, REG_SETTLE, REG_THRESHOLD, REG_HEADER0, REG_HEADER1,
+                                       REG_SUBARRAY_MASK}) begin
+      locked_writes++;
+      return;
+    end
     case (address)
       REG_DWELL:         shadow_dwell       = data & 16'h07FC;
       REG_SETTLE:        shadow_settle      = data & 16'h00FF;
@@ -128,6 +138,7 @@ module acq_tb_ring (
       REG_HEADER1:       shadow_header1     = data;
       REG_SUBARRAY_MASK: shadow_mask        = data & 16'h000F;
       REG_BANK_SELECT:   shadow_bank_select = data & 16'h03FF;
+      REG_CONFIG_LOCK:   shadow_lock        = shadow_lock | data[0];
       default: ;
     endcase
   endfunction
@@ -145,6 +156,7 @@ module acq_tb_ring (
       REG_HEADER0:       value = shadow_header0;
       REG_HEADER1:       value = shadow_header1;
       REG_SUBARRAY_MASK: value = shadow_mask;
+      REG_CONFIG_LOCK:   value = {15'd0, shadow_lock};
       REG_STATUS, REG_COARSE_RESULT, REG_FINE_RESULT, REG_CONFIRM_SUM, REG_CONFIRM_OFFSET,
       REG_REPLAY_RESULT, REG_REPLAY_SUM, REG_SWEEP_TAG, REG_BANK_SELECT, REG_BANK_STATUS,
       REG_BANK_DATA0, REG_BANK_DATA1: begin
diff --git a/tb/razorbill_acq_tb.sv b/tb/razorbill_acq_tb.sv
index 6d06571..9b76331 100644
--- a/tb/razorbill_acq_tb.sv
+++ b/tb/razorbill_acq_tb.sv
@@ -456,19 +456,49 @@ module razorbill_acq_tb;
                              case_name, value));
   endtask
 
+  // With lock_after_start set, LOCK is set and the START is followed in
+  // the next packets by a write to each of the six settings, which land
+  // while the START is still crossing. The core clock runs slowly until
+  // they are read back, as in start_then_mask.
+  bit lock_after_start = 1'b0;
+
+  // With keep_settings set, a case is started on the settings that the
+  // registers hold, which a lock test wrote before LOCK.
+  bit keep_settings = 1'b0;
+
+  task automatic start_then_locked();
+    real stated_ns;
+    int  tag;
+    bit  delivered;
+    logic [15:0] status;
+    refused_held = 1'b1;
+    stated_ns    = period_ns;
+    period_ns    = 4.0 * ring_period_ns;
+    void'(u_ring.push_packet(OP_WRITE, REG_CONTROL, CONTROL_START));
+    locked_burst(PHASE_IDLE, "six locked writes while START crosses", 1'b0);
+    period_ns = stated_ns;
+    tag = u_ring.push_packet(OP_READ, REG_STATUS, 16'h0000);
+    u_ring.wait_response(tag, status, delivered);
+    if (!delivered || (status & 16'h0019) !== 16'h0009)
+      fail("lock", $sformatf("%s: STATUS %h after the locked writes behind START, expected busy and refused",
+                             case_name, status));
+  endtask
+
   // Starts the case's sweep; the first handshake is the case's cycle 0.
   task automatic start_case_body(output bit started, output int base);
     int waited;
     int commands;
     started = 1'b0;
     wait_lanes_quiet();
-    configure(int'(case_word(CASE_DWELL)), int'(case_word(CASE_SETTLE)), int'(case_word(CASE_THRESHOLD)),
-              case_word(CASE_HEADER));
+    if (!keep_settings)
+      configure(int'(case_word(CASE_DWELL)), int'(case_word(CASE_SETTLE)), int'(case_word(CASE_THRESHOLD)),
+                case_word(CASE_HEADER));
 
     // The mask is written only when the register holds another value, so
     // the runs of release 1.0 send no extra packet, and a mask written
     // earlier (during a sweep or before a reset) is the one that START takes.
-    if (u_ring.shadow_mask != {12'd0, case_mask()}) u_ring.write(REG_SUBARRAY_MASK, {12'd0, case_mask()});
+    if (!keep_settings && u_ring.shadow_mask != {12'd0, case_mask()})
+      u_ring.write(REG_SUBARRAY_MASK, {12'd0, case_mask()});
     commands = int'(case_word(CASE_COMMANDS));
     base     = u_beam.handshakes;
     u_beam.script_base  = base;
@@ -480,6 +510,7 @@ module razorbill_acq_tb;
     follow_start();
     refused_held = 1'b0;
     if (mask_after_start) start_then_mask(next_mask);
+    else if (lock_after_start) start_then_locked();
     else u_ring.write(REG_CONTROL, CONTROL_START);
     waited = 0;
     while (u_beam.handshakes == base && waited < 2000) begin
@@ -965,7 +996,8 @@ module razorbill_acq_tb;
     expect_register(REG_STATUS, 16'h0020, "reset value");
     for (int address = REG_COARSE_RESULT; address <= REG_BANK_DATA1; address++)
       expect_register(10'(address), 16'h0000, "reset value");
-    expect_register(10'h014, 16'h0000, "unlisted address");
+    expect_register(REG_CONFIG_LOCK, 16'h0000, "reset value");
+    expect_register(10'h015, 16'h0000, "unlisted address");
     expect_register(10'h3FF, 16'h0000, "unlisted address");
 
     // writable bits
@@ -986,7 +1018,7 @@ module razorbill_acq_tb;
 
     // read-only and unlisted registers ignore writes
     u_ring.write(REG_ID, 16'h0000);
-    u_ring.write(10'h014, 16'hFFFF);
+    u_ring.write(10'h015, 16'hFFFF);
     u_ring.write(10'h2A5, 16'hFFFF);
     for (int address = REG_STATUS; address <= REG_SWEEP_TAG; address++)
       u_ring.write(10'(address), 16'hFFFF);
@@ -994,7 +1026,7 @@ module razorbill_acq_tb;
     u_ring.write(REG_BANK_DATA0, 16'hFFFF);
     u_ring.write(REG_BANK_DATA1, 16'hFFFF);
     expect_register(REG_ID, ID_VALUE, "after a write");
-    expect_register(10'h014, 16'h0000, "after a write");
+    expect_register(10'h015, 16'h0000, "after a write");
     expect_register(10'h2A5, 16'h0000, "after a write");
     expect_register(REG_STATUS, 16'h0020, "after a write");
     for (int address = REG_COARSE_RESULT; address <= REG_SWEEP_TAG; address++)
@@ -1804,6 +1836,302 @@ module razorbill_acq_tb;
     print_latency();
   endtask
 
+  // ------------------------------------------------------------------ configuration lock
+
+  localparam logic [9:0] SETTINGS[6] = '{REG_DWELL, REG_SETTLE, REG_THRESHOLD, REG_HEADER0, REG_HEADER1,
+                                         REG_SUBARRAY_MASK};
+
+  function automatic logic [15:0] setting_value(logic [9:0] address);
+    logic [15:0] value;
+    void'(u_ring.expected_read(address, value));
+    return value;
+  endfunction
+
+  // A legal value that differs from the register's, so that a sweep taking
+  // it would give other results
+  function automatic logic [15:0] other_value(logic [9:0] address);
+    logic [15:0] value;
+    value = setting_value(address);
+    case (address)
+      REG_DWELL:         return (value == 16'd64) ? 16'd68 : 16'd64;
+      REG_SETTLE:        return value ^ 16'h0001;
+      REG_SUBARRAY_MASK: return value ^ 16'h000F;
+      default:           return ~value;
+    endcase
+  endfunction
+
+  // A write to each of the six settings in back-to-back packets, then a
+  // read of each and of STATUS. With LOCK set every register keeps its
+  // value and refused is set. The phase is checked when the last write has
+  // entered, unless the caller gives none (PHASE_IDLE with check_phase 0).
+  task automatic locked_burst(input logic [2:0] phase, input string what, input bit check_phase = 1'b1);
+    logic [15:0] kept[6];
+    int          tags[7];
+    int          last;
+    logic [15:0] value;
+    bit          delivered;
+    foreach (SETTINGS[i]) begin
+      kept[i] = setting_value(SETTINGS[i]);
+      last    = u_ring.push_packet(OP_WRITE, SETTINGS[i], other_value(SETTINGS[i]));
+    end
+    foreach (SETTINGS[i]) tags[i] = u_ring.push_packet(OP_READ, SETTINGS[i], 16'h0000);
+    tags[6] = u_ring.push_packet(OP_READ, REG_STATUS, 16'h0000);
+    wait_packet_entered(last, 0);
+    if (check_phase && stat_phase !== phase)
+      fail("lock", $sformatf("%s: the writes ended in phase %0d, not %0d", what, stat_phase, phase));
+    foreach (SETTINGS[i]) begin
+      u_ring.wait_response(tags[i], value, delivered);
+      if (!delivered || value !== kept[i])
+        fail("lock", $sformatf("%s: register %h reads %h after a locked write, expected %h", what, SETTINGS[i],
+                               value, kept[i]));
+    end
+    u_ring.wait_response(tags[6], value, delivered);
+    if (!delivered || !value[STATUS_REFUSED])
+      fail("lock", $sformatf("%s: STATUS %h after the locked writes, refused not set", what, value));
+  endtask
+
+  // A bank read, whose accepted BANK_SELECT write clears refused.
+  task automatic clear_refused(input string what);
+    logic [31:0] entry;
+    logic [15:0] bank_status;
+    bank_read(0, 8, entry, bank_status);
+    expect_status(16'h0008, 16'h0000, $sformatf("%s: bank read", what));
+  endtask
+
+  // A write to one settings register, a read of it and of STATUS in
+  // back-to-back packets, with refused clear before it.
+  task automatic locked_write(input logic [9:0] address, input string what);
+    int          tags[2];
+    logic [15:0] kept;
+    logic [15:0] value;
+    bit          delivered;
+    kept = setting_value(address);
+    void'(u_ring.push_packet(OP_WRITE, address, other_value(address)));
+    tags[0] = u_ring.push_packet(OP_READ, address, 16'h0000);
+    tags[1] = u_ring.push_packet(OP_READ, REG_STATUS, 16'h0000);
+    u_ring.wait_response(tags[0], value, delivered);
+    if (!delivered || value !== kept)
+      fail("lock", $sformatf("%s: register %h reads %h after a locked write, expected %h", what, address, value,
+                             kept));
+    u_ring.wait_response(tags[1], value, delivered);
+    if (!delivered || !value[STATUS_REFUSED])
+      fail("lock", $sformatf("%s: STATUS %h after a locked write to %h, refused not set", what, value, address));
+  endtask
+
+  // Writes the settings of the loaded case, then sets LOCK.
+  task automatic configure_locked();
+    configure(int'(case_word(CASE_DWELL)), int'(case_word(CASE_SETTLE)), int'(case_word(CASE_THRESHOLD)),
+              case_word(CASE_HEADER));
+    u_ring.write(REG_SUBARRAY_MASK, {12'd0, case_mask()});
+    write_read_back(REG_CONFIG_LOCK, CONFIG_LOCK_SET, 16'h0001, "LOCK set for the case");
+  endtask
+
+  // Register and refused rules in IDLE on free-running lanes, then a sweep
+  // started and aborted with LOCK set.
+  task automatic test_lock_registers();
+    int          tags[3];
+    logic [15:0] value;
+    bit          delivered;
+    logic [31:0] entry;
+    logic [15:0] bank_status;
+
+    wait_lanes_quiet();
+    u_lanes.start_free(2, seed);
+    configure(64, 0, 0, 32'h3C5A_96E1);
+    u_ring.write(REG_SUBARRAY_MASK, 16'h000F);
+
+    // LOCK clear: bit 0 clear leaves it clear, and the settings take writes
+    u_ring.write(REG_CONTROL, CONTROL_ABORT);
+    expect_register(REG_CONFIG_LOCK, 16'h0000, "before the lock");
+    write_read_back(REG_CONFIG_LOCK, 16'hFFFE, 16'h0000, "CONFIG_LOCK written with bit 0 clear");
+    foreach (SETTINGS[i]) begin
+      value = other_value(SETTINGS[i]);
+      write_read_back(SETTINGS[i], value, value, "settings write with LOCK clear");
+    end
+    expect_status(16'h0008, 16'h0000, "settings writes with LOCK clear");
+    configure(64, 0, 0, 32'h3C5A_96E1);
+    u_ring.write(REG_SUBARRAY_MASK, 16'h000F);
+
+    // a CONFIG_LOCK write with bit 0 clear, and a settings write, leave refused set
+    u_ring.write(REG_DWELL, 16'd60);
+    u_ring.write(REG_CONTROL, CONTROL_START);
+    expect_no_command(300, "START with DWELL 60");
+    expect_status(16'h0008, 16'h0008, "START with DWELL 60");
+    write_read_back(REG_CONFIG_LOCK, 16'hFFFE, 16'h0000, "CONFIG_LOCK bit 0 clear with refused set");
+    expect_status(16'h0008, 16'h0008, "CONFIG_LOCK written with bit 0 clear and refused set");
+    u_ring.write(REG_DWELL, 16'd64);
+    expect_status(16'h0008, 16'h0008, "DWELL written with refused set");
+
+    // DWELL written in the packet before LOCK, which is written with other
+    // bits, and again in the packet after it
+    u_ring.write(REG_CONTROL, CONTROL_ABORT);
+    expect_status(16'h0008, 16'h0000, "ABORT before the lock");
+    void'(u_ring.push_packet(OP_WRITE, REG_DWELL, 16'd72));
+    void'(u_ring.push_packet(OP_WRITE, REG_CONFIG_LOCK, 16'h8001));
+    void'(u_ring.push_packet(OP_WRITE, REG_DWELL, 16'd68));
+    tags[0] = u_ring.push_packet(OP_READ, REG_DWELL, 16'h0000);
+    tags[1] = u_ring.push_packet(OP_READ, REG_CONFIG_LOCK, 16'h0000);
+    tags[2] = u_ring.push_packet(OP_READ, REG_STATUS, 16'h0000);
+    u_ring.wait_response(tags[0], value, delivered);
+    if (!delivered || value !== 16'd72)
+      fail("lock", $sformatf("DWELL written around the LOCK write reads %h, expected 0048", value));
+    u_ring.wait_response(tags[1], value, delivered);
+    if (!delivered || value !== 16'h0001) fail("lock", $sformatf("CONFIG_LOCK reads %h after 0x8001", value));
+    u_ring.wait_response(tags[2], value, delivered);
+    if (!delivered || !value[STATUS_REFUSED]) fail("lock", $sformatf("STATUS %h after LOCK and DWELL", value));
+
+    // refused: an accepted ABORT clears it, a LOCK write neither sets nor
+    // clears it, and bit 0 clear leaves LOCK set
+    u_ring.write(REG_CONTROL, CONTROL_ABORT);
+    expect_status(16'h0008, 16'h0000, "ABORT with LOCK set");
+    write_read_back(REG_CONFIG_LOCK, CONFIG_LOCK_SET, 16'h0001, "LOCK written again with refused clear");
+    expect_status(16'h0008, 16'h0000, "LOCK written again with refused clear");
+    write_read_back(REG_CONFIG_LOCK, 16'h0000, 16'h0001, "CONFIG_LOCK written with 0");
+    write_read_back(REG_CONFIG_LOCK, 16'hFFFE, 16'h0001, "CONFIG_LOCK written with 0xfffe");
+    expect_status(16'h0008, 16'h0000, "CONFIG_LOCK written with bit 0 clear, refused clear");
+
+    // each settings register alone, refused cleared before by ABORT or by
+    // an accepted BANK_SELECT write in turn
+    foreach (SETTINGS[i]) begin
+      if (i % 2 == 0) u_ring.write(REG_CONTROL, CONTROL_ABORT);
+      else bank_read(i, 17 * i, entry, bank_status);
+      expect_status(16'h0008, 16'h0000, $sformatf("refused cleared before a locked write to %h", SETTINGS[i]));
+      locked_write(SETTINGS[i], "IDLE");
+    end
+    write_read_back(REG_CONFIG_LOCK, CONFIG_LOCK_SET, 16'h0001, "LOCK written with refused set");
+    expect_status(16'h0008, 16'h0008, "LOCK written with refused set");
+    u_ring.write(REG_CONTROL, 16'h0000);
+    expect_status(16'h0008, 16'h0008, "CONTROL 0 with LOCK set");
+
+    // START and ABORT are taken with LOCK set; START clears refused
+    start_free_sweep("START with LOCK set");
+    expect_status(16'h0009, 16'h0001, "START with LOCK set");
+    wait_commands(u_beam.handshakes + 2, 3000);
+    locked_burst(PHASE_COARSE, "COARSE on free lanes");
+    abort_sweep("ABORT with LOCK set");
+    expect_status(16'h0008, 16'h0000, "ABORT with LOCK set");
+    expect_register(REG_CONFIG_LOCK, 16'h0001, "after a sweep and an abort");
+    u_lanes.stop_free();
+    $display("BENCH %0d writes met LOCK", u_ring.locked_writes);
+  endtask
+
+  // mask_pair with LOCK set: the writes that follow its START, and those in
+  // each phase, are refused; so are those in DONE before the case is run
+  // again, and both sweeps give the case's results.
+  task automatic test_lock_sweep();
+    bit started;
+    int base;
+
+    if (!load_case(case_folder, "mask_pair", segments)) return;
+    wait_lanes_quiet();
+    configure_locked();
+    keep_settings    = 1'b1;
+    lock_after_start = 1'b1;
+    start_case(started, base);
+    lock_after_start = 1'b0;
+    if (!started) return;
+    wait_commands(base + 4, 3000);
+    clear_refused("COARSE");
+    locked_burst(PHASE_COARSE, "COARSE");
+    fork
+      begin
+        wait_phase(PHASE_FINE, 60000);
+        clear_refused("FINE");
+        locked_burst(PHASE_FINE, "FINE");
+        wait_phase(PHASE_CONFIRM, 60000);
+        clear_refused("CONFIRM");
+        locked_burst(PHASE_CONFIRM, "CONFIRM");
+        clear_refused("CONFIRM, before REPLAY");
+        wait_phase(PHASE_REPLAY, 2000);
+        locked_burst(PHASE_REPLAY, "REPLAY");
+      end
+      finish_case(base, 1);
+    join
+    clear_refused("DONE");
+    locked_burst(PHASE_DONE, "DONE");
+    run_case("mask_pair", 0);
+    keep_settings = 1'b0;
+    expect_register(REG_CONFIG_LOCK, 16'h0001, "after two sweeps");
+    print_latency();
+  endtask
+
+  // Core resets keep LOCK and the settings, and the first START after them
+  // takes the settings; a ring reset in a sweep clears LOCK and the sweep
+  // ends on its copy.
+  task automatic test_lock_resets();
+    bit          started;
+    int          base;
+    int          tags[3];
+    logic [15:0] value;
+    logic [15:0] status;
+    bit          delivered;
+
+    if (!load_case(case_folder, "mask_pair", segments)) return;
+    wait_lanes_quiet();
+    configure_locked();
+    keep_settings = 1'b1;
+
+    // core reset in COARSE with refused set, then reads in the first ring
+    // cycle after it
+    u_lanes.start_free(1, seed);
+    start_free_sweep("START before a core reset with LOCK set");
+    wait_commands(u_beam.handshakes + 4, 3000);
+    locked_write(REG_THRESHOLD, "before a core reset");
+    core_reset(20);
+    tags[0] = u_ring.push_packet(OP_READ, REG_CONFIG_LOCK, 16'h0000);
+    tags[1] = u_ring.push_packet(OP_READ, REG_DWELL, 16'h0000);
+    tags[2] = u_ring.push_packet(OP_READ, REG_SUBARRAY_MASK, 16'h0000);
+    u_ring.wait_response(tags[0], value, delivered);
+    if (!delivered || value !== 16'h0001)
+      fail("lock", $sformatf("CONFIG_LOCK read right after a core reset gave %h (delivered %b)", value, delivered));
+    u_ring.wait_response(tags[2], value, delivered);
+    wait_status(STATUS_CORE_READY, 1'b1, 100, status);
+    u_lanes.stop_free();
+    u_ring.write(REG_CONTROL, CONTROL_ABORT);
+    expect_status(16'h0008, 16'h0000, "ABORT after the core reset");
+    locked_write(REG_SUBARRAY_MASK, "after a core reset");
+    locked_write(REG_DWELL, "after a core reset");
+
+    // core reset in IDLE, then the case: its START takes the locked settings
+    core_reset_checked(3, "core reset in IDLE with LOCK set");
+    expect_register(REG_CONFIG_LOCK, 16'h0001, "after a core reset in IDLE");
+    run_case("mask_pair", 1);
+
+    // ring reset in FINE: LOCK clear in the first ring cycle after it, the
+    // settings writable, and the sweep ends on its copy
+    u_ring.traffic_rate = 20;
+    start_case(started, base);
+    if (!started) return;
+    wait_phase(PHASE_FINE, 60000);
+    ring_reset(3);
+    u_ring.traffic_rate = 0;
+    @(posedge ring_clk);
+    @(negedge ring_clk);
+    tags[0] = u_ring.push_packet(OP_READ, REG_CONFIG_LOCK, 16'h0000);
+    u_ring.wait_response(tags[0], value, delivered);
+    if (!delivered || value !== 16'h0000)
+      fail("lock", $sformatf("CONFIG_LOCK read in the first ring cycle after a ring reset gave %h (delivered %b)",
+                             value, delivered));
+    write_read_back(REG_SUBARRAY_MASK, 16'h0005, 16'h0005, "mask written after a ring reset with LOCK set");
+    write_read_back(REG_DWELL, 16'd96, 16'd96, "DWELL written after a ring reset with LOCK set");
+    u_ring.traffic_rate = 20;
+    finish_case(base, 1);
+    u_ring.traffic_rate = 0;
+    keep_settings = 1'b0;
+
+    // ring reset in DONE
+    write_read_back(REG_CONFIG_LOCK, CONFIG_LOCK_SET, 16'h0001, "LOCK set in DONE");
+    ring_reset_pulse();
+    tags[0] = u_ring.push_packet(OP_READ, REG_CONFIG_LOCK, 16'h0000);
+    u_ring.wait_response(tags[0], value, delivered);
+    if (!delivered || value !== 16'h0000)
+      fail("lock", $sformatf("CONFIG_LOCK read right after a ring reset in DONE gave %h (delivered %b)", value,
+                             delivered));
+    write_read_back(REG_SETTLE, 16'd5, 16'd5, "SETTLE written after a ring reset in DONE");
+    expect_status(16'h0008, 16'h0000, "SETTLE written after a ring reset in DONE");
+    print_latency();
+  endtask
+
   // ------------------------------------------------------------------ dispatch
 
   // Each run is a process of its own, which keeps every built function small.
@@ -1815,8 +2143,8 @@ module razorbill_acq_tb;
   bit ring_reset_run = 1'b0;
   bit mask_run       = 1'b0;
 
-  // A mask run may name several tests, joined by commas, which then run
-  // one after the other in one simulation.
+  // A run of the mask and lock tests may name several of them, joined by
+  // commas, which then run one after the other in one simulation.
   string mask_tests[$];
 
   function automatic void split_tests(string names);
@@ -1833,7 +2161,8 @@ module razorbill_acq_tb;
   function automatic bit mask_tests_known();
     if (mask_tests.size() == 0) return 1'b0;
     foreach (mask_tests[i])
-      if (!(mask_tests[i] inside {"mask_single", "mask_pair", "mask_zero", "mask_during_sweep", "mask_ring_reset"}))
+      if (!(mask_tests[i] inside {"mask_single", "mask_pair", "mask_zero", "mask_during_sweep", "mask_ring_reset",
+                                  "lock_registers", "lock_sweep", "lock_resets"}))
         return 1'b0;
     return 1'b1;
   endfunction
@@ -1883,6 +2212,9 @@ module razorbill_acq_tb;
         "mask_zero":         test_mask_zero();
         "mask_during_sweep": test_mask_during_sweep();
         "mask_ring_reset":   test_mask_ring_reset();
+        "lock_registers":    test_lock_registers();
+        "lock_sweep":        test_lock_sweep();
+        "lock_resets":       test_lock_resets();
         default: ;
       endcase
     end
diff --git a/design.json b/design.json
index 68ddab1..6a7bc01 100644
--- a/design.json
+++ b/design.json
@@ -71,9 +71,9 @@
       "+test=bank_collide",
       "+test=core_reset",
       "+test=ring_reset",
-      "+test=mask_single,mask_pair",
-      "+test=mask_zero,mask_during_sweep",
-      "+test=mask_ring_reset"
+      "+test=mask_single,mask_pair,lock_sweep",
+      "+test=mask_zero,mask_during_sweep,lock_registers",
+      "+test=mask_ring_reset,lock_resets"
     ]
   },
   "spec": "doc/spec.rst",
