// ----------------------------------------------------------------------------
// acq_reset_sync.sv  Reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module acq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1_n;
  logic stage2_n;

  // Asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // The reset port drives the domain directly in scan mode, so the test
  // controls every reset pin.
  assign rst_sync_n = scan_mode ? rst_n : stage2_n;

endmodule
