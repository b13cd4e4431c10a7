// ----------------------------------------------------------------------------
// acq_tb_pkg.sv  Testbench constants and error reporting
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

package acq_tb_pkg;

  // ------------------------------------------------------------------ ring

  localparam logic [3:0] NODE = 4'd3;

  localparam logic [1:0] OP_READ     = 2'd0;
  localparam logic [1:0] OP_WRITE    = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [9:0] REG_ID             = 10'h000;
  localparam logic [9:0] REG_CONTROL        = 10'h001;
  localparam logic [9:0] REG_DWELL          = 10'h002;
  localparam logic [9:0] REG_SETTLE         = 10'h003;
  localparam logic [9:0] REG_THRESHOLD      = 10'h004;
  localparam logic [9:0] REG_HEADER0        = 10'h005;
  localparam logic [9:0] REG_HEADER1        = 10'h006;
  localparam logic [9:0] REG_STATUS         = 10'h008;
  localparam logic [9:0] REG_COARSE_RESULT  = 10'h009;
  localparam logic [9:0] REG_FINE_RESULT    = 10'h00A;
  localparam logic [9:0] REG_CONFIRM_SUM    = 10'h00B;
  localparam logic [9:0] REG_CONFIRM_OFFSET = 10'h00C;
  localparam logic [9:0] REG_REPLAY_RESULT  = 10'h00D;
  localparam logic [9:0] REG_REPLAY_SUM     = 10'h00E;
  localparam logic [9:0] REG_SWEEP_TAG      = 10'h00F;
  localparam logic [9:0] REG_BANK_SELECT    = 10'h010;
  localparam logic [9:0] REG_BANK_STATUS    = 10'h011;
  localparam logic [9:0] REG_BANK_DATA0     = 10'h012;
  localparam logic [9:0] REG_BANK_DATA1     = 10'h013;

  localparam logic [15:0] ID_VALUE = 16'h5241;

  localparam logic [15:0] CONTROL_START = 16'h0001;
  localparam logic [15:0] CONTROL_ABORT = 16'h0002;

  // STATUS bits
  localparam int STATUS_BUSY       = 0;
  localparam int STATUS_DONE       = 1;
  localparam int STATUS_FOUND      = 2;
  localparam int STATUS_REFUSED    = 3;
  localparam int STATUS_ABORTED    = 4;
  localparam int STATUS_CORE_READY = 5;

  // BANK_STATUS bits
  localparam int BANK_VALID   = 0;
  localparam int BANK_ERROR   = 1;
  localparam int BANK_PENDING = 2;

  // ------------------------------------------------------------------ phases

  localparam logic [2:0] PHASE_IDLE    = 3'd0;
  localparam logic [2:0] PHASE_COARSE  = 3'd1;
  localparam logic [2:0] PHASE_FINE    = 3'd2;
  localparam logic [2:0] PHASE_CONFIRM = 3'd3;
  localparam logic [2:0] PHASE_REPLAY  = 3'd4;
  localparam logic [2:0] PHASE_DONE    = 3'd5;

  localparam int LATENCY_BOUND = 28;

  // ------------------------------------------------------------------ bench modes

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_SCRIPT} ready_mode_t;

  localparam int BEAM_LOG = 256;

  // ------------------------------------------------------------------ case files

  localparam int CASE_WORDS = 131072;

  localparam int CASE_MAGIC        = 'h00;
  localparam int CASE_VERSION      = 'h01;
  localparam int CASE_SEGMENTS     = 'h02;
  localparam int CASE_NUMBER       = 'h03;
  localparam int CASE_DWELL        = 'h04;
  localparam int CASE_SETTLE       = 'h05;
  localparam int CASE_THRESHOLD    = 'h06;
  localparam int CASE_HEADER       = 'h07;
  localparam int CASE_TAG          = 'h08;
  localparam int CASE_LANE_START   = 'h09;
  localparam int CASE_INSTANTS     = 'h0A;
  localparam int CASE_CHECKED      = 'h0B;
  localparam int CASE_COMMANDS     = 'h0C;
  localparam int CASE_ABORT_AFTER  = 'h0D;
  localparam int CASE_DWELLS       = 'h0E;
  localparam int CASE_DONE_LIMIT   = 'h0F;
  localparam int CASE_FLAGS        = 'h10;
  localparam int CASE_LATENCY_MAX  = 'h11;
  localparam int CASE_METRIC_SLOTS = 'h12;
  localparam int CASE_METRIC_SPAN  = 'h13;
  localparam int CASE_RESULTS      = 'h40;
  localparam int CASE_PORTS        = 'h48;
  localparam int CASE_RESULT_MASK  = 'h49;
  localparam int CASE_BANK_MASK    = 'h60;
  localparam int CASE_COMMAND_BASE = 'h80;
  localparam int CASE_DWELL_BASE   = 'h180;
  localparam int CASE_BANK_BASE    = 'h400;
  localparam int CASE_LANE_BASE    = 'h800;

  localparam logic [31:0] CASE_MAGIC_VALUE = 32'h52414331;
  localparam logic [31:0] NOT_APPLICABLE   = 32'hFFFFFFFF;

  logic [31:0] case_memory [0:CASE_WORDS-1];
  string       case_name = "";

  function automatic logic [31:0] case_word(int address);
    logic [31:0] word;
    if (address < 0 || address >= CASE_WORDS) return 32'h0;
    word = case_memory[address];
    if ($isunknown(word)) return 32'h0;
    return word;
  endfunction

  // Lane k's sample of instant i: {skew[1:0], tdata[11:0]}
  function automatic logic [13:0] case_sample(int instant, int lane);
    logic [31:0] word;
    word = case_word(CASE_LANE_BASE + 2 * instant + lane / 2);
    return (lane % 2 == 0) ? word[13:0] : word[29:16];
  endfunction

  // ------------------------------------------------------------------ errors

  int error_count = 0;
  int error_limit = 40;
  int check_count = 0;

  function automatic void fail(string where, string what);
    error_count++;
    $display("BENCH ERROR at %0t ns in %s: %s", $time, where, what);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $error("error limit reached");
      $finish;
    end
  endfunction

  function automatic void pass_check();
    check_count++;
  endfunction

  // A missing or foreign file fails the run rather than passing unchecked.
  function automatic bit load_case(string folder, string name, int segments);
    string path;
    for (int i = 0; i < CASE_WORDS; i++) case_memory[i] = 32'h0;
    path = $sformatf("%s/s%0d/%s.hex", folder, segments, name);
    $readmemh(path, case_memory);
    case_name = name;
    if (case_word(CASE_MAGIC) != CASE_MAGIC_VALUE) begin
      fail("case", $sformatf("%s has no case header", path));
      return 1'b0;
    end
    if (case_word(CASE_VERSION) != 32'd1 || case_word(CASE_SEGMENTS) != 32'(segments)) begin
      fail("case", $sformatf("%s is version %0d for S = %0d", path, case_word(CASE_VERSION),
                             case_word(CASE_SEGMENTS)));
      return 1'b0;
    end
    if (CASE_LANE_BASE + 2 * int'(case_word(CASE_INSTANTS)) > CASE_WORDS) begin
      fail("case", $sformatf("%s holds more instants than the bench reads", path));
      return 1'b0;
    end
    $display("BENCH case %s: dwell %0d settle %0d, %0d commands, %0d instants", name,
             case_word(CASE_DWELL), case_word(CASE_SETTLE), case_word(CASE_COMMANDS),
             case_word(CASE_INSTANTS));
    return 1'b1;
  endfunction

endpackage
