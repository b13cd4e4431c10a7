--- a/tb/acq_tb_pkg.sv
+++ b/tb/acq_tb_pkg.sv
@@ -35,11 +35,14 @@
   localparam logic [9:0] REG_BANK_DATA0     = 10'h012;
   localparam logic [9:0] REG_BANK_DATA1     = 10'h013;
   localparam logic [9:0] REG_CONFIG_LOCK    = 10'h014;
+  localparam logic [9:0] REG_MBIST_STATUS   = 10'h015;
+  localparam logic [9:0] REG_MBIST_FAIL     = 10'h016;
 
   localparam logic [15:0] ID_VALUE = 16'h5241;
 
   localparam logic [15:0] CONTROL_START = 16'h0001;
   localparam logic [15:0] CONTROL_ABORT = 16'h0002;
+  localparam logic [15:0] CONTROL_MBIST = 16'h0004;
 
   localparam logic [15:0] CONFIG_LOCK_SET = 16'h0001;
 
@@ -50,6 +53,18 @@
   localparam int STATUS_REFUSED    = 3;
   localparam int STATUS_ABORTED    = 4;
   localparam int STATUS_CORE_READY = 5;
+  localparam int STATUS_MBIST      = 6;
+
+  // MBIST_STATUS: running, done, fail and the count of accepted tests
+  localparam int MBIST_RUNNING = 0;
+  localparam int MBIST_DONE    = 1;
+  localparam int MBIST_FAILED  = 2;
+
+  // A test runs 19,740 core cycles from the cycle in which the core
+  // accepts the start. The start and the result each cross to the other
+  // domain, so the ring sees the end up to 30 ring cycles later.
+  localparam int MBIST_CYCLES      = 19740;
+  localparam int MBIST_RING_CYCLES = 30;
 
   // BANK_STATUS bits
   localparam int BANK_VALID   = 0;
