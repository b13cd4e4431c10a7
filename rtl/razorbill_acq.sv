// ----------------------------------------------------------------------------
// razorbill_acq.sv  Beam-sweep acquisition engine top
// ----------------------------------------------------------------------------

module razorbill_acq #(
  parameter int SEGMENTS = 4,
  parameter int NODE     = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] lane0_tdata,
  input  logic        lane0_tvalid,
  output logic        lane0_tready,
  input  logic [11:0] lane1_tdata,
  input  logic        lane1_tvalid,
  output logic        lane1_tready,
  input  logic [11:0] lane2_tdata,
  input  logic        lane2_tvalid,
  output logic        lane2_tready,
  input  logic [11:0] lane3_tdata,
  input  logic        lane3_tvalid,
  output logic        lane3_tready,

  output logic [15:0] beam_cmd_data,
  output logic        beam_cmd_valid,
  input  logic        beam_cmd_ready,

  output logic        stat_busy,
  output logic        stat_done,
  output logic        stat_found,
  output logic [2:0]  stat_phase,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,
  output logic [15:0] ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  logic core_rst_n;
  logic ring_core_rst_n;

  acq_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  acq_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ring_core_rst_n)
  );

  // ------------------------------------------------------------------------
  // Internal nets
  // ------------------------------------------------------------------------

  logic [3:0]       hold_full;
  logic [3:0][11:0] hold_data;
  logic [3:0]       hold_clear;
  logic             slot_start;
  logic             replay_select;
  logic [3:0][11:0] replay_sample;

  logic [31:0]      header;
  logic             replay_mode;
  logic [2:0]       fine_hyp;

  logic [3:0][13:0] metric;
  logic [3:0]       metric_valid;
  logic [3:0][2:0]  metric_hyp;

  logic [15:0]      sum;
  logic             sum_valid;
  logic [2:0]       sum_hyp;

  logic             capture_write;
  logic [9:0]       capture_index;
  logic             replay_active;
  logic             replay_fetch;

  logic             track_valid;
  logic [9:0]       track_offset;
  logic             track_last;
  logic [4:0]       bank_row;
  logic [5:0]       sweep_tag;

  logic             command_start;
  logic             command_abort;
  logic [8:0]       command_dwell;
  logic [7:0]       command_settle;
  logic [15:0]      command_threshold;
  logic [31:0]      command_header;

  logic             stat_aborted;
  logic [6:0]       coarse_result;
  logic [10:0]      fine_result;
  logic [15:0]      confirm_sum;
  logic [9:0]       confirm_offset;
  logic [2:0]       replay_result;
  logic [15:0]      replay_sum;

  logic [3:0]       bank_read_request;
  logic [7:0]       bank_read_address;
  logic [3:0]       bank_read_done;
  logic [3:0][31:0] bank_read_data;

  // ------------------------------------------------------------------------
  // Subarray correlators
  // ------------------------------------------------------------------------

  acq_corr #(
    .SEGMENTS (SEGMENTS)
  ) u_corr0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .lane_tdata    (lane0_tdata),
    .lane_tvalid   (lane0_tvalid),
    .lane_tready   (lane0_tready),
    .hold_full     (hold_full[0]),
    .hold_data     (hold_data[0]),
    .hold_clear    (hold_clear[0]),
    .slot_start    (slot_start),
    .replay_select (replay_select),
    .replay_sample (replay_sample[0]),
    .header        (header),
    .replay_mode   (replay_mode),
    .fine_hyp      (fine_hyp),
    .metric        (metric[0]),
    .metric_valid  (metric_valid[0]),
    .metric_hyp    (metric_hyp[0])
  );

  acq_corr #(
    .SEGMENTS (SEGMENTS)
  ) u_corr1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .lane_tdata    (lane1_tdata),
    .lane_tvalid   (lane1_tvalid),
    .lane_tready   (lane1_tready),
    .hold_full     (hold_full[1]),
    .hold_data     (hold_data[1]),
    .hold_clear    (hold_clear[1]),
    .slot_start    (slot_start),
    .replay_select (replay_select),
    .replay_sample (replay_sample[1]),
    .header        (header),
    .replay_mode   (replay_mode),
    .fine_hyp      (fine_hyp),
    .metric        (metric[1]),
    .metric_valid  (metric_valid[1]),
    .metric_hyp    (metric_hyp[1])
  );

  acq_corr #(
    .SEGMENTS (SEGMENTS)
  ) u_corr2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .lane_tdata    (lane2_tdata),
    .lane_tvalid   (lane2_tvalid),
    .lane_tready   (lane2_tready),
    .hold_full     (hold_full[2]),
    .hold_data     (hold_data[2]),
    .hold_clear    (hold_clear[2]),
    .slot_start    (slot_start),
    .replay_select (replay_select),
    .replay_sample (replay_sample[2]),
    .header        (header),
    .replay_mode   (replay_mode),
    .fine_hyp      (fine_hyp),
    .metric        (metric[2]),
    .metric_valid  (metric_valid[2]),
    .metric_hyp    (metric_hyp[2])
  );

  acq_corr #(
    .SEGMENTS (SEGMENTS)
  ) u_corr3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .lane_tdata    (lane3_tdata),
    .lane_tvalid   (lane3_tvalid),
    .lane_tready   (lane3_tready),
    .hold_full     (hold_full[3]),
    .hold_data     (hold_data[3]),
    .hold_clear    (hold_clear[3]),
    .slot_start    (slot_start),
    .replay_select (replay_select),
    .replay_sample (replay_sample[3]),
    .header        (header),
    .replay_mode   (replay_mode),
    .fine_hyp      (fine_hyp),
    .metric        (metric[3]),
    .metric_valid  (metric_valid[3]),
    .metric_hyp    (metric_hyp[3])
  );

  // ------------------------------------------------------------------------
  // Cross-subarray sum
  // ------------------------------------------------------------------------

  acq_sum u_sum (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .metric0      (metric[0]),
    .metric1      (metric[1]),
    .metric2      (metric[2]),
    .metric3      (metric[3]),
    .metric_valid (metric_valid[0]),
    .metric_hyp   (metric_hyp[0]),
    .sum          (sum),
    .sum_valid    (sum_valid),
    .sum_hyp      (sum_hyp)
  );

  // ------------------------------------------------------------------------
  // Sweep scheduler
  // ------------------------------------------------------------------------

  acq_sched #(
    .SEGMENTS (SEGMENTS)
  ) u_sched (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .hold_full         (hold_full),
    .hold_clear        (hold_clear),
    .slot_start        (slot_start),
    .replay_select     (replay_select),
    .header            (header),
    .replay_mode       (replay_mode),
    .fine_hyp          (fine_hyp),
    .sum               (sum),
    .sum_valid         (sum_valid),
    .sum_hyp           (sum_hyp),
    .capture_write     (capture_write),
    .capture_index     (capture_index),
    .replay_active     (replay_active),
    .replay_fetch      (replay_fetch),
    .track_valid       (track_valid),
    .track_offset      (track_offset),
    .track_last        (track_last),
    .bank_row          (bank_row),
    .sweep_tag         (sweep_tag),
    .command_start     (command_start),
    .command_abort     (command_abort),
    .command_dwell     (command_dwell),
    .command_settle    (command_settle),
    .command_threshold (command_threshold),
    .command_header    (command_header),
    .beam_cmd_data     (beam_cmd_data),
    .beam_cmd_valid    (beam_cmd_valid),
    .beam_cmd_ready    (beam_cmd_ready),
    .stat_busy         (stat_busy),
    .stat_done         (stat_done),
    .stat_found        (stat_found),
    .stat_phase        (stat_phase),
    .stat_aborted      (stat_aborted),
    .coarse_result     (coarse_result),
    .fine_result       (fine_result),
    .confirm_sum       (confirm_sum),
    .confirm_offset    (confirm_offset),
    .replay_result     (replay_result),
    .replay_sum        (replay_sum)
  );

  // ------------------------------------------------------------------------
  // Capture-buffer control
  // ------------------------------------------------------------------------

  acq_capture u_capture0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .hold_data     (hold_data[0]),
    .capture_write (capture_write),
    .capture_index (capture_index),
    .replay_active (replay_active),
    .replay_fetch  (replay_fetch),
    .replay_sample (replay_sample[0])
  );

  acq_capture u_capture1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .hold_data     (hold_data[1]),
    .capture_write (capture_write),
    .capture_index (capture_index),
    .replay_active (replay_active),
    .replay_fetch  (replay_fetch),
    .replay_sample (replay_sample[1])
  );

  acq_capture u_capture2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .hold_data     (hold_data[2]),
    .capture_write (capture_write),
    .capture_index (capture_index),
    .replay_active (replay_active),
    .replay_fetch  (replay_fetch),
    .replay_sample (replay_sample[2])
  );

  acq_capture u_capture3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .hold_data     (hold_data[3]),
    .capture_write (capture_write),
    .capture_index (capture_index),
    .replay_active (replay_active),
    .replay_fetch  (replay_fetch),
    .replay_sample (replay_sample[3])
  );

  // ------------------------------------------------------------------------
  // Metric-bank control
  // ------------------------------------------------------------------------

  acq_metric u_metric0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_mode    (scan_mode),
    .metric       (metric[0]),
    .metric_valid (metric_valid[0]),
    .metric_hyp   (metric_hyp[0]),
    .track_valid  (track_valid),
    .track_offset (track_offset),
    .track_last   (track_last),
    .bank_row     (bank_row),
    .sweep_tag    (sweep_tag),
    .read_request (bank_read_request[0]),
    .read_address (bank_read_address),
    .read_done    (bank_read_done[0]),
    .read_data    (bank_read_data[0])
  );

  acq_metric u_metric1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_mode    (scan_mode),
    .metric       (metric[1]),
    .metric_valid (metric_valid[1]),
    .metric_hyp   (metric_hyp[1]),
    .track_valid  (track_valid),
    .track_offset (track_offset),
    .track_last   (track_last),
    .bank_row     (bank_row),
    .sweep_tag    (sweep_tag),
    .read_request (bank_read_request[1]),
    .read_address (bank_read_address),
    .read_done    (bank_read_done[1]),
    .read_data    (bank_read_data[1])
  );

  acq_metric u_metric2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_mode    (scan_mode),
    .metric       (metric[2]),
    .metric_valid (metric_valid[2]),
    .metric_hyp   (metric_hyp[2]),
    .track_valid  (track_valid),
    .track_offset (track_offset),
    .track_last   (track_last),
    .bank_row     (bank_row),
    .sweep_tag    (sweep_tag),
    .read_request (bank_read_request[2]),
    .read_address (bank_read_address),
    .read_done    (bank_read_done[2]),
    .read_data    (bank_read_data[2])
  );

  acq_metric u_metric3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_mode    (scan_mode),
    .metric       (metric[3]),
    .metric_valid (metric_valid[3]),
    .metric_hyp   (metric_hyp[3]),
    .track_valid  (track_valid),
    .track_offset (track_offset),
    .track_last   (track_last),
    .bank_row     (bank_row),
    .sweep_tag    (sweep_tag),
    .read_request (bank_read_request[3]),
    .read_address (bank_read_address),
    .read_done    (bank_read_done[3]),
    .read_data    (bank_read_data[3])
  );

  // ------------------------------------------------------------------------
  // Register ring
  // ------------------------------------------------------------------------

  acq_ring #(
    .NODE (NODE)
  ) u_ring (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_core_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_sop       (ring_in_sop),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_sop      (ring_out_sop),
    .ring_out_data     (ring_out_data),
    .command_start     (command_start),
    .command_abort     (command_abort),
    .command_dwell     (command_dwell),
    .command_settle    (command_settle),
    .command_threshold (command_threshold),
    .command_header    (command_header),
    .stat_busy         (stat_busy),
    .stat_done         (stat_done),
    .stat_found        (stat_found),
    .stat_aborted      (stat_aborted),
    .stat_phase        (stat_phase),
    .sweep_tag         (sweep_tag),
    .coarse_result     (coarse_result),
    .fine_result       (fine_result),
    .confirm_sum       (confirm_sum),
    .confirm_offset    (confirm_offset),
    .replay_result     (replay_result),
    .replay_sum        (replay_sum),
    .bank_read_request (bank_read_request),
    .bank_read_address (bank_read_address),
    .bank_read_done    (bank_read_done),
    .bank_read_data    (bank_read_data)
  );

  // ------------------------------------------------------------------------
  // Scan outputs
  // ------------------------------------------------------------------------

  // Each tail is the chain's scan input until the flow stitches the chain
  // and moves the tail to its last flip-flop.
  for (genvar chain = 0; chain < 9; chain++) begin : g_scan_out
    acq_scan_out u_scan_out (
      .tail      (scan_in[chain]),
      .scan_mode (scan_mode),
      .scan_out  (scan_out[chain])
    );
  end

endmodule
