// ----------------------------------------------------------------------------
// acq_ring.sv  Register ring node and clock-domain crossings
// ----------------------------------------------------------------------------

module acq_ring #(
  parameter int NODE = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ring_clk,
  input  logic             ring_rst_n,

  input  logic             ring_in_valid,
  input  logic             ring_in_sop,
  input  logic [15:0]      ring_in_data,
  output logic             ring_out_valid,
  output logic             ring_out_sop,
  output logic [15:0]      ring_out_data,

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

  // ------------------------------------------------------------------------
  // Crossing nets
  // ------------------------------------------------------------------------

  // Every net below leaves a register in its source domain. Single bits are
  // synchronized in the receiving half, and the payloads are held stable
  // while their request or acknowledge is high.
  logic        command_request;
  logic [65:0] command_payload;
  logic        command_ack;
  logic        bank_request;
  logic [9:0]  bank_select;
  logic        bank_ack;
  logic [31:0] bank_data;
  logic        snapshot_request;
  logic [76:0] snapshot_payload;
  logic        snapshot_ack;
  logic        ring_ready;
  logic        core_ready;

  // ------------------------------------------------------------------------
  // Ring domain
  // ------------------------------------------------------------------------

  acq_ring_node #(
    .NODE (NODE)
  ) u_node (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_sop      (ring_in_sop),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_sop     (ring_out_sop),
    .ring_out_data    (ring_out_data),
    .command_request  (command_request),
    .command_payload  (command_payload),
    .command_ack      (command_ack),
    .bank_request     (bank_request),
    .bank_select      (bank_select),
    .bank_ack         (bank_ack),
    .bank_data        (bank_data),
    .snapshot_request (snapshot_request),
    .snapshot_payload (snapshot_payload),
    .snapshot_ack     (snapshot_ack),
    .ring_ready       (ring_ready),
    .core_ready       (core_ready)
  );

  // ------------------------------------------------------------------------
  // Core domain
  // ------------------------------------------------------------------------

  acq_ring_core u_core (
    .clk               (clk),
    .rst_n             (rst_n),
    .command_request   (command_request),
    .command_payload   (command_payload),
    .command_ack       (command_ack),
    .bank_request      (bank_request),
    .bank_select       (bank_select),
    .bank_ack          (bank_ack),
    .bank_data         (bank_data),
    .snapshot_request  (snapshot_request),
    .snapshot_payload  (snapshot_payload),
    .snapshot_ack      (snapshot_ack),
    .ring_ready        (ring_ready),
    .core_ready        (core_ready),
    .command_start     (command_start),
    .command_abort     (command_abort),
    .command_dwell     (command_dwell),
    .command_settle    (command_settle),
    .command_threshold (command_threshold),
    .command_header    (command_header),
    .stat_busy         (stat_busy),
    .stat_done         (stat_done),
    .stat_found        (stat_found),
    .stat_aborted      (stat_aborted),
    .stat_phase        (stat_phase),
    .sweep_tag         (sweep_tag),
    .coarse_result     (coarse_result),
    .fine_result       (fine_result),
    .confirm_sum       (confirm_sum),
    .confirm_offset    (confirm_offset),
    .replay_result     (replay_result),
    .replay_sum        (replay_sum),
    .bank_read_request (bank_read_request),
    .bank_read_address (bank_read_address),
    .bank_read_done    (bank_read_done),
    .bank_read_data    (bank_read_data)
  );

endmodule
