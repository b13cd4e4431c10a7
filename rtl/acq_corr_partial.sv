// ----------------------------------------------------------------------------
// acq_corr_partial.sv  Time-shared partial correlator
// ----------------------------------------------------------------------------

module acq_corr_partial #(
  parameter  int SEGMENTS  = 4,
  localparam int SUM_WIDTH = 12 - $clog2(SEGMENTS)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_mode,
  input  logic                        slot_start,
  input  logic [11:0]                 symbol_sample [32],
  input  logic [31:0]                 header,
  output logic                        sums_load,
  output logic signed [SUM_WIDTH-1:0] segment_x [SEGMENTS],
  output logic signed [SUM_WIDTH-1:0] segment_y [SEGMENTS]
);

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------

  // At eight segments two half trees work side by side, so the sums still
  // take four cycles.
  localparam int SYMBOLS    = 32 / SEGMENTS;
  localparam int TREES      = (SEGMENTS == 8) ? 2 : 1;
  localparam int STEPS      = SEGMENTS / TREES;
  localparam int STEP_WIDTH = $clog2(STEPS);

  // ------------------------------------------------------------------------
  // Step sequence
  // ------------------------------------------------------------------------

  logic                  step_active;
  logic [STEP_WIDTH-1:0] step;
  logic                  step_last;

  assign step_last = step_active & (step == STEP_WIDTH'(STEPS - 1));
  assign sums_load = step_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_active <= 1'b0;
      step        <= '0;
    end else begin
      step_active <= slot_start | (step_active & ~step_last);
      step        <= step_active ? step + 1'b1 : '0;
    end
  end

  // ------------------------------------------------------------------------
  // Tree inputs
  // ------------------------------------------------------------------------

  // Tree t sums segment t * STEPS + step. Segments hold a whole number of
  // symbol groups of four, so input j always meets k mod 4 = j mod 4 and
  // the I/Q swap is fixed wiring; only the signs follow the header.
  logic [11:0] tree_sample [TREES][SYMBOLS];
  logic        tree_header [TREES][SYMBOLS];

  always_comb begin
    logic [11:0]      sample_choice [STEPS];
    logic [STEPS-1:0] header_choice;

    for (int t = 0; t < TREES; t++) begin
      for (int j = 0; j < SYMBOLS; j++) begin
        for (int c = 0; c < STEPS; c++) begin
          sample_choice[c] = symbol_sample[(t * STEPS + c) * SYMBOLS + j];
          header_choice[c] = header[(t * STEPS + c) * SYMBOLS + j];
        end
        tree_sample[t][j] = sample_choice[step];
        tree_header[t][j] = header_choice[step];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Adder trees
  // ------------------------------------------------------------------------

  // A negated term is added as its complement plus one, and the ones go in
  // as single-bit operands of the same tree.
  logic signed [SUM_WIDTH-1:0] tree_x [TREES];
  logic signed [SUM_WIDTH-1:0] tree_y [TREES];

  always_comb begin
    logic signed [5:0] term_x;
    logic signed [5:0] term_y;
    logic              negate_x;
    logic              negate_y;

    for (int t = 0; t < TREES; t++) begin
      tree_x[t] = '0;
      tree_y[t] = '0;
      for (int j = 0; j < SYMBOLS; j++) begin
        term_x   = (j % 2 == 0) ? tree_sample[t][j][5:0] : tree_sample[t][j][11:6];
        term_y   = (j % 2 == 0) ? tree_sample[t][j][11:6] : tree_sample[t][j][5:0];
        negate_x = tree_header[t][j] ^ (j % 4 >= 2);
        negate_y = tree_header[t][j] ^ (j % 4 == 1 || j % 4 == 2);

        tree_x[t] = tree_x[t] + SUM_WIDTH'(signed'(term_x ^ {6{negate_x}})) + SUM_WIDTH'(negate_x);
        tree_y[t] = tree_y[t] + SUM_WIDTH'(signed'(term_y ^ {6{negate_y}})) + SUM_WIDTH'(negate_y);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Segment registers
  // ------------------------------------------------------------------------

  logic signed [SUM_WIDTH-1:0] held_x [STEPS-1][TREES];
  logic signed [SUM_WIDTH-1:0] held_y [STEPS-1][TREES];

  for (genvar c = 0; c < STEPS - 1; c++) begin : g_held
    logic                        held_clk;
    logic signed [SUM_WIDTH-1:0] sum_x [TREES];
    logic signed [SUM_WIDTH-1:0] sum_y [TREES];

    acq_clock_gate u_gate (
      .clk         (clk),
      .enable      (step_active & (step == STEP_WIDTH'(c))),
      .test_enable (scan_mode),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      sum_x <= tree_x;
      sum_y <= tree_y;
    end

    assign held_x[c] = sum_x;
    assign held_y[c] = sum_y;
  end

  // ------------------------------------------------------------------------
  // Combiner input register
  // ------------------------------------------------------------------------

  // All sums are taken together when the last segment is formed, so the
  // combiner reads one slot for all eight hypotheses while the next slot's
  // segments are summed.
  logic sums_clk;

  acq_clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (step_last),
    .test_enable (scan_mode),
    .gated_clk   (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    for (int t = 0; t < TREES; t++) begin
      for (int c = 0; c < STEPS - 1; c++) begin
        segment_x[t * STEPS + c] <= held_x[c][t];
        segment_y[t * STEPS + c] <= held_y[c][t];
      end
      segment_x[t * STEPS + STEPS - 1] <= tree_x[t];
      segment_y[t * STEPS + STEPS - 1] <= tree_y[t];
    end
  end

endmodule
