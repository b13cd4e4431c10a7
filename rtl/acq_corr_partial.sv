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
  input  logic [11:0]                 window [64],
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
  localparam int SYMBOLS = 32 / SEGMENTS;
  localparam int TREES   = (SEGMENTS == 8) ? 2 : 1;
  localparam int STEPS   = SEGMENTS / TREES;

  // ------------------------------------------------------------------------
  // Segment sequence
  // ------------------------------------------------------------------------

  // One-hot choice of the segment that the term registers take, one cycle
  // ahead of its sum. Choice 0 rests between slots and is taken in the
  // slot-start cycle, before the window shifts.
  logic [STEPS-1:0] choice_next;
  logic [STEPS-1:0] segment_choice;

  always_comb begin
    if (slot_start) begin
      choice_next = STEPS'(2);
    end else if (!segment_choice[0]) begin
      choice_next = {segment_choice[STEPS-2:0], segment_choice[STEPS-1]};
    end else begin
      choice_next = segment_choice;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_choice <= STEPS'(1);
      sums_load      <= 1'b0;
    end else begin
      segment_choice <= choice_next;
      sums_load      <= segment_choice[STEPS-1];
    end
  end

  // ------------------------------------------------------------------------
  // Segment select and signs
  // ------------------------------------------------------------------------

  // Tree t sums segment t * STEPS + c for choice c. Symbol k meets window
  // sample 2k once the window has shifted, which is sample 2k + 1 in the
  // slot-start cycle when choice 0 is taken. Segments hold a whole number of
  // symbol groups of four, so input j always meets k mod 4 = j mod 4 and the
  // I/Q swap is fixed wiring; only the signs follow the header. Term j of
  // tree t sits at t * SYMBOLS + j, and the registers use no array
  // dimension of one entry, so their bit names are the same in the netlist
  // at every segment count.
  localparam int TERMS = TREES * SYMBOLS;

  logic [11:0] tree_sample [TERMS];
  logic        tree_header [TERMS];

  always_comb begin
    int position;

    for (int t = 0; t < TREES; t++) begin
      for (int j = 0; j < SYMBOLS; j++) begin
        tree_sample[t * SYMBOLS + j] = '0;
        for (int c = 0; c < STEPS; c++) begin
          position = 2 * ((t * STEPS + c) * SYMBOLS + j) + ((c == 0) ? 1 : 0);

          tree_sample[t * SYMBOLS + j] = tree_sample[t * SYMBOLS + j] | (window[position] & {12{segment_choice[c]}});
        end
      end
    end
  end

  // The header bits of the chosen segment are registered with the choice,
  // so the signs and their count start from registers beside the terms. The
  // header changes only at a start, long before the first counted slot.
  always_ff @(posedge clk) begin
    logic header_bit;

    for (int t = 0; t < TREES; t++) begin
      for (int j = 0; j < SYMBOLS; j++) begin
        header_bit = 1'b0;
        for (int c = 0; c < STEPS; c++) begin
          header_bit = header_bit | (header[(t * STEPS + c) * SYMBOLS + j] & choice_next[c]);
        end
        tree_header[t * SYMBOLS + j] <= header_bit;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Term registers
  // ------------------------------------------------------------------------

  // The selected terms are registered with their signs applied, so the long
  // select wires and the adder tree take a cycle each. A negated term is
  // added as its complement plus one, and the ones of a segment are counted
  // before the register.
  localparam int COUNT_WIDTH = $clog2(SYMBOLS + 1);

  logic                           term_clk;
  logic signed [5:0]              term_x [TERMS];
  logic signed [5:0]              term_y [TERMS];
  logic [TREES*COUNT_WIDTH-1:0]   negated_x;
  logic [TREES*COUNT_WIDTH-1:0]   negated_y;

  acq_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (slot_start | ~segment_choice[0]),
    .test_enable (scan_mode),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    logic                   sign_x;
    logic                   sign_y;
    logic [COUNT_WIDTH-1:0] count_x;
    logic [COUNT_WIDTH-1:0] count_y;

    for (int t = 0; t < TREES; t++) begin
      count_x = '0;
      count_y = '0;
      for (int j = 0; j < SYMBOLS; j++) begin
        sign_x  = tree_header[t * SYMBOLS + j] ^ (j % 4 >= 2);
        sign_y  = tree_header[t * SYMBOLS + j] ^ (j % 4 == 1 || j % 4 == 2);
        count_x = count_x + COUNT_WIDTH'(sign_x);
        count_y = count_y + COUNT_WIDTH'(sign_y);

        term_x[t * SYMBOLS + j] <= ((j % 2 == 0) ? tree_sample[t * SYMBOLS + j][5:0] : tree_sample[t * SYMBOLS + j][11:6]) ^ {6{sign_x}};
        term_y[t * SYMBOLS + j] <= ((j % 2 == 0) ? tree_sample[t * SYMBOLS + j][11:6] : tree_sample[t * SYMBOLS + j][5:0]) ^ {6{sign_y}};
      end
      negated_x[t * COUNT_WIDTH +: COUNT_WIDTH] <= count_x;
      negated_y[t * COUNT_WIDTH +: COUNT_WIDTH] <= count_y;
    end
  end

  // ------------------------------------------------------------------------
  // Segment sums
  // ------------------------------------------------------------------------

  logic signed [SUM_WIDTH-1:0] tree_x [TREES];
  logic signed [SUM_WIDTH-1:0] tree_y [TREES];

  always_comb begin
    for (int t = 0; t < TREES; t++) begin
      tree_x[t] = SUM_WIDTH'(negated_x[t * COUNT_WIDTH +: COUNT_WIDTH]);
      tree_y[t] = SUM_WIDTH'(negated_y[t * COUNT_WIDTH +: COUNT_WIDTH]);
      for (int j = 0; j < SYMBOLS; j++) begin
        tree_x[t] = tree_x[t] + SUM_WIDTH'(term_x[t * SYMBOLS + j]);
        tree_y[t] = tree_y[t] + SUM_WIDTH'(term_y[t * SYMBOLS + j]);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Held segment sums
  // ------------------------------------------------------------------------

  // The sums of all segments but the last enter at the top of a shift
  // register, so each sum drives one held register and the combiner input
  // register. Stage c of tree t sits at word c * TREES + t of a plain vector.
  localparam int HELD_WIDTH = (STEPS - 1) * TREES * SUM_WIDTH;
  localparam int WORD_WIDTH = TREES * SUM_WIDTH;

  logic                  held_clk;
  logic [HELD_WIDTH-1:0] held_x;
  logic [HELD_WIDTH-1:0] held_y;
  logic [WORD_WIDTH-1:0] tree_word_x;
  logic [WORD_WIDTH-1:0] tree_word_y;

  always_comb begin
    for (int t = 0; t < TREES; t++) begin
      tree_word_x[t * SUM_WIDTH +: SUM_WIDTH] = tree_x[t];
      tree_word_y[t * SUM_WIDTH +: SUM_WIDTH] = tree_y[t];
    end
  end

  acq_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (~segment_choice[0]),
    .test_enable (scan_mode),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    for (int c = 0; c < STEPS - 2; c++) begin
      held_x[c * WORD_WIDTH +: WORD_WIDTH] <= held_x[(c + 1) * WORD_WIDTH +: WORD_WIDTH];
      held_y[c * WORD_WIDTH +: WORD_WIDTH] <= held_y[(c + 1) * WORD_WIDTH +: WORD_WIDTH];
    end
    held_x[(STEPS - 2) * WORD_WIDTH +: WORD_WIDTH] <= tree_word_x;
    held_y[(STEPS - 2) * WORD_WIDTH +: WORD_WIDTH] <= tree_word_y;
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
    .enable      (sums_load),
    .test_enable (scan_mode),
    .gated_clk   (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    for (int t = 0; t < TREES; t++) begin
      for (int c = 0; c < STEPS - 1; c++) begin
        segment_x[t * STEPS + c] <= held_x[(c * TREES + t) * SUM_WIDTH +: SUM_WIDTH];
        segment_y[t * STEPS + c] <= held_y[(c * TREES + t) * SUM_WIDTH +: SUM_WIDTH];
      end
      segment_x[t * STEPS + STEPS - 1] <= tree_x[t];
      segment_y[t * STEPS + STEPS - 1] <= tree_y[t];
    end
  end

endmodule
