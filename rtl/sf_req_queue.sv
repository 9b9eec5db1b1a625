// ============================================================================
// sf_req_queue.sv
// Request input queue of one port
// ============================================================================

module sf_req_queue
  import sf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                init_done,

  // Request port
  input  logic                req_valid,
  input  logic [REQ_BITS-1:0] req_data,
  output logic                req_ready,

  // Acceptance, same cycle
  output logic                push_valid,
  output logic [2:0]          push_slice,
  output logic                lookup_accept,
  output logic                update_accept,
  output logic                reserved_accept,

  // Head towards the crossbar
  output logic                head_valid,
  output logic [REQ_BITS-1:0] head_data,
  input  logic                pop
);

  // Operation decode
  logic       accept;
  logic [1:0] op;

  assign accept = req_valid & req_ready;
  assign op     = req_data[REQ_OP_LSB +: 2];

  assign lookup_accept   = accept & (op == OP_LOOKUP);
  assign update_accept   = accept & ((op == OP_ALLOCATE) | (op == OP_EVICT));
  assign reserved_accept = accept & (op == OP_RESERVED);
  assign push_valid      = accept & (op != OP_RESERVED);
  assign push_slice      = req_data[REQ_ADDR_LSB +: 3];

  // Pointers and occupancy
  // The occupancy is a thermometer, so a push or a pop only shifts it, and
  // push_valid is the last select before these flops.
  logic [REQ_QUEUE_DEPTH-1:0] write_slot;
  logic [1:0]                 read_ptr;
  logic [REQ_QUEUE_DEPTH-1:0] filled;
  logic [REQ_QUEUE_DEPTH-1:0] filled_push;
  logic [REQ_QUEUE_DEPTH-1:0] filled_hold;

  assign filled_push = pop ? filled : {filled[REQ_QUEUE_DEPTH-2:0], 1'b1};
  assign filled_hold = pop ? {1'b0, filled[REQ_QUEUE_DEPTH-1:1]} : filled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= REQ_QUEUE_DEPTH'(1);
      read_ptr   <= '0;
      filled     <= '0;
      req_ready  <= 1'b0;
    end else begin
      write_slot <= push_valid ? {write_slot[REQ_QUEUE_DEPTH-2:0], write_slot[REQ_QUEUE_DEPTH-1]} : write_slot;
      read_ptr   <= pop ? read_ptr + 2'd1 : read_ptr;
      filled     <= push_valid ? filled_push : filled_hold;
      req_ready  <= init_done & ~(push_valid ? filled_push[REQ_QUEUE_DEPTH-1] : filled_hold[REQ_QUEUE_DEPTH-1]);
    end
  end

  // Storage, one gate per entry
  // A reserved op is written too but leaves the pointer in place, which
  // keeps the op decode out of the gate enables.
  logic [REQ_QUEUE_DEPTH-1:0][REQ_BITS-1:0] entry;

  for (genvar i = 0; i < REQ_QUEUE_DEPTH; i++) begin : g_entry
    logic                write_enable;
    logic                entry_clk;
    logic [REQ_BITS-1:0] data_q;

    assign write_enable = accept & write_slot[i];

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= req_data;
    end

    assign entry[i] = data_q;
  end

  assign head_valid = filled[0];
  assign head_data  = entry[read_ptr];

endmodule