--- a/tb/acq_tb_ring.sv
+++ b/tb/acq_tb_ring.sv
@@ -159,7 +159,7 @@
       REG_CONFIG_LOCK:   value = {15'd0, shadow_lock};
       REG_STATUS, REG_COARSE_RESULT, REG_FINE_RESULT, REG_CONFIRM_SUM, REG_CONFIRM_OFFSET,
       REG_REPLAY_RESULT, REG_REPLAY_SUM, REG_SWEEP_TAG, REG_BANK_SELECT, REG_BANK_STATUS,
-      REG_BANK_DATA0, REG_BANK_DATA1: begin
+      REG_BANK_DATA0, REG_BANK_DATA1, REG_MBIST_STATUS, REG_MBIST_FAIL: begin
         value         = 16'h0000;
         expected_read = 1'b0;
       end
--- a/tb/razorbill_acq_tb.sv
+++ b/tb/razorbill_acq_tb.sv
@@ -2132,6 +2132,717 @@
     print_latency();
   endtask
 
+  // ------------------------------------------------------------------ memory self-test
+
+  // Lane transfers, and the longest run of cycles in which a lane offered
+  // a sample without tready, since the last clear.
+  int lane_transfers[4] = '{default: 0};
+  int lane_waiting[4]   = '{default: 0};
+  int lane_wait_max[4]  = '{default: 0};
+
+  always @(posedge clk) begin
+    for (int k = 0; k < 4; k++) begin
+      if (lane_tvalid[k] !== 1'b1)
+        lane_waiting[k] = 0;
+      else if (lane_tready[k] === 1'b1) begin
+        lane_transfers[k]++;
+        lane_waiting[k] = 0;
+      end else begin
+        lane_waiting[k]++;
+        if (lane_waiting[k] > lane_wait_max[k]) lane_wait_max[k] = lane_waiting[k];
+      end
+    end
+  end
+
+  function automatic void clear_lane_counts();
+    for (int k = 0; k < 4; k++) begin
+      lane_transfers[k] = 0;
+      lane_wait_max[k]  = 0;
+    end
+  endfunction
+
+  // stat_phase of the recent core cycles
+  logic [2:0] phase_log[1024];
+
+  always @(negedge clk) phase_log[int'(cycle % 1024)] = stat_phase;
+
+  // While ports_held is set, the status outputs keep the value they had
+  // when it was set, and no beam command is transferred.
+  bit         ports_held    = 1'b0;
+  logic [5:0] ports_value   = 6'd0;
+  int         ports_base    = 0;
+  string      ports_what    = "";
+
+  always @(negedge clk) begin
+    if (ports_held && ({stat_busy, stat_done, stat_found, stat_phase} !== ports_value ||
+                       u_beam.handshakes != ports_base || beam_cmd_valid !== 1'b0)) begin
+      fail("mbist", $sformatf("%s: status outputs %b%b%b phase %0d and %0d beam commands, expected %b and none",
+                              ports_what, stat_busy, stat_done, stat_found, stat_phase,
+                              u_beam.handshakes - ports_base, ports_value));
+      ports_held = 1'b0;
+    end
+  end
+
+  function automatic void hold_ports(string what);
+    ports_value = {stat_busy, stat_done, stat_found, stat_phase};
+    ports_base  = u_beam.handshakes;
+    ports_what  = what;
+    ports_held  = 1'b1;
+  endfunction
+
+  // Core cycle in which the data word of a packet entered the ring; valid
+  // for a few dozen ring cycles after its response.
+  function automatic longint entry_cycle(int tag);
+    return longint'(u_ring.sample_time[int'((u_ring.tag_enter[tag % u_ring.TAGS] + 1) % u_ring.HISTORY)] /
+                    period_ns + 0.5);
+  endfunction
+
+  // MBIST_STATUS with the given count and state, no failure
+  function automatic logic [15:0] mbist_word(logic [4:0] count, logic running, logic done);
+    return {8'h00, count, 1'b0, done, running};
+  endfunction
+
+  // An MBIST start with a STATUS read in the next packet; gives the core
+  // cycle in which the CONTROL write's data word entered the ring.
+  task automatic mbist_start(output logic [15:0] status, output longint accepted);
+    mbist_start_with(CONTROL_MBIST, status, accepted);
+  endtask
+
+  task automatic mbist_start_with(input logic [15:0] control, output logic [15:0] status, output longint accepted);
+    int tags[2];
+    bit delivered;
+    tags[0] = u_ring.push_packet(OP_WRITE, REG_CONTROL, control);
+    tags[1] = u_ring.push_packet(OP_READ, REG_STATUS, 16'h0000);
+    u_ring.wait_response(tags[1], status, delivered);
+    accepted = entry_cycle(tags[0]);
+    if (!delivered) fail("mbist", "STATUS read after an MBIST start got no response");
+  endtask
+
+  task automatic mbist_start_accepted(input string what, output longint accepted);
+    logic [15:0] status;
+    mbist_start(status, accepted);
+    if (!status[STATUS_MBIST] || status[STATUS_REFUSED] || status[STATUS_BUSY] || !status[STATUS_CORE_READY])
+      fail("mbist", $sformatf("%s: STATUS %h right after the MBIST start, expected mbist without busy or refused",
+                              what, status));
+  endtask
+
+  // A refused start sets refused and leaves mbist as it was.
+  task automatic mbist_start_refused(input string what, input logic mbist, output logic [15:0] status,
+                                     output longint entered);
+    mbist_start(status, entered);
+    if (!status[STATUS_REFUSED] || status[STATUS_MBIST] !== mbist)
+      fail("mbist", $sformatf("%s: STATUS %h after the MBIST start, expected refused with mbist %b", what, status,
+                              mbist));
+  endtask
+
+  // Polls MBIST_STATUS, slowly until shortly before the test can end and
+  // then in back-to-back packets, until it shows the test done after it
+  // was seen running with the count advanced by one. Until a snapshot
+  // shows the test running, the copy may still hold the previous result,
+  // or 0 after a ring reset. Gives the result and the core cycle in which
+  // the data word of the read that showed it entered. With bank_read set,
+  // BANK_STATUS is read in each poll too, and bank_ready gives the cycle of
+  // the first read that showed the bank read complete.
+  task automatic wait_mbist_end(input longint accepted, input logic [15:0] previous, input bit bank_read,
+                                input string what, output logic [15:0] result, output longint ended,
+                                output longint bank_ready);
+    int          tags[2];
+    logic [15:0] value;
+    logic [15:0] bank_status;
+    logic [4:0]  count;
+    bit          delivered;
+    bit          bank_delivered;
+    bit          running_seen;
+    bit          broken;
+    count        = previous[7:3] + 5'd1;
+    running_seen = 1'b0;
+    broken       = 1'b0;
+    ended        = -1;
+    bank_ready   = -1;
+    result       = 16'h0000;
+    value        = 16'h0000;
+    while (ended < 0 && !broken && cycle < accepted + MBIST_CYCLES + 4000) begin
+      if (cycle < accepted + MBIST_CYCLES - 600) repeat (500) @(negedge clk);
+      tags[0] = u_ring.push_packet(OP_READ, REG_MBIST_STATUS, 16'h0000);
+      if (bank_read) tags[1] = u_ring.push_packet(OP_READ, REG_BANK_STATUS, 16'h0000);
+      u_ring.wait_response(tags[0], value, delivered);
+      if (bank_read) begin
+        u_ring.wait_response(tags[1], bank_status, bank_delivered);
+        if (bank_delivered && bank_ready < 0 && !bank_status[BANK_PENDING]) bank_ready = entry_cycle(tags[1]);
+      end
+      if (!delivered) continue;
+      if (value[1:0] == 2'b01 && value[7:3] == count)
+        running_seen = 1'b1;
+      else if (running_seen && value[1:0] == 2'b10) begin
+        ended  = entry_cycle(tags[0]);
+        result = value;
+      end else if (running_seen || (value !== previous && value !== 16'h0000)) begin
+        fail("mbist", $sformatf("%s: MBIST_STATUS %h while the test runs, %h before it", what, value, previous));
+        broken = 1'b1;
+      end
+    end
+    if (ended < 0 && !broken)
+      fail("mbist", $sformatf("%s: MBIST_STATUS never showed the test done (last %h, running %s)", what, value,
+                              running_seen ? string'("seen") : string'("never seen")));
+  endtask
+
+  // From the accepted start to the read that shows the end: at least the
+  // test's own cycles, and at most the crossing allowance more.
+  function automatic void check_mbist_cycles(longint accepted, longint ended, string what, bit figure);
+    longint cycles;
+    longint bound;
+    if (ended < 0) return;
+    cycles = ended - accepted;
+    bound  = MBIST_CYCLES + longint'($ceil(real'(MBIST_RING_CYCLES) * ring_period_ns / period_ns));
+    if (figure) $display("FIGURE mbist_cycles %0d", cycles);
+    $display("BENCH %s: test seen done %0d core cycles after its start", what, cycles);
+    if (cycles < MBIST_CYCLES || cycles > bound)
+      fail("mbist", $sformatf("%s: test seen done %0d core cycles after its start, outside %0d to %0d", what, cycles,
+                              MBIST_CYCLES, bound));
+  endfunction
+
+  task automatic expect_mbist_pass(input logic [15:0] result, input logic [4:0] count, input string what);
+    logic [15:0] first;
+    logic [15:0] status;
+    u_ring.read_checked(REG_MBIST_FAIL, first);
+    if (result !== mbist_word(count, 1'b0, 1'b1) || first !== 16'h0000)
+      fail("mbist", $sformatf("%s: BIST on all eight macros reported MBIST_STATUS %h MBIST_FAIL %h (capture mask %b, metric mask %b, first failure at address %h of macro %0d in background %0d), expected %h and 0000",
+                              what, result, first, result[11:8], result[15:12], first[7:0], first[10:8],
+                              first[13:11], mbist_word(count, 1'b0, 1'b1)));
+    read_status(status);
+    if (status[STATUS_MBIST])
+      fail("mbist", $sformatf("%s: STATUS %h with mbist set once MBIST_STATUS showed done", what, status));
+  endtask
+
+  // A test from an accepted start to its passing result.
+  task automatic run_mbist(input string what, input bit figure, output longint accepted, output longint ended);
+    logic [15:0] previous;
+    logic [15:0] result;
+    longint      bank_ready;
+    u_ring.read_checked(REG_MBIST_STATUS, previous);
+    mbist_start_accepted(what, accepted);
+    wait_mbist_end(accepted, previous, 1'b0, what, result, ended, bank_ready);
+    check_mbist_cycles(accepted, ended, what, figure);
+    expect_mbist_pass(result, previous[7:3] + 5'd1, what);
+  endtask
+
+  // Bank reads of addresses 0x00 and 0xFF, a spread over each bank and,
+  // with listed set, a share of the entries that the last case wrote. A
+  // complete test leaves entry 0 in each.
+  task automatic check_banks_zero(input string what, input bit listed);
+    logic [31:0] entry;
+    logic [15:0] bank_status;
+    int          reads;
+    reads = 0;
+    for (int bank = 0; bank < 4; bank++) begin
+      for (int address = 0; address < 256; address++) begin
+        if (!(address == 0 || address == 255 || (address * 13 + bank * 5) % 41 == 0 ||
+              (listed && bank_listed(bank, address) && (address * 7 + bank * 3) % 29 == 0)))
+          continue;
+        bank_read_burst(bank, address, entry, bank_status);
+        reads++;
+        if (!bank_status[BANK_VALID] || bank_status[BANK_ERROR])
+          fail("mbist", $sformatf("%s: read of bank %0d entry %0d ended with BANK_STATUS %h", what, bank, address,
+                                  bank_status));
+        else if (entry !== 32'h0)
+          fail("mbist", $sformatf("%s: bank %0d entry %0d reads %h after a complete test, not 0", what, bank,
+                                  address, entry));
+      end
+    end
+    $display("BENCH %s: %0d bank entries read", what, reads);
+  endtask
+
+  // STATUS and the result registers COARSE_RESULT to SWEEP_TAG
+  task automatic read_results(output logic [15:0] values[8]);
+    for (int n = 0; n < 8; n++) u_ring.read_checked(REG_STATUS + 10'(n), values[n]);
+  endtask
+
+  // A test leaves STATUS busy, done, found, aborted, core_ready and the
+  // phase, the result registers and the sweep tag as they were.
+  task automatic expect_results_kept(input logic [15:0] earlier[8], input string what);
+    logic [15:0] later[8];
+    read_results(later);
+    if ((later[0] & 16'h0737) !== (earlier[0] & 16'h0737))
+      fail("mbist", $sformatf("%s: STATUS %h after the test, %h before it", what, later[0], earlier[0]));
+    for (int n = 1; n < 8; n++)
+      if (later[n] !== earlier[n])
+        fail("mbist", $sformatf("%s: register %h reads %h after the test, %h before it", what, REG_STATUS + 10'(n),
+                                later[n], earlier[n]));
+  endtask
+
+  // The test on all eight macros, first thing after the reset and before
+  // any sweep, so that it is the first check to see a memory fault. Then a
+  // sweep, a test in DONE that keeps the sweep's results and empties the
+  // banks, and the sweep again.
+  task automatic test_mbist_pass();
+    longint      accepted;
+    longint      ended;
+    logic [15:0] results[8];
+
+    expect_register(REG_MBIST_STATUS, 16'h0000, "reset value");
+    expect_register(REG_MBIST_FAIL, 16'h0000, "reset value");
+    run_mbist("BIST after the reset", 1'b1, accepted, ended);
+    check_banks_zero("BIST after the reset", 1'b0);
+
+    run_case("short_dwell", 1);
+    read_results(results);
+    hold_ports("BIST in DONE after a sweep");
+    run_mbist("BIST in DONE after a sweep", 1'b0, accepted, ended);
+    ports_held = 1'b0;
+    expect_results_kept(results, "BIST in DONE after a sweep");
+    check_banks_zero("BIST in DONE after a sweep", 1'b1);
+    run_case("short_dwell", 1);
+  endtask
+
+  // An MBIST start in a sweep's phase is refused, and the sweep goes on.
+  task automatic mbist_refused_in_phase(input logic [2:0] phase, input string what);
+    logic [15:0] status;
+    longint      entered;
+    mbist_start_refused(what, 1'b0, status, entered);
+    if (phase_log[int'(entered % 1024)] !== phase)
+      fail("mbist", $sformatf("%s: the start entered in phase %0d, not %0d", what, phase_log[int'(entered % 1024)],
+                              phase));
+    if (!status[STATUS_BUSY])
+      fail("mbist", $sformatf("%s: STATUS %h without busy", what, status));
+  endtask
+
+  // The requests that meet a test, on free-running lanes.
+  task automatic test_mbist_meet();
+    longint      accepted;
+    longint      ended;
+    longint      bank_ready;
+    longint      entered;
+    logic [15:0] status;
+    logic [15:0] result;
+    logic [15:0] bank_status;
+    logic [15:0] results[8];
+    logic [31:0] entry;
+    int          idle_transfers[4];
+    int          idle_wait[4];
+
+    u_lanes.start_free(2, seed);
+    configure(64, 0, 0, 32'h3C5A_96E1);
+
+    // lanes in IDLE without a test, for reference
+    repeat (100) @(negedge clk);
+    clear_lane_counts();
+    repeat (2000) @(negedge clk);
+    idle_transfers = lane_transfers;
+    idle_wait      = lane_wait_max;
+
+    // a test started in IDLE
+    hold_ports("test started in IDLE");
+    mbist_start_accepted("MBIST start in IDLE", accepted);
+    clear_lane_counts();
+    u_ring.idle(16);
+
+    // START is refused and ABORT taken while the test runs
+    start_and_read_status(status);
+    if (!status[STATUS_REFUSED] || status[STATUS_BUSY] || !status[STATUS_MBIST])
+      fail("mbist", $sformatf("START during a test: STATUS %h, expected refused and mbist without busy", status));
+    u_ring.write(REG_CONTROL, CONTROL_ABORT);
+    expect_status(16'h075F, 16'h0040, "ABORT during a test");
+    u_ring.idle(16);
+
+    // a second MBIST start is refused
+    mbist_start_refused("second MBIST start during a test", 1'b1, status, entered);
+    if (status[STATUS_BUSY]) fail("mbist", $sformatf("second MBIST start during a test: STATUS %h", status));
+    repeat (300) @(negedge clk);
+    expect_register(REG_MBIST_STATUS, mbist_word(5'd1, 1'b1, 1'b0), "test running");
+
+    // a bank read waits for the end of the test
+    u_ring.write(REG_BANK_SELECT, 16'h025A);
+    u_ring.read_checked(REG_BANK_STATUS, bank_status);
+    if (bank_status !== 16'h0004)
+      fail("mbist", $sformatf("bank read during a test: BANK_STATUS %h, expected pending", bank_status));
+    expect_status(16'h004F, 16'h0040, "bank read during a test");
+
+    // lane samples are taken and discarded as in IDLE
+    while (cycle < accepted + 2400) @(negedge clk);
+    for (int k = 0; k < 4; k++)
+      if (lane_wait_max[k] > idle_wait[k] || lane_transfers[k] < idle_transfers[k] - 2)
+        fail("mbist", $sformatf("lane %0d during a test: %0d transfers, waits up to %0d cycles; in IDLE %0d and %0d",
+                                k, lane_transfers[k], lane_wait_max[k], idle_transfers[k], idle_wait[k]));
+
+    wait_mbist_end(accepted, 16'h0000, 1'b1, "test started in IDLE", result, ended, bank_ready);
+    ports_held = 1'b0;
+    check_mbist_cycles(accepted, ended, "test started in IDLE", 1'b0);
+    expect_mbist_pass(result, 5'd1, "test started in IDLE");
+    if (bank_ready < accepted + MBIST_CYCLES)
+      fail("mbist", $sformatf("bank read during a test seen complete in cycle %0d, the test started in %0d",
+                              bank_ready, accepted));
+    u_ring.read_checked(REG_BANK_STATUS, bank_status);
+    u_ring.read_checked(REG_BANK_DATA0, entry[15:0]);
+    u_ring.read_checked(REG_BANK_DATA1, entry[31:16]);
+    if (bank_status !== 16'h0001 || entry !== 32'h0)
+      fail("mbist", $sformatf("bank read during a test ended with BANK_STATUS %h and entry %h", bank_status, entry));
+    expect_status(16'h077F, 16'h0020, "after a test in IDLE");
+    expect_register(REG_SWEEP_TAG, 16'h0000, "after a test in IDLE");
+
+    // MBIST with ABORT performs ABORT alone
+    mbist_start_with(CONTROL_MBIST | CONTROL_ABORT, status, entered);
+    if ((status & 16'h005F) !== 16'h0000)
+      fail("mbist", $sformatf("MBIST with ABORT in IDLE: STATUS %h, expected neither mbist nor refused", status));
+    repeat (400) @(negedge clk);
+    expect_register(REG_MBIST_STATUS, mbist_word(5'd1, 1'b0, 1'b1), "MBIST with ABORT in IDLE");
+    u_ring.idle(16);
+
+    // CONTROL with bit 2 and any of bits 15:3 set does nothing, as in
+    // release 3.0
+    u_ring.write(REG_CONTROL, 16'hFFFC);
+    u_ring.write(REG_CONTROL, 16'h0804);
+    expect_status(16'h005F, 16'h0000, "CONTROL with bits 15:3 set");
+    repeat (400) @(negedge clk);
+    expect_register(REG_MBIST_STATUS, mbist_word(5'd1, 1'b0, 1'b1), "CONTROL with bits 15:3 set");
+
+    // refused while a command crosses
+    void'(u_ring.push_packet(OP_WRITE, REG_CONTROL, CONTROL_ABORT));
+    mbist_start_refused("MBIST start while ABORT crosses", 1'b0, status, entered);
+    repeat (400) @(negedge clk);
+    expect_register(REG_MBIST_STATUS, mbist_word(5'd1, 1'b0, 1'b1), "MBIST start while ABORT crossed");
+    expect_status(16'h0048, 16'h0008, "MBIST start while ABORT crossed");
+
+    // refused while a bank read is pending, and the read goes on
+    void'(u_ring.push_packet(OP_WRITE, REG_BANK_SELECT, 16'h01A5));
+    mbist_start_refused("MBIST start with a bank read pending", 1'b0, status, entered);
+    do u_ring.read_checked(REG_BANK_STATUS, bank_status);
+    while (bank_status[BANK_PENDING] && cycle < entered + 2000);
+    u_ring.read_checked(REG_BANK_DATA0, entry[15:0]);
+    u_ring.read_checked(REG_BANK_DATA1, entry[31:16]);
+    if (bank_status !== 16'h0001 || entry !== 32'h0)
+      fail("mbist", $sformatf("bank read met by an MBIST start ended with BANK_STATUS %h and entry %h", bank_status,
+                              entry));
+    repeat (400) @(negedge clk);
+    expect_register(REG_MBIST_STATUS, mbist_word(5'd1, 1'b0, 1'b1), "MBIST start with a bank read pending");
+
+    // refused in each phase of a sweep, which goes on
+    start_free_sweep("START for MBIST starts in each phase");
+    wait_commands(u_beam.handshakes + 2, 3000);
+    mbist_refused_in_phase(PHASE_COARSE, "MBIST start in COARSE");
+    wait_phase(PHASE_FINE, 20000);
+    mbist_refused_in_phase(PHASE_FINE, "MBIST start in FINE");
+    wait_phase(PHASE_CONFIRM, 40000);
+    mbist_refused_in_phase(PHASE_CONFIRM, "MBIST start in CONFIRM");
+    wait_phase(PHASE_REPLAY, 40000);
+    mbist_refused_in_phase(PHASE_REPLAY, "MBIST start in REPLAY");
+    wait_phase(PHASE_DONE, 40000);
+    wait_status(STATUS_DONE, 1'b1, 60, status);
+    if (!status[STATUS_FOUND] || status[STATUS_MBIST])
+      fail("mbist", $sformatf("sweep met by MBIST starts ended with STATUS %h", status));
+    expect_register(REG_MBIST_STATUS, mbist_word(5'd1, 1'b0, 1'b1), "MBIST starts in a sweep");
+
+    // a test started in DONE, with START in the same write, clears refused
+    // and keeps the sweep's results
+    read_results(results);
+    hold_ports("test started in DONE");
+    mbist_start_with(CONTROL_MBIST | CONTROL_START, status, accepted);
+    if ((status & 16'h077F) !== 16'h0566)
+      fail("mbist", $sformatf("MBIST with START in DONE: STATUS %h right after it, expected 0566", status));
+    u_ring.idle(16);
+    start_and_read_status(status);
+    if ((status & 16'h077F) !== 16'h056E)
+      fail("mbist", $sformatf("START during a test in DONE: STATUS %h, expected 056e", status));
+    wait_mbist_end(accepted, mbist_word(5'd1, 1'b0, 1'b1), 1'b0, "test started in DONE", result, ended,
+                   bank_ready);
+    ports_held = 1'b0;
+    check_mbist_cycles(accepted, ended, "test started in DONE", 1'b0);
+    expect_mbist_pass(result, 5'd2, "test started in DONE");
+    expect_results_kept(results, "test started in DONE");
+    u_lanes.stop_free();
+
+    // lanes still pair after the tests
+    run_case("short_dwell", 1);
+  endtask
+
+  // The first background's M1 runs from about 300 to 800 core cycles after
+  // the start's data word enters the ring: about 27 cycles of crossing, 21
+  // of accept, drain and enter, and the 256 of M0.
+  localparam int MBIST_M1_MIDDLE = 540;
+
+  // A core reset asserted 1 ns after a clock edge, released between edges.
+  task automatic core_reset_after_edge(input int low_cycles);
+    @(posedge clk);
+    #(1.0);
+    rst_n = 1'b0;
+    repeat (low_cycles) @(negedge clk);
+    #(period_ns / 4.0);
+    rst_n = 1'b1;
+  endtask
+
+  // An access in the first ring cycle after a core reset, with a STATUS
+  // read behind it: an MBIST start (kind 0), a START (1) or a bank read
+  // (2). The ring sees core_ready return about four ring cycles after the
+  // reset ends, near the cycle in which it handles the access, so the
+  // access meets core_ready low and is refused, or high and is taken. A
+  // STATUS read that shows core_ready low proves the first. A test that
+  // is taken runs to its end and passes, and a sweep is aborted.
+  task automatic access_after_core_reset(input int kind, input string what);
+    int          tags[2];
+    logic [15:0] status;
+    logic [15:0] bank_status;
+    logic [15:0] result;
+    bit          delivered;
+    bit          taken;
+    longint      accepted;
+    longint      ended;
+    longint      bank_ready;
+    int          polls;
+    case (kind)
+      0: tags[0] = u_ring.push_packet(OP_WRITE, REG_CONTROL, CONTROL_MBIST);
+      1: begin
+        follow_start();
+        tags[0] = u_ring.push_packet(OP_WRITE, REG_CONTROL, CONTROL_START);
+      end
+      default: tags[0] = u_ring.push_packet(OP_WRITE, REG_BANK_SELECT, 16'h015A);
+    endcase
+    tags[1] = u_ring.push_packet(OP_READ, (kind == 2) ? REG_BANK_STATUS : REG_STATUS, 16'h0000);
+    u_ring.wait_response(tags[1], status, delivered);
+    accepted = entry_cycle(tags[0]);
+    if (!delivered) begin
+      fail("mbist", $sformatf("%s: read behind the access got no response", what));
+      return;
+    end
+    case (kind)
+      0: begin
+        taken = status[STATUS_MBIST] && !status[STATUS_REFUSED];
+        if (taken ? !status[STATUS_CORE_READY] : (!status[STATUS_REFUSED] || status[STATUS_MBIST]))
+          fail("mbist", $sformatf("%s: STATUS %h after an MBIST start in the first ring cycle after it", what,
+                                  status));
+        else if (taken) begin
+          wait_mbist_end(accepted, 16'h0000, 1'b0, what, result, ended, bank_ready);
+          check_mbist_cycles(accepted, ended, what, 1'b0);
+          expect_mbist_pass(result, 5'd1, what);
+        end
+      end
+      1: begin
+        taken = status[STATUS_BUSY] && !status[STATUS_REFUSED];
+        if (taken ? !status[STATUS_CORE_READY] : (!status[STATUS_REFUSED] || status[STATUS_BUSY]))
+          fail("mbist", $sformatf("%s: STATUS %h after a START in the first ring cycle after it", what, status));
+        else if (taken) begin
+          wait_commands(u_beam.handshakes + 1, 400);
+          abort_sweep(what);
+        end else
+          follower_expect = 1'b0;
+      end
+      default: begin
+        taken = (status != 16'h0002);
+        polls = 0;
+        bank_status = status;
+        while (bank_status[BANK_PENDING] && polls < 60) begin
+          u_ring.read_checked(REG_BANK_STATUS, bank_status);
+          polls++;
+        end
+        if (!(bank_status inside {16'h0001, 16'h0002}))
+          fail("mbist", $sformatf("%s: bank read in the first ring cycle after it ended with BANK_STATUS %h", what,
+                                  bank_status));
+      end
+    endcase
+    $display("BENCH %s: %s %s", what,
+             (kind == 0) ? string'("MBIST start") : (kind == 1) ? string'("START") : string'("bank read"),
+             taken ? string'("taken") : string'("refused, core_ready not yet seen"));
+  endtask
+
+  // A core reset in the middle of a test abandons it: the copies read 0,
+  // core_ready falls and rises, and the next test passes. Each reset is
+  // followed by an access in the first ring cycle after it ends.
+  task automatic test_mbist_core_reset();
+    longint      accepted;
+    longint      ended;
+    logic [15:0] status;
+    int          tag;
+
+    // reads and an MBIST start while the core is held in reset half way
+    // through a test, and an MBIST start in the first ring cycle after it
+    mbist_start_accepted("MBIST start before a core reset", accepted);
+    while (cycle < accepted + MBIST_CYCLES / 2) @(negedge clk);
+    expect_register(REG_MBIST_STATUS, mbist_word(5'd1, 1'b1, 1'b0), "test half way");
+    expect_status(16'h0061, 16'h0060, "test half way");
+    held_read_done = 1'b0;
+    fork
+      begin
+        logic [15:0] held;
+        longint      held_entered;
+        repeat (30) @(negedge clk);
+        wait_status(STATUS_CORE_READY, 1'b0, 10, held);
+        if (held[STATUS_MBIST] || held[STATUS_BUSY] || held[10:8] != PHASE_IDLE)
+          fail("mbist", $sformatf("STATUS %h while the core is in reset during a test", held));
+        expect_register(REG_MBIST_STATUS, 16'h0000, "core in reset during a test");
+        expect_register(REG_MBIST_FAIL, 16'h0000, "core in reset during a test");
+        mbist_start_refused("MBIST start while the core is in reset", 1'b0, held, held_entered);
+        held_read_done = 1'b1;
+      end
+    join_none
+    core_reset(200);
+    access_after_core_reset(0, "core reset half way through a test");
+    wait (held_read_done);
+    wait_status(STATUS_CORE_READY, 1'b1, 100, status);
+    if ((status & 16'h0701) !== 16'h0000)
+      fail("mbist", $sformatf("STATUS %h once the core was ready after a reset during a test", status));
+    run_mbist("BIST after a core reset during a test", 1'b0, accepted, ended);
+
+    // Resets 1 ns after four clock edges in a row in the first background's
+    // M1, whose reads and writes alternate, so that the reset meets both a
+    // read edge and a write edge. The first ring cycle after each brings
+    // an MBIST start, a START or a bank read.
+    for (int step = 0; step < 4; step++) begin
+      mbist_start_accepted($sformatf("MBIST start before a core reset in M1, step %0d", step), accepted);
+      while (cycle < accepted + MBIST_M1_MIDDLE + step) @(negedge clk);
+      core_reset_after_edge(20);
+      access_after_core_reset(step % 3, $sformatf("core reset in M1, step %0d", step));
+      wait_status(STATUS_CORE_READY, 1'b1, 100, status);
+      if ((status & 16'h0701) !== 16'h0000)
+        fail("mbist", $sformatf("STATUS %h once the core was ready after a reset in M1", status));
+    end
+
+    // an MBIST start in flight at a core reset is refused as a START is
+    tag = u_ring.push_packet(OP_WRITE, REG_CONTROL, CONTROL_MBIST);
+    wait_packet_entered(tag, -1);
+    @(negedge ring_clk);
+    core_reset_checked(30, "core reset with an MBIST start in flight");
+    repeat (300) @(negedge clk);
+    expect_status(16'h0049, 16'h0008, "MBIST start in flight at a core reset");
+    expect_register(REG_MBIST_STATUS, 16'h0000, "MBIST start in flight at a core reset");
+    expect_register(REG_MBIST_FAIL, 16'h0000, "MBIST start in flight at a core reset");
+
+    // the next test passes, and a sweep after it gives the model's results
+    run_mbist("BIST after core resets", 1'b0, accepted, ended);
+    run_case("short_dwell", 1);
+  endtask
+
+  // An MBIST start in the first packet after a ring reset, and a START
+  // behind it. The ring refuses the MBIST start until it has used a
+  // snapshot, and handles the START as in release 3.0: refused while the
+  // ring does not yet see core_ready or once a snapshot shows a test
+  // running, and taken otherwise. Gives whether the ring took the START.
+  task automatic ring_reset_requests(input string what, output bit start_taken);
+    int          tags[4];
+    logic [15:0] first;
+    logic [15:0] second;
+    bit          first_delivered;
+    bit          second_delivered;
+    tags[0] = u_ring.push_packet(OP_WRITE, REG_CONTROL, CONTROL_MBIST);
+    tags[1] = u_ring.push_packet(OP_READ, REG_STATUS, 16'h0000);
+    tags[2] = u_ring.push_packet(OP_WRITE, REG_CONTROL, CONTROL_START);
+    tags[3] = u_ring.push_packet(OP_READ, REG_STATUS, 16'h0000);
+    u_ring.wait_response(tags[1], first, first_delivered);
+    u_ring.wait_response(tags[3], second, second_delivered);
+    start_taken = second[STATUS_BUSY];
+    if (!first_delivered || !first[STATUS_REFUSED])
+      fail("mbist", $sformatf("%s: STATUS %h after an MBIST start in the first packet after it, expected refused",
+                              what, first));
+    else if (!second_delivered || second[STATUS_BUSY] == second[STATUS_REFUSED])
+      fail("mbist", $sformatf("%s: STATUS %h after a START in the second packet after it", what, second));
+    else
+      $display("BENCH %s: MBIST start refused, START %s", what,
+               start_taken ? string'("taken") : string'("refused"));
+  endtask
+
+  // A ring reset does not stop a test. Two ring resets in one test, each
+  // followed by requests in the first packets after it, then a ring reset
+  // in a sweep after the passing test.
+  task automatic test_mbist_ring_reset();
+    longint      accepted;
+    longint      ended;
+    longint      bank_ready;
+    logic [15:0] status;
+    logic [15:0] result;
+    logic [15:0] bank_status;
+    logic [15:0] value;
+    logic [31:0] entry;
+    int          tags[2];
+    bit          delivered;
+    bit          bank_waits;
+    bit          start_taken;
+    bit          started;
+    int          base;
+    int          polls;
+
+    base = u_beam.handshakes;
+    mbist_start_accepted("MBIST start before ring resets", accepted);
+
+    // MBIST start and START after the first; bit 6 returns with the first
+    // snapshot that shows the test running
+    while (cycle < accepted + 4000) @(negedge clk);
+    ring_reset(3);
+    @(posedge ring_clk);
+    @(negedge ring_clk);
+    ring_reset_requests("ring reset during a test", start_taken);
+    polls = 0;
+    do begin
+      tags[0] = u_ring.push_packet(OP_READ, REG_MBIST_STATUS, 16'h0000);
+      tags[1] = u_ring.push_packet(OP_READ, REG_STATUS, 16'h0000);
+      u_ring.wait_response(tags[0], value, delivered);
+      u_ring.wait_response(tags[1], status, delivered);
+      polls++;
+    end while (value == 16'h0000 && polls < 60);
+    if (value !== mbist_word(5'd1, 1'b1, 1'b0) || !status[STATUS_MBIST] || status[STATUS_BUSY] ||
+        !status[STATUS_CORE_READY])
+      fail("mbist", $sformatf("MBIST_STATUS %h and then STATUS %h once a snapshot after a ring reset showed the test",
+                              value, status));
+
+    // a bank read after the second: it waits for the test, or ends with
+    // error at once while the ring does not yet see core_ready
+    while (cycle < accepted + 10000) @(negedge clk);
+    ring_reset(3);
+    @(posedge ring_clk);
+    @(negedge ring_clk);
+    tags[0] = u_ring.push_packet(OP_WRITE, REG_BANK_SELECT, 16'h01A5);
+    tags[1] = u_ring.push_packet(OP_READ, REG_BANK_STATUS, 16'h0000);
+    u_ring.wait_response(tags[1], bank_status, delivered);
+    bank_waits = (bank_status == 16'h0004);
+    if (!delivered || !(bank_status inside {16'h0002, 16'h0004}))
+      fail("mbist", $sformatf("bank read in the first packet after a ring reset during a test: BANK_STATUS %h",
+                              bank_status));
+    else
+      $display("BENCH bank read in the first packet after a ring reset during a test: %s",
+               bank_waits ? string'("waits for the test") : string'("error at once"));
+
+    // the test runs to its end
+    wait_mbist_end(accepted, 16'h0000, bank_waits, "test met by ring resets", result, ended, bank_ready);
+    check_mbist_cycles(accepted, ended, "test met by ring resets", 1'b0);
+    expect_mbist_pass(result, 5'd1, "test met by ring resets");
+    if (bank_waits) begin
+      u_ring.read_checked(REG_BANK_STATUS, bank_status);
+      u_ring.read_checked(REG_BANK_DATA0, entry[15:0]);
+      u_ring.read_checked(REG_BANK_DATA1, entry[31:16]);
+      if (bank_ready < accepted + MBIST_CYCLES || bank_status !== 16'h0001 || entry !== 32'h0)
+        fail("mbist", $sformatf("bank read after a ring reset during a test: seen complete in cycle %0d (test from %0d), BANK_STATUS %h, entry %h",
+                                bank_ready, accepted, bank_status, entry));
+    end
+    wait_status(STATUS_BUSY, 1'b0, 60, status);
+    if ((status & 16'h0775) !== 16'h0020)
+      fail("mbist", $sformatf("STATUS %h after a test met by ring resets", status));
+    if (u_beam.handshakes != base || stat_phase !== PHASE_IDLE)
+      fail("mbist", "a sweep ran after the START that followed a ring reset during a test");
+    expect_register(REG_SWEEP_TAG, 16'h0000, "after a test met by ring resets");
+    check_banks_zero("test met by ring resets", 1'b0);
+
+    // a ring reset in COARSE after the passing test: the MBIST start is
+    // refused, the renewed MBIST_STATUS still shows that test, and the
+    // sweep ends with the case's results
+    u_ring.traffic_rate = 0;
+    if (!load_case(case_folder, "short_dwell", segments)) return;
+    start_case(started, base);
+    if (!started) return;
+    wait_commands(base + 4, 3000);
+    ring_reset(3);
+    @(posedge ring_clk);
+    @(negedge ring_clk);
+    ring_reset_requests("ring reset in COARSE after a test", start_taken);
+    polls = 0;
+    do begin
+      u_ring.read_checked(REG_MBIST_STATUS, value);
+      polls++;
+    end while (value == 16'h0000 && polls < 60);
+    if (value !== mbist_word(5'd1, 1'b0, 1'b1))
+      fail("mbist", $sformatf("MBIST_STATUS %h after a ring reset in COARSE, expected %h from the test before", value,
+                              mbist_word(5'd1, 1'b0, 1'b1)));
+    expect_status(16'h0041, 16'h0001, "ring reset in COARSE after a test");
+    bank_read(0, 7, entry, bank_status);
+    finish_case(base, 1);
+    expect_register(REG_MBIST_STATUS, mbist_word(5'd1, 1'b0, 1'b1), "sweep after a ring reset");
+  endtask
+
   // ------------------------------------------------------------------ dispatch
 
   // Each run is a process of its own, which keeps every built function small.
@@ -2147,6 +2858,25 @@
   // commas, which then run one after the other in one simulation.
   string mask_tests[$];
 
+  // Memory self-tests named ahead of a run's other tests, joined by
+  // commas, run first. Both domains are then reset for the others.
+  string mbist_tests[$];
+  bit    mbist_started  = 1'b0;
+  bit    mbist_finished = 1'b0;
+
+  function automatic void take_mbist_tests();
+    int first;
+    first = 0;
+    while (test_name.len() >= first + 6 && test_name.substr(first, first + 5) == "mbist_") begin
+      int last;
+      last = first;
+      while (last < test_name.len() && test_name.getc(last) != ",") last++;
+      mbist_tests.push_back(test_name.substr(first, last - 1));
+      first = last + 1;
+    end
+    test_name = (first < test_name.len()) ? test_name.substr(first, test_name.len() - 1) : "";
+  endfunction
+
   function automatic void split_tests(string names);
     int first;
     first = 0;
@@ -2203,6 +2933,21 @@
   end
 
   initial begin
+    wait (mbist_started);
+    foreach (mbist_tests[i]) begin
+      $display("BENCH test %s", mbist_tests[i]);
+      case (mbist_tests[i])
+        "mbist_pass":       test_mbist_pass();
+        "mbist_meet":       test_mbist_meet();
+        "mbist_core_reset": test_mbist_core_reset();
+        "mbist_ring_reset": test_mbist_ring_reset();
+        default:            fail("bench", $sformatf("no memory self-test named %s", mbist_tests[i]));
+      endcase
+    end
+    mbist_finished = 1'b1;
+  end
+
+  initial begin
     wait (run_started && mask_run);
     foreach (mask_tests[i]) begin
       $display("BENCH test %s", mask_tests[i]);
@@ -2240,6 +2985,7 @@
     join_none
 
     $display("BENCH run %s, S = %0d, clk period %0.3f ns", test_name, segments, period_ns);
+    take_mbist_tests();
     split_tests(test_name);
     mask_run = mask_tests_known();
     if (!(test_name inside {"workload", "dwell_limits", "full_scale", "lane_jitter", "ready_low", "control",
@@ -2250,6 +2996,14 @@
     core_reset_run = (test_name == "core_reset");
     ring_reset_run = (test_name == "ring_reset");
     reset_both();
+    if (mbist_tests.size() > 0) begin
+      mbist_started = 1'b1;
+      wait (mbist_finished);
+      u_lanes.disarm();
+      follower_expect = 1'b0;
+      u_beam.set_ready(READY_HIGH);
+      reset_both();
+    end
     run_started = 1'b1;
     wait (run_finished);
 
