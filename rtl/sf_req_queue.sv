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
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [2:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      write_ptr <= write_ptr + 2'(push_valid);
      read_ptr  <= read_ptr + 2'(pop);
      count     <= count + 3'(push_valid) - 3'(pop);
    end
  end

  // Ready for the next cycle
  // A pop in the next cycle is not counted, so req_valid only meets one
  // gate before the ready register.
  logic full_next;

  assign full_next = ~pop & ((count == 3'd4) | ((count == 3'd3) & push_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= init_done & ~full_next;
    end
  end

  // Storage, one gate per entry
  logic [REQ_QUEUE_DEPTH-1:0][REQ_BITS-1:0] entry;

  for (genvar i = 0; i < REQ_QUEUE_DEPTH; i++) begin : g_entry
    logic                write_enable;
    logic                entry_clk;
    logic [REQ_BITS-1:0] data_q;

    assign write_enable = push_valid & (write_ptr == 2'(i));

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

  assign head_valid = count != 3'd0;
  assign head_data  = entry[read_ptr];

endmodule
