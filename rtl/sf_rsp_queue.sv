// ============================================================================
// sf_rsp_queue.sv
// Response output queue with registered head
// ============================================================================

module sf_rsp_queue
  import sf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // From the response crossbar
  input  logic                push,
  input  logic [RSP_BITS-1:0] push_data,
  output logic                can_accept,

  // Response port
  output logic                rsp_valid,
  output logic [RSP_BITS-1:0] rsp_data,
  input  logic                rsp_ready
);

  localparam int STORE_DEPTH = RSP_QUEUE_DEPTH - 1;

  // Head and store state
  logic       advance;
  logic       store_empty;
  logic [1:0] count;
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;

  assign advance     = ~rsp_valid | rsp_ready;
  assign store_empty = count == 2'd0;

  // Pointers and occupancy
  // Both outcomes of rsp_ready are formed first and rsp_ready only picks
  // one, which keeps the late input one mux away from these flops.
  logic       hold_push;
  logic       move_push;
  logic       move_pop;
  logic [1:0] hold_count;
  logic [1:0] move_count;
  logic [2:0] occupancy;
  logic       hold_full;

  function automatic logic [1:0] wrap(logic [1:0] ptr);
    return (ptr == 2'(STORE_DEPTH - 1)) ? 2'd0 : ptr + 2'd1;
  endfunction

  assign hold_push  = push & rsp_valid;
  assign move_push  = push & ~store_empty;
  assign move_pop   = ~store_empty;
  assign hold_count = count + 2'(hold_push);
  assign move_count = count + 2'(move_push) - 2'(move_pop);
  assign occupancy  = 3'(rsp_valid) + 3'(count);
  assign hold_full  = (occupancy + 3'(push)) == 3'(RSP_QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid  <= 1'b0;
      count      <= '0;
      write_ptr  <= '0;
      read_ptr   <= '0;
      can_accept <= 1'b1;
    end else begin
      rsp_valid  <= ~advance | ~store_empty | push;
      count      <= advance ? move_count : hold_count;
      write_ptr  <= (advance ? move_push : hold_push) ? wrap(write_ptr) : write_ptr;
      read_ptr   <= (advance & move_pop) ? wrap(read_ptr) : read_ptr;
      can_accept <= ~hold_full | (rsp_valid & rsp_ready);
    end
  end

  // Store, one gate per entry
  // An empty queue takes a push straight into the head, so the store is
  // written only behind a valid head; whether it was kept depends on
  // rsp_ready and is settled by the pointers.
  logic [STORE_DEPTH-1:0][RSP_BITS-1:0] entry;

  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
    logic                write_enable;
    logic                entry_clk;
    logic [RSP_BITS-1:0] data_q;

    assign write_enable = push & (rsp_valid | ~store_empty) & (write_ptr == 2'(i));

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
    end

    assign entry[i] = data_q;
  end

  // Head register
  logic head_load;
  logic head_clk;

  assign head_load = advance & (~store_empty | push);

  sf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  logic [RSP_BITS-1:0] store_head;

  always_comb begin
    store_head = entry[0];
    for (int i = 1; i < STORE_DEPTH; i++) begin
      if (read_ptr == 2'(i)) begin
        store_head = entry[i];
      end
    end
  end

  always_ff @(posedge head_clk) begin
    rsp_data <= store_empty ? push_data : store_head;
  end

endmodule
