// ----------------------------------------------------------------------------
// acq_metric.sv  Metric-bank control
// ----------------------------------------------------------------------------

module acq_metric (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic [13:0] metric,
  input  logic        metric_valid,
  input  logic [2:0]  metric_hyp,
  input  logic        track_valid,
  input  logic [9:0]  track_offset,
  input  logic        track_last,
  input  logic [4:0]  bank_row,
  input  logic [5:0]  sweep_tag,
  input  logic        read_request,
  input  logic [7:0]  read_address,
  output logic        read_done,
  output logic [31:0] read_data
);

  // ------------------------------------------------------------------------
  // Peak registers
  // ------------------------------------------------------------------------

  // The first metric slot of a dwell loads every peak. Later slots replace
  // a peak only when greater, so the offset is that of the first occurrence.
  logic [13:0] peak        [8];
  logic [9:0]  peak_offset [8];
  logic [13:0] peak_current;
  logic        track;
  logic        peak_load;

  assign track        = metric_valid & track_valid;
  assign peak_current = peak[metric_hyp];
  assign peak_load    = track & ((track_offset == 10'd0) | (metric > peak_current));

  for (genvar hyp = 0; hyp < 8; hyp++) begin : g_peak
    logic        peak_clk;
    logic [13:0] value;
    logic [9:0]  offset;

    acq_clock_gate u_peak_gate (
      .clk         (clk),
      .enable      (peak_load & (metric_hyp == 3'(hyp))),
      .test_enable (scan_mode),
      .gated_clk   (peak_clk)
    );

    always_ff @(posedge peak_clk) begin
      value  <= metric;
      offset <= track_offset;
    end

    assign peak[hyp]        = value;
    assign peak_offset[hyp] = offset;
  end

  // ------------------------------------------------------------------------
  // Bank write burst
  // ------------------------------------------------------------------------

  // The eight entries are written in the eight cycles after the dwell's
  // last metric. Hypothesis h is read from its peak register after its own
  // last update.
  logic       burst_start;
  logic       burst_active;
  logic [2:0] burst_hyp;
  logic       burst_write;
  logic [2:0] entry_hyp;
  logic [4:0] entry_row;

  assign burst_start = track & track_last & (metric_hyp == 3'd7);
  assign burst_write = burst_start | burst_active;
  assign entry_hyp   = burst_active ? burst_hyp : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      burst_hyp    <= 3'd0;
    end else if (burst_start) begin
      burst_active <= 1'b1;
      burst_hyp    <= 3'd1;
    end else if (burst_active) begin
      burst_active <= burst_hyp != 3'd7;
      burst_hyp    <= burst_hyp + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_start) begin
      entry_row <= bank_row;
    end
  end

  // ------------------------------------------------------------------------
  // Firmware read
  // ------------------------------------------------------------------------

  logic       memory_enable;
  logic       memory_write;
  logic       memory_read;
  logic       read_pending;
  logic       read_issue;
  logic       read_output;

  // A read goes to the macro in the cycle it arrives unless the burst owns
  // the port, and then waits at most eight cycles. The requester holds the
  // address until read_done.
  assign read_issue = (read_request | read_pending) & ~burst_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= (read_request | read_pending) & ~read_issue;
    end
  end

  // The read is in the macro in the cycle after the issue (memory_read
  // high), its output is registered one cycle later, and read_done marks
  // the registered data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_output <= 1'b0;
      read_done   <= 1'b0;
    end else begin
      read_output <= memory_read;
      read_done   <= read_output;
    end
  end

  // ------------------------------------------------------------------------
  // Memory port
  // ------------------------------------------------------------------------

  logic [7:0]  memory_address;
  logic [29:0] memory_entry;
  logic [31:0] macro_data;
  logic [29:0] entry;

  // Entry {tag, offset, peak}, with the 14-bit metric in the 16 peak bits
  assign entry = {sweep_tag, peak_offset[entry_hyp], peak[entry_hyp]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
      memory_read   <= 1'b0;
    end else begin
      memory_enable <= burst_write | read_issue;
      memory_write  <= burst_write;
      memory_read   <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_start) begin
      memory_address <= {bank_row, 3'd0};
    end else if (burst_active) begin
      memory_address <= {entry_row, burst_hyp};
    end else if (read_issue) begin
      memory_address <= read_address;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_write) begin
      memory_entry <= entry;
    end
  end

  acq_sram_256x32 u_sram (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .read       (memory_read),
    .address    (memory_address),
    .write_data ({memory_entry[29:14], 2'b00, memory_entry[13:0]}),
    .read_data  (macro_data)
  );

  // The read access takes most of the cycle, so the output is registered
  // beside the macro with nothing in between.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
