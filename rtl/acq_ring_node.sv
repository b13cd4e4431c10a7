// ----------------------------------------------------------------------------
// acq_ring_node.sv  Ring stages, registers and ring-side handshakes
// ----------------------------------------------------------------------------

module acq_ring_node #(
  parameter int NODE = 3
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,
  output logic [15:0] ring_out_data,

  output logic        command_request,
  output logic [65:0] command_payload,
  input  logic        command_ack,
  output logic        bank_request,
  output logic [9:0]  bank_select,
  input  logic        bank_ack,
  input  logic [31:0] bank_data,
  input  logic        snapshot_request,
  input  logic [76:0] snapshot_payload,
  output logic        snapshot_ack,
  output logic        ring_ready,
  input  logic        core_ready
);

  localparam logic [9:0] ADDRESS_ID             = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL        = 10'h001;
  localparam logic [9:0] ADDRESS_DWELL          = 10'h002;
  localparam logic [9:0] ADDRESS_SETTLE         = 10'h003;
  localparam logic [9:0] ADDRESS_THRESHOLD      = 10'h004;
  localparam logic [9:0] ADDRESS_HEADER0        = 10'h005;
  localparam logic [9:0] ADDRESS_HEADER1        = 10'h006;
  localparam logic [9:0] ADDRESS_STATUS         = 10'h008;
  localparam logic [9:0] ADDRESS_COARSE_RESULT  = 10'h009;
  localparam logic [9:0] ADDRESS_FINE_RESULT    = 10'h00A;
  localparam logic [9:0] ADDRESS_CONFIRM_SUM    = 10'h00B;
  localparam logic [9:0] ADDRESS_CONFIRM_OFFSET = 10'h00C;
  localparam logic [9:0] ADDRESS_REPLAY_RESULT  = 10'h00D;
  localparam logic [9:0] ADDRESS_REPLAY_SUM     = 10'h00E;
  localparam logic [9:0] ADDRESS_SWEEP_TAG      = 10'h00F;
  localparam logic [9:0] ADDRESS_BANK_SELECT    = 10'h010;
  localparam logic [9:0] ADDRESS_BANK_STATUS    = 10'h011;
  localparam logic [9:0] ADDRESS_BANK_DATA0     = 10'h012;
  localparam logic [9:0] ADDRESS_BANK_DATA1     = 10'h013;

  localparam logic [15:0] BLOCK_ID = 16'h5241;

  localparam logic [1:0] OP_READ     = 2'd0;
  localparam logic [1:0] OP_WRITE    = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;

  localparam logic [1:0] RECEIVE_IDLE     = 2'd0;
  localparam logic [1:0] RECEIVE_CHECK    = 2'd1;
  localparam logic [1:0] RECEIVE_ANSWERED = 2'd2;

  localparam logic [1:0] BANK_IDLE    = 2'd0;
  localparam logic [1:0] BANK_REQUEST = 2'd1;
  localparam logic [1:0] BANK_CHECK   = 2'd2;
  localparam logic [1:0] BANK_RELEASE = 2'd3;

  // ------------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------------

  logic command_ack_sync;
  logic bank_ack_sync;
  logic snapshot_request_sync;
  logic core_ready_sync;

  acq_sync u_command_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (command_ack),
    .data_out (command_ack_sync)
  );

  acq_sync u_bank_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (bank_ack),
    .data_out (bank_ack_sync)
  );

  acq_sync u_snapshot_request_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (snapshot_request),
    .data_out (snapshot_request_sync)
  );

  acq_sync u_core_ready_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (core_ready),
    .data_out (core_ready_sync)
  );

  // ------------------------------------------------------------------------
  // Ring stages
  // ------------------------------------------------------------------------

  // Every word takes three ring cycles through the node: input register,
  // decode register and output register.
  logic        in_valid;
  logic        in_sop;
  logic [15:0] in_data;
  logic        mid_valid;
  logic        mid_sop;
  logic [15:0] mid_data;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_valid  <= 1'b0;
      mid_valid <= 1'b0;
    end else begin
      in_valid  <= ring_in_valid;
      mid_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_sop   <= ring_in_sop;
    in_data  <= ring_in_data;
    mid_sop  <= in_sop;
    mid_data <= in_data;
  end

  // ------------------------------------------------------------------------
  // Node decoder
  // ------------------------------------------------------------------------

  // A header is acted on only when the data word follows in the next cycle,
  // so the decision is taken with the header in the decode register and
  // the data word in the input register.
  logic       header_hit;
  logic       header_read;
  logic       header_write;
  logic       access_read;
  logic       access_write;
  logic [9:0] access_address;

  assign header_hit   = mid_valid & mid_sop & (mid_data[15:12] == 4'(NODE)) & in_valid & ~in_sop;
  assign header_read  = header_hit & (mid_data[11:10] == OP_READ);
  assign header_write = header_hit & (mid_data[11:10] == OP_WRITE);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      access_read  <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_read  <= header_read;
      access_write <= header_write;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header_hit) begin
      access_address <= mid_data[9:0];
    end
  end

  // ------------------------------------------------------------------------
  // Settings registers
  // ------------------------------------------------------------------------

  logic [8:0]  dwell_setting;
  logic [7:0]  settle_setting;
  logic [15:0] threshold_setting;
  logic [31:0] header_setting;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      dwell_setting     <= 9'd64;
      settle_setting    <= 8'd2;
      threshold_setting <= 16'd16384;
      header_setting    <= 32'd0;
    end else if (access_write) begin
      case (access_address)
        ADDRESS_DWELL:     dwell_setting         <= mid_data[10:2];
        ADDRESS_SETTLE:    settle_setting        <= mid_data[7:0];
        ADDRESS_THRESHOLD: threshold_setting     <= mid_data;
        ADDRESS_HEADER0:   header_setting[15:0]  <= mid_data;
        ADDRESS_HEADER1:   header_setting[31:16] <= mid_data;
        default: begin
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Command crossing
  // ------------------------------------------------------------------------

  // The settings are copied into the payload at the CONTROL write and held
  // until the core has acknowledged or the request is withdrawn.
  logic control_write;
  logic control_start;
  logic control_abort;
  logic control_command;
  logic command_busy;
  logic dwell_legal;
  logic control_accept;
  logic control_refuse;
  logic command_done;
  logic command_withdraw;
  logic expected_toggle;

  assign control_write    = access_write & (access_address == ADDRESS_CONTROL);
  assign control_abort    = mid_data[1];
  assign control_start    = mid_data[0] & ~mid_data[1];
  assign control_command  = control_write & (mid_data[0] | mid_data[1]);
  assign command_busy     = command_request | command_ack_sync;
  assign dwell_legal      = (dwell_setting >= 9'd16) & (dwell_setting <= 9'd256);
  assign control_refuse   = control_command & (command_busy | ~core_ready_sync | (control_start & ~dwell_legal));
  assign control_accept   = control_command & ~control_refuse;
  assign command_withdraw = command_request & ~core_ready_sync;
  assign command_done     = command_request & core_ready_sync & command_ack_sync;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      command_request <= 1'b0;
    end else if (control_accept) begin
      command_request <= 1'b1;
    end else if (command_withdraw || command_done) begin
      command_request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (control_accept) begin
      command_payload <= {control_abort, dwell_setting, settle_setting, threshold_setting, header_setting};
    end
  end

  // The core flips its answer toggle with every command it answers. A
  // snapshot whose toggle differs from the expected one was taken before
  // the core answered the last command and is discarded.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      expected_toggle <= 1'b0;
    end else if (!core_ready_sync) begin
      expected_toggle <= 1'b0;
    end else if (command_done) begin
      expected_toggle <= ~expected_toggle;
    end
  end

  // ------------------------------------------------------------------------
  // Snapshot crossing
  // ------------------------------------------------------------------------

  logic [1:0]  snapshot_state;
  logic [1:0]  snapshot_wait;
  logic [76:0] snapshot_copy;
  logic        snapshot_valid;
  logic        snapshot_use;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_ready <= 1'b0;
    end else if (!snapshot_request_sync) begin
      ring_ready <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snapshot_state <= RECEIVE_IDLE;
      snapshot_wait  <= 2'd0;
      snapshot_ack   <= 1'b0;
    end else begin
      case (snapshot_state)
        RECEIVE_IDLE: begin
          if (ring_ready && snapshot_request_sync) begin
            snapshot_state <= RECEIVE_CHECK;
            snapshot_wait  <= 2'd0;
          end
        end
        RECEIVE_CHECK: begin
          if (!snapshot_request_sync) begin
            snapshot_state <= RECEIVE_IDLE;
          end else if (snapshot_wait == 2'd2) begin
            snapshot_state <= RECEIVE_ANSWERED;
            snapshot_ack   <= 1'b1;
          end else begin
            snapshot_wait  <= snapshot_wait + 2'd1;
          end
        end
        RECEIVE_ANSWERED: begin
          if (!snapshot_request_sync) begin
            snapshot_state <= RECEIVE_IDLE;
            snapshot_ack   <= 1'b0;
          end
        end
        default: begin
          snapshot_state <= RECEIVE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (snapshot_state == RECEIVE_IDLE && ring_ready && snapshot_request_sync) begin
      snapshot_copy <= snapshot_payload;
    end
  end

  // A snapshot taken before the core answered a command in flight would
  // undo the status that the START write set, so it is acknowledged but
  // not used.
  assign snapshot_valid = (snapshot_state == RECEIVE_CHECK) & snapshot_request_sync & (snapshot_wait == 2'd2);
  assign snapshot_use   = snapshot_valid & ~command_request & ~control_accept & core_ready_sync
                        & (snapshot_copy[76] == expected_toggle);

  // ------------------------------------------------------------------------
  // Status and results
  // ------------------------------------------------------------------------

  logic        status_busy;
  logic        status_done;
  logic        status_found;
  logic        status_refused;
  logic        status_aborted;
  logic [2:0]  status_phase;
  logic [6:0]  coarse_result;
  logic [10:0] fine_result;
  logic [15:0] confirm_sum;
  logic [9:0]  confirm_offset;
  logic [2:0]  replay_result;
  logic [15:0] replay_sum;
  logic [5:0]  sweep_tag;
  logic        bank_refuse;
  logic        bank_accept;

  // STATUS copy. A START withdrawn because the core went into reset finds
  // the copy at its reset values, so busy is clear.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_busy    <= 1'b0;
      status_done    <= 1'b0;
      status_found   <= 1'b0;
      status_aborted <= 1'b0;
      status_phase   <= 3'd0;
    end else if (!core_ready_sync) begin
      status_busy    <= 1'b0;
      status_done    <= 1'b0;
      status_found   <= 1'b0;
      status_aborted <= 1'b0;
      status_phase   <= 3'd0;
    end else if (control_accept && control_start) begin
      status_busy    <= 1'b1;
      status_done    <= 1'b0;
      status_found   <= 1'b0;
    end else if (snapshot_use) begin
      status_busy    <= snapshot_copy[75];
      status_done    <= snapshot_copy[74];
      status_found   <= snapshot_copy[73];
      status_aborted <= snapshot_copy[72];
      status_phase   <= snapshot_copy[71:69];
    end
  end

  // Refused record
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_refused <= 1'b0;
    end else if (control_refuse || command_withdraw || bank_refuse) begin
      status_refused <= 1'b1;
    end else if (control_accept || bank_accept) begin
      status_refused <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      coarse_result  <= 7'd0;
      fine_result    <= 11'd0;
      confirm_sum    <= 16'd0;
      confirm_offset <= 10'd0;
      replay_result  <= 3'd0;
      replay_sum     <= 16'd0;
      sweep_tag      <= 6'd0;
    end else if (snapshot_use) begin
      coarse_result  <= snapshot_copy[68:62];
      fine_result    <= snapshot_copy[61:51];
      confirm_sum    <= snapshot_copy[50:35];
      confirm_offset <= snapshot_copy[34:25];
      replay_result  <= snapshot_copy[24:22];
      replay_sum     <= snapshot_copy[21:6];
      sweep_tag      <= snapshot_copy[5:0];
    end
  end

  // ------------------------------------------------------------------------
  // Bank read crossing
  // ------------------------------------------------------------------------

  logic        bank_write;
  logic [1:0]  bank_state;
  logic [1:0]  bank_wait;
  logic        bank_valid;
  logic        bank_error;
  logic        bank_pending;
  logic [31:0] bank_word;

  assign bank_write   = access_write & (access_address == ADDRESS_BANK_SELECT);
  assign bank_pending = bank_state != BANK_IDLE;
  assign bank_refuse  = bank_write & bank_pending;
  assign bank_accept  = bank_write & ~bank_pending;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      bank_select <= 10'd0;
    end else if (bank_accept) begin
      bank_select <= mid_data[9:0];
    end
  end

  // The data word is copied when the acknowledge arrives and counts only if
  // the acknowledge is still high three cycles later.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      bank_state   <= BANK_IDLE;
      bank_wait    <= 2'd0;
      bank_request <= 1'b0;
      bank_valid   <= 1'b0;
      bank_error   <= 1'b0;
    end else begin
      case (bank_state)
        BANK_IDLE: begin
          if (bank_accept) begin
            bank_valid <= 1'b0;
            bank_error <= ~core_ready_sync;
            if (core_ready_sync) begin
              bank_state   <= BANK_REQUEST;
              bank_request <= 1'b1;
            end
          end
        end
        BANK_REQUEST: begin
          if (!core_ready_sync) begin
            bank_state   <= BANK_IDLE;
            bank_request <= 1'b0;
            bank_error   <= 1'b1;
          end else if (bank_ack_sync) begin
            bank_state   <= BANK_CHECK;
            bank_wait    <= 2'd0;
          end
        end
        BANK_CHECK: begin
          if (!core_ready_sync) begin
            bank_state   <= BANK_IDLE;
            bank_request <= 1'b0;
            bank_error   <= 1'b1;
          end else if (!bank_ack_sync) begin
            bank_state   <= BANK_REQUEST;
          end else if (bank_wait == 2'd2) begin
            bank_state   <= BANK_RELEASE;
            bank_request <= 1'b0;
          end else begin
            bank_wait    <= bank_wait + 2'd1;
          end
        end
        BANK_RELEASE: begin
          if (!bank_ack_sync) begin
            bank_state   <= BANK_IDLE;
            bank_valid   <= 1'b1;
          end
        end
        default: begin
          bank_state <= BANK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      bank_word <= 32'd0;
    end else if (bank_state == BANK_REQUEST && core_ready_sync && bank_ack_sync) begin
      bank_word <= bank_data;
    end
  end

  // ------------------------------------------------------------------------
  // Register read
  // ------------------------------------------------------------------------

  logic [15:0] read_value;

  always_comb begin
    case (access_address)
      ADDRESS_ID:             read_value = BLOCK_ID;
      ADDRESS_DWELL:          read_value = {5'd0, dwell_setting, 2'd0};
      ADDRESS_SETTLE:         read_value = {8'd0, settle_setting};
      ADDRESS_THRESHOLD:      read_value = threshold_setting;
      ADDRESS_HEADER0:        read_value = header_setting[15:0];
      ADDRESS_HEADER1:        read_value = header_setting[31:16];
      ADDRESS_STATUS:         read_value = {5'd0, status_phase, 2'd0, core_ready_sync, status_aborted,
                                            status_refused, status_found, status_done, status_busy};
      ADDRESS_COARSE_RESULT:  read_value = {9'd0, coarse_result};
      ADDRESS_FINE_RESULT:    read_value = {5'd0, fine_result};
      ADDRESS_CONFIRM_SUM:    read_value = confirm_sum;
      ADDRESS_CONFIRM_OFFSET: read_value = {6'd0, confirm_offset};
      ADDRESS_REPLAY_RESULT:  read_value = {13'd0, replay_result};
      ADDRESS_REPLAY_SUM:     read_value = replay_sum;
      ADDRESS_SWEEP_TAG:      read_value = {10'd0, sweep_tag};
      ADDRESS_BANK_SELECT:    read_value = {6'd0, bank_select};
      ADDRESS_BANK_STATUS:    read_value = {13'd0, bank_pending, bank_error, bank_valid};
      ADDRESS_BANK_DATA0:     read_value = bank_word[15:0];
      ADDRESS_BANK_DATA1:     read_value = bank_word[31:16];
      default:                read_value = 16'd0;
    endcase
  end

  // ------------------------------------------------------------------------
  // Output stage
  // ------------------------------------------------------------------------

  // The port registers take the reset on a clock edge.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_sop   <= 1'b0;
    end else begin
      ring_out_valid <= mid_valid;
      ring_out_sop   <= mid_sop;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header_read) begin
      ring_out_data <= {mid_data[15:12], OP_RESPONSE, mid_data[9:0]};
    end else if (access_read) begin
      ring_out_data <= read_value;
    end else begin
      ring_out_data <= mid_data;
    end
  end

endmodule
