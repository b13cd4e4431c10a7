// ----------------------------------------------------------------------------
// razorbill_acq_tb.sv  Self-checking testbench of the acquisition engine
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

`ifndef ACQ_SEGMENTS
`define ACQ_SEGMENTS 4
`endif

module razorbill_acq_tb;

  import acq_tb_pkg::*;

  // ------------------------------------------------------------------ clocks and resets

  real    period_ns      = 7.52;
  real    ring_period_ns = 25.0;
  logic   clk            = 1'b0;
  logic   ring_clk       = 1'b0;
  logic   rst_n          = 1'b1;
  logic   ring_rst_n     = 1'b1;
  longint cycle          = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts off the core clock's grid and keeps drifting.
  initial begin
    #(3.3);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // ------------------------------------------------------------------ design

  logic [47:0] lane_tdata;
  logic [3:0]  lane_tvalid;
  logic [3:0]  lane_tready;
  logic [15:0] beam_cmd_data;
  logic        beam_cmd_valid;
  logic        beam_cmd_ready;
  logic        stat_busy;
  logic        stat_done;
  logic        stat_found;
  logic [2:0]  stat_phase;
  logic        ring_in_valid;
  logic        ring_in_sop;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_sop;
  logic [15:0] ring_out_data;
  logic [8:0]  scan_in = 9'h000;
  logic [8:0]  scan_out;

  razorbill_acq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane0_tdata    (lane_tdata[11:0]),
    .lane0_tvalid   (lane_tvalid[0]),
    .lane0_tready   (lane_tready[0]),
    .lane1_tdata    (lane_tdata[23:12]),
    .lane1_tvalid   (lane_tvalid[1]),
    .lane1_tready   (lane_tready[1]),
    .lane2_tdata    (lane_tdata[35:24]),
    .lane2_tvalid   (lane_tvalid[2]),
    .lane2_tready   (lane_tready[2]),
    .lane3_tdata    (lane_tdata[47:36]),
    .lane3_tvalid   (lane_tvalid[3]),
    .lane3_tready   (lane_tready[3]),
    .beam_cmd_data  (beam_cmd_data),
    .beam_cmd_valid (beam_cmd_valid),
    .beam_cmd_ready (beam_cmd_ready),
    .stat_busy      (stat_busy),
    .stat_done      (stat_done),
    .stat_found     (stat_found),
    .stat_phase     (stat_phase),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // cycle in which stat_done last rose
  longint done_rise     = 0;
  logic   done_previous = 1'b0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (stat_done === 1'b1 && !done_previous) done_rise = cycle;
    done_previous = (stat_done === 1'b1);
  end

  // scan_out must stay low in mode func whatever enters the chains
  always @(posedge clk) scan_in <= 9'($urandom);

  // ------------------------------------------------------------------ bench parts

  acq_tb_lanes u_lanes (
    .clk            (clk),
    .beam_cmd_valid (beam_cmd_valid),
    .beam_cmd_ready (beam_cmd_ready),
    .lane_tdata     (lane_tdata),
    .lane_tvalid    (lane_tvalid),
    .lane_tready    (lane_tready)
  );

  acq_tb_beam u_beam (
    .clk            (clk),
    .rst_n          (rst_n),
    .beam_cmd_data  (beam_cmd_data),
    .beam_cmd_valid (beam_cmd_valid),
    .beam_cmd_ready (beam_cmd_ready),
    .stat_phase     (stat_phase)
  );

  acq_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data)
  );

  acq_tb_ports u_ports (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_tready    (lane_tready),
    .beam_cmd_valid (beam_cmd_valid),
    .stat_busy      (stat_busy),
    .stat_done      (stat_done),
    .stat_found     (stat_found),
    .stat_phase     (stat_phase),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------ run settings

  string  test_name     = "workload";
  string  case_folder   = "tests/cases";
  int     segments      = `ACQ_SEGMENTS;
  int     seed          = 1;

  // figures of the run
  int     latency_max   = -1;
  int     latency_count = 0;
  longint metric_slots  = 0;
  longint metric_span   = 0;
  int     cases_run     = 0;

  // Entries of the earlier sweeps that cases played, kept for the rows that
  // an aborted sweep must leave as they were. A sweep that no case lists,
  // or a core reset, makes them unknown.
  logic [31:0] previous_entry[1024];
  bit          previous_known[1024];

  function automatic void forget_entries();
    foreach (previous_known[i]) previous_known[i] = 1'b0;
  endfunction

  always @(negedge rst_n) forget_entries();

  // ------------------------------------------------------------------ sweep follower

  // Every handshake belongs to a sweep started by the bench, carries the
  // sweep's tag and follows the beam order of the phase it is given in.
  int         follower_seen   = 0;
  bit         follower_expect = 1'b0;
  bit         sweep_active    = 1'b0;
  int         sweep_count     = 0;
  logic [5:0] sweep_tag       = 6'd0;
  bit         tag_known       = 1'b0;
  bit         tag_cleared     = 1'b0;
  logic [3:0] fine_wide       = 4'd0;
  logic [2:0] phase_due       = 3'd0;
  longint     phase_deadline  = -1;

  function automatic void follow_start();
    follower_expect = 1'b1;
  endfunction

  function automatic void follow(logic [15:0] word, logic [2:0] phase, longint handshake_cycle);
    logic [1:0] kind;
    logic [5:0] tag;
    logic [7:0] index;
    kind  = word[15:14];
    tag   = word[13:8];
    index = word[7:0];

    if (follower_expect && kind == 2'd1 && index == 8'd0) begin
      if (tag_known && tag != sweep_tag + 6'd1)
        fail("sweep", $sformatf("new sweep has tag %0d after tag %0d", tag, sweep_tag));
      if (tag_cleared && tag != 6'd1)
        fail("sweep", $sformatf("first sweep after a core reset has tag %0d, not 1", tag));
      tag_cleared     = 1'b0;
      if (u_lanes.case_finished()) forget_entries();
      sweep_tag       = tag;
      tag_known       = 1'b1;
      sweep_active    = 1'b1;
      sweep_count     = 0;
      follower_expect = 1'b0;
    end

    if (!sweep_active) begin
      fail("sweep", $sformatf("beam command %h outside a sweep", word));
      return;
    end
    if (tag != sweep_tag)
      fail("sweep", $sformatf("command %h carries tag %0d in sweep %0d", word, tag, sweep_tag));
    if (phase != 3'(kind)) begin
      phase_due      = 3'(kind);
      phase_deadline = handshake_cycle + 2;
    end

    if (sweep_count < 16) begin
      if (kind != 2'd1 || index != 8'(sweep_count))
        fail("sweep", $sformatf("command %0d of the sweep is %h, not coarse beam %0d", sweep_count, word,
                                sweep_count));
    end else if (sweep_count < 32) begin
      if (sweep_count == 16) fine_wide = index[7:4];
      if (kind != 2'd2 || index != {fine_wide, 4'(sweep_count - 16)})
        fail("sweep", $sformatf("command %0d of the sweep is %h, not fine beam %h", sweep_count, word,
                                {fine_wide, 4'(sweep_count - 16)}));
    end else if (sweep_count == 32) begin
      if (kind != 2'd3 || index[7:4] != fine_wide)
        fail("sweep", $sformatf("command 32 of the sweep is %h, not a track command in wide beam %h", word,
                                fine_wide));
    end else
      fail("sweep", $sformatf("command %h after the track command", word));
    sweep_count++;
  endfunction

  // The phase output may follow the command by a cycle, since no cycle of
  // stat_phase is tied to the command that opens the phase.
  always @(negedge clk) begin
    while (follower_seen < u_beam.handshakes) begin
      follow(u_beam.handshake_word[follower_seen % BEAM_LOG], u_beam.handshake_phase[follower_seen % BEAM_LOG],
             u_beam.handshake_cycle[follower_seen % BEAM_LOG]);
      follower_seen++;
    end
    if (phase_deadline >= 0 && stat_phase === phase_due) phase_deadline = -1;
    if (phase_deadline >= 0 && cycle >= phase_deadline) begin
      fail("sweep", $sformatf("stat_phase %0d two cycles after a command of phase %0d", stat_phase, phase_due));
      phase_deadline = -1;
    end
    if (stat_phase == PHASE_IDLE || stat_phase == PHASE_DONE || !rst_n) sweep_active = 1'b0;
  end

  // A command can still be transferred at the first clock edge after rst_n
  // falls, so the sweep before the reset ends only at its release.
  always @(posedge rst_n) begin
    tag_known   = 1'b0;
    tag_cleared = 1'b1;
  end
  always @(negedge ring_rst_n) tag_known = 1'b0;

  // ------------------------------------------------------------------ resets

  // Both edges of a reset fall between clock edges.
  task automatic core_reset(input int low_cycles);
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int low_cycles);
    @(negedge ring_clk);
    #(ring_period_ns / 4.0);
    ring_rst_n = 1'b0;
    repeat (low_cycles) @(negedge ring_clk);
    @(posedge ring_clk);
    #(2.0);
    ring_rst_n = 1'b1;
  endtask

  // A ring reset asserted now, between clock edges; returns in the first
  // ring cycle after the release.
  task automatic ring_reset_pulse();
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    @(posedge ring_clk);
    #(2.0);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(negedge ring_clk);
  endtask

  task automatic wait_core_ready();
    logic [15:0] status;
    int          polls;
    int          waited;
    waited = 0;
    while (lane_tready !== 4'b1111 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (lane_tready !== 4'b1111) fail("reset", "lanes not ready 200 cycles after the core reset ended");
    polls = 0;
    do begin
      u_ring.read_checked(REG_STATUS, status);
      polls++;
    end while (!status[STATUS_CORE_READY] && polls < 100);
    if (!status[STATUS_CORE_READY]) fail("reset", "STATUS never showed core_ready");
  endtask

  task automatic reset_both();
    #(1.0);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    #(5.0);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    wait_core_ready();
  endtask

  // ------------------------------------------------------------------ ring helpers

  task automatic read_status(output logic [15:0] status);
    u_ring.read_checked(REG_STATUS, status);
  endtask

  task automatic expect_register(input logic [9:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    u_ring.read_checked(address, value);
    if (value !== expected)
      fail("registers", $sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic configure(input int dwell, input int settle, input int threshold, input logic [31:0] header);
    u_ring.write(REG_DWELL, 16'(dwell));
    u_ring.write(REG_SETTLE, 16'(settle));
    u_ring.write(REG_THRESHOLD, 16'(threshold));
    u_ring.write(REG_HEADER0, header[15:0]);
    u_ring.write(REG_HEADER1, header[31:16]);
  endtask

  // Polls STATUS until the given bit reaches the given value.
  task automatic wait_status(input int bit_index, input logic value, input int polls, output logic [15:0] status);
    int count;
    count = 0;
    do begin
      read_status(status);
      count++;
    end while (status[bit_index] !== value && count < polls);
    if (status[bit_index] !== value)
      fail("status", $sformatf("STATUS bit %0d never reached %b (STATUS %h)", bit_index, value, status));
  endtask

  task automatic wait_phase(input logic [2:0] phase, input longint limit);
    longint start;
    start = cycle;
    while (stat_phase !== phase && cycle - start < limit) @(negedge clk);
    if (stat_phase !== phase)
      fail("phase", $sformatf("stat_phase never reached %0d within %0d cycles (now %0d)", phase, limit, stat_phase));
  endtask

  task automatic bank_read(input int bank, input int address, output logic [31:0] entry,
                           output logic [15:0] bank_status);
    logic [15:0] low;
    logic [15:0] high;
    int          polls;
    entry = 32'h0;
    u_ring.write(REG_BANK_SELECT, {6'd0, 2'(bank), 8'(address)});
    polls = 0;
    do begin
      u_ring.read_checked(REG_BANK_STATUS, bank_status);
      polls++;
    end while (bank_status[BANK_PENDING] && polls < 60);
    if (bank_status[BANK_PENDING]) begin
      fail("bank", $sformatf("read of bank %0d entry %0d still pending", bank, address));
      return;
    end
    if (bank_status[BANK_VALID] && !bank_status[BANK_ERROR]) begin
      u_ring.read_checked(REG_BANK_DATA0, low);
      u_ring.read_checked(REG_BANK_DATA1, high);
      entry = {high, low};
    end
  endtask

  // A bank read completes about 13 ring cycles after BANK_SELECT enters.
  localparam int BANK_CROSSING = 14;
  int            bank_bursts_repeated = 0;

  // ------------------------------------------------------------------ lanes

  task automatic wait_lanes_quiet();
    while (!u_lanes.quiet() || !u_lanes.case_finished()) @(negedge clk);
    repeat (8) @(negedge clk);
  endtask

  // ------------------------------------------------------------------ case runs

  function automatic logic [15:0] with_tag_command(logic [15:0] word);
    return {word[15:14], sweep_tag, word[7:0]};
  endfunction

  function automatic logic [31:0] with_tag_entry(logic [31:0] entry);
    return {sweep_tag, entry[25:0]};
  endfunction

  // Starts the case's sweep; the first handshake is the case's cycle 0.
  task automatic start_case_body(output bit started, output int base);
    int waited;
    int commands;
    started = 1'b0;
    wait_lanes_quiet();
    configure(int'(case_word(CASE_DWELL)), int'(case_word(CASE_SETTLE)), int'(case_word(CASE_THRESHOLD)),
              case_word(CASE_HEADER));
    commands = int'(case_word(CASE_COMMANDS));
    base     = u_beam.handshakes;
    u_beam.script_base  = base;
    u_beam.script_count = commands;
    for (int j = 0; j < commands && j < BEAM_LOG; j++)
      u_beam.script_delay[j] = int'(case_word(CASE_COMMAND_BASE + 4 * j) >> 16);
    u_beam.set_ready(READY_SCRIPT);
    u_lanes.arm_case();
    follow_start();
    u_ring.write(REG_CONTROL, CONTROL_START);
    waited = 0;
    while (u_beam.handshakes == base && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    started = (u_beam.handshakes > base);
    if (!started) fail("case", $sformatf("%s: no beam command within 2000 cycles of START", case_name));
  endtask

  task automatic abort_after(input int base, input int commands_seen);
    while (u_beam.handshakes < base + commands_seen) @(negedge clk);
    u_ring.write(REG_CONTROL, CONTROL_ABORT);
  endtask

  // Plays a started case to its end and checks everything it lists.
  // bank_reads: 0 none, 1 a sample, 2 every listed entry.
  // The ring's STATUS copy during a sweep: busy, never ahead of the phase
  // outputs, and quiet for a while after a ring reset.
  bit watch_active  = 1'b0;
  bit watch_running = 1'b0;
  int watch_reads   = 0;

  task automatic watch_status();
    logic [15:0] status;
    logic [2:0]  phase;
    bit          delivered;
    int          epoch;
    longint      next_read;
    watch_running = 1'b1;
    epoch         = u_ring.reset_epoch;
    next_read     = cycle + 1500;
    while (watch_active) begin
      @(negedge clk);
      if (u_ring.reset_epoch != epoch) begin
        epoch     = u_ring.reset_epoch;
        next_read = cycle + 3000;
      end
      if (cycle < next_read || stat_busy !== 1'b1) continue;
      next_read = cycle + 1500;
      u_ring.read(REG_STATUS, status, delivered);
      watch_reads++;
      phase = stat_phase;
      if (!delivered || u_ring.reset_epoch != epoch || stat_busy !== 1'b1) continue;
      if (!status[STATUS_BUSY] || status[STATUS_DONE] || status[STATUS_REFUSED] || status[STATUS_ABORTED] ||
          !status[STATUS_CORE_READY] || status[10:8] < PHASE_COARSE || status[10:8] > phase ||
          (status[STATUS_FOUND] && status[10:8] < PHASE_REPLAY))
        fail("status", $sformatf("%s: STATUS %h during the sweep, with stat_phase %0d", case_name, status, phase));
    end
    watch_running = 1'b0;
  endtask

  task automatic finish_case_body(input int base, input int bank_reads);
    longint origin;
    longint limit;
    longint ended;
    int     abort_at;
    bit     full;

    origin   = u_beam.handshake_cycle[base % BEAM_LOG];
    abort_at = int'(case_word(CASE_ABORT_AFTER));
    full     = case_word(CASE_FLAGS)[0];
    limit    = longint'(case_word(CASE_DONE_LIMIT));
    if (limit <= 0 || !full) limit = 2 * 8 * longint'(case_word(CASE_INSTANTS)) + 4000;

    if (abort_at > 0) begin
      fork
        abort_after(base, abort_at);
      join_none
    end
    if (full) begin
      watch_active = 1'b1;
      fork
        watch_status();
      join_none
    end

    while (!(u_lanes.case_finished() && (full ? stat_done === 1'b1 : stat_phase === PHASE_IDLE)) &&
           cycle - origin < limit + 2000)
      @(negedge clk);
    watch_active = 1'b0;
    wait (!watch_running);
    ended = cycle - origin;
    if (full && stat_done !== 1'b1)
      fail("case", $sformatf("%s: stat_done not high by cycle %0d", case_name, ended));
    if (full && done_rise - origin > limit)
      fail("case", $sformatf("%s: stat_done rose in cycle %0d, after cycle %0d", case_name, done_rise - origin,
                             limit));
    while (!u_lanes.case_finished()) @(negedge clk);

    check_commands(base);
    check_results();
    if (bank_reads > 0) check_banks(bank_reads == 2);
    keep_entries();
    cases_run++;
    u_beam.set_ready(READY_HIGH);
  endtask

  task automatic run_case_body(input string name, input int bank_reads);
    bit started;
    int base;
    if (!load_case(case_folder, name, segments)) return;
    start_case_body(started, base);
    if (started) finish_case_body(base, bank_reads);
  endtask

  // The case work runs in one process of its own, so that its code is
  // built once however many runs call it.
  typedef enum int {REQUEST_NONE, REQUEST_RUN, REQUEST_START, REQUEST_FINISH} case_request_t;

  case_request_t case_request    = REQUEST_NONE;
  string         request_name    = "";
  int            request_reads   = 0;
  int            request_base    = 0;
  bit            request_started = 1'b0;

  initial begin
    forever begin
      wait (case_request != REQUEST_NONE);
      case (case_request)
        REQUEST_RUN:    run_case_body(request_name, request_reads);
        REQUEST_START:  start_case_body(request_started, request_base);
        REQUEST_FINISH: finish_case_body(request_base, request_reads);
        default: ;
      endcase
      case_request = REQUEST_NONE;
    end
  end

  task automatic run_case(input string name, input int bank_reads);
    request_name  = name;
    request_reads = bank_reads;
    case_request  = REQUEST_RUN;
    wait (case_request == REQUEST_NONE);
  endtask

  task automatic start_case(output bit started, output int base);
    case_request = REQUEST_START;
    wait (case_request == REQUEST_NONE);
    started = request_started;
    base    = request_base;
  endtask

  task automatic finish_case(input int base, input int bank_reads);
    request_base  = base;
    request_reads = bank_reads;
    case_request  = REQUEST_FINISH;
    wait (case_request == REQUEST_NONE);
  endtask

  // Commands, their timing against the lanes, latency and throughput.
  task automatic check_commands(input int base);
    int     commands;
    int     dwell;
    int     settle;
    longint origin;
    int     seen;
    logic [31:0] record[4];
    int     index;
    int     handshake;
    int     valid_rise;
    int     last_transfer;
    int     first_instant;
    int     dwell_records;
    int     first_metric;
    int     final_instant;
    int     latency;
    int     slots;

    commands = int'(case_word(CASE_COMMANDS));
    dwell    = int'(case_word(CASE_DWELL));
    settle   = int'(case_word(CASE_SETTLE));
    origin   = u_beam.handshake_cycle[base % BEAM_LOG];
    seen     = u_beam.handshakes - base;
    if (seen != commands)
      fail("case", $sformatf("%s: %0d beam commands, expected %0d", case_name, seen, commands));

    for (int j = 0; j < commands && j < seen; j++) begin
      for (int w = 0; w < 4; w++) record[w] = case_word(CASE_COMMAND_BASE + 4 * j + w);
      index      = (base + j) % BEAM_LOG;
      handshake  = int'(u_beam.handshake_cycle[index] - origin);
      valid_rise = int'(u_beam.valid_rise_cycle[index] - origin);
      if (u_beam.handshake_word[index] !== with_tag_command(record[0][15:0]))
        fail("case", $sformatf("%s: command %0d is %h, expected %h", case_name, j, u_beam.handshake_word[index],
                               with_tag_command(record[0][15:0])));
      if (j == 0) continue;
      if (handshake != int'(record[2]) || valid_rise != int'(record[1]))
        fail("case", $sformatf("%s: command %0d valid in cycle %0d and handshake in %0d, expected %0d and %0d",
                               case_name, j, valid_rise, handshake, record[1], record[2]));
      // the dwell before command j
      first_instant = int'(case_word(CASE_DWELL_BASE + 4 * (j - 1) + 3));
      final_instant = first_instant + dwell - 1;
      last_transfer = u_lanes.instant_last[final_instant];
      if (last_transfer != int'(record[3]))
        fail("case", $sformatf("%s: dwell %0d ended with a transfer in cycle %0d, expected %0d", case_name, j - 1,
                               last_transfer, record[3]));
      latency = valid_rise - last_transfer;
      if (latency != int'(record[1]) - int'(record[3]))
        fail("case", $sformatf("%s: command %0d latency %0d, expected %0d", case_name, j, latency,
                               int'(record[1]) - int'(record[3])));
      if (record[0][31:16] == 16'd0) begin
        latency = handshake - last_transfer;
        if (latency > LATENCY_BOUND)
          fail("case", $sformatf("%s: command %0d latency %0d over the bound of %0d", case_name, j, latency,
                                 LATENCY_BOUND));
        if (latency > latency_max) latency_max = latency;
        latency_count++;
      end
    end

    // metric slots and the cycles they span
    dwell_records = int'(case_word(CASE_DWELLS));
    for (int j = 0; j < dwell_records; j++) begin
      for (int w = 0; w < 4; w++) record[w] = case_word(CASE_DWELL_BASE + 4 * j + w);
      slots         = int'(record[0][15:0]);
      first_instant = int'(record[3]);
      first_metric  = u_lanes.instant_last[first_instant + 63];
      final_instant = u_lanes.instant_last[first_instant + dwell - 1];
      if (first_metric != int'(record[1]) || final_instant != int'(record[2]))
        fail("case", $sformatf("%s: dwell %0d metric slots from cycle %0d to %0d, expected %0d to %0d", case_name,
                               j, first_metric, final_instant, record[1], record[2]));
      metric_slots += slots;
      metric_span  += final_instant - first_metric + 8;
    end
  endtask

  task automatic check_results();
    logic [31:0] mask;
    logic [15:0] status;
    logic [15:0] value;
    logic [15:0] expected;
    logic [7:0]  ports;
    bit          full;

    mask = case_word(CASE_RESULT_MASK);
    full = case_word(CASE_FLAGS)[0];

    // the ring copy follows the core by a snapshot
    if (full) wait_status(STATUS_DONE, 1'b1, 100, status);
    else wait_status(STATUS_BUSY, 1'b0, 100, status);

    for (int n = 0; n < 8; n++) begin
      if (!mask[n]) continue;
      expected = case_word(CASE_RESULTS + n)[15:0];
      if (n == 7) expected = {10'd0, sweep_tag};
      u_ring.read_checked(REG_STATUS + 10'(n), value);
      if (value !== expected)
        fail("results", $sformatf("%s: register %h reads %h, expected %h", case_name, REG_STATUS + 10'(n),
                                  value, expected));
    end
    if (mask[8]) begin
      ports    = {1'b0, stat_phase, 1'b0, stat_found, stat_done, stat_busy};
      expected = case_word(CASE_PORTS)[15:0];
      if (ports !== expected[7:0])
        fail("results", $sformatf("%s: status outputs %h, expected %h", case_name, ports, expected[7:0]));
    end
  endtask

  // BANK_SELECT, a pause for the read to cross, then STATUS and both data
  // words in one burst of packets; the burst is repeated while pending.
  task automatic bank_read_burst(input int bank, input int address, output logic [31:0] entry,
                                 output logic [15:0] bank_status);
    int          tags[3];
    int          bursts;
    bit          delivered;
    logic [15:0] low;
    logic [15:0] high;
    void'(u_ring.push_packet(OP_WRITE, REG_BANK_SELECT, {6'd0, 2'(bank), 8'(address)}));
    u_ring.idle(BANK_CROSSING);
    bursts = 0;
    do begin
      tags[0] = u_ring.push_packet(OP_READ, REG_BANK_STATUS, 16'h0000);
      tags[1] = u_ring.push_packet(OP_READ, REG_BANK_DATA0, 16'h0000);
      tags[2] = u_ring.push_packet(OP_READ, REG_BANK_DATA1, 16'h0000);
      u_ring.wait_response(tags[0], bank_status, delivered);
      u_ring.wait_response(tags[1], low, delivered);
      u_ring.wait_response(tags[2], high, delivered);
      bursts++;
    end while (bank_status[BANK_PENDING] && bursts < 20);
    if (bursts > 1) bank_bursts_repeated++;
    entry = {high, low};
  endtask

  task automatic check_bank_entry(input int bank, input int address);
    logic [31:0] entry;
    logic [31:0] expected;
    logic [15:0] bank_status;
    expected = with_tag_entry(case_word(CASE_BANK_BASE + 256 * bank + address));
    bank_read_burst(bank, address, entry, bank_status);
    if (!bank_status[BANK_VALID] || bank_status[BANK_ERROR])
      fail("bank", $sformatf("%s: read of bank %0d entry %0d ended with BANK_STATUS %h", case_name, bank,
                             address, bank_status));
    else if (entry !== expected)
      fail("bank", $sformatf("%s: bank %0d entry %0d (%s beam %0d hypothesis %0d) is %h, expected %h", case_name,
                             bank, address, address[7] ? "fine" : "coarse", (address >> 3) & 15, address & 7,
                             entry, expected));
  endtask

  function automatic bit bank_listed(int bank, int address);
    logic [31:0] word;
    word = case_word(CASE_BANK_MASK + (256 * bank + address) / 32);
    return word[address % 32];
  endfunction

  function automatic void keep_entries();
    for (int bank = 0; bank < 4; bank++)
      for (int address = 0; address < 256; address++)
        if (bank_listed(bank, address)) begin
          previous_entry[256 * bank + address] = with_tag_entry(case_word(CASE_BANK_BASE + 256 * bank + address));
          previous_known[256 * bank + address] = 1'b1;
        end
  endfunction

  // The dwell that an abort cut short writes no entry: its row keeps the
  // entries of the earlier sweep, or at least none with this sweep's tag.
  task automatic check_cut_row(output int reads);
    logic [15:0] word;
    int          row;
    int          address;
    logic [31:0] entry;
    logic [15:0] bank_status;
    reads = 0;
    word  = case_word(CASE_COMMAND_BASE + 4 * (int'(case_word(CASE_COMMANDS)) - 1))[15:0];
    if (word[15:14] != 2'd1 && word[15:14] != 2'd2) return;
    row = {(word[15:14] == 2'd2), word[3:0]};
    for (int bank = 0; bank < 4; bank++) begin
      for (int hypothesis = 0; hypothesis < 8; hypothesis++) begin
        address = row * 8 + hypothesis;
        if (bank_listed(bank, address)) continue;
        bank_read_burst(bank, address, entry, bank_status);
        reads++;
        if (!bank_status[BANK_VALID] || bank_status[BANK_ERROR])
          fail("bank", $sformatf("%s: read of bank %0d entry %0d ended with BANK_STATUS %h", case_name, bank,
                                 address, bank_status));
        else if (previous_known[256 * bank + address] ? entry !== previous_entry[256 * bank + address] :
                 entry[31:26] === sweep_tag)
          fail("bank", $sformatf("%s: bank %0d entry %0d of the dwell cut short by the abort is %h", case_name,
                                 bank, address, entry));
      end
    end
  endtask

  // every: each listed entry; otherwise the fine row of the winning beam
  // and a spread of the others
  task automatic check_banks(input bit every);
    int narrow;
    int reads;
    int cut_reads;
    narrow = int'(case_word(CASE_RESULTS + 2) & 32'hF);
    reads  = 0;
    if ($test$plusargs("all_banks")) every = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < 256; address++) begin
        if (!bank_listed(bank, address)) continue;
        if (every || (address >> 3) == 16 + narrow || (address * 7 + bank * 3) % 61 == 0) begin
          check_bank_entry(bank, address);
          reads++;
        end
      end
    end
    cut_reads = 0;
    if (!case_word(CASE_FLAGS)[0]) check_cut_row(cut_reads);
    $display("BENCH %s: %0d bank entries read, %0d of them polled again, %0d of the dwell cut short", case_name,
             reads, bank_bursts_repeated, cut_reads);
    bank_bursts_repeated = 0;
  endtask

  // ------------------------------------------------------------------ figures

  function automatic void print_latency();
    if (latency_count > 0) $display("FIGURE beam_latency_cycles %0d", latency_max);
  endfunction

  // ------------------------------------------------------------------ run helpers

  task automatic expect_no_command(input int cycles, input string what);
    int previous_count;
    previous_count = u_beam.handshakes;
    repeat (cycles) @(negedge clk);
    if (u_beam.handshakes != previous_count || beam_cmd_valid === 1'b1)
      fail("control", $sformatf("%s: a beam command appeared", what));
  endtask

  task automatic expect_status(input logic [15:0] mask, input logic [15:0] expected, input string what);
    logic [15:0] status;
    read_status(status);
    if ((status & mask) !== (expected & mask))
      fail("status", $sformatf("%s: STATUS %h, expected %h under mask %h", what, status, expected, mask));
  endtask

  // START and a STATUS read in the next packet.
  task automatic start_and_read_status(output logic [15:0] status);
    int tag;
    bit delivered;
    void'(u_ring.push_packet(OP_WRITE, REG_CONTROL, CONTROL_START));
    tag = u_ring.push_packet(OP_READ, REG_STATUS, 16'h0000);
    u_ring.wait_response(tag, status, delivered);
    if (!delivered) fail("status", "STATUS read after START got no response");
  endtask

  task automatic wait_commands(input int count, input longint limit);
    bit reached;
    u_beam.wait_handshakes(count, limit, reached);
    if (!reached) fail("control", $sformatf("handshake %0d did not come within %0d cycles", count, limit));
  endtask

  // Waits until the data word of a queued packet has entered the ring,
  // then for the given number of further ring cycles.
  task automatic wait_packet_entered(input int tag, input int after);
    while (u_ring.tag_enter[tag % u_ring.TAGS] < 0) @(negedge ring_clk);
    while (u_ring.cycle < u_ring.tag_enter[tag % u_ring.TAGS] + 1 + after) @(negedge ring_clk);
  endtask

  task automatic abort_sweep(input string what);
    logic [15:0] status;
    u_ring.write(REG_CONTROL, CONTROL_ABORT);
    wait_phase(PHASE_IDLE, 400);
    wait_status(STATUS_BUSY, 1'b0, 60, status);
    if (!status[STATUS_ABORTED] || status[STATUS_DONE] || status[10:8] != PHASE_IDLE)
      fail("control", $sformatf("%s: STATUS %h after the abort", what, status));
    expect_no_command(300, what);
  endtask

  // A sweep on the free-running lanes, whose beam order the follower checks.
  task automatic start_free_sweep(input string what);
    logic [15:0] status;
    int          previous_count;
    previous_count = u_beam.handshakes;
    follow_start();
    start_and_read_status(status);
    if (!status[STATUS_BUSY] || status[STATUS_DONE] || status[STATUS_FOUND])
      fail("status", $sformatf("%s: STATUS %h right after START, expected busy without done or found", what,
                               status));
    wait_commands(previous_count + 1, 400);
  endtask

  // STATUS read in back-to-back packets until the copy changes to hold the
  // given bits, which shows that a snapshot has just been used. Gives the
  // core cycle in which the data word of the first such read entered.
  task automatic wait_snapshot_shows(input logic [15:0] mask, input logic [15:0] expected, input string what,
                                     output longint seen);
    int          tags[4];
    logic [15:0] status;
    bit          delivered;
    int          reads;
    seen  = -1;
    reads = 0;
    while (seen < 0 && reads < 160) begin
      foreach (tags[i]) tags[i] = u_ring.push_packet(OP_READ, REG_STATUS, 16'h0000);
      foreach (tags[i]) begin
        u_ring.wait_response(tags[i], status, delivered);
        if (seen < 0 && delivered && (status & mask) == expected) begin
          if (reads == 0) fail("status", $sformatf("%s: STATUS %h already at the first read", what, status));
          seen = longint'(u_ring.sample_time[int'((u_ring.tag_enter[tags[i] % u_ring.TAGS] + 1) % u_ring.HISTORY)] /
                          period_ns + 0.5);
        end
        reads++;
      end
    end
    if (seen < 0) fail("status", $sformatf("%s: STATUS never showed %h under mask %h", what, expected, mask));
  endtask

  // ------------------------------------------------------------------ register rules

  task automatic test_registers();
    logic [15:0] value;
    logic [15:0] status;
    logic [15:0] bank_status;

    u_ring.traffic_rate = 30;
    expect_register(REG_ID, ID_VALUE, "reset value");
    expect_register(REG_CONTROL, 16'h0000, "reset value");
    expect_register(REG_DWELL, 16'd256, "reset value");
    expect_register(REG_SETTLE, 16'd2, "reset value");
    expect_register(REG_THRESHOLD, 16'd16384, "reset value");
    expect_register(REG_HEADER0, 16'h0000, "reset value");
    expect_register(REG_HEADER1, 16'h0000, "reset value");
    expect_register(REG_STATUS, 16'h0020, "reset value");
    for (int address = REG_COARSE_RESULT; address <= REG_BANK_DATA1; address++)
      expect_register(10'(address), 16'h0000, "reset value");
    expect_register(10'h007, 16'h0000, "unlisted address");
    expect_register(10'h014, 16'h0000, "unlisted address");
    expect_register(10'h3FF, 16'h0000, "unlisted address");

    // writable bits
    u_ring.write(REG_DWELL, 16'hFFFF);
    u_ring.write(REG_SETTLE, 16'hFFFF);
    u_ring.write(REG_THRESHOLD, 16'hA5C3);
    u_ring.write(REG_HEADER0, 16'h1234);
    u_ring.write(REG_HEADER1, 16'hFEDC);
    expect_register(REG_DWELL, 16'h07FC, "all ones written");
    expect_register(REG_SETTLE, 16'h00FF, "all ones written");
    expect_register(REG_THRESHOLD, 16'hA5C3, "written");
    expect_register(REG_HEADER0, 16'h1234, "written");
    expect_register(REG_HEADER1, 16'hFEDC, "written");

    // read-only and unlisted registers ignore writes
    u_ring.write(REG_ID, 16'h0000);
    u_ring.write(10'h007, 16'hFFFF);
    u_ring.write(10'h014, 16'hFFFF);
    u_ring.write(10'h2A5, 16'hFFFF);
    for (int address = REG_STATUS; address <= REG_SWEEP_TAG; address++)
      u_ring.write(10'(address), 16'hFFFF);
    u_ring.write(REG_BANK_STATUS, 16'hFFFF);
    u_ring.write(REG_BANK_DATA0, 16'hFFFF);
    u_ring.write(REG_BANK_DATA1, 16'hFFFF);
    expect_register(REG_ID, ID_VALUE, "after a write");
    expect_register(10'h007, 16'h0000, "after a write");
    expect_register(10'h014, 16'h0000, "after a write");
    expect_register(10'h2A5, 16'h0000, "after a write");
    expect_register(REG_STATUS, 16'h0020, "after a write");
    for (int address = REG_COARSE_RESULT; address <= REG_SWEEP_TAG; address++)
      expect_register(10'(address), 16'h0000, "after a write");
    expect_register(REG_BANK_STATUS, 16'h0000, "after a write");

    // BANK_SELECT keeps bits 9:0, and the write starts a read; the entry
    // itself has never been written
    u_ring.write(REG_BANK_SELECT, 16'hFFFF);
    do u_ring.read_checked(REG_BANK_STATUS, bank_status); while (bank_status[BANK_PENDING]);
    if (!bank_status[BANK_VALID] || bank_status[BANK_ERROR])
      fail("registers", $sformatf("bank read in IDLE ended with BANK_STATUS %h", bank_status));
    expect_register(REG_BANK_SELECT, 16'h03FF, "after a bank read");
    u_ring.write(REG_BANK_SELECT, 16'hFC12);
    wait_status(STATUS_REFUSED, 1'b0, 2, status);
    do u_ring.read_checked(REG_BANK_STATUS, value); while (value[BANK_PENDING]);
    expect_register(REG_BANK_SELECT, 16'h0012, "upper bits written");
    u_ring.traffic_rate = 0;
  endtask

  // ------------------------------------------------------------------ runs

  task automatic test_workload();
    real per_8_cycles;
    test_registers();
    u_ring.traffic_rate = 10;
    run_case("workload", 2);
    u_ring.traffic_rate = 0;
    print_latency();
    if (metric_span > 0) begin
      per_8_cycles = 32.0 * real'(metric_slots) * 8.0 / real'(metric_span);
      $display("BENCH %0d metric slots over %0d cycles", metric_slots, metric_span);
      $display("FIGURE metrics_per_8_cycles %0.2f", per_8_cycles);
      if (per_8_cycles < 32.0) fail("workload", "fewer than 32 metrics per 8 cycles");
    end else
      fail("workload", "no metric slots measured");
  endtask

  task automatic test_dwell_limits();
    logic [15:0] status;
    int          dwells[3] = '{60, 1028, 0};

    // DWELL outside 64 to 1,024 refuses START
    u_lanes.start_free(2, seed);
    foreach (dwells[i]) begin
      configure(dwells[i], 0, 0, 32'h0);
      u_ring.write(REG_CONTROL, CONTROL_START);
      expect_no_command(300, $sformatf("START with DWELL %0d", dwells[i]));
      if (stat_phase !== PHASE_IDLE) fail("dwell", $sformatf("DWELL %0d started a sweep", dwells[i]));
      expect_status(16'h070F, 16'h0008, $sformatf("START with DWELL %0d", dwells[i]));
    end
    u_lanes.stop_free();

    run_case("short_dwell", 2);
    run_case("long_dwell", 2);
    run_case("long_sweep", 2);
    print_latency();
  endtask

  task automatic test_full_scale();
    run_case("full_scale", 2);
    run_case("wide_beams", 2);
    print_latency();
  endtask

  task automatic test_lane_jitter();
    run_case("lane_jitter", 2);
    run_case("between_steps", 2);
    print_latency();
  endtask

  task automatic test_ready_low();
    u_ring.traffic_rate = 20;
    run_case("ready_low", 2);
    u_ring.traffic_rate = 0;
    print_latency();
  endtask

  // Starts and aborts at awkward moments on free-running lanes, then a
  // sweep checked against the model.
  task automatic test_control();
    logic [15:0] status;
    logic [15:0] tag_before;
    int          tag;
    bit          delivered;

    u_lanes.start_free(2, seed);
    configure(64, 0, 0, 32'h3C5A_96E1);

    // CONTROL without START or ABORT in IDLE
    u_ring.write(REG_CONTROL, 16'h0000);
    u_ring.write(REG_CONTROL, 16'hFFFC);
    expect_no_command(300, "CONTROL without START or ABORT in IDLE");
    if (stat_phase !== PHASE_IDLE) fail("control", "CONTROL without START or ABORT left IDLE");
    expect_status(16'h0717, 16'h0000, "CONTROL without START or ABORT in IDLE");
    expect_register(REG_SWEEP_TAG, 16'h0000, "CONTROL without START or ABORT in IDLE");

    // START while busy is ignored
    start_free_sweep("START from IDLE");
    wait_commands(u_beam.handshakes + 3, 3000);
    u_ring.read_checked(REG_SWEEP_TAG, tag_before);
    u_ring.write(REG_CONTROL, CONTROL_START);
    wait_commands(u_beam.handshakes + 2, 3000);
    expect_status(16'h070F, 16'h0101, "START in COARSE");
    expect_register(REG_SWEEP_TAG, tag_before, "START in COARSE");

    // ABORT in COARSE, then START with ABORT in IDLE
    abort_sweep("ABORT in COARSE");
    u_ring.write(REG_CONTROL, CONTROL_START | CONTROL_ABORT);
    expect_no_command(300, "START with ABORT in IDLE");
    expect_status(16'h071F, 16'h0010, "START with ABORT in IDLE");
    expect_register(REG_SWEEP_TAG, tag_before, "START with ABORT in IDLE");

    // a CONTROL write while START is crossing is refused
    follow_start();
    void'(u_ring.push_packet(OP_WRITE, REG_CONTROL, CONTROL_START));
    tag = u_ring.push_packet(OP_WRITE, REG_CONTROL, CONTROL_ABORT);
    u_ring.wait_response(tag, status, delivered);
    wait_commands(u_beam.handshakes + 3, 3000);
    expect_status(16'h070B, 16'h0109, "ABORT while START was crossing");

    // START with ABORT in COARSE aborts
    u_ring.write(REG_CONTROL, CONTROL_START | CONTROL_ABORT);
    wait_phase(PHASE_IDLE, 400);
    wait_status(STATUS_BUSY, 1'b0, 60, status);
    if (!status[STATUS_ABORTED]) fail("control", $sformatf("START with ABORT in COARSE: STATUS %h", status));
    expect_no_command(300, "START with ABORT in COARSE");

    // ABORT in FINE, CONFIRM and REPLAY
    start_free_sweep("START for FINE");
    wait_phase(PHASE_FINE, 20000);
    wait_commands(u_beam.handshakes + 2, 3000);
    abort_sweep("ABORT in FINE");
    start_free_sweep("START for CONFIRM");
    wait_phase(PHASE_CONFIRM, 40000);
    repeat (100) @(negedge clk);
    abort_sweep("ABORT in CONFIRM");
    start_free_sweep("START for REPLAY");
    wait_phase(PHASE_REPLAY, 40000);
    repeat (100) @(negedge clk);
    abort_sweep("ABORT in REPLAY");
    if (stat_done !== 1'b0) fail("control", "stat_done high after an abort in REPLAY");

    // ABORT while a command waits for ready
    u_beam.set_ready(READY_LOW);
    start_free_sweep_waiting();
    u_ring.write(REG_CONTROL, CONTROL_ABORT);
    repeat (200) @(negedge clk);
    if (beam_cmd_valid !== 1'b1 || stat_phase !== PHASE_COARSE)
      fail("control", "the pending command or the sweep did not wait for the handshake");
    u_beam.set_ready(READY_HIGH);
    wait_phase(PHASE_IDLE, 100);
    expect_no_command(300, "ABORT with a pending command");
    wait_status(STATUS_BUSY, 1'b0, 60, status);
    if (!status[STATUS_ABORTED]) fail("control", $sformatf("ABORT with a pending command: STATUS %h", status));

    // STATUS right after START from DONE with found
    start_free_sweep("START for DONE");
    wait_phase(PHASE_DONE, 40000);
    wait_status(STATUS_DONE, 1'b1, 60, status);
    if (!status[STATUS_FOUND] || status[STATUS_ABORTED])
      fail("control", $sformatf("sweep with THRESHOLD 0 ended with STATUS %h", status));

    // CONTROL without START or ABORT in DONE
    u_ring.read_checked(REG_SWEEP_TAG, tag_before);
    u_ring.write(REG_CONTROL, 16'h0000);
    expect_no_command(300, "CONTROL without START or ABORT in DONE");
    if (stat_phase !== PHASE_DONE || stat_done !== 1'b1)
      fail("control", "CONTROL without START or ABORT left DONE");
    expect_status(16'h0717, 16'h0506, "CONTROL without START or ABORT in DONE");
    expect_register(REG_SWEEP_TAG, tag_before, "CONTROL without START or ABORT in DONE");

    start_free_sweep("START from DONE");
    abort_sweep("ABORT after START from DONE");
    u_lanes.stop_free();

    run_case("after_abort", 2);
    print_latency();
  endtask

  task automatic start_free_sweep_waiting();
    logic [15:0] status;
    longint      start;
    follow_start();
    start_and_read_status(status);
    if (!status[STATUS_BUSY]) fail("status", $sformatf("STATUS %h right after START", status));
    start = cycle;
    while (beam_cmd_valid !== 1'b1 && cycle - start < 400) @(negedge clk);
    if (beam_cmd_valid !== 1'b1) fail("control", "no beam command after START");
    repeat (20) @(negedge clk);
  endtask

  // A read whose request enters the ring 40 core cycles (12 ring cycles)
  // before the dwell's write burst (cycles 17 to 26 after its last lane
  // transfer) has reached the core first; one entering after the burst
  // meets the new entry.
  localparam int EARLY_READ = 17 - 40 - 4;
  localparam int LATE_READ  = 27;

  // A bank read that also gives the core cycle in which BANK_SELECT's data
  // word entered the ring.
  task automatic collide_read(input int bank, input int address, output logic [31:0] entry,
                              output logic [15:0] bank_status, output int entered);
    int          tag;
    bit          delivered;
    logic [15:0] response;
    logic [15:0] low;
    logic [15:0] high;
    tag = u_ring.push_packet(OP_WRITE, REG_BANK_SELECT, {6'd0, 2'(bank), 8'(address)});
    u_ring.wait_response(tag, response, delivered);
    entered = int'(u_ring.sample_time[int'((u_ring.tag_enter[tag % u_ring.TAGS] + 1) % u_ring.HISTORY)] /
                   period_ns + 0.5);
    do u_ring.read_checked(REG_BANK_STATUS, bank_status); while (bank_status[BANK_PENDING]);
    u_ring.read_checked(REG_BANK_DATA0, low);
    u_ring.read_checked(REG_BANK_DATA1, high);
    entry = {high, low};
  endtask

  // Bank reads timed to meet the bank writes at the end of each dwell.
  task automatic test_bank_collide();
    bit          started;
    int          base;
    int          old_tag;
    int          old_seen;
    int          new_seen;
    logic [15:0] status;
    logic [15:0] bank_status;
    logic [31:0] entry;
    int          tag;
    bit          delivered;
    longint      origin;

    run_case("short_dwell", 0);
    old_tag = sweep_tag;

    // a second BANK_SELECT write while a read is pending is refused
    void'(u_ring.push_packet(OP_WRITE, REG_BANK_SELECT, 16'h0105));
    tag = u_ring.push_packet(OP_WRITE, REG_BANK_SELECT, 16'h0207);
    u_ring.wait_response(tag, status, delivered);
    do u_ring.read_checked(REG_BANK_STATUS, bank_status); while (bank_status[BANK_PENDING]);
    expect_status(16'h0008, 16'h0008, "BANK_SELECT written during a read");
    u_ring.read_checked(REG_BANK_DATA0, entry[15:0]);
    u_ring.read_checked(REG_BANK_DATA1, entry[31:16]);
    if (!bank_status[BANK_VALID] || entry !== {6'(old_tag), case_word(CASE_BANK_BASE + 256 + 5)[25:0]})
      fail("bank", $sformatf("read of bank 1 entry 5 with a refused second request gave %h (BANK_STATUS %h)",
                             entry, bank_status));

    old_seen = 0;
    new_seen = 0;
    start_case(started, base);
    if (!started) return;
    origin = u_beam.handshake_cycle[base % BEAM_LOG];
    for (int j = 0; j < 32; j++) begin
      int     delay;
      int     bank;
      int     address;
      int     entered;
      int     last_transfer;
      logic [31:0] expected;
      delay         = -60 + (j * 100) / 31;
      bank          = j % 4;
      address       = ((j < 16) ? 0 : 128) | ((j % 16) << 3) | (j % 8);
      last_transfer = int'(case_word(CASE_DWELL_BASE + 4 * j + 2));
      while (cycle < origin + last_transfer + delay) @(negedge clk);
      collide_read(bank, address, entry, bank_status, entered);
      entered  = entered - int'(origin) - last_transfer;
      expected = case_word(CASE_BANK_BASE + 256 * bank + address);
      if (!bank_status[BANK_VALID] || bank_status[BANK_ERROR] || entry[25:0] !== expected[25:0] ||
          (entry[31:26] !== 6'(old_tag) && entry[31:26] !== sweep_tag))
        fail("bank", $sformatf("read of bank %0d entry %0d, entering %0d cycles after dwell %0d, gave %h (BANK_STATUS %h), expected %h with tag %0d or %0d",
                               bank, address, entered, j, entry, bank_status, expected, old_tag, sweep_tag));
      else if (entry[31:26] == sweep_tag && entered <= EARLY_READ)
        fail("bank", $sformatf("read entering %0d cycles after dwell %0d returned the entry of a later write",
                               entered, j));
      else if (entry[31:26] == 6'(old_tag) && entered >= LATE_READ)
        fail("bank", $sformatf("read entering %0d cycles after dwell %0d returned the entry from before its write",
                               entered, j));
      else if (entry[31:26] == sweep_tag) new_seen++;
      else old_seen++;
    end
    $display("BENCH bank reads against writes: %0d before the burst, %0d after it", old_seen, new_seen);
    finish_case(base, 1);
    print_latency();
  endtask

  // ------------------------------------------------------------------ core reset

  // A core reset; the ring reads STATUS in the first ring cycle after it
  // ends, and the lanes transfer as soon as tready rises.
  task automatic core_reset_checked(input int low_cycles, input string what);
    logic [15:0] status;
    int          tag;
    bit          delivered;
    longint      release_cycle;
    core_reset(low_cycles);
    release_cycle = cycle;
    tag = u_ring.push_packet(OP_READ, REG_STATUS, 16'h0000);
    while (lane_tready !== 4'b1111 && cycle - release_cycle < 8) @(negedge clk);
    if (lane_tready !== 4'b1111)
      fail("reset", $sformatf("%s: lanes not ready %0d cycles after the reset ended", what, cycle - release_cycle));
    u_ring.wait_response(tag, status, delivered);
    if (!delivered) fail("reset", $sformatf("%s: STATUS read right after the reset got no response", what));
    else if (status[STATUS_BUSY] || status[STATUS_DONE] || status[10:8] != PHASE_IDLE)
      fail("reset", $sformatf("%s: STATUS %h right after a core reset", what, status));
    wait_status(STATUS_CORE_READY, 1'b1, 100, status);
    if (status[STATUS_BUSY] || status[STATUS_DONE] || status[STATUS_FOUND] || status[10:8] != PHASE_IDLE)
      fail("reset", $sformatf("%s: STATUS %h once the core was ready", what, status));
  endtask

  // A batch of STATUS reads ends up to 40 core cycles after the read that
  // first shows a snapshot, and snapshots follow about every 33 cycles.
  localparam int SNAPSHOT_LEAD = 48;

  bit          held_read_done = 1'b0;
  logic [15:0] held_status    = 16'h0000;

  task automatic test_core_reset();
    logic [15:0] status;
    logic [15:0] bank_status;
    int          tag;
    bit          delivered;
    longint      seen;
    int          kept;
    int          refused;

    u_lanes.start_free(1, seed);
    configure(64, 0, 0, 32'h5A3C_96E1);

    // mid-sweep, with STATUS read while the core is held
    start_free_sweep("START before the core reset");
    wait_commands(u_beam.handshakes + 4, 3000);
    held_read_done = 1'b0;
    fork
      begin
        repeat (30) @(negedge clk);
        wait_status(STATUS_CORE_READY, 1'b0, 10, held_status);
        if (held_status[STATUS_BUSY] || held_status[STATUS_DONE] || held_status[STATUS_FOUND] ||
            held_status[10:8] != PHASE_IDLE)
          fail("reset", $sformatf("STATUS %h while the core is in reset", held_status));
        u_ring.write(REG_BANK_SELECT, 16'h0122);
        u_ring.read_checked(REG_BANK_STATUS, bank_status);
        if (bank_status !== 16'h0002)
          fail("reset", $sformatf("bank read while the core is in reset: BANK_STATUS %h, not at once with error",
                                  bank_status));
        u_ring.write(REG_CONTROL, CONTROL_START);
        u_ring.read_checked(REG_STATUS, held_status);
        if (!held_status[STATUS_REFUSED] || held_status[STATUS_BUSY] || held_status[STATUS_CORE_READY])
          fail("reset", $sformatf("START while the core is in reset: STATUS %h, not refused", held_status));
        held_read_done = 1'b1;
      end
    join_none
    core_reset_checked(200, "core reset in COARSE");
    wait (held_read_done);
    expect_no_command(600, "after the core reset in COARSE");

    // START in flight
    configure(64, 0, 0, 32'h5A3C_96E1);
    tag = u_ring.push_packet(OP_WRITE, REG_CONTROL, CONTROL_START);
    wait_packet_entered(tag, -1);
    @(negedge ring_clk);
    core_reset_checked(30, "core reset with START in flight");
    expect_status(16'h070F, 16'h0008, "START in flight at a core reset");
    expect_no_command(300, "START in flight at a core reset");

    // One-cycle resets stepped across a START's crossing: whether the core
    // answered before the reset or not, no sweep runs after it
    for (int offset = 0; offset < 32; offset++) begin
      follow_start();
      tag = u_ring.push_packet(OP_WRITE, REG_CONTROL, CONTROL_START);
      wait_packet_entered(tag, -1);
      repeat (offset) @(negedge clk);
      core_reset_checked(1, $sformatf("one-cycle core reset %0d cycles after START", offset));
      follower_expect = 1'b0;
      expect_no_command(300, $sformatf("one-cycle core reset %0d cycles after START", offset));
    end

    // bank read in flight
    tag = u_ring.push_packet(OP_WRITE, REG_BANK_SELECT, 16'h0033);
    wait_packet_entered(tag, -1);
    @(negedge ring_clk);
    core_reset_checked(30, "core reset with a bank read in flight");
    do u_ring.read_checked(REG_BANK_STATUS, bank_status); while (bank_status[BANK_PENDING]);
    if (bank_status[BANK_VALID] || !bank_status[BANK_ERROR])
      fail("reset", $sformatf("bank read in flight at a core reset ended with BANK_STATUS %h", bank_status));

    // short resets at random moments of a sweep hit snapshots in flight
    for (int i = 0; i < 4; i++) begin
      start_free_sweep("START before a short core reset");
      repeat ($urandom_range(400, 40)) @(negedge clk);
      core_reset_checked(2 + i, "short core reset");
      expect_no_command(200, "after a short core reset");
    end

    // Short resets stepped one cycle at a time across the snapshot that
    // follows the first one showing the sweep, so every step of its
    // handshake meets a reset once. No snapshot from before a reset may
    // reach the copy after it.
    for (int offset = 0; offset < 40; offset++) begin
      start_free_sweep("START before a reset near a snapshot");
      wait_snapshot_shows(16'h0701, 16'h0101, "sweep before a reset near a snapshot", seen);
      while (cycle < seen + SNAPSHOT_LEAD + offset) @(negedge clk);
      core_reset_checked(2, $sformatf("core reset %0d cycles after a snapshot", SNAPSHOT_LEAD + offset));
      repeat (3) begin
        u_ring.idle(10);
        expect_status(16'h0737, 16'h0020, $sformatf("core reset %0d cycles after a snapshot",
                                                    SNAPSHOT_LEAD + offset));
      end
      expect_register(REG_SWEEP_TAG, 16'h0000, "core reset near a snapshot");
    end

    // a reset that ends inside a skewed group: lanes 0 and 1 transfer
    // before it, lanes 2 and 3 after it
    while (!(lane_tvalid[1:0] == 2'b11 && lane_tready[1:0] == 2'b11 && lane_tvalid[3:2] == 2'b00)) @(negedge clk);
    @(posedge clk);
    core_reset(2);
    while (lane_tready !== 4'b1111) @(negedge clk);
    if (lane_tvalid !== 4'b1100)
      fail("reset", $sformatf("lanes %b offered when the reset ended, not lanes 2 and 3 alone", lane_tvalid));
    repeat (200) @(negedge clk);
    u_lanes.stop_free();

    run_case("after_reset", 2);

    // Core resets stepped one cycle at a time across a bank read of the
    // entries just checked: the read ends with the entry or with error set.
    kept    = 0;
    refused = 0;
    for (int offset = 0; offset < 64; offset++) begin
      int          bank;
      int          address;
      logic [31:0] entry;
      bank    = offset % 4;
      address = (offset * 37 + 5) % 256;
      tag     = u_ring.push_packet(OP_WRITE, REG_BANK_SELECT, {6'd0, 2'(bank), 8'(address)});
      wait_packet_entered(tag, -1);
      repeat (offset) @(negedge clk);
      core_reset_checked(2, $sformatf("core reset %0d cycles into a bank read", offset));
      do u_ring.read_checked(REG_BANK_STATUS, bank_status); while (bank_status[BANK_PENDING]);
      entry = 32'h0;
      if (bank_status == 16'h0001) begin
        u_ring.read_checked(REG_BANK_DATA0, entry[15:0]);
        u_ring.read_checked(REG_BANK_DATA1, entry[31:16]);
      end
      if (bank_status == 16'h0002)
        refused++;
      else if (bank_status != 16'h0001 || entry !== with_tag_entry(case_word(CASE_BANK_BASE + 256 * bank + address)))
        fail("reset", $sformatf("core reset %0d cycles into a read of bank %0d entry %0d: BANK_STATUS %h, entry %h",
                                offset, bank, address, bank_status, entry));
      else
        kept++;
    end
    $display("BENCH bank reads met by a core reset: %0d completed, %0d ended with error", kept, refused);
    print_latency();
  endtask

  // ------------------------------------------------------------------ ring reset

  // A ring reset; a packet enters in the first ring cycle after the
  // synchronized reset ends and is handled normally.
  task automatic ring_reset_checked(input int low_cycles, input string what);
    int          tag;
    int          rate;
    logic [15:0] value;
    bit          delivered;
    rate = u_ring.traffic_rate;
    ring_reset(low_cycles);
    u_ring.traffic_rate = 0;
    @(posedge ring_clk);
    @(negedge ring_clk);
    tag = u_ring.push_packet(OP_READ, REG_ID, 16'h0000);
    u_ring.wait_response(tag, value, delivered);
    if (!delivered)
      fail("reset", $sformatf("%s: read in the first ring cycle after the reset got no response", what));
    expect_register(REG_DWELL, 16'd256, what);
    u_ring.traffic_rate = rate;
  endtask

  task automatic test_ring_reset();
    bit          started;
    int          base;
    logic [15:0] status;
    logic [15:0] bank_status;
    logic [31:0] entry;
    int          tag;
    int          offsets[5] = '{0, 1, 2, 4, 9};
    logic [2:0]  phase_before;
    longint      seen;

    // mid-sweep: the sweep goes on with its settings
    u_ring.traffic_rate = 25;
    if (!load_case(case_folder, "between_steps", segments)) return;
    start_case(started, base);
    if (!started) return;
    wait_phase(PHASE_FINE, 60000);
    ring_reset_checked(3, "ring reset in FINE");
    wait_status(STATUS_BUSY, 1'b1, 60, status);
    if (status[10:8] != PHASE_FINE || !status[STATUS_CORE_READY])
      fail("reset", $sformatf("STATUS %h after a ring reset in FINE", status));

    // Ring resets stepped one core cycle at a time across the snapshot
    // after the first one that shows the sweep again; the sweep goes on.
    // The first reset only gives the reference for the second.
    for (int offset = -1; offset < 40; offset++) begin
      if (offset >= 0) begin
        while (cycle < seen + SNAPSHOT_LEAD + offset) @(negedge clk);
        #(period_ns / 4.0);
      end
      ring_reset_pulse();
      wait_snapshot_shows(16'h0021, 16'h0021, $sformatf("ring reset %0d cycles after a snapshot",
                                                        SNAPSHOT_LEAD + offset), seen);
    end
    expect_register(REG_DWELL, 16'd256, "ring resets near snapshots");
    wait_status(STATUS_BUSY, 1'b1, 60, status);
    if (status[10:8] < PHASE_FINE || status[10:8] > PHASE_REPLAY || !status[STATUS_CORE_READY])
      fail("reset", $sformatf("STATUS %h after ring resets near snapshots", status));
    finish_case(base, 1);

    // Ring resets stepped one core cycle at a time across a bank read; a
    // packet enters in the first ring cycle after each, the read is gone
    // and the next one returns its own entry.
    for (int offset = 0; offset < 24; offset++) begin
      logic [15:0] value;
      bit          delivered;
      u_ring.traffic_rate = 0;
      tag = u_ring.push_packet(OP_WRITE, REG_BANK_SELECT, {6'd0, 2'(offset % 4), 8'(offset * 11)});
      wait_packet_entered(tag, -1);
      repeat (offset) @(negedge clk);
      #(period_ns / 4.0);
      ring_reset_pulse();
      tag = u_ring.push_packet(OP_READ, REG_ID, 16'h0000);
      u_ring.wait_response(tag, value, delivered);
      if (!delivered)
        fail("reset", $sformatf("ring reset %0d cycles into a bank read: no response in the first ring cycle after it",
                                offset));
      repeat (4) begin
        u_ring.idle(4);
        u_ring.read_checked(REG_BANK_STATUS, bank_status);
        if (bank_status !== 16'h0000)
          fail("reset", $sformatf("BANK_STATUS %h after a ring reset %0d cycles into a bank read", bank_status,
                                  offset));
      end
      u_ring.traffic_rate = 25;
      check_bank_entry((offset + 1) % 4, offset * 7 + 3);
    end

    // START crossing when the ring resets: a sweep on the settings written
    // before, or none
    u_ring.traffic_rate = 0;
    if (!load_case(case_folder, "short_dwell", segments)) return;
    foreach (offsets[i]) begin
      wait_lanes_quiet();
      configure(int'(case_word(CASE_DWELL)), int'(case_word(CASE_SETTLE)), int'(case_word(CASE_THRESHOLD)),
                case_word(CASE_HEADER));
      phase_before = stat_phase;
      base = u_beam.handshakes;
      u_beam.script_base  = base;
      u_beam.script_count = 0;
      u_beam.set_ready(READY_HIGH);
      u_lanes.arm_case();
      follow_start();
      tag = u_ring.push_packet(OP_WRITE, REG_CONTROL, CONTROL_START);
      wait_packet_entered(tag, offsets[i]);
      ring_reset_checked(2, "ring reset with START crossing");
      repeat (300) @(negedge clk);
      if (u_beam.handshakes > base) begin
        $display("BENCH START survived a ring reset %0d ring cycles after it", offsets[i]);
        finish_case(base, 1);
      end else begin
        $display("BENCH START discarded by a ring reset %0d ring cycles after it", offsets[i]);
        u_lanes.disarm();
        follower_expect = 1'b0;
        if (stat_phase !== phase_before)
          fail("reset", $sformatf("no beam command, yet the phase went from %0d to %0d", phase_before, stat_phase));
        expect_status(16'h0701, {5'd0, phase_before, 8'h00}, "START discarded by a ring reset");
        run_case("short_dwell", 1);
      end
    end
    print_latency();
  endtask

  // ------------------------------------------------------------------ dispatch

  // Each run is a process of its own, which keeps every built function small.
  bit run_started    = 1'b0;
  bit run_finished   = 1'b0;
  bit case_run       = 1'b0;
  bit control_run    = 1'b0;
  bit core_reset_run = 1'b0;
  bit ring_reset_run = 1'b0;

  initial begin
    wait (run_started && case_run);
    case (test_name)
      "workload":     test_workload();
      "dwell_limits": test_dwell_limits();
      "full_scale":   test_full_scale();
      "lane_jitter":  test_lane_jitter();
      "ready_low":    test_ready_low();
      default: ;
    endcase
    run_finished = 1'b1;
  end

  initial begin
    wait (run_started && control_run);
    case (test_name)
      "control":      test_control();
      "bank_collide": test_bank_collide();
      default: ;
    endcase
    run_finished = 1'b1;
  end

  initial begin
    wait (run_started && core_reset_run);
    test_core_reset();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_started && ring_reset_run);
    test_ring_reset();
    run_finished = 1'b1;
  end

  // ------------------------------------------------------------------ main

  initial begin
    longint watchdog_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("segments=%d", segments));
    void'($value$plusargs("cases=%s", case_folder));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    watchdog_us = 5000;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL watchdog: run %s still going after %0d us", test_name, watchdog_us);
        $fatal(1, "watchdog");
      end
    join_none

    $display("BENCH run %s, S = %0d, clk period %0.3f ns", test_name, segments, period_ns);
    if (!(test_name inside {"workload", "dwell_limits", "full_scale", "lane_jitter", "ready_low", "control",
                            "bank_collide", "core_reset", "ring_reset"}))
      fail("bench", $sformatf("no run named %s", test_name));
    case_run       = (test_name inside {"workload", "dwell_limits", "full_scale", "lane_jitter", "ready_low"});
    control_run    = (test_name inside {"control", "bank_collide"});
    core_reset_run = (test_name == "core_reset");
    ring_reset_run = (test_name == "ring_reset");
    reset_both();
    run_started = 1'b1;
    wait (run_finished);

    repeat (20) @(negedge clk);
    $display("BENCH %0d cases, %0d errors, %0d ring responses, %0d words passed, %0d tready checks, %0d STATUS reads in sweeps",
             cases_run, error_count, u_ring.responses, u_ring.passed_words, u_lanes.tready_checks, watch_reads);
    if (cases_run == 0) fail("bench", "no case was run");
    if (error_count == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d errors", error_count);
    end
    $finish;
  end

endmodule
