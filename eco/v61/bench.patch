--- a/tb/acq_tb_lanes.sv
+++ b/tb/acq_tb_lanes.sv
@@ -16,7 +16,9 @@
 
   localparam int INSTANTS = (CASE_WORDS - CASE_LANE_BASE) / 2;
 
-  typedef enum int {QUIET, FREE, ARMED, PLAYING} mode_t;
+  typedef enum int {QUIET, FREE, ARMED, PLAYING, DROPPING} mode_t;
+
+  localparam int TRACE = 512;
 
   // ------------------------------------------------------------------ state
 
@@ -44,6 +46,15 @@
   bit     free_stopping = 1'b0;
   int     free_limit    = 0;
 
+  // dropping front end
+  longint drop_base     = 0;
+  int     drop_skew[4];
+  int     drop_last     = 0;
+
+  // port values of the last TRACE cycles
+  logic [3:0] trace_valid[TRACE];
+  logic [3:0] trace_ready[TRACE];
+
   initial begin
     lane_tvalid = 4'b0000;
     lane_tdata  = 48'h0;
@@ -86,6 +97,12 @@
     endcase
   endfunction
 
+  function automatic bit drop_due(int lane, longint next_cycle);
+    longint offset;
+    offset = next_cycle - drop_base - longint'(drop_skew[lane]);
+    return offset >= 0 && offset <= 8 * longint'(drop_last) && offset % 8 == 0;
+  endfunction
+
   function automatic int case_offer(int instant, int lane);
     return lane_start + 8 * instant + int'(case_sample(instant, lane)[13:12]);
   endfunction
@@ -146,6 +163,8 @@
     logic [3:0]  valid;
     bit          finished;
     cycle = cycle + 1;
