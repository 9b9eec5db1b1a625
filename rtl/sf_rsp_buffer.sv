// ============================================================================
// sf_rsp_buffer.sv
// Response buffer of one slice at the centre
// ============================================================================

module sf_rsp_buffer
  import sf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // From the slice
  input  logic                     rsp_valid,
  input  logic [LINK_RSP_BITS-1:0] rsp_data,
  output logic                     rsp_credit,

  // Head towards the response crossbar, one request bit per output port
  output logic [PORTS-1:0]         head_request,
  output logic [RSP_BITS-1:0]      head_data,
  input  logic                     pop
);

  localparam int STORE_DEPTH = RSP_BUFFER_DEPTH - 1;
  localparam int STORE_BITS  = $clog2(STORE_DEPTH);

  // Head register and store state
  // The head register is one of the buffer's entries, so the store holds
  // one fewer. An empty store passes an arriving response straight to the
  // head, and the head is never empty while the store holds an entry.
  logic                  head_valid;
  logic                  store_filled;
  logic [STORE_BITS:0]   count;
  logic [STORE_BITS-1:0] write_ptr;
  logic [STORE_BITS-1:0] read_ptr;

  assign store_filled = count != '0;

  function automatic logic [STORE_BITS-1:0] wrap(logic [STORE_BITS-1:0] ptr);
    return (ptr == STORE_BITS'(STORE_DEPTH - 1)) ? '0 : ptr + STORE_BITS'(1);
  endfunction

  // Pointers and occupancy
  // Both outcomes of the pop are formed from registers, and the pop only
  // picks one of them.
  logic                hold_push;
  logic                move_push;
  logic [STORE_BITS:0] hold_count;
  logic [STORE_BITS:0] move_count;

  assign hold_push  = rsp_valid & head_valid;
  assign move_push  = rsp_valid & store_filled;
  assign hold_count = count + (STORE_BITS + 1)'(hold_push);
  assign move_count = count + (STORE_BITS + 1)'(move_push) - (STORE_BITS + 1)'(store_filled);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= '0;
      write_ptr  <= '0;
      read_ptr   <= '0;
      rsp_credit <= 1'b0;
    end else begin
      count      <= pop ? move_count : hold_count;
      write_ptr  <= (pop ? move_push : hold_push) ? wrap(write_ptr) : write_ptr;
      read_ptr   <= (pop & store_filled) ? wrap(read_ptr) : read_ptr;
      rsp_credit <= pop;
    end
  end

  // Store, one gate per entry
  // The store is written whenever the head is taken; whether the entry was
  // kept depends on the pop and is settled by the pointers.
  // The read pointer's code beyond the last entry reads zero, so that no
  // read of the store is left undefined
  logic [2**STORE_BITS-1:0][LINK_RSP_BITS-1:0] entry;

  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
    logic                     write_enable;
    logic                     entry_clk;
    logic [LINK_RSP_BITS-1:0] data_q;

    assign write_enable = rsp_valid & head_valid & (write_ptr == STORE_BITS'(i));

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= rsp_data;
    end

    assign entry[i] = data_q;
  end

  for (genvar i = STORE_DEPTH; i < 2**STORE_BITS; i++) begin : g_unused
    assign entry[i] = '0;
  end

  // Head register, port field kept one-hot as the crossbar's requests
  logic                     head_load;
  logic                     head_next;
  logic [LINK_RSP_BITS-1:0] load_data;
  logic [PORTS-1:0]         load_request;

  assign head_load = (pop | ~head_valid) & (store_filled | rsp_valid);
  assign head_next = (head_valid & ~pop) | store_filled | rsp_valid;
  assign load_data = store_filled ? entry[read_ptr] : rsp_data;

  for (genvar p = 0; p < PORTS; p++) begin : g_request
    assign load_request[p] = load_data[PORT_BITS-1:0] == PORT_BITS'(p);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      head_request <= '0;
    end else begin
      head_valid   <= head_next;
      head_request <= head_load ? load_request : (head_next ? head_request : '0);
    end
  end

  logic head_clk;

  sf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= load_data[LINK_RSP_BITS-1:PORT_BITS];
  end

endmodule
