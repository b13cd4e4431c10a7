// ----------------------------------------------------------------------------
// xcheck_tb.sv  Four-state check of control outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module xcheck_tb;

  // ------------------------------------------------------------------ clocks and resets

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b1;
  logic ring_rst_n = 1'b1;

  always #3.76 clk = ~clk;

  initial begin
    #3.3;
    forever #12.5 ring_clk = ~ring_clk;
  end

  // ------------------------------------------------------------------ design

  logic [11:0] lane_tdata  = 12'h000;
  logic [3:0]  lane_tvalid = 4'b0000;
  logic [3:0]  lane_tready;
  logic [15:0] beam_cmd_data;
  logic        beam_cmd_valid;
  logic        stat_busy;
  logic        stat_done;
  logic        stat_found;
  logic [2:0]  stat_phase;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_sop   = 1'b0;
  logic [15:0] ring_in_data  = 16'h0000;
  logic        ring_out_valid;
  logic        ring_out_sop;
  logic [15:0] ring_out_data;
  logic [8:0]  scan_out;

  razorbill_acq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane0_tdata    (lane_tdata),
    .lane0_tvalid   (lane_tvalid[0]),
    .lane0_tready   (lane_tready[0]),
    .lane1_tdata    (lane_tdata),
    .lane1_tvalid   (lane_tvalid[1]),
    .lane1_tready   (lane_tready[1]),
    .lane2_tdata    (lane_tdata),
    .lane2_tvalid   (lane_tvalid[2]),
    .lane2_tready   (lane_tready[2]),
    .lane3_tdata    (lane_tdata),
    .lane3_tvalid   (lane_tvalid[3]),
    .lane3_tready   (lane_tready[3]),
    .beam_cmd_data  (beam_cmd_data),
    .beam_cmd_valid (beam_cmd_valid),
    .beam_cmd_ready (1'b1),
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
    .scan_in        (9'h000),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------ checks

  // Each domain is judged from the fourth edge after its reset ends.
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  int unknown      = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int busy_cycles  = 0;

  always @(posedge clk) begin
    if (core_checked) begin
      core_samples++;
      if (stat_busy === 1'b1) busy_cycles++;
      if ($isunknown({lane_tready, beam_cmd_valid, stat_busy, stat_done, stat_found, stat_phase, scan_out})) begin
        unknown++;
        $display("XCHECK unknown at %0t ns: tready %b valid %b busy %b done %b found %b phase %b scan_out %b",
                 $time, lane_tready, beam_cmd_valid, stat_busy, stat_done, stat_found, stat_phase, scan_out);
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checked) begin
      ring_samples++;
      if ($isunknown({ring_out_valid, ring_out_sop})) begin
        unknown++;
        $display("XCHECK unknown at %0t ns: ring_out_valid %b ring_out_sop %b", $time, ring_out_valid,
                 ring_out_sop);
      end
    end
  end

  // ------------------------------------------------------------------ stimulus

  task automatic ring_word(input logic valid, input logic sop, input logic [15:0] data);
    @(posedge ring_clk);
    ring_in_valid <= valid;
    ring_in_sop   <= sop;
    ring_in_data  <= data;
  endtask

  initial begin
    #1;
`ifndef XCHECK_SKIP_CORE_RESET
    rst_n = 1'b0;
`endif
`ifndef XCHECK_SKIP_RING_RESET
    ring_rst_n = 1'b0;
`endif
    #200;
    ring_rst_n = 1'b1;
    #37;
    rst_n = 1'b1;

    repeat (4) @(posedge ring_clk);
    ring_checked = 1'b1;
    repeat (4) @(posedge clk);
    core_checked = 1'b1;

    // DWELL 64, SETTLE 0, then START
    ring_word(1'b1, 1'b1, 16'h3402);
    ring_word(1'b1, 1'b0, 16'd64);
    ring_word(1'b1, 1'b1, 16'h3403);
    ring_word(1'b1, 1'b0, 16'd0);
    ring_word(1'b1, 1'b1, 16'h3401);
    ring_word(1'b1, 1'b0, 16'h0001);
    ring_word(1'b1, 1'b1, 16'h3008);
    ring_word(1'b1, 1'b0, 16'h0000);
    ring_word(1'b0, 1'b0, 16'h0000);
  end

  // samples of all four lanes every 8 cycles, each held until it transfers
  always @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      if (lane_tvalid[k] && lane_tready[k] === 1'b1) lane_tvalid[k] <= 1'b0;
  end

  initial begin
    wait (core_checked);
    repeat (400) begin
      @(posedge clk);
      if (lane_tvalid == 4'b0000) begin
        lane_tvalid <= 4'b1111;
        lane_tdata  <= lane_tdata + 12'h0C5;
      end
      repeat (7) @(posedge clk);
    end
    if (unknown == 0 && core_samples > 3000 && ring_samples > 900 && busy_cycles > 0)
      $display("XCHECK PASS: %0d core and %0d ring cycles with every control output known, %0d of them busy",
               core_samples, ring_samples, busy_cycles);
    else
      $error("XCHECK FAIL: %0d unknown samples, %0d busy cycles", unknown, busy_cycles);
    $finish;
  end

endmodule
