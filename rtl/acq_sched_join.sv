// ----------------------------------------------------------------------------
// acq_sched_join.sv  Lane join, alignment and replay slot timing
// ----------------------------------------------------------------------------

module acq_sched_join (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] hold_full,
  input  logic       replay_mode,
  input  logic       replay_run,
  output logic [3:0] hold_clear,
  output logic       slot_start,
  output logic       replay_select,
  output logic       replay_fetch
);

  // ------------------------------------------------------------------------
  // Transfer detection
  // ------------------------------------------------------------------------

  // A full flag rises in the cycle after its lane transfers, so every
  // decision below looks at the transfers of the previous cycle.
  logic [3:0] hold_full_seen;
  logic [3:0] hold_rise;
  logic       transfer_seen;

  assign hold_rise     = hold_full & ~hold_full_seen;
  assign transfer_seen = |hold_rise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_full_seen <= 4'd0;
    end else begin
      hold_full_seen <= hold_full;
    end
  end

  // ------------------------------------------------------------------------
  // Alignment
  // ------------------------------------------------------------------------

  // quiet_count holds the number of consecutive cycles without a transfer
  // before the cycle that transfer_seen describes, saturated at 4.
  logic [2:0] quiet_count;
  logic       aligned;
  logic       quiet_enough;
  logic       pairing;

  assign quiet_enough = quiet_count[2];
  assign pairing      = ~replay_mode & (aligned | (transfer_seen & quiet_enough));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= 3'd0;
      aligned     <= 1'b0;
    end else begin
      if (replay_mode || transfer_seen) begin
        quiet_count <= 3'd0;
      end else if (!quiet_enough) begin
        quiet_count <= quiet_count + 3'd1;
      end
      aligned <= pairing;
    end
  end

  // Discard
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_clear <= 4'd0;
    end else begin
      hold_clear <= hold_full & ~hold_clear & {4{~pairing}};
    end
  end

  // ------------------------------------------------------------------------
  // Slot spacing
  // ------------------------------------------------------------------------

  // since_start counts from the cycle of a slot decision. Seven cycles on,
  // the next decision puts the next slot start 8 cycles after the last.
  logic [2:0] since_start;
  logic       spacing_done;
  logic       slot_decision;

  assign spacing_done = &since_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= 3'd7;
    end else if (slot_decision) begin
      since_start <= 3'd0;
    end else if (!spacing_done) begin
      since_start <= since_start + 3'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Replay slot timer
  // ------------------------------------------------------------------------

  // A replay sample is fetched four cycles ahead of its slot, which the
  // capture buffer needs for the read, the read register and the unpacking.
  logic [2:0] replay_timer;
  logic       replay_slot;

  assign replay_slot = replay_run & (&replay_timer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_timer <= 3'd0;
    end else if (!replay_run) begin
      replay_timer <= 3'd0;
    end else begin
      replay_timer <= replay_timer + 3'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Slot start
  // ------------------------------------------------------------------------

  logic lane_join;

  assign lane_join     = pairing & (&hold_full) & spacing_done;
  assign slot_decision = lane_join | replay_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start    <= 1'b0;
      replay_select <= 1'b0;
      replay_fetch  <= 1'b0;
    end else begin
      slot_start    <= slot_decision;
      replay_select <= replay_slot;
      replay_fetch  <= replay_run & (replay_timer == 3'd3);
    end
  end

endmodule
