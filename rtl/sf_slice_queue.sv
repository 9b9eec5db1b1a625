// ============================================================================
// sf_slice_queue.sv
// Slice input register and request queue
// ============================================================================

module sf_slice_queue
  import sf_pkg::*;
(
  input  logic                     clk,
  input  logic                     clk_gated,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Request link
  input  logic                     req_valid,
  input  logic [LINK_REQ_BITS-1:0] req_data,

  // Issue
  input  logic                     issue,
  output logic                     candidate_valid,
  output logic [LINK_REQ_BITS-1:0] candidate
);

  // Input register
  logic                     link_valid;
  logic [LINK_REQ_BITS-1:0] link_data;
  logic                     link_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= req_valid;
    end
  end

  sf_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_data <= req_data;
  end

  // Pointers and empty flag
  // Both pointers are one-hot and the empty flag is a flop of its own, so the
  // issue candidate and the entry clock enables need no decode.
  logic [SLICE_QUEUE_DEPTH-1:0] write_ptr;
  logic [SLICE_QUEUE_DEPTH-1:0] read_ptr;
  logic [SLICE_QUEUE_DEPTH-1:0] read_next;
  logic                         queue_empty;
  logic                         push;
  logic                         pop;

  assign push      = link_valid && !(issue && queue_empty);
  assign pop       = issue && !queue_empty;
  assign read_next = {read_ptr[SLICE_QUEUE_DEPTH-2:0], read_ptr[SLICE_QUEUE_DEPTH-1]};

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      write_ptr   <= SLICE_QUEUE_DEPTH'(1);
      read_ptr    <= SLICE_QUEUE_DEPTH'(1);
      queue_empty <= 1'b1;
    end else begin
      if (push) begin
        write_ptr <= {write_ptr[SLICE_QUEUE_DEPTH-2:0], write_ptr[SLICE_QUEUE_DEPTH-1]};
      end
      if (pop) begin
        read_ptr <= read_next;
      end
      if (push && !pop) begin
        queue_empty <= 1'b0;
      end else if (pop && !push) begin
        queue_empty <= |(read_next & write_ptr);
      end
    end
  end

  // Entries, each clocked only when written
  logic [SLICE_QUEUE_DEPTH-1:0][LINK_REQ_BITS-1:0] entries;

  for (genvar i = 0; i < SLICE_QUEUE_DEPTH; i++) begin : g_entry
    logic                     entry_clk;
    logic [LINK_REQ_BITS-1:0] entry;

    sf_clock_gate u_entry_gate (
      .clk         (clk_gated),
      .enable      (push && write_ptr[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= link_data;
    end

    assign entries[i] = entry;
  end

  // Head, or the input register when the queue is empty
  logic [LINK_REQ_BITS-1:0] head;

  always_comb begin
    head = '0;
    for (int i = 0; i < SLICE_QUEUE_DEPTH; i++) begin
      head |= read_ptr[i] ? entries[i] : '0;
    end
  end

  assign candidate_valid = link_valid || !queue_empty;
  assign candidate       = queue_empty ? link_data : head;

endmodule
