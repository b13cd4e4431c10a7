// ----------------------------------------------------------------------------
// acq_tb_lanes.sv  Sample lane sources and lane timing checker
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module acq_tb_lanes (
  input  logic        clk,
  input  logic        beam_cmd_valid,
  input  logic        beam_cmd_ready,
  output logic [47:0] lane_tdata,
  output logic [3:0]  lane_tvalid,
  input  logic [3:0]  lane_tready
);

  import acq_tb_pkg::*;

  localparam int INSTANTS = (CASE_WORDS - CASE_LANE_BASE) / 2;

  typedef enum int {QUIET, FREE, ARMED, PLAYING} mode_t;

  // ------------------------------------------------------------------ state

  mode_t  mode          = QUIET;
  longint cycle         = 0;

  int     next_instant[4];
  bit     offering[4];
  int     last_done[4];

  // case play, in cycles counted from the first handshake
  longint origin        = 0;
  int     lane_start    = 0;
  int     instants      = 0;
  int     checked       = 0;
  int     slot_start[INSTANTS];
  int     instant_last[INSTANTS];
  bit     lane_error[4];
  int     tready_checks = 0;

  // free run
  longint free_base     = 0;
  int     free_skew     = 0;
  int     free_seed     = 1;
  bit     free_stopping = 1'b0;
  int     free_limit    = 0;

  initial begin
    lane_tvalid = 4'b0000;
    lane_tdata  = 48'h0;
    for (int k = 0; k < 4; k++) begin
      next_instant[k] = 0;
      offering[k]     = 1'b0;
      last_done[k]    = -1;
      lane_error[k]   = 1'b0;
    end
  end

  // ------------------------------------------------------------------ offer times

  function automatic int mix(int value);
    logic [31:0] x;
    x = 32'(value) ^ 32'h9E3779B9;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return int'(x & 32'h7FFFFFFF);
  endfunction

  // Free-run skew of lane k at instant i; every instant has a lane at 0.
  function automatic int free_lane_skew(int instant, int lane);
    int skew[4];
    int lowest;
    case (free_skew)
      0: return 0;
      1: return (lane < 2) ? 0 : lane;
      default: begin
        lowest = 3;
        for (int k = 0; k < 4; k++) begin
          skew[k] = mix(instant * 4 + k + free_seed * 65536) % 4;
          if (skew[k] < lowest) lowest = skew[k];
        end
        return skew[lane] - lowest;
      end
    endcase
  endfunction

  function automatic int case_offer(int instant, int lane);
    return lane_start + 8 * instant + int'(case_sample(instant, lane)[13:12]);
  endfunction

  function automatic bit offer_due(int lane, longint next_cycle);
    int instant;
    instant = next_instant[lane];
    case (mode)
      PLAYING: return instant < instants && next_cycle - origin >= longint'(case_offer(instant, lane));
      FREE:    return (!free_stopping || instant < free_limit) &&
                      next_cycle >= free_base + 8 * instant + free_lane_skew(instant, lane);
      default: return 1'b0;
    endcase
  endfunction

  // ------------------------------------------------------------------ case checks

  // tready of the checked instants: low from the cycle after the transfer
  // to the slot start SS(i), high from SS(i) + 1 to the next transfer.
  function automatic void check_tready(int case_cycle);
    int instant;
    for (int k = 0; k < 4; k++) begin
      instant = last_done[k];
      if (instant < 0 || instant >= checked) continue;
      if (case_cycle <= slot_start[instant]) begin
        tready_checks++;
        if (lane_tready[k] !== 1'b0)
          fail("lanes", $sformatf("lane%0d_tready high in cycle %0d, before slot start %0d of instant %0d",
                                  k, case_cycle, slot_start[instant], instant));
      end else if (instant + 1 < checked) begin
        tready_checks++;
        if (lane_tready[k] !== 1'b1 && !lane_error[k]) begin
          lane_error[k] = 1'b1;
          fail("lanes", $sformatf("lane%0d_tready low in cycle %0d, after slot start %0d of instant %0d",
                                  k, case_cycle, slot_start[instant], instant));
        end
      end
    end
  endfunction

  function automatic void record_transfer(int lane, int instant, longint now);
    int case_cycle;
    if (mode != PLAYING) return;
    case_cycle = int'(now - origin);
    if (instant_last[instant] < case_cycle) instant_last[instant] = case_cycle;
    last_done[lane] = instant;
    if (instant < checked && case_cycle != case_offer(instant, lane) && !lane_error[lane]) begin
      lane_error[lane] = 1'b1;
      fail("lanes", $sformatf("lane%0d sample %0d transferred in cycle %0d, offered in cycle %0d",
                              lane, instant, case_cycle, case_offer(instant, lane)));
    end
  endfunction

  // ------------------------------------------------------------------ sources

  always @(posedge clk) begin
    logic [47:0] data;
    logic [3:0]  valid;
    bit          finished;
    cycle = cycle + 1;

    if (mode == PLAYING) check_tready(int'(cycle - origin));

    for (int k = 0; k < 4; k++) begin
      if (lane_tvalid[k] && lane_tready[k] === 1'b1) begin
        record_transfer(k, next_instant[k], cycle);
        offering[k] = 1'b0;
        next_instant[k]++;
      end
    end

    if (mode == ARMED && beam_cmd_valid === 1'b1 && beam_cmd_ready === 1'b1) begin
      origin = cycle;
      mode   = PLAYING;
    end

    data  = lane_tdata;
    valid = 4'b0000;
    for (int k = 0; k < 4; k++) begin
      if (!offering[k] && offer_due(k, cycle + 1)) begin
        offering[k] = 1'b1;
        data[12*k +: 12] = (mode == PLAYING) ? case_sample(next_instant[k], k)[11:0] : 12'($urandom);
      end else if (!offering[k])
        data[12*k +: 12] = 12'($urandom);
      valid[k] = offering[k];
    end
    lane_tdata  <= data;
    lane_tvalid <= valid;

    if (mode == PLAYING) begin
      finished = 1'b1;
      for (int k = 0; k < 4; k++) if (offering[k] || next_instant[k] < instants) finished = 1'b0;
      if (finished) mode = QUIET;
    end
  end

  // ------------------------------------------------------------------ tests' view

  function automatic bit quiet();
    return lane_tvalid == 4'b0000 && !offering[0] && !offering[1] && !offering[2] && !offering[3];
  endfunction

  // Arms the case's lane play: instant 0 goes out LANE_START cycles after
  // the first handshake that follows.
  function automatic void arm_case();
    int top_skew;
    lane_start = int'(case_word(CASE_LANE_START));
    instants   = int'(case_word(CASE_INSTANTS));
    checked    = int'(case_word(CASE_CHECKED));
    for (int i = 0; i < instants; i++) begin
      top_skew = 0;
      for (int k = 0; k < 4; k++)
        if (int'(case_sample(i, k)[13:12]) > top_skew) top_skew = int'(case_sample(i, k)[13:12]);
      slot_start[i] = lane_start + 8 * i + top_skew + 2;
      if (i > 0 && slot_start[i - 1] + 8 > slot_start[i]) slot_start[i] = slot_start[i - 1] + 8;
      instant_last[i] = -1;
    end
    for (int k = 0; k < 4; k++) begin
      next_instant[k] = 0;
      last_done[k]    = -1;
      lane_error[k]   = 1'b0;
    end
    mode = ARMED;
  endfunction

  function automatic void disarm();
    if (mode == ARMED) mode = QUIET;
  endfunction

  function automatic bit case_finished();
    return mode != ARMED && mode != PLAYING;
  endfunction

  function automatic void start_free(int skew_pattern, int seed);
    free_skew     = skew_pattern;
    free_seed     = seed;
    free_stopping = 1'b0;
    free_base     = cycle + 2;
    for (int k = 0; k < 4; k++) next_instant[k] = 0;
    mode = FREE;
  endfunction

  // Stops after the instants already begun on some lane, so no lane is
  // left holding part of an instant.
  task automatic stop_free();
    int begun;
    begun = 0;
    for (int k = 0; k < 4; k++)
      if (next_instant[k] + (offering[k] ? 1 : 0) > begun) begun = next_instant[k] + (offering[k] ? 1 : 0);
    free_limit    = begun;
    free_stopping = 1'b1;
    while (!(next_instant[0] >= free_limit && next_instant[1] >= free_limit &&
             next_instant[2] >= free_limit && next_instant[3] >= free_limit && quiet()))
      @(negedge clk);
    mode = QUIET;
    repeat (6) @(negedge clk);
  endtask

endmodule
