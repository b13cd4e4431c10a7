// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Scan shift through every chain of a netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS        = 9;
  localparam int PATTERN_BITS  = 512;
  localparam int MARGIN_CYCLES = 64;
  localparam int MAX_CYCLES    = 8192;
  localparam real HALF_PERIOD  = 20.0;

  // ------------------------------------------------------------------ clocks

  // Both clocks run at the shift period; the ring clock is offset so that
  // the two domains never share an edge.
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  initial begin
    #7.0;
    forever #(HALF_PERIOD) ring_clk = ~ring_clk;
  end

  // ------------------------------------------------------------------ design

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [3:0]        lane_tready;
  logic [15:0]       beam_cmd_data;
  logic              beam_cmd_valid;
  logic              stat_busy;
  logic              stat_done;
  logic              stat_found;
  logic [2:0]        stat_phase;
  logic              ring_out_valid;
  logic              ring_out_sop;
  logic [15:0]       ring_out_data;

  razorbill_acq dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .lane0_tdata    (12'h000),
    .lane0_tvalid   (1'b0),
    .lane0_tready   (lane_tready[0]),
    .lane1_tdata    (12'h000),
    .lane1_tvalid   (1'b0),
    .lane1_tready   (lane_tready[1]),
    .lane2_tdata    (12'h000),
    .lane2_tvalid   (1'b0),
    .lane2_tready   (lane_tready[2]),
    .lane3_tdata    (12'h000),
    .lane3_tvalid   (1'b0),
    .lane3_tready   (lane_tready[3]),
    .beam_cmd_data  (beam_cmd_data),
    .beam_cmd_valid (beam_cmd_valid),
    .beam_cmd_ready (1'b0),
    .stat_busy      (stat_busy),
    .stat_done      (stat_done),
    .stat_found     (stat_found),
    .stat_phase     (stat_phase),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_sop    (1'b0),
    .ring_in_data   (16'h0000),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------ chains

  int   length    [CHAINS];
  int   on_ring   [CHAINS];
  int   inverted  [CHAINS];
  int   cycles    [2];
  logic sent      [CHAINS][MAX_CYCLES];
  logic seen      [CHAINS][MAX_CYCLES];
  bit   configured = 1'b1;

  function automatic int plusarg(string name, int chain);
    int value = -1;

    if (!$value$plusargs($sformatf("%s_%0d=%%d", name, chain), value)) begin
      $display("SCAN chain %0d has no +%s_%0d", chain, name, chain);
      configured = 1'b0;
    end
    return value;
  endfunction

  task automatic read_chains();
    int longest [2] = '{0, 0};

    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain]   = plusarg("scan_length", chain);
      on_ring[chain]  = plusarg("scan_clock", chain);
      inverted[chain] = plusarg("scan_invert", chain);
      if (length[chain] < 1 || on_ring[chain] < 0 || on_ring[chain] > 1 || inverted[chain] < 0 ||
          length[chain] + PATTERN_BITS + MARGIN_CYCLES > MAX_CYCLES) begin
        $display("SCAN chain %0d has an unusable length %0d, clock %0d or inversion %0d", chain,
                 length[chain], on_ring[chain], inverted[chain]);
        configured = 1'b0;
      end
      else if (length[chain] > longest[on_ring[chain]]) begin
        longest[on_ring[chain]] = length[chain];
      end
    end

    foreach (cycles[domain]) cycles[domain] = longest[domain] + PATTERN_BITS + MARGIN_CYCLES;
  endtask

  // ------------------------------------------------------------------ pattern

  // Each chain gets an alternating start, a run of 64 ones and one of 64
  // zeros, then a 15-bit pseudo-random sequence seeded by the chain number,
  // so that a bit arriving from another chain or at another length differs.
  function automatic void make_pattern(int chain);
    logic [14:0] state = 15'(chain * 1237 + 1);

    for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
      if (cycle < 32) begin
        sent[chain][cycle] = cycle[0] ^ chain[0];
      end
      else if (cycle < 96) begin
        sent[chain][cycle] = 1'b1;
      end
      else if (cycle < 160) begin
        sent[chain][cycle] = 1'b0;
      end
      else begin
        sent[chain][cycle] = state[14];
        state = {state[13:0], state[14] ^ state[13]};
      end
    end
  endfunction

  // ------------------------------------------------------------------ shift

  // The scan input changes and the scan output is sampled on the falling
  // edge, half a period away from the capturing edge. The output sampled
  // before rising edge c carries the bit shifted in at rising edge c - length.
  task automatic shift(int domain);
    for (int cycle = 0; cycle < cycles[domain]; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_ring[chain] == domain) begin
          seen[chain][cycle] = scan_out[chain];
          scan_in[chain]     = sent[chain][cycle];
        end
      end
      if (domain == 1) @(negedge ring_clk);
      else             @(negedge clk);
    end
  endtask

  // ------------------------------------------------------------------ checks

  function automatic bit differs(int chain, int source, int delay, int invert, int bit_index);
    return seen[chain][bit_index + delay] !== (sent[source][bit_index] ^ invert[0]);
  endfunction

  function automatic int mismatches(int chain);
    int count = 0;

    for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
      count += differs(chain, chain, length[chain], inverted[chain], bit_index);
    end
    return count;
  endfunction

  function automatic int first_mismatch(int chain);
    for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
      if (differs(chain, chain, length[chain], inverted[chain], bit_index)) return bit_index;
    end
    return -1;
  endfunction

  function automatic bit arrives(int chain, int source, int delay, int invert);
    for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
      if (differs(chain, source, delay, invert, bit_index)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // A failed chain is searched for the pattern of any chain at any length.
  function automatic string locate(int chain);
    for (int delay = 1; delay + PATTERN_BITS <= cycles[on_ring[chain]]; delay++) begin
      for (int source = 0; source < CHAINS; source++) begin
        if (on_ring[source] == on_ring[chain]) begin
          for (int invert = 0; invert < 2; invert++) begin
            if (arrives(chain, source, delay, invert)) begin
              return $sformatf("the pattern of scan_in[%0d]%s arrives after %0d shifts", source,
                               invert ? " inverted" : "", delay);
            end
          end
        end
      end
    end
    return "no chain's pattern arrives at any length";
  endfunction

  function automatic int judge();
    int failed = 0;
    int count;

    for (int chain = 0; chain < CHAINS; chain++) begin
      count = mismatches(chain);
      $display("SCAN chain %0d %s length %4d  bits %0d  mismatches %0d  %s", chain,
               on_ring[chain] ? "ring_clk" : "clk     ", length[chain], PATTERN_BITS, count,
               count == 0 ? "PASS" : "FAIL");
      if (count != 0) begin
        failed++;
        $display("SCAN chain %0d first mismatch at bit %0d: %s", chain, first_mismatch(chain),
                 locate(chain));
      end
    end
    return failed;
  endfunction

  // ------------------------------------------------------------------ run

  initial begin
    int failed;

    read_chains();
    if (!configured) begin
      $display("SCAN FAIL: the chain lengths are not given");
      $error("scan shift not run");
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) make_pattern(chain);

    fork
      shift(0);
      shift(1);
    join

    failed = judge();
    if (failed == 0) begin
      $display("SCAN PASS: %0d of %0d chains shift their pattern at their length", CHAINS, CHAINS);
    end
    else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

  // Time-out
  initial begin
    #(2.0 * HALF_PERIOD * (MAX_CYCLES + 16));
    $display("SCAN FAIL: time-out");
    $error("scan shift timed out");
    $finish;
  end

endmodule
