// ----------------------------------------------------------------------------
// acq_tb_beam.sv  Beam command sink and link checker
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module acq_tb_beam (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] beam_cmd_data,
  input  logic        beam_cmd_valid,
  output logic        beam_cmd_ready,
  input  logic [2:0]  stat_phase
);

  import acq_tb_pkg::*;

  localparam int LOG = BEAM_LOG;

  // ------------------------------------------------------------------ state

  longint      cycle          = 0;
  ready_mode_t ready_mode     = READY_HIGH;
  int          ready_percent  = 50;

  // scripted ready: command j of the script waits script_delay[j] cycles
  // after its valid rose, with ready low from the previous handshake on
  int          script_base    = 0;
  int          script_count   = 0;
  int          script_delay[LOG];

  int          handshakes     = 0;
  longint      handshake_cycle[LOG];
  logic [15:0] handshake_word[LOG];
  logic [2:0]  handshake_phase[LOG];
  longint      valid_rise_cycle[LOG];

  longint      last_handshake = -1;
  longint      valid_since    = -1;
  logic        was_valid      = 1'b0;
  logic        was_waiting    = 1'b0;
  logic [15:0] held_word      = 16'h0000;
  bit          reset_between  = 1'b0;
  bit          core_seen_reset = 1'b0;

  bit          verbose        = 1'b0;

  initial begin
    beam_cmd_ready = 1'b1;
    verbose        = $test$plusargs("verbose");
  end

  always @(negedge rst_n) begin
    reset_between   = 1'b1;
    core_seen_reset = 1'b1;
  end

  // ------------------------------------------------------------------ link rules

  always @(posedge clk) begin
    bit handshake;
    cycle = cycle + 1;

    if (core_seen_reset && rst_n) begin
      if ($isunknown(beam_cmd_valid))
        fail("beam", "beam_cmd_valid unknown");
      else if (beam_cmd_valid && $isunknown(beam_cmd_data))
        fail("beam", "beam_cmd_data unknown while valid");
    end

    if (was_waiting && !reset_between) begin
      if (beam_cmd_valid !== 1'b1)
        fail("beam", $sformatf("beam_cmd_valid fell without a handshake (word %h)", held_word));
      else if (beam_cmd_data !== held_word)
        fail("beam", $sformatf("beam_cmd_data changed from %h to %h before the handshake",
                               held_word, beam_cmd_data));
    end
    if (was_valid && beam_cmd_valid === 1'b1 && last_handshake == cycle - 1 && !reset_between)
      fail("beam", "beam_cmd_valid still high in the cycle after the handshake");

    if (beam_cmd_valid === 1'b1 && !was_valid) valid_since = cycle;
    if (beam_cmd_valid !== 1'b1) valid_since = -1;

    // Before the first reset and while rst_n is low the link carries no
    // transfer, and valid may still hold its power-up value at the first edge.
    handshake = core_seen_reset && (rst_n === 1'b1) && (beam_cmd_valid === 1'b1) && (beam_cmd_ready === 1'b1);
    if (handshake) begin
      handshake_cycle[handshakes % LOG]  = cycle;
      handshake_word[handshakes % LOG]   = beam_cmd_data;
      handshake_phase[handshakes % LOG]  = stat_phase;
      valid_rise_cycle[handshakes % LOG] = valid_since;
      handshakes++;
      last_handshake = cycle;
      if (verbose)
        $display("BENCH cycle %0d: handshake %h, valid since %0d, phase %0d", cycle, beam_cmd_data, valid_since,
                 stat_phase);
    end

    was_valid     = (beam_cmd_valid === 1'b1);
    was_waiting   = (beam_cmd_valid === 1'b1) && (beam_cmd_ready !== 1'b1);
    held_word     = beam_cmd_data;
    reset_between = !rst_n;

    case (ready_mode)
      READY_HIGH:   beam_cmd_ready <= 1'b1;
      READY_LOW:    beam_cmd_ready <= 1'b0;
      READY_RANDOM: beam_cmd_ready <= ($urandom_range(99) < ready_percent);
      READY_SCRIPT: beam_cmd_ready <= scripted_ready();
      default:      beam_cmd_ready <= 1'b1;
    endcase
  end

  function automatic logic scripted_ready();
    int command;
    command = handshakes - script_base;
    if (command < 1 || command >= script_count || script_delay[command] == 0) return 1'b1;
    return valid_since > last_handshake && valid_since >= 0 &&
           cycle + 1 >= valid_since + script_delay[command];
  endfunction

  // ------------------------------------------------------------------ tests' view

  function automatic void set_ready(ready_mode_t mode, int percent = 50);
    ready_mode    = mode;
    ready_percent = percent;
  endfunction

  task automatic wait_handshakes(input int count, input longint limit_cycles, output bit reached);
    longint start;
    start = cycle;
    while (handshakes < count && cycle - start < limit_cycles) @(negedge clk);
    reached = (handshakes >= count);
  endtask

endmodule
