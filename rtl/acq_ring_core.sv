// ----------------------------------------------------------------------------
// acq_ring_core.sv  Core-side crossing handshakes
// ----------------------------------------------------------------------------

module acq_ring_core (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             command_request,
  input  logic [65:0]      command_payload,
  output logic             command_ack,
  input  logic             bank_request,
  input  logic [9:0]       bank_select,
  output logic             bank_ack,
  output logic [31:0]      bank_data,
  output logic             snapshot_request,
  output logic [76:0]      snapshot_payload,
  input  logic             snapshot_ack,
  input  logic             ring_ready,
  output logic             core_ready,

  output logic             command_start,
  output logic             command_abort,
  output logic [8:0]       command_dwell,
  output logic [7:0]       command_settle,
  output logic [15:0]      command_threshold,
  output logic [31:0]      command_header,

  input  logic             stat_busy,
  input  logic             stat_done,
  input  logic             stat_found,
  input  logic             stat_aborted,
  input  logic [2:0]       stat_phase,
  input  logic [5:0]       sweep_tag,
  input  logic [6:0]       coarse_result,
  input  logic [10:0]      fine_result,
  input  logic [15:0]      confirm_sum,
  input  logic [9:0]       confirm_offset,
  input  logic [2:0]       replay_result,
  input  logic [15:0]      replay_sum,

  output logic [3:0]       bank_read_request,
  output logic [7:0]       bank_read_address,
  input  logic [3:0]       bank_read_done,
  input  logic [3:0][31:0] bank_read_data
);

  localparam logic [1:0] RECEIVE_IDLE     = 2'd0;
  localparam logic [1:0] RECEIVE_CHECK    = 2'd1;
  localparam logic [1:0] RECEIVE_READ     = 2'd2;
  localparam logic [1:0] RECEIVE_ANSWERED = 2'd3;

  localparam logic [1:0] SEND_IDLE    = 2'd0;
  localparam logic [1:0] SEND_REQUEST = 2'd1;
  localparam logic [1:0] SEND_RELEASE = 2'd2;

  // ------------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------------

  logic command_request_sync;
  logic bank_request_sync;
  logic snapshot_ack_sync;
  logic ring_ready_sync;

  acq_sync u_command_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (command_request),
    .data_out (command_request_sync)
  );

  acq_sync u_bank_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (bank_request),
    .data_out (bank_request_sync)
  );

  acq_sync u_snapshot_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (snapshot_ack),
    .data_out (snapshot_ack_sync)
  );

  acq_sync u_ring_ready_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ring_ready),
    .data_out (ring_ready_sync)
  );

  // ------------------------------------------------------------------------
  // Reset stretch and ready level
  // ------------------------------------------------------------------------

  // The crossing signals stay at their reset values for seven cycles after
  // the core reset ends, more than two ring periods, so the ring domain
  // sees even a one-cycle core reset.
  logic [2:0] stretch_count;
  logic       alive;

  assign alive = &stretch_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stretch_count <= 3'd0;
    end else if (!alive) begin
      stretch_count <= stretch_count + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else if (alive && !command_request_sync && !bank_request_sync) begin
      core_ready <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Command receiver
  // ------------------------------------------------------------------------

  // The payload is copied when the request is seen and used only if the
  // request is still high three cycles later. A ring reset in between
  // drops the request and so discards the copy.
  logic [1:0]  command_state;
  logic [1:0]  command_wait;
  logic [65:0] command_copy;
  logic        command_take;
  logic        command_use;
  logic        answer_toggle;

  assign command_take = (command_state == RECEIVE_IDLE) & core_ready & command_request_sync;
  assign command_use  = (command_state == RECEIVE_CHECK) & command_request_sync & (command_wait == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_state <= RECEIVE_IDLE;
      command_wait  <= 2'd0;
      command_ack   <= 1'b0;
    end else begin
      case (command_state)
        RECEIVE_IDLE: begin
          if (command_take) begin
            command_state <= RECEIVE_CHECK;
            command_wait  <= 2'd0;
          end
        end
        RECEIVE_CHECK: begin
          if (!command_request_sync) begin
            command_state <= RECEIVE_IDLE;
          end else if (command_use) begin
            command_state <= RECEIVE_ANSWERED;
            command_ack   <= 1'b1;
          end else begin
            command_wait  <= command_wait + 2'd1;
          end
        end
        RECEIVE_ANSWERED: begin
          if (!command_request_sync) begin
            command_state <= RECEIVE_IDLE;
            command_ack   <= 1'b0;
          end
        end
        default: begin
          command_state <= RECEIVE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (command_take) begin
      command_copy <= command_payload;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_start <= 1'b0;
      command_abort <= 1'b0;
    end else begin
      command_start <= command_use & ~command_copy[65];
      command_abort <= command_use & command_copy[65];
    end
  end

  assign command_dwell     = command_copy[64:56];
  assign command_settle    = command_copy[55:48];
  assign command_threshold = command_copy[47:32];
  assign command_header    = command_copy[31:0];

  // The toggle marks snapshots taken after each answered command. It flips
  // two cycles after the answer, when the scheduler's status outputs show
  // the command, and rests at zero while the ring domain is in reset, as
  // the ring's expected value does.
  logic [1:0] answer_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_delay <= 2'd0;
    end else begin
      answer_delay <= {answer_delay[0], command_use};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_toggle <= 1'b0;
    end else if (!ring_ready_sync) begin
      answer_toggle <= 1'b0;
    end else if (answer_delay[1]) begin
      answer_toggle <= ~answer_toggle;
    end
  end

  // ------------------------------------------------------------------------
  // Bank read receiver
  // ------------------------------------------------------------------------

  logic [1:0] bank_state;
  logic [1:0] bank_wait;
  logic [9:0] bank_copy;
  logic       bank_take;
  logic       bank_use;
  logic       bank_return;

  assign bank_take   = (bank_state == RECEIVE_IDLE) & core_ready & bank_request_sync;
  assign bank_use    = (bank_state == RECEIVE_CHECK) & bank_request_sync & (bank_wait == 2'd2);
  assign bank_return = (bank_state == RECEIVE_READ) & bank_read_done[bank_copy[9:8]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_state <= RECEIVE_IDLE;
      bank_wait  <= 2'd0;
      bank_ack   <= 1'b0;
    end else begin
      case (bank_state)
        RECEIVE_IDLE: begin
          if (bank_take) begin
            bank_state <= RECEIVE_CHECK;
            bank_wait  <= 2'd0;
          end
        end
        RECEIVE_CHECK: begin
          if (!bank_request_sync) begin
            bank_state <= RECEIVE_IDLE;
          end else if (bank_use) begin
            bank_state <= RECEIVE_READ;
          end else begin
            bank_wait  <= bank_wait + 2'd1;
          end
        end
        RECEIVE_READ: begin
          if (bank_return) begin
            bank_state <= bank_request_sync ? RECEIVE_ANSWERED : RECEIVE_IDLE;
            bank_ack   <= bank_request_sync;
          end
        end
        RECEIVE_ANSWERED: begin
          if (!bank_request_sync) begin
            bank_state <= RECEIVE_IDLE;
            bank_ack   <= 1'b0;
          end
        end
        default: begin
          bank_state <= RECEIVE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (bank_take) begin
      bank_copy <= bank_select;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_request <= 4'd0;
    end else begin
      bank_read_request <= {4{bank_use}} & (4'd1 << bank_copy[9:8]);
    end
  end

  assign bank_read_address = bank_copy[7:0];

  // The entry is held stable for the ring while the acknowledge is high
  always_ff @(posedge clk) begin
    if (bank_return) begin
      bank_data <= bank_read_data[bank_copy[9:8]];
    end
  end

  // ------------------------------------------------------------------------
  // Status snapshot sender
  // ------------------------------------------------------------------------

  // Snapshots are sent one after another. A request that meets the ring's
  // ready level low is withdrawn and sent again, with fresh contents, once
  // the ring is ready.
  logic [1:0] snapshot_state;
  logic       snapshot_take;

  assign snapshot_take = (snapshot_state == SEND_IDLE) & alive & ring_ready_sync & ~snapshot_ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_state   <= SEND_IDLE;
      snapshot_request <= 1'b0;
    end else begin
      case (snapshot_state)
        SEND_IDLE: begin
          if (snapshot_take) begin
            snapshot_state   <= SEND_REQUEST;
            snapshot_request <= 1'b1;
          end
        end
        SEND_REQUEST: begin
          if (snapshot_ack_sync) begin
            snapshot_state   <= SEND_RELEASE;
            snapshot_request <= 1'b0;
          end else if (!ring_ready_sync) begin
            snapshot_state   <= SEND_IDLE;
            snapshot_request <= 1'b0;
          end
        end
        SEND_RELEASE: begin
          if (!snapshot_ack_sync) begin
            snapshot_state   <= SEND_IDLE;
          end
        end
        default: begin
          snapshot_state <= SEND_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_take) begin
      snapshot_payload <= {answer_toggle, stat_busy, stat_done, stat_found, stat_aborted, stat_phase,
                           coarse_result, fine_result, confirm_sum, confirm_offset,
                           replay_result, replay_sum, sweep_tag};
    end
  end

endmodule
