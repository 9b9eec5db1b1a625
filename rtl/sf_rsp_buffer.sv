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

  // Head towards the response crossbar
  output logic                     head_valid,
  output logic [LINK_RSP_BITS-1:0] head_data,
  input  logic                     pop
);

  // Pointers with a wrap bit
  // The slice sends only against a credit, so the buffer never overflows.
  logic [3:0] write_ptr;
  logic [3:0] read_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      rsp_credit <= 1'b0;
    end else begin
      write_ptr  <= write_ptr + 4'(rsp_valid);
      read_ptr   <= read_ptr + 4'(pop);
      rsp_credit <= pop;
    end
  end

  // Storage, one gate per entry
  logic [RSP_BUFFER_DEPTH-1:0][LINK_RSP_BITS-1:0] entry;

  for (genvar i = 0; i < RSP_BUFFER_DEPTH; i++) begin : g_entry
    logic                     write_enable;
    logic                     entry_clk;
    logic [LINK_RSP_BITS-1:0] data_q;

    assign write_enable = rsp_valid & (write_ptr[2:0] == 3'(i));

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

  assign head_valid = write_ptr != read_ptr;
  assign head_data  = entry[read_ptr[2:0]];

endmodule
