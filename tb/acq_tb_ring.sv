// ----------------------------------------------------------------------------
// acq_tb_ring.sv  Register ring master and pass-through checker
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module acq_tb_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic        ring_in_sop,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic        ring_out_sop,
  input  logic [15:0] ring_out_data
);

  import acq_tb_pkg::*;

  localparam int HISTORY = 64;
  localparam int TAGS    = 256;

  typedef enum logic [1:0] {PLAIN, RESPONSE_HEADER, RESPONSE_DATA} word_kind_t;

  typedef struct {
    logic        valid;
    logic        sop;
    logic [15:0] data;
    word_kind_t  kind;
    logic [9:0]  address;
  } stage_t;

  // ------------------------------------------------------------------ state

  longint cycle        = 0;
  int     reset_epoch  = 0;
  bit     seen_reset   = 1'b0;
  bit     reset_acted  = 1'b0;
  logic   sync_first   = 1'b0;
  logic   sync_second  = 1'b0;

  int     traffic_rate = 0;
  int     next_tag     = 1;
  int     responses    = 0;
  int     passed_words = 0;

  logic [17:0] send_queue[$];
  int          send_tag[$];
  longint      tag_enter[TAGS];

  stage_t pipe[3];
  stage_t previous_word;

  logic        out_valid_history[HISTORY];
  logic        out_sop_history[HISTORY];
  logic [15:0] out_data_history[HISTORY];
  realtime     sample_time[HISTORY];

  logic [15:0] shadow_dwell;
  logic [15:0] shadow_settle;
  logic [15:0] shadow_threshold;
  logic [15:0] shadow_header0;
  logic [15:0] shadow_header1;
  logic [15:0] shadow_bank_select;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_sop   = 1'b0;
    ring_in_data  = 16'h0000;
    for (int i = 0; i < TAGS; i++) tag_enter[i] = -1;
    for (int i = 0; i < HISTORY; i++) begin
      out_valid_history[i] = 1'b0;
      out_sop_history[i]   = 1'b0;
      out_data_history[i]  = 16'h0000;
    end
    clear_pipe();
    reset_shadow();
  end

  // ------------------------------------------------------------------ reset model

  // Model of the two-stage reset synchronizer: the block takes ring_in
  // at an edge only when the synchronized reset was released before it.
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      sync_first  <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first  <= 1'b1;
      sync_second <= sync_first;
    end
  end

  always @(negedge ring_rst_n) begin
    reset_epoch++;
    seen_reset = 1'b1;
  end

  function automatic void clear_pipe();
    for (int i = 0; i < 3; i++) begin
      pipe[i].valid   = 1'b0;
      pipe[i].sop     = 1'b0;
      pipe[i].data    = 16'h0000;
      pipe[i].kind    = PLAIN;
      pipe[i].address = 10'h000;
    end
    previous_word = pipe[0];
  endfunction

  function automatic void reset_shadow();
    shadow_dwell       = 16'd256;
    shadow_settle      = 16'd2;
    shadow_threshold   = 16'd16384;
    shadow_header0     = 16'h0000;
    shadow_header1     = 16'h0000;
    shadow_bank_select = 16'h0000;
  endfunction

  // ------------------------------------------------------------------ register model

  function automatic void shadow_write(logic [9:0] address, logic [15:0] data);
    case (address)
      REG_DWELL:       shadow_dwell       = data & 16'h07FC;
      REG_SETTLE:      shadow_settle      = data & 16'h00FF;
      REG_THRESHOLD:   shadow_threshold   = data;
      REG_HEADER0:     shadow_header0     = data;
      REG_HEADER1:     shadow_header1     = data;
      REG_BANK_SELECT: shadow_bank_select = data & 16'h03FF;
      default: ;
    endcase
  endfunction

  // Registers whose read value the ring alone decides; the others are
  // checked by the test that reads them.
  function automatic bit expected_read(logic [9:0] address, output logic [15:0] value);
    expected_read = 1'b1;
    case (address)
      REG_ID:        value = ID_VALUE;
      REG_CONTROL:   value = 16'h0000;
      REG_DWELL:     value = shadow_dwell;
      REG_SETTLE:    value = shadow_settle;
      REG_THRESHOLD: value = shadow_threshold;
      REG_HEADER0:   value = shadow_header0;
      REG_HEADER1:   value = shadow_header1;
      REG_STATUS, REG_COARSE_RESULT, REG_FINE_RESULT, REG_CONFIRM_SUM, REG_CONFIRM_OFFSET,
      REG_REPLAY_RESULT, REG_REPLAY_SUM, REG_SWEEP_TAG, REG_BANK_SELECT, REG_BANK_STATUS,
      REG_BANK_DATA0, REG_BANK_DATA1: begin
        value         = 16'h0000;
        expected_read = 1'b0;
      end
      default:       value = 16'h0000;
    endcase
  endfunction

  // ------------------------------------------------------------------ foreign traffic

  function automatic logic [3:0] other_node();
    logic [3:0] node;
    node = 4'($urandom_range(15));
    if (node == NODE) node = node + 4'd1;
    return node;
  endfunction

  function automatic logic [9:0] any_address();
    if ($urandom_range(3) == 0) return 10'($urandom_range(1023));
    return 10'($urandom_range(20));
  endfunction

  function automatic void push_foreign();
    logic [15:0] header;
    case ($urandom_range(5))
      0, 1: begin
        header = {other_node(), 2'($urandom_range(3)), any_address()};
        send_queue.push_back({2'b11, header});
        send_queue.push_back({2'b10, 16'($urandom)});
        send_tag.push_back(0);
        send_tag.push_back(0);
      end
      2: begin
        header = {NODE, ($urandom_range(1) == 0) ? OP_RESPONSE : OP_RESERVED, any_address()};
        send_queue.push_back({2'b11, header});
        send_queue.push_back({2'b10, 16'($urandom)});
        send_tag.push_back(0);
        send_tag.push_back(0);
      end
      3, 4: begin
        // lone header: not followed by a data word
        header = {NODE, ($urandom_range(1) == 0) ? OP_READ : OP_WRITE, any_address()};
        send_queue.push_back({2'b11, header});
        send_queue.push_back({2'b00, 16'($urandom)});
        send_tag.push_back(0);
        send_tag.push_back(0);
      end
      default: begin
        // stray data word after an idle cycle
        send_queue.push_back({2'b00, 16'($urandom)});
        send_queue.push_back({2'b10, 16'($urandom)});
        send_tag.push_back(0);
        send_tag.push_back(0);
      end
    endcase
  endfunction

  // ------------------------------------------------------------------ driver and checker

  always @(posedge ring_clk) begin
    stage_t     incoming;
    logic [17:0] word;
    int         tag;
    logic [15:0] expected;
    bit         known;
    int         slot;

    cycle = cycle + 1;
    slot  = int'(cycle % HISTORY);
    out_valid_history[slot] = ring_out_valid;
    out_sop_history[slot]   = ring_out_sop;
    out_data_history[slot]  = ring_out_data;
    sample_time[slot]       = $realtime;

    // output against the word that entered three cycles before, from the
    // first edge that the reset has acted at
    if (reset_acted) begin
      if ($isunknown(ring_out_valid))
        fail("ring", "ring_out_valid unknown");
      else if (pipe[2].valid) begin
        if (ring_out_valid !== 1'b1 || ring_out_sop !== pipe[2].sop)
          fail("ring", $sformatf("word %h sop %b entered three cycles before is missing (out valid %b sop %b)",
                                 pipe[2].data, pipe[2].sop, ring_out_valid, ring_out_sop));
        else if ($isunknown(ring_out_data))
          fail("ring", "ring_out_data unknown on a valid word");
        else if (pipe[2].kind == RESPONSE_HEADER) begin
          if (ring_out_data !== {pipe[2].data[15:12], OP_RESPONSE, pipe[2].data[9:0]})
            fail("ring", $sformatf("read header %h left as %h, not as a response", pipe[2].data, ring_out_data));
        end else if (pipe[2].kind == RESPONSE_DATA) begin
          responses++;
          if (expected_read(pipe[2].address, expected) && ring_out_data !== expected)
            fail("ring", $sformatf("read of register %h returned %h, expected %h",
                                   pipe[2].address, ring_out_data, expected));
        end else if (ring_out_data !== pipe[2].data)
          fail("ring", $sformatf("word %h passed as %h", pipe[2].data, ring_out_data));
        else
          passed_words++;
      end else if (ring_out_valid !== 1'b0)
        fail("ring", $sformatf("ring_out_valid high with no word entered three cycles before (data %h)",
                               ring_out_data));
      else if ($isunknown(ring_out_sop))
        fail("ring", "ring_out_sop unknown");
    end

    // block's pipeline model
    incoming.valid   = ring_in_valid;
    incoming.sop     = ring_in_sop;
    incoming.data    = ring_in_data;
    incoming.kind    = PLAIN;
    incoming.address = ring_in_data[9:0];
    if (!sync_second) begin
      clear_pipe();
      reset_shadow();
      reset_acted = seen_reset;
    end else begin
      if (incoming.valid && !incoming.sop && previous_word.valid && previous_word.sop &&
          previous_word.data[15:12] == NODE) begin
        if (previous_word.data[11:10] == OP_READ) begin
          pipe[0].kind     = RESPONSE_HEADER;
          incoming.kind    = RESPONSE_DATA;
          incoming.address = previous_word.data[9:0];
        end else if (previous_word.data[11:10] == OP_WRITE)
          shadow_write(previous_word.data[9:0], incoming.data);
      end
      pipe[2] = pipe[1];
      pipe[1] = pipe[0];
      pipe[0] = incoming;
      previous_word = incoming;
    end

    // next word into the block
    if (send_queue.size() == 0 && traffic_rate > 0 && $urandom_range(99) < traffic_rate)
      push_foreign();
    if (send_queue.size() > 0) begin
      word = send_queue.pop_front();
      tag  = send_tag.pop_front();
      if (tag != 0) tag_enter[tag % TAGS] = cycle + 1;
      ring_in_valid <= word[17];
      ring_in_sop   <= word[17] & word[16];
      ring_in_data  <= word[15:0];
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_sop   <= 1'b0;
      ring_in_data  <= 16'($urandom);
    end
  end

  // ------------------------------------------------------------------ accesses

  // Queues one packet; the words of one call stay adjacent on the ring.
  function automatic int push_packet(logic [1:0] op, logic [9:0] address, logic [15:0] data);
    int tag;
    tag = next_tag;
    next_tag = (next_tag % (TAGS - 1)) + 1;
    tag_enter[tag % TAGS] = -1;
    send_queue.push_back({2'b11, NODE, op, address});
    send_queue.push_back({2'b10, data});
    send_tag.push_back(tag);
    send_tag.push_back(0);
    return tag;
  endfunction

  // The header enters in cycle tag_enter; the response data word leaves
  // four cycles later. delivered is low when a ring reset took the packet.
  task automatic wait_response(input int tag, output logic [15:0] response, output bit delivered);
    longint enter;
    int     slot;
    while (tag_enter[tag % TAGS] < 0) @(negedge ring_clk);
    enter = tag_enter[tag % TAGS];
    while (cycle < enter + 4) @(negedge ring_clk);
    slot      = int'((enter + 4) % HISTORY);
    response  = out_data_history[slot];
    delivered = out_valid_history[int'((enter + 3) % HISTORY)] && out_valid_history[slot] &&
                !out_sop_history[slot];
  endtask

  task automatic access(input logic [1:0] op, input logic [9:0] address, input logic [15:0] data,
                        output logic [15:0] response, output bit delivered);
    int tag;
    tag = push_packet(op, address, data);
    wait_response(tag, response, delivered);
  endtask

  task automatic write(input logic [9:0] address, input logic [15:0] data);
    logic [15:0] response;
    bit          delivered;
    access(OP_WRITE, address, data, response, delivered);
  endtask

  task automatic read(input logic [9:0] address, output logic [15:0] data, output bit delivered);
    access(OP_READ, address, 16'hDEAD, data, delivered);
  endtask

  // A read that must complete.
  task automatic read_checked(input logic [9:0] address, output logic [15:0] data);
    bit delivered;
    access(OP_READ, address, 16'hDEAD, data, delivered);
    if (!delivered) fail("ring", $sformatf("read of register %h got no response", address));
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

endmodule
