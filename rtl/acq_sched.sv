// ----------------------------------------------------------------------------
// acq_sched.sv  Sweep scheduler
// ----------------------------------------------------------------------------

module acq_sched #(
  parameter int SEGMENTS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  hold_full,
  output logic [3:0]  hold_clear,
  output logic        slot_start,
  output logic        replay_select,

  output logic [31:0] header,
  output logic        replay_mode,
  output logic [2:0]  fine_hyp,

  input  logic [15:0] sum,
  input  logic        sum_valid,
  input  logic [2:0]  sum_hyp,

  output logic        capture_write,
  output logic [9:0]  capture_index,
  output logic        replay_active,
  output logic        replay_fetch,

  output logic        track_valid,
  output logic [9:0]  track_offset,
  output logic        track_last,
  output logic [4:0]  bank_row,
  output logic [5:0]  sweep_tag,

  input  logic        command_start,
  input  logic        command_abort,
  input  logic [8:0]  command_dwell,
  input  logic [7:0]  command_settle,
  input  logic [15:0] command_threshold,
  input  logic [31:0] command_header,

  output logic [15:0] beam_cmd_data,
  output logic        beam_cmd_valid,
  input  logic        beam_cmd_ready,

  output logic        stat_busy,
  output logic        stat_done,
  output logic        stat_found,
  output logic [2:0]  stat_phase,
  output logic        stat_aborted,
  output logic [6:0]  coarse_result,
  output logic [10:0] fine_result,
  output logic [15:0] confirm_sum,
  output logic [9:0]  confirm_offset,
  output logic [2:0]  replay_result,
  output logic [15:0] replay_sum
);

  localparam logic [2:0] PHASE_IDLE    = 3'd0;
  localparam logic [2:0] PHASE_COARSE  = 3'd1;
  localparam logic [2:0] PHASE_FINE    = 3'd2;
  localparam logic [2:0] PHASE_CONFIRM = 3'd3;
  localparam logic [2:0] PHASE_REPLAY  = 3'd4;
  localparam logic [2:0] PHASE_DONE    = 3'd5;

  localparam logic [1:0] KIND_COARSE = 2'd1;
  localparam logic [1:0] KIND_FINE   = 2'd2;
  localparam logic [1:0] KIND_TRACK  = 2'd3;

  // Cycles from a slot start to the hypothesis-0 metric of that slot
  localparam int METRIC_DELAY    = (SEGMENTS == 2) ? 6 : 8;
  localparam int CANDIDATE_DELAY = METRIC_DELAY + 2;

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------

  logic [2:0]  phase;
  logic [3:0]  beam;
  logic [3:0]  wide;
  logic [5:0]  tag;
  logic        abort_pending;
  logic        replay_run;

  logic [7:0]  dwell_last_word;
  logic [7:0]  settle;
  logic [15:0] threshold;

  logic        busy;
  logic        handshake;
  logic        abort_now;
  logic        stop;
  logic        start;
  logic        dwell_end;

  assign busy      = (phase != PHASE_IDLE) & (phase != PHASE_DONE);
  assign handshake = beam_cmd_valid & beam_cmd_ready;
  assign abort_now = command_abort & busy;
  assign stop      = (abort_pending | abort_now) & ~beam_cmd_valid;
  assign start     = command_start & ~busy;

  // ------------------------------------------------------------------------
  // Join and slot timing
  // ------------------------------------------------------------------------

  acq_sched_join u_join (
    .clk           (clk),
    .rst_n         (rst_n),
    .hold_full     (hold_full),
    .replay_mode   (replay_mode),
    .replay_run    (replay_run),
    .hold_clear    (hold_clear),
    .slot_start    (slot_start),
    .replay_select (replay_select),
    .replay_fetch  (replay_fetch)
  );

  assign replay_active = replay_run;

  // ------------------------------------------------------------------------
  // Dwell counting
  // ------------------------------------------------------------------------

  // Counting is armed by the command handshake, so only slots that start
  // after the handshake cycle belong to the dwell. REPLAY arms it at entry
  // and counts only the replay slots.
  logic        dwell_armed;
  logic [7:0]  settle_left;
  logic [9:0]  sample_index;
  logic        slot_counted;
  logic        slot_settle;
  logic        slot_sample;
  logic        sample_metric;
  logic        sample_last;
  logic        replay_begin;

  assign slot_counted  = slot_start & (replay_select == replay_mode) & dwell_armed;
  assign slot_settle   = slot_counted & (settle_left != 8'd0);
  assign slot_sample   = slot_counted & (settle_left == 8'd0);
  assign sample_metric = (sample_index[9:6] != 4'd0) | (&sample_index[5:0]);
  assign sample_last   = (sample_index[9:2] == dwell_last_word) & (&sample_index[1:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_armed  <= 1'b0;
      settle_left  <= 8'd0;
      sample_index <= 10'd0;
    end else if (stop) begin
      dwell_armed  <= 1'b0;
    end else if (handshake) begin
      dwell_armed  <= 1'b1;
      settle_left  <= settle;
      sample_index <= 10'd0;
    end else if (replay_begin) begin
      dwell_armed  <= 1'b1;
      settle_left  <= 8'd0;
      sample_index <= 10'd0;
    end else if (slot_settle) begin
      settle_left  <= settle_left - 8'd1;
    end else if (slot_sample) begin
      sample_index <= sample_index + 10'd1;
      dwell_armed  <= ~sample_last;
    end
  end

  // ------------------------------------------------------------------------
  // Slot information pipeline
  // ------------------------------------------------------------------------

  // Each slot's role is decided at its start and follows it to the metric
  // stage (u_metricN) and the candidate stage (running best). Slots are at
  // least 8 cycles apart, so one register per stage is enough.
  logic                       slot_count;
  logic                       slot_track;
  logic                       slot_last;
  logic [CANDIDATE_DELAY-2:0] slot_age;
  logic                       metric_count;
  logic                       candidate_count;
  logic [9:0]                 candidate_offset;
  logic                       candidate_last;
  logic                       coarse_or_fine;

  assign coarse_or_fine = (phase == PHASE_COARSE) | (phase == PHASE_FINE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_age <= '0;
    end else begin
      slot_age <= {slot_age[CANDIDATE_DELAY-3:0], slot_start};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= 1'b0;
      slot_track <= 1'b0;
      slot_last  <= 1'b0;
    end else if (stop) begin
      slot_count <= 1'b0;
      slot_track <= 1'b0;
      slot_last  <= 1'b0;
    end else if (slot_start) begin
      slot_count <= slot_sample & sample_metric;
      slot_track <= slot_sample & sample_metric & coarse_or_fine;
      slot_last  <= slot_sample & sample_last;
    end
  end

  // Capture writes (COARSE, FINE and CONFIRM dwells). The sample index is
  // also the slot's index for the metric stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_write <= 1'b0;
    end else begin
      capture_write <= slot_sample & ~replay_mode & ~stop;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      capture_index <= sample_index;
    end
  end

  // Metric stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_count <= 1'b0;
      track_valid  <= 1'b0;
      track_last   <= 1'b0;
    end else if (stop) begin
      metric_count <= 1'b0;
      track_valid  <= 1'b0;
      track_last   <= 1'b0;
    end else if (slot_age[METRIC_DELAY-2]) begin
      metric_count <= slot_count;
      track_valid  <= slot_track;
      track_last   <= slot_last;
    end
  end

  // The offset counts metric slots from the dwell's 64th sample
  always_ff @(posedge clk) begin
    if (slot_age[METRIC_DELAY-2]) begin
      track_offset <= capture_index - 10'd63;
    end
  end

  // Candidate stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_count <= 1'b0;
      candidate_last  <= 1'b0;
    end else if (stop) begin
      candidate_count <= 1'b0;
      candidate_last  <= 1'b0;
    end else if (slot_age[CANDIDATE_DELAY-2]) begin
      candidate_count <= metric_count;
      candidate_last  <= track_last;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_age[CANDIDATE_DELAY-2]) begin
      candidate_offset <= track_offset;
    end
  end

  // ------------------------------------------------------------------------
  // Running best
  // ------------------------------------------------------------------------

  logic        best_clear;
  logic        best_update;
  logic [15:0] best_sum;
  logic [3:0]  best_beam;
  logic [2:0]  best_hyp;
  logic [9:0]  best_offset;

  assign best_update = sum_valid & candidate_count;

  acq_sched_best u_best (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (best_clear),
    .update           (best_update),
    .candidate_sum    (sum),
    .candidate_beam   (beam),
    .candidate_hyp    (sum_hyp),
    .candidate_offset (candidate_offset),
    .best_sum         (best_sum),
    .best_beam        (best_beam),
    .best_hyp         (best_hyp),
    .best_offset      (best_offset)
  );

  // The jump decision is taken with the last candidate of the dwell and
  // acted on in the next cycle from the best just written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_end <= 1'b0;
    end else begin
      dwell_end <= best_update & (sum_hyp == 3'd7) & candidate_last & ~stop;
    end
  end

  // ------------------------------------------------------------------------
  // Sweep state machine
  // ------------------------------------------------------------------------

  logic        last_beam;
  logic        command_load;
  logic [15:0] command_word;
  logic [2:0]  phase_next;
  logic [3:0]  beam_next;
  logic        sweep_fine;

  assign last_beam = &beam;

  always_comb begin
    phase_next   = phase;
    beam_next    = beam;
    command_load = 1'b0;
    command_word = {KIND_COARSE, tag + 6'd1, 8'd0};
    best_clear   = 1'b0;
    replay_begin = 1'b0;

    if (stop) begin
      phase_next = PHASE_IDLE;
      best_clear = 1'b1;
    end else if (start) begin
      phase_next   = PHASE_COARSE;
      beam_next    = 4'd0;
      command_load = 1'b1;
      best_clear   = 1'b1;
    end else if (dwell_end) begin
      case (phase)
        PHASE_COARSE: begin
          if (last_beam) begin
            phase_next   = PHASE_FINE;
            beam_next    = 4'd0;
            command_word = {KIND_FINE, tag, best_beam, 4'd0};
            best_clear   = 1'b1;
          end else begin
            beam_next    = beam + 4'd1;
            command_word = {KIND_COARSE, tag, 4'd0, beam + 4'd1};
          end
          command_load = 1'b1;
        end
        PHASE_FINE: begin
          if (last_beam) begin
            phase_next   = PHASE_CONFIRM;
            beam_next    = best_beam;
            command_word = {KIND_TRACK, tag, wide, best_beam};
            best_clear   = 1'b1;
          end else begin
            beam_next    = beam + 4'd1;
            command_word = {KIND_FINE, tag, wide, beam + 4'd1};
          end
          command_load = 1'b1;
        end
        PHASE_CONFIRM: begin
          phase_next   = PHASE_REPLAY;
          best_clear   = 1'b1;
          replay_begin = 1'b1;
        end
        PHASE_REPLAY: begin
          phase_next   = PHASE_DONE;
          best_clear   = 1'b1;
        end
        default: begin
          phase_next   = phase;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= PHASE_IDLE;
      beam          <= 4'd0;
      replay_mode   <= 1'b0;
      abort_pending <= 1'b0;
      sweep_fine    <= 1'b0;
    end else begin
      phase         <= phase_next;
      beam          <= beam_next;
      replay_mode   <= phase_next == PHASE_REPLAY;
      abort_pending <= (abort_pending | abort_now) & ~stop;
      sweep_fine    <= phase_next == PHASE_FINE;
    end
  end

  // Bank row of the dwell: sweep bit and beam
  assign bank_row = {sweep_fine, beam};

  // Replay slots run from REPLAY entry to the last captured sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_run <= 1'b0;
    end else if (stop) begin
      replay_run <= 1'b0;
    end else if (replay_begin) begin
      replay_run <= 1'b1;
    end else if (slot_sample && sample_last) begin
      replay_run <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= 6'd0;
    end else if (start) begin
      tag <= tag + 6'd1;
    end
  end

  // DWELL arrives in words of four samples and is checked to 64..1,024
  // before it crosses, so the last word index fits in 8 bits.
  always_ff @(posedge clk) begin
    if (start) begin
      dwell_last_word <= 8'(command_dwell - 9'd1);
      settle     <= command_settle;
      threshold  <= command_threshold;
      header     <= command_header;
    end
  end

  assign sweep_tag = tag;

  // ------------------------------------------------------------------------
  // Results
  // ------------------------------------------------------------------------

  logic phase_end;

  assign phase_end = dwell_end & ~stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wide           <= 4'd0;
      fine_hyp       <= 3'd0;
      coarse_result  <= 7'd0;
      fine_result    <= 11'd0;
      confirm_sum    <= 16'd0;
      confirm_offset <= 10'd0;
      replay_result  <= 3'd0;
      replay_sum     <= 16'd0;
    end else if (start) begin
      coarse_result  <= 7'd0;
      fine_result    <= 11'd0;
      confirm_sum    <= 16'd0;
      confirm_offset <= 10'd0;
      replay_result  <= 3'd0;
      replay_sum     <= 16'd0;
    end else if (phase_end) begin
      case (phase)
        PHASE_COARSE: begin
          if (last_beam) begin
            wide          <= best_beam;
            coarse_result <= {best_hyp, best_beam};
          end
        end
        PHASE_FINE: begin
          if (last_beam) begin
            fine_hyp    <= best_hyp;
            fine_result <= {best_hyp, wide, best_beam};
          end
        end
        PHASE_CONFIRM: begin
          confirm_sum    <= best_sum;
          confirm_offset <= best_offset;
        end
        PHASE_REPLAY: begin
          replay_result <= best_hyp;
          replay_sum    <= best_sum;
        end
        default: begin
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Beam command register
  // ------------------------------------------------------------------------

  // The valid register takes the reset on a clock edge. The data has no
  // reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beam_cmd_valid <= 1'b0;
    end else if (command_load) begin
      beam_cmd_valid <= 1'b1;
    end else if (handshake) begin
      beam_cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_load) begin
      beam_cmd_data <= command_word;
    end
  end

  // ------------------------------------------------------------------------
  // Status outputs
  // ------------------------------------------------------------------------

  logic confirm_end;
  logic replay_end;
  logic busy_next;

  assign confirm_end = phase_end & (phase == PHASE_CONFIRM);
  assign replay_end  = phase_end & (phase == PHASE_REPLAY);
  assign busy_next   = (phase_next != PHASE_IDLE) & (phase_next != PHASE_DONE);

  // The outputs follow the next phase, so that busy, done, found and the
  // phase code change in the same cycle.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_busy    <= 1'b0;
      stat_done    <= 1'b0;
      stat_found   <= 1'b0;
      stat_phase   <= PHASE_IDLE;
      stat_aborted <= 1'b0;
    end else begin
      stat_busy  <= busy_next;
      stat_phase <= phase_next;
      if (start) begin
        stat_done    <= 1'b0;
        stat_found   <= 1'b0;
        stat_aborted <= 1'b0;
      end else begin
        if (replay_end) begin
          stat_done <= 1'b1;
        end
        if (confirm_end) begin
          stat_found <= best_sum >= threshold;
        end
        if (stop) begin
          stat_aborted <= 1'b1;
        end
      end
    end
  end

endmodule
