// ----------------------------------------------------------------------------
// acq_capture.sv  Capture-buffer control
// ----------------------------------------------------------------------------

module acq_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic [11:0] hold_data,
  input  logic        capture_write,
  input  logic [9:0]  capture_index,
  input  logic        replay_active,
  input  logic        replay_fetch,
  output logic [11:0] replay_sample
);

  // ------------------------------------------------------------------------
  // Sample packing
  // ------------------------------------------------------------------------

  // Sample 4a + i of the dwell lands in bits 12i + 11 to 12i of word a. The
  // holding register still holds the slot's sample in the cycle after the
  // slot start, when capture_write is high.
  logic [47:0] write_word;

  for (genvar field = 0; field < 4; field++) begin : g_field
    logic        field_clk;
    logic [11:0] sample;

    acq_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (capture_write & (capture_index[1:0] == 2'(field))),
      .test_enable (scan_mode),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      sample <= hold_data;
    end

    assign write_word[12*field +: 12] = sample;
  end

  // ------------------------------------------------------------------------
  // Replay addressing
  // ------------------------------------------------------------------------

  // A word is read for every fourth replay sample: the read is issued in
  // the cycle after the fetch, registered beside the macro one cycle later
  // and unpacked in the cycle after that.
  logic [9:0] replay_index;
  logic       fetch_read;
  logic       fetch_output;
  logic       fetch_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_read   <= 1'b0;
      fetch_output <= 1'b0;
      fetch_select <= 1'b0;
    end else begin
      fetch_read   <= replay_fetch;
      fetch_output <= fetch_read;
      fetch_select <= fetch_output;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_index <= 10'd0;
    end else if (!replay_active) begin
      replay_index <= 10'd0;
    end else if (fetch_select) begin
      replay_index <= replay_index + 10'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Memory port
  // ------------------------------------------------------------------------

  logic        memory_enable;
  logic        memory_write;
  logic        memory_read;
  logic [7:0]  memory_address;
  logic [47:0] macro_data;
  logic [47:0] read_word;
  logic        word_write;
  logic        word_read;

  assign word_write = capture_write & (&capture_index[1:0]);
  assign word_read  = replay_fetch & replay_active & (replay_index[1:0] == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
      memory_read   <= 1'b0;
    end else begin
      memory_enable <= word_write | word_read;
      memory_write  <= word_write;
      memory_read   <= word_read;
    end
  end

  always_ff @(posedge clk) begin
    if (word_write) begin
      memory_address <= capture_index[9:2];
    end else if (word_read) begin
      memory_address <= replay_index[9:2];
    end
  end

  acq_sram_256x48 u_sram (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .read       (memory_read),
    .address    (memory_address),
    .write_data (write_word),
    .read_data  (macro_data)
  );

  // The read access takes most of the cycle, so the output is registered
  // beside the macro with nothing in between. The macro holds its output
  // between reads.
  always_ff @(posedge clk) begin
    read_word <= macro_data;
  end

  // ------------------------------------------------------------------------
  // Replay unpacking
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (fetch_select) begin
      replay_sample <= read_word[12*replay_index[1:0] +: 12];
    end
  end

endmodule
