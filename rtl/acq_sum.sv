// ----------------------------------------------------------------------------
// acq_sum.sv  Cross-subarray metric sum
// ----------------------------------------------------------------------------

module acq_sum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] metric0,
  input  logic [13:0] metric1,
  input  logic [13:0] metric2,
  input  logic [13:0] metric3,
  input  logic        metric_valid,
  input  logic [2:0]  metric_hyp,
  output logic [15:0] sum,
  output logic        sum_valid,
  output logic [2:0]  sum_hyp
);

  // ------------------------------------------------------------------------
  // Pair adders
  // ------------------------------------------------------------------------

  logic [14:0] pair01_sum;
  logic        pair01_valid;
  logic [2:0]  pair01_hyp;
  logic [14:0] pair23_sum;

  always_ff @(posedge clk) begin
    pair01_sum <= 15'(metric0) + 15'(metric1);
    pair23_sum <= 15'(metric2) + 15'(metric3);
    pair01_hyp <= metric_hyp;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair01_valid <= 1'b0;
    end else begin
      pair01_valid <= metric_valid;
    end
  end

  // ------------------------------------------------------------------------
  // Saturating final adder
  // ------------------------------------------------------------------------

  logic [16:0] sum_full;

  assign sum_full = 17'(pair01_sum) + 17'(pair23_sum);

  always_ff @(posedge clk) begin
    sum     <= sum_full[16] ? 16'hFFFF : sum_full[15:0];
    sum_hyp <= pair01_hyp;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= pair01_valid;
    end
  end

endmodule
