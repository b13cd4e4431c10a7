// ----------------------------------------------------------------------------
// acq_sched_best.sv  Running-best register
// ----------------------------------------------------------------------------

module acq_sched_best (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        update,
  input  logic [15:0] candidate_sum,
  input  logic [3:0]  candidate_beam,
  input  logic [2:0]  candidate_hyp,
  input  logic [9:0]  candidate_offset,
  output logic [15:0] best_sum,
  output logic [3:0]  best_beam,
  output logic [2:0]  best_hyp,
  output logic [9:0]  best_offset
);

  // ------------------------------------------------------------------------
  // Compare
  // ------------------------------------------------------------------------

  logic best_valid;

  // Each candidate is judged against the best written in the cycle before.
  // Equal sums go to the lower beam, then the lower hypothesis. A full tie
  // keeps the earlier offset.
  logic sum_greater;
  logic sum_equal;
  logic beam_lower;
  logic beam_equal;
  logic hyp_lower;
  logic better;

  assign sum_greater = candidate_sum > best_sum;
  assign sum_equal   = candidate_sum == best_sum;
  assign beam_lower  = candidate_beam < best_beam;
  assign beam_equal  = candidate_beam == best_beam;
  assign hyp_lower   = candidate_hyp < best_hyp;
  assign better      = ~best_valid | sum_greater | (sum_equal & (beam_lower | (beam_equal & hyp_lower)));

  // ------------------------------------------------------------------------
  // Select
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else if (clear) begin
      best_valid <= 1'b0;
    end else if (update) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (update && better) begin
      best_sum    <= candidate_sum;
      best_beam   <= candidate_beam;
      best_hyp    <= candidate_hyp;
      best_offset <= candidate_offset;
    end
  end

endmodule
