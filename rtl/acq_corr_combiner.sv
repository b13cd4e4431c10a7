// ----------------------------------------------------------------------------
// acq_corr_combiner.sv  Segment rotation and magnitude per hypothesis
// ----------------------------------------------------------------------------

module acq_corr_combiner #(
  parameter  int SEGMENTS  = 4,
  localparam int SUM_WIDTH = 12 - $clog2(SEGMENTS)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        sums_load,
  input  logic signed [SUM_WIDTH-1:0] segment_x [SEGMENTS],
  input  logic signed [SUM_WIDTH-1:0] segment_y [SEGMENTS],
  input  logic                        replay_mode,
  input  logic [2:0]                  fine_hyp,
  output logic [13:0]                 metric,
  output logic                        metric_valid,
  output logic [2:0]                  metric_hyp
);

  // ------------------------------------------------------------------------
  // Sizes and tables
  // ------------------------------------------------------------------------

  localparam int PRODUCT_WIDTH = SUM_WIDTH + 2;
  localparam int ROTATED_WIDTH = 15;

  // round(31 * cos(2 * pi * p / 16)), rounded half away from zero
  localparam logic signed [5:0] COSINE [16] = '{
     6'sd31,  6'sd29,  6'sd22,  6'sd12,  6'sd0,  -6'sd12, -6'sd22, -6'sd29,
    -6'sd31, -6'sd29, -6'sd22, -6'sd12,  6'sd0,   6'sd12,  6'sd22,  6'sd29
  };

  // Twice the distance of segment s from the centre of the header
  function automatic int segment_distance(int s);
    return 2 * s - SEGMENTS + 1;
  endfunction

  // Phase index of hypothesis h at segment s, leaving out the part of the
  // REPLAY phase that follows the FINE winner. REPLAY rounds
  // (2h - 7) / 3 * (s - c) half away from zero.
  function automatic logic [3:0] hypothesis_phase(int s, int h, bit replay);
    int numerator;
    int magnitude;
    if (!replay) begin
      return 4'((h - 4) * segment_distance(s));
    end
    numerator = (2 * h - 7) * segment_distance(s);
    magnitude = (numerator < 0) ? -numerator : numerator;
    magnitude = (magnitude + 3) / 6;
    return 4'((numerator < 0) ? -magnitude : magnitude);
  endfunction

  // ------------------------------------------------------------------------
  // Coefficients
  // ------------------------------------------------------------------------

  // The phases of a hypothesis are registered one cycle ahead of its
  // coefficients, and the coefficients one cycle ahead of its products, so
  // the phase sum, the table lookup and the multiply each take a cycle.
  // Between slots the phases rest at hypothesis 0, so its coefficients are
  // taken in the cycle that the sums are loaded.
  localparam int HALF = SEGMENTS / 2;

  logic       coef_valid;
  logic [2:0] phase_hyp;
  logic [2:0] next_hyp;

  assign next_hyp = (sums_load || phase_hyp != 3'd0) ? phase_hyp + 3'd1 : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_hyp  <= 3'd0;
      coef_valid <= 1'b0;
    end else begin
      phase_hyp  <= next_hyp;
      coef_valid <= sums_load | (phase_hyp != 3'd0);
    end
  end

  // The sweep settings come from the middle of the block. They change only
  // between phases and settle eight cycles before the first REPLAY slot
  // starts, so the phases are formed from a local copy one cycle late.
  logic       replay_local;
  logic [2:0] fine_hyp_local;

  always_ff @(posedge clk) begin
    replay_local   <= replay_mode;
    fine_hyp_local <= fine_hyp;
  end

  // Phases
  logic [3:0] coef_phase [HALF];

  always_ff @(posedge clk) begin
    logic [3:0] phase;
    logic [3:0] fine_phase;

    for (int s = 0; s < HALF; s++) begin
      fine_phase = replay_local ? 4'(({1'b0, fine_hyp_local} - 4'd4) * 4'(segment_distance(s))) : 4'd0;

      phase = 4'd0;
      for (int h = 0; h < 8; h++) begin
        if (next_hyp == 3'(h)) begin
          phase = replay_local ? hypothesis_phase(s, h, 1'b1) : hypothesis_phase(s, h, 1'b0);
        end
      end
      coef_phase[s] <= phase + fine_phase;
    end
  end

  // Segments s and S - 1 - s lie at opposite distances from the centre, so
  // their phases are opposite: they share one cosine, and the mirror segment
  // takes the sine of the phase a quarter turn on, which is the negated sine.
  logic signed [5:0] coef_cos [HALF];
  logic signed [5:0] coef_sin [HALF];
  logic signed [5:0] coef_sin_mirror [HALF];

  always_ff @(posedge clk) begin
    for (int s = 0; s < HALF; s++) begin
      coef_cos[s]        <= COSINE[coef_phase[s]];
      coef_sin[s]        <= COSINE[coef_phase[s] - 4'd4];
      coef_sin_mirror[s] <= COSINE[coef_phase[s] + 4'd4];
    end
  end

  // ------------------------------------------------------------------------
  // Products
  // ------------------------------------------------------------------------

  // Each product is shifted right by two on its own, truncating towards
  // minus infinity.
  function automatic logic signed [PRODUCT_WIDTH-1:0] scaled_product(
    logic signed [SUM_WIDTH-1:0] value,
    logic signed [5:0]           coefficient
  );
    logic signed [SUM_WIDTH+5:0] product;
    product = value * coefficient;
    return product[PRODUCT_WIDTH+1:2];
  endfunction

  logic                            product_valid;
  logic signed [PRODUCT_WIDTH-1:0] product_xc [SEGMENTS];
  logic signed [PRODUCT_WIDTH-1:0] product_ys [SEGMENTS];
  logic signed [PRODUCT_WIDTH-1:0] product_yc [SEGMENTS];
  logic signed [PRODUCT_WIDTH-1:0] product_xs [SEGMENTS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < HALF; s++) begin
      product_xc[s] <= scaled_product(segment_x[s], coef_cos[s]);
      product_ys[s] <= scaled_product(segment_y[s], coef_sin[s]);
      product_yc[s] <= scaled_product(segment_y[s], coef_cos[s]);
      product_xs[s] <= scaled_product(segment_x[s], coef_sin[s]);
    end

    // Mirror segments
    for (int s = 0; s < HALF; s++) begin
      product_xc[SEGMENTS - 1 - s] <= scaled_product(segment_x[SEGMENTS - 1 - s], coef_cos[s]);
      product_ys[SEGMENTS - 1 - s] <= scaled_product(segment_y[SEGMENTS - 1 - s], coef_sin_mirror[s]);
      product_yc[SEGMENTS - 1 - s] <= scaled_product(segment_y[SEGMENTS - 1 - s], coef_cos[s]);
      product_xs[SEGMENTS - 1 - s] <= scaled_product(segment_x[SEGMENTS - 1 - s], coef_sin_mirror[s]);
    end
  end

  // ------------------------------------------------------------------------
  // Rotated sums
  // ------------------------------------------------------------------------

  logic                            rotated_valid;
  logic signed [ROTATED_WIDTH-1:0] rotated_u;
  logic signed [ROTATED_WIDTH-1:0] rotated_v;

  always_ff @(posedge clk) begin
    logic signed [ROTATED_WIDTH-1:0] sum_u;
    logic signed [ROTATED_WIDTH-1:0] sum_v;

    sum_u = '0;
    sum_v = '0;
    for (int s = 0; s < SEGMENTS; s++) begin
      sum_u = sum_u + ROTATED_WIDTH'(product_xc[s]) + ROTATED_WIDTH'(product_ys[s]);
      sum_v = sum_v + ROTATED_WIDTH'(product_yc[s]) - ROTATED_WIDTH'(product_xs[s]);
    end
    rotated_u <= sum_u;
    rotated_v <= sum_v;
  end

  // ------------------------------------------------------------------------
  // Magnitude
  // ------------------------------------------------------------------------

  // |U| + |V| is at most 15,872, so 14 bits hold it.
  always_ff @(posedge clk) begin
    logic [ROTATED_WIDTH-1:0] magnitude_u;
    logic [ROTATED_WIDTH-1:0] magnitude_v;

    magnitude_u = rotated_u[ROTATED_WIDTH-1] ? -rotated_u : rotated_u;
    magnitude_v = rotated_v[ROTATED_WIDTH-1] ? -rotated_v : rotated_v;
    metric      <= 14'(magnitude_u + magnitude_v);
  end

  // ------------------------------------------------------------------------
  // Valid and hypothesis
  // ------------------------------------------------------------------------

  // Hypotheses come in bursts of eight, so a counter of valid metrics gives
  // the hypothesis of each one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      rotated_valid <= 1'b0;
      metric_valid  <= 1'b0;
      metric_hyp    <= 3'd0;
    end else begin
      product_valid <= coef_valid;
      rotated_valid <= product_valid;
      metric_valid  <= rotated_valid;
      metric_hyp    <= metric_hyp + 3'(metric_valid);
    end
  end

endmodule