+    trace_valid[int'(cycle % TRACE)] = lane_tvalid;
+    trace_ready[int'(cycle % TRACE)] = lane_tready;
 
     if (mode == PLAYING) check_tready(int'(cycle - origin));
 
@@ -172,6 +191,10 @@
         data[12*k +: 12] = 12'($urandom);
       valid[k] = offering[k];
     end
+    if (mode == DROPPING) begin
+      for (int k = 0; k < 4; k++) valid[k] = drop_due(k, cycle + 1);
+      if (cycle + 1 > drop_base + 8 * longint'(drop_last) + 3) mode = QUIET;
+    end
     lane_tdata  <= data;
     lane_tvalid <= valid;
 
@@ -228,6 +251,27 @@
     mode = FREE;
   endfunction
 
+  // Lane k presents instant i in cycle base + 8 i + skew[k] alone, for
+  // instants 0 to last, and a sample refused there is lost.
+  function automatic void start_dropping(longint base, int skew[4], int last);
+    drop_base = base;
+    drop_skew = skew;
+    drop_last = last;
+    mode      = DROPPING;
+  endfunction
+
+  function automatic bit dropping();
+    return mode == DROPPING;
+  endfunction
+
+  function automatic logic [3:0] valid_in(longint at);
+    return trace_valid[int'(at % TRACE)];
+  endfunction
+
+  function automatic logic [3:0] ready_in(longint at);
+    return trace_ready[int'(at % TRACE)];
+  endfunction
+
   // Stops after the instants already begun on some lane, so no lane is
   // left holding part of an instant.
   task automatic stop_free();
--- a/tb/acq_tb_ring.sv
+++ b/tb/acq_tb_ring.sv
@@ -35,8 +35,12 @@
   int     reset_epoch  = 0;
   bit     seen_reset   = 1'b0;
   bit     reset_acted  = 1'b0;
-  logic   sync_first   = 1'b0;
-  logic   sync_second  = 1'b0;
+  logic   released     = 1'b0;
+
+  // With direct set the queue is held, and the inputs take direct_word,
+  // which a test sets during the cycle before.
+  bit          direct      = 1'b0;
+  logic [17:0] direct_word = 18'h0;
 
   int     traffic_rate = 0;
   int     next_tag     = 1;
@@ -81,15 +85,14 @@
 
   // ------------------------------------------------------------------ reset model
 
-  // Model of the two-stage reset synchronizer: the block takes ring_in
-  // at an edge only when the synchronized reset was released before it.
+  // The block takes the word sampled at an edge when ring_rst_n was high
+  // at the edge before, so the first word handled after a ring reset is
+  // the one that enters in the cycle after the release.
   always @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
-      sync_first  <= 1'b0;
-      sync_second <= 1'b0;
+      released <= 1'b0;
     end else begin
-      sync_first  <= 1'b1;
-      sync_second <= sync_first;
+      released <= 1'b1;
     end
   end
 
@@ -269,7 +272,7 @@
     incoming.data    = ring_in_data;
     incoming.kind    = PLAIN;
     incoming.address = ring_in_data[9:0];
-    if (!sync_second) begin
+    if (!released) begin
       clear_pipe();
       reset_shadow();
       reset_acted = seen_reset;
@@ -292,7 +295,11 @@
     // next word into the block
     if (send_queue.size() == 0 && traffic_rate > 0 && $urandom_range(99) < traffic_rate)
       push_foreign();
-    if (send_queue.size() > 0) begin
+    if (direct) begin
+      ring_in_valid <= direct_word[17];
+      ring_in_sop   <= direct_word[17] & direct_word[16];
+      ring_in_data  <= direct_word[15:0];
+    end else if (send_queue.size() > 0) begin
       word = send_queue.pop_front();
       tag  = send_tag.pop_front();
       if (tag != 0) tag_enter[tag % TAGS] = cycle + 1;
--- a/tb/razorbill_acq_tb.sv
+++ b/tb/razorbill_acq_tb.sv
@@ -3700,6 +3700,272 @@
     u_lanes.disarm();
   endtask
 
+  // ------------------------------------------------------------------ ring reset edge
+
+  // Ring resets released 1 to 24 ns after the edge that starts ring cycle
+  // u. The test drives the ring inputs itself and counts ring cycles from
+  // the release alone: the header in u+1 and its data word in u+2, which
+  // must leave in u+4 and u+5. Before the fourth packet of each release,
+  // a read of THRESHOLD, writes are driven in every cycle from u-3 to u,
+  // and none of those words may leave the block or write the register.
+  localparam int EDGE_READ    = 0;
+  localparam int EDGE_WRITE   = 1;
+  localparam int EDGE_FOREIGN = 2;
+  localparam int EDGE_BUSY    = 3;
+
+  int edge_packets = 0;
+
+  function automatic string ring_cycle_name(int offset);
+    if (offset == 0) return "u";
+    return (offset > 0) ? $sformatf("u+%0d", offset) : $sformatf("u-%0d", -offset);
+  endfunction
+
+  task automatic ring_edge_packet(input real release_ns, input int kind, input logic [15:0] value);
+    logic [17:0] words[12];
+    logic [17:0] seen[12];
+    logic [15:0] header;
+    logic [15:0] expected[2];
+    logic [15:0] readback;
+    string       what;
+
+    // words of ring cycles u-4 to u+7
+    foreach (words[i]) words[i] = 18'h0;
+    case (kind)
+      EDGE_WRITE: begin
+        header   = {NODE, OP_WRITE, REG_THRESHOLD};
+        expected = '{header, value};
+        what     = "write of THRESHOLD";
+      end
+      EDGE_FOREIGN: begin
+        header   = 16'h4400;
+        expected = '{header, value};
+        what     = "node 4 packet";
+      end
+      default: begin
+        header   = {NODE, OP_READ, REG_THRESHOLD};
+        expected = '{{NODE, OP_RESPONSE, REG_THRESHOLD}, 16'd16384};
+        what     = (kind == EDGE_BUSY) ? "read of THRESHOLD after writes in the reset" : "read of THRESHOLD";
+      end
+    endcase
+    if (kind == EDGE_BUSY)
+      for (int i = 1; i <= 4; i++) words[i] = (i % 2 == 1) ? {2'b11, NODE, OP_WRITE, REG_THRESHOLD} : {2'b10, 16'h0BAD};
+    words[5] = {2'b11, header};
+    words[6] = {2'b10, value};
+
+    // Reset from cycle u-4, released in u. Each word is handed to the ring
+    // agent 1 ns into the cycle before its own.
+    u_ring.idle(4);
+    u_ring.direct_word = words[0];
+    u_ring.direct      = 1'b1;
+    for (int i = 0; i <= 12; i++) begin
+      @(posedge ring_clk);
+      if (i > 0) seen[i - 1] = {ring_out_valid, ring_out_sop, ring_out_data};
+      #(1.0);
+      if (i < 11) u_ring.direct_word = words[i + 1];
+      if (i == 0) begin
+        #(ring_period_ns / 4.0 - 1.0);
+        ring_rst_n = 1'b0;
+      end
+      if (i == 4) begin
+        #(release_ns - 1.0);
+        ring_rst_n = 1'b1;
+      end
+    end
+    u_ring.direct = 1'b0;
+
+    for (int i = 1; i < 12; i++) begin
+      if (i == 8 || i == 9) begin
+        if (seen[i] !== {1'b1, i == 8, expected[i - 8]})
+          fail("ring_reset_edge", $sformatf("%s, release %0.0f ns into cycle u: cycle %s shows valid %b sop %b data %h, expected valid 1 sop %0d data %h",
+                                            what, release_ns, ring_cycle_name(i - 4), seen[i][17], seen[i][16],
+                                            seen[i][15:0], i == 8, expected[i - 8]));
+      end else if (seen[i][17] !== 1'b0)
+        fail("ring_reset_edge", $sformatf("%s, release %0.0f ns into cycle u: ring_out_valid %b in cycle %s, after the word of cycle %s",
+                                          what, release_ns, seen[i][17], ring_cycle_name(i - 4),
+                                          ring_cycle_name(i - 7)));
+    end
+
+    if (kind == EDGE_WRITE) begin
+      u_ring.read_checked(REG_THRESHOLD, readback);
+      if (readback !== value)
+        fail("ring_reset_edge", $sformatf("%s, release %0.0f ns into cycle u: THRESHOLD reads %h afterwards, expected %h",
+                                          what, release_ns, readback, value));
+    end
+    edge_packets++;
+  endtask
+
+  task automatic test_ring_reset_edge();
+    real points[7] = '{1.0, 5.0, 9.0, 13.0, 17.0, 21.0, 24.0};
+    int  errors;
+    errors = error_count;
+    u_ring.traffic_rate = 0;
+    foreach (points[p])
+      for (int kind = EDGE_READ; kind <= EDGE_BUSY; kind++)
+        ring_edge_packet(points[p], kind, 16'h1000 + 16'(16 * p + kind));
+    $display("BENCH ring_reset_edge: %0d packets in the first ring cycle after a ring reset released 1 to 24 ns into a cycle, %0d errors",
+             edge_packets, error_count - errors);
+  endtask
+
+  // ------------------------------------------------------------------ core reset cut
+
+  // A front end that drops a refused sample presents instant n on lanes 0,
+  // 2 and 3 in frame cycle 8n+4 and on lane 1 in 8n+7. Core resets
+  // released 1 ns after the edge that starts frame cycles 96 to 103 meet
+  // the group of instant 12 at every point around the rise of tready.
+  // Slots are read from tready alone: a discarded lane is ready again three
+  // cycles after its transfer, while the four lanes of a slot fall low
+  // together and rise in the cycle after the slot start.
+  localparam int CUT_LAST = 16;
+
+  int     cut_skew[4] = '{0, 3, 0, 0};
+  longint cut_origin  = 0;
+
+  function automatic int cut_instant(int lane, int frame);
+    return (frame - 4 - cut_skew[lane]) / 8;
+  endfunction
+
+  function automatic logic [3:0] cut_ready(int frame);
+    return u_lanes.ready_in(cut_origin + frame);
+  endfunction
+
+  task automatic cut_reset(input int release_frame);
+    while (u_lanes.dropping()) @(negedge clk);
+    repeat (8) @(negedge clk);
+    cut_origin = cycle + 2;
+    u_lanes.start_dropping(cut_origin + 4, cut_skew, CUT_LAST);
+    while (cycle < cut_origin + release_frame - 6) @(negedge clk);
+    rst_n = 1'b0;
+    while (cycle < cut_origin + release_frame - 2) @(negedge clk);
+    @(posedge clk);
+    #(1.0);
+    rst_n = 1'b1;
+    while (u_lanes.dropping()) @(negedge clk);
+    repeat (8) @(negedge clk);
+  endtask
+
+  // Checks the slots after a reset released in frame cycle release_frame.
+  // Gives the cycle in which tready rose and the first slot's instant, or
+  // -1 where its lanes hold different instants.
+  task automatic check_cut(input int release_frame, output int rise, output int first);
+    int         pending[4];
+    int         members[4];
+    int         instants[4];
+    int         slots;
+    int         expected;
+    bit         aligned;
+    bit         shown;
+    string      what;
+    string      discards;
+    string      first_slot;
+    logic [3:0] transfer;
+
+    what       = $sformatf("core reset released in cycle %0d", release_frame);
+    discards   = "";
+    first_slot = "none";
+    rise       = -1;
+    first      = -1;
+    for (int frame = release_frame; frame < 8 * CUT_LAST + 12 && rise < 0; frame++)
+      if (cut_ready(frame) !== 4'b0000) rise = frame;
+    if (rise < 0) begin
+      fail("core_reset_cut", $sformatf("%s: tready never rose", what));
+      return;
+    end
+    if (cut_ready(rise) !== 4'b1111) begin
+      fail("core_reset_cut", $sformatf("%s: tready rose as %b in cycle %0d, not on all four lanes", what,
+                                       cut_ready(rise), rise));
+      return;
+    end
+    if (rise != release_frame + 3)
+      fail("core_reset_cut", $sformatf("%s: tready rose in cycle %0d, not in %0d", what, rise, release_frame + 3));
+
+    // A transfer is paired once four quiet cycles, with no transfer and
+    // tready high on some lane, have been counted from the rise. The first
+    // slot therefore holds the first instant whose lanes 0, 2 and 3 come
+    // four cycles or more after the rise.
+    expected = (rise + 7) / 8;
+    slots    = 0;
+    shown    = 1'b0;
+    foreach (pending[k]) pending[k] = -1;
+    for (int frame = rise; frame < 8 * CUT_LAST + 12; frame++) begin
+      transfer = u_lanes.valid_in(cut_origin + frame) & cut_ready(frame);
+      for (int k = 0; k < 4; k++) begin
+        if (transfer[k] !== 1'b1) continue;
+        if (pending[k] >= 0) begin
+          discards = {discards, $sformatf(" lane %0d in %0d", k, pending[k])};
+          if (cut_ready(pending[k] + 3)[k] !== 1'b1)
+            fail("core_reset_cut", $sformatf("%s: lane%0d_tready low in cycle %0d after a transfer in %0d that no slot took",
+                                             what, k, pending[k] + 3, pending[k]));
+        end
+        pending[k] = frame;
+      end
+      if (cut_ready(frame) !== 4'b0000 || cut_ready(frame + 1) !== 4'b1111) continue;
+
+      // slot start in this cycle
+      aligned = (frame == 8 * (expected + slots) + 9);
+      foreach (pending[k]) begin
+        members[k]  = pending[k];
+        instants[k] = (pending[k] < 0) ? -1 : cut_instant(k, pending[k]);
+        pending[k]  = -1;
+        if (instants[k] != expected + slots) aligned = 1'b0;
+      end
+      if (slots == 0) begin
+        first_slot = $sformatf("%0d %0d %0d %0d", instants[0], instants[1], instants[2], instants[3]);
+        if (aligned) first = instants[0];
+      end
+      if (!shown && !aligned) begin
+        shown = 1'b1;
+        fail("core_reset_cut", $sformatf("%s: slot %0d starts in cycle %0d with instants %0d %0d %0d %0d of lanes 0 to 3 (transfers in %0d %0d %0d %0d), expected instant %0d on all four lanes and a start in %0d",
+                                         what, slots, frame, instants[0], instants[1], instants[2], instants[3],
+                                         members[0], members[1], members[2], members[3], expected + slots,
+                                         8 * (expected + slots) + 9));
+      end
+      slots++;
+    end
+    if (slots != CUT_LAST - expected + 1)
+      fail("core_reset_cut", $sformatf("%s: %0d slots, expected %0d for instants %0d to %0d", what, slots,
+                                       CUT_LAST - expected + 1, expected, CUT_LAST));
+    $display("BENCH core_reset_cut: %s, tready high from %0d, discarded:%s, first slot instants %s, %0d slots",
+             what, rise, (discards == "") ? " none" : discards, first_slot, slots);
+  endtask
+
+  task automatic test_core_reset_cut();
+    int          releases[8] = '{99, 100, 101, 102, 103, 96, 97, 98};
+    int          rise;
+    int          first;
+    logic [3:0]  transfer;
+    logic [15:0] status;
+
+    foreach (releases[i]) begin
+      cut_reset(releases[i]);
+      check_cut(releases[i], rise, first);
+    end
+
+    // The last reset, released 1 ns into cycle 98: lanes 0, 2 and 3 are
+    // refused in 100, tready rises in 101, lane 1 transfers in 103 and is
+    // ready again in 106, and instant 13 transfers in 108 and 111 and fills
+    // the first slot, which starts in 113.
+    if (u_lanes.valid_in(cut_origin + 100) !== 4'b1101 || cut_ready(100) !== 4'b0000)
+      fail("core_reset_cut", $sformatf("reset released in cycle 98: valid %b and tready %b in cycle 100, expected lanes 0, 2 and 3 refused",
+                                       u_lanes.valid_in(cut_origin + 100), cut_ready(100)));
+    transfer = u_lanes.valid_in(cut_origin + 103) & cut_ready(103);
+    if (transfer !== 4'b0010)
+      fail("core_reset_cut", $sformatf("reset released in cycle 98: transfers %b in cycle 103, expected lane 1 alone",
+                                       transfer));
+    if (cut_ready(106)[1] !== 1'b1)
+      fail("core_reset_cut", "reset released in cycle 98: lane1_tready low in cycle 106, so the transfer in 103 was paired");
+    transfer = u_lanes.valid_in(cut_origin + 108) & cut_ready(108);
+    if (transfer !== 4'b1101 || (u_lanes.valid_in(cut_origin + 111) & cut_ready(111)) !== 4'b0010)
+      fail("core_reset_cut", $sformatf("reset released in cycle 98: transfers %b in 108 and %b in 111, expected instant 13 whole",
+                                       transfer, u_lanes.valid_in(cut_origin + 111) & cut_ready(111)));
+    if (first != 13 || cut_ready(113) !== 4'b0000 || cut_ready(114) !== 4'b1111)
+      fail("core_reset_cut", $sformatf("reset released in cycle 98: first slot instant %0d, tready %b in 113 and %b in 114, expected instant 13 and a slot start in 113",
+                                       first, cut_ready(113), cut_ready(114)));
+
+    // a sweep after it, against the model
+    wait_status(STATUS_CORE_READY, 1'b1, 100, status);
+    run_case("short_dwell", 1);
+  endtask
+
   // ------------------------------------------------------------------ dispatch
 
   // Each run is a process of its own, which keeps every built function small.
@@ -3716,6 +3982,29 @@
   // run one after the other in one simulation.
   string mask_tests[$];
 
+  // ring_reset_edge and core_reset_cut, named anywhere in a run's list, run
+  // after its other tests, each after a reset of both domains.
+  string boundary_tests[$];
+  bit    boundary_started  = 1'b0;
+  bit    boundary_finished = 1'b0;
+
+  function automatic void take_boundary_tests();
+    string rest;
+    string name;
+    int    first;
+    rest  = "";
+    first = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name.getc(i) == ",") begin
+        name  = test_name.substr(first, i - 1);
+        first = i + 1;
+        if (name inside {"ring_reset_edge", "core_reset_cut"}) boundary_tests.push_back(name);
+        else rest = (rest == "") ? name : {rest, ",", name};
+      end
+    end
+    test_name = rest;
+  endfunction
+
   // Memory self-tests named ahead of a run's other tests, joined by
   // commas, run first. Both domains are then reset for the others.
   string mbist_tests[$];
@@ -3811,6 +4100,23 @@
   end
 
   initial begin
+    wait (boundary_started);
+    foreach (boundary_tests[i]) begin
+      $display("BENCH test %s", boundary_tests[i]);
+      u_lanes.disarm();
+      follower_expect = 1'b0;
+      u_beam.set_ready(READY_HIGH);
+      reset_both();
+      case (boundary_tests[i])
+        "ring_reset_edge": test_ring_reset_edge();
+        "core_reset_cut":  test_core_reset_cut();
+        default: ;
+      endcase
+    end
+    boundary_finished = 1'b1;
+  end
+
+  initial begin
     wait (run_started && mask_run);
     foreach (mask_tests[i]) begin
       $display("BENCH test %s", mask_tests[i]);
@@ -3853,10 +4159,12 @@
 
     $display("BENCH run %s, S = %0d, clk period %0.3f ns", test_name, segments, period_ns);
     take_mbist_tests();
+    take_boundary_tests();
     split_tests(test_name);
     mask_run = mask_tests_known();
     if (!(test_name inside {"workload", "dwell_limits", "full_scale", "lane_jitter", "ready_low", "control",
-                            "bank_collide", "core_reset", "ring_reset"}) && !mask_run)
+                            "bank_collide", "core_reset", "ring_reset"}) && !mask_run &&
+        !(test_name == "" && boundary_tests.size() > 0))
       fail("bench", $sformatf("no run named %s", test_name));
     case_run       = (test_name inside {"workload", "dwell_limits", "full_scale", "lane_jitter", "ready_low"});
     control_run    = (test_name inside {"control", "bank_collide"});
@@ -3872,13 +4180,18 @@
       u_beam.set_ready(READY_HIGH);
       reset_both();
     end
+    if (test_name == "") run_finished = 1'b1;
     run_started = 1'b1;
     wait (run_finished);
+    if (boundary_tests.size() > 0) begin
+      boundary_started = 1'b1;
+      wait (boundary_finished);
+    end
 
     repeat (20) @(negedge clk);
     $display("BENCH %0d cases, %0d errors, %0d ring responses, %0d words passed, %0d tready checks, %0d STATUS reads in sweeps",
              cases_run, error_count, u_ring.responses, u_ring.passed_words, u_lanes.tready_checks, watch_reads);
-    if (cases_run == 0) fail("bench", "no case was run");
+    if (cases_run == 0 && test_name != "") fail("bench", "no case was run");
     if (error_count == 0) $display("BENCH PASS");
     else begin
       $display("BENCH FAIL");
