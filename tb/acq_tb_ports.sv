// ----------------------------------------------------------------------------
// acq_tb_ports.sv  Core-domain port rules in and out of reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module acq_tb_ports (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] lane_tready,
  input  logic       beam_cmd_valid,
  input  logic       stat_busy,
  input  logic       stat_done,
  input  logic       stat_found,
  input  logic [2:0] stat_phase,
  input  logic [8:0] scan_out
);

  import acq_tb_pkg::*;

  // ------------------------------------------------------------------ state

  longint     cycle          = 0;
  bit         seen_reset     = 1'b0;
  bit         reset_edge_due = 1'b0;
  int         cycles_in_reset = 0;
  int         cycles_since_release = 0;
  logic [8:0] outputs_at_fall = 9'h000;
  logic [2:0] previous_phase = 3'd0;
  logic       previous_found = 1'b0;
  bit         previous_known = 1'b0;
  int         phase_changes  = 0;
  bit         verbose        = 1'b0;
  logic [5:0] shown_status   = 6'h00;

  initial verbose = $test$plusargs("verbose");

  // tready, beam_cmd_valid, busy, done, found, phase
  function automatic logic [8:0] control_outputs();
    return {lane_tready, beam_cmd_valid, stat_busy, stat_done, stat_found, stat_phase != 3'd0};
  endfunction

  always @(negedge rst_n) begin
    seen_reset      = 1'b1;
    reset_edge_due  = 1'b1;
    outputs_at_fall = control_outputs();
  end

  // ------------------------------------------------------------------ checks

  always @(posedge clk) begin
    cycle = cycle + 1;

    if (verbose && {stat_busy, stat_done, stat_found, stat_phase} !== shown_status) begin
      $display("BENCH cycle %0d: busy %b done %b found %b phase %0d", cycle, stat_busy, stat_done, stat_found,
               stat_phase);
      shown_status = {stat_busy, stat_done, stat_found, stat_phase};
    end

    if (seen_reset && rst_n === 1'b1)
      cycles_since_release++;
    else
      cycles_since_release = 0;

    if (seen_reset) begin
      // Output registers take the reset on a clock edge, so nothing moves
      // between the reset's fall and the next edge.
      if (reset_edge_due) begin
        if (control_outputs() !== outputs_at_fall)
          fail("ports", $sformatf("control outputs changed before the clock edge after rst_n fell (%b to %b)",
                                  outputs_at_fall, control_outputs()));
        reset_edge_due  = 1'b0;
        cycles_in_reset = 0;
      end else if (cycles_since_release <= 2) begin
        cycles_in_reset++;
        if (lane_tready !== 4'b0000)
          fail("ports", $sformatf("laneN_tready %b not low in reset", lane_tready));
        if (beam_cmd_valid !== 1'b0)
          fail("ports", "beam_cmd_valid not low in reset");
        if ({stat_busy, stat_done, stat_found, stat_phase} !== 6'b000_000)
          fail("ports", $sformatf("status outputs %b%b%b phase %0d not at reset values in reset",
                                  stat_busy, stat_done, stat_found, stat_phase));
      end else begin
        if ($isunknown({lane_tready, beam_cmd_valid, stat_busy, stat_done, stat_found, stat_phase}))
          fail("ports", $sformatf("control output unknown after reset: tready %b valid %b busy %b done %b found %b phase %b",
                                  lane_tready, beam_cmd_valid, stat_busy, stat_done, stat_found, stat_phase));
        else begin
          check_status();
        end
      end

      if (scan_out !== 9'h000)
        fail("ports", $sformatf("scan_out %b not low with scan_mode low", scan_out));
    end
  end

  // ------------------------------------------------------------------ status outputs

  function automatic void check_status();
    if (stat_phase > PHASE_DONE)
      fail("ports", $sformatf("stat_phase %0d is no phase", stat_phase));
    if (stat_busy !== (stat_phase inside {PHASE_COARSE, PHASE_FINE, PHASE_CONFIRM, PHASE_REPLAY}))
      fail("ports", $sformatf("stat_busy %b disagrees with phase %0d", stat_busy, stat_phase));
    if (stat_done !== (stat_phase == PHASE_DONE))
      fail("ports", $sformatf("stat_done %b disagrees with phase %0d", stat_done, stat_phase));
    if (stat_found && stat_phase inside {PHASE_COARSE, PHASE_FINE, PHASE_CONFIRM})
      fail("ports", $sformatf("stat_found high in phase %0d, before CONFIRM ended", stat_phase));

    if (previous_known && stat_phase != previous_phase) begin
      phase_changes++;
      case (previous_phase)
        PHASE_IDLE:    if (stat_phase != PHASE_COARSE) bad_step();
        PHASE_COARSE:  if (!(stat_phase inside {PHASE_FINE, PHASE_IDLE})) bad_step();
        PHASE_FINE:    if (!(stat_phase inside {PHASE_CONFIRM, PHASE_IDLE})) bad_step();
        PHASE_CONFIRM: if (!(stat_phase inside {PHASE_REPLAY, PHASE_IDLE})) bad_step();
        PHASE_REPLAY:  if (!(stat_phase inside {PHASE_DONE, PHASE_IDLE})) bad_step();
        PHASE_DONE:    if (stat_phase != PHASE_COARSE) bad_step();
        default:       bad_step();
      endcase
    end
    if (previous_known && stat_found && !previous_found &&
        !(previous_phase == PHASE_CONFIRM && stat_phase == PHASE_REPLAY))
      fail("ports", $sformatf("stat_found rose outside the end of CONFIRM (phase %0d to %0d)",
                              previous_phase, stat_phase));
    previous_phase = stat_phase;
    previous_found = stat_found;
    previous_known = 1'b1;
  endfunction

  function automatic void bad_step();
    fail("ports", $sformatf("phase stepped from %0d to %0d", previous_phase, stat_phase));
  endfunction

  always @(negedge rst_n) previous_known = 1'b0;

endmodule
