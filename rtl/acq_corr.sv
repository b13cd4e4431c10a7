// ----------------------------------------------------------------------------
// acq_corr.sv  Subarray correlator
// ----------------------------------------------------------------------------

module acq_corr #(
  parameter int SEGMENTS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic [11:0] lane_tdata,
  input  logic        lane_tvalid,
  output logic        lane_tready,

  output logic        hold_full,
  output logic [11:0] hold_data,
  input  logic        hold_clear,
  input  logic        slot_start,
  input  logic        replay_select,
  input  logic [11:0] replay_sample,

  input  logic [31:0] header,
  input  logic        replay_mode,
  input  logic [2:0]  fine_hyp,

  output logic [13:0] metric,
  output logic        metric_valid,
  output logic [2:0]  metric_hyp
);

  // Segment sums reach 1,024 / S in magnitude
  localparam int SUM_WIDTH = 12 - $clog2(SEGMENTS);

  // ------------------------------------------------------------------------
  // Lane holding register
  // ------------------------------------------------------------------------

  logic lane_transfer;
  logic hold_full_next;

  assign lane_transfer  = lane_tvalid & lane_tready;
  assign hold_full_next = lane_transfer | (hold_full & ~(slot_start | hold_clear));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
    end else begin
      hold_full <= hold_full_next;
    end
  end

  // The port register takes the reset on a clock edge, so tready changes
  // only inside the output budget.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_tready <= 1'b0;
    end else begin
      lane_tready <= ~hold_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_transfer) begin
      hold_data <= lane_tdata;
    end
  end

  // ------------------------------------------------------------------------
  // Delay line
  // ------------------------------------------------------------------------

  logic        window_clk;
  logic [11:0] window [64];

  acq_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (slot_start),
    .test_enable (scan_mode),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int i = 0; i < 63; i++) begin
      window[i] <= window[i + 1];
    end
    window[63] <= replay_select ? replay_sample : hold_data;
  end

  // ------------------------------------------------------------------------
  // Partial correlator
  // ------------------------------------------------------------------------

  logic                        sums_load;
  logic signed [SUM_WIDTH-1:0] segment_x [SEGMENTS];
  logic signed [SUM_WIDTH-1:0] segment_y [SEGMENTS];

  acq_corr_partial #(
    .SEGMENTS (SEGMENTS)
  ) u_partial (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .slot_start    (slot_start),
    .window        (window),
    .header        (header),
    .sums_load     (sums_load),
    .segment_x     (segment_x),
    .segment_y     (segment_y)
  );

  // ------------------------------------------------------------------------
  // Combiner
  // ------------------------------------------------------------------------

  acq_corr_combiner #(
    .SEGMENTS (SEGMENTS)
  ) u_combiner (
    .clk          (clk),
    .rst_n        (rst_n),
    .sums_load    (sums_load),
    .segment_x    (segment_x),
    .segment_y    (segment_y),
    .replay_mode  (replay_mode),
    .fine_hyp     (fine_hyp),
    .metric       (metric),
    .metric_valid (metric_valid),
    .metric_hyp   (metric_hyp)
  );

endmodule
