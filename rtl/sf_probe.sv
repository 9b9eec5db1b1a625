// ============================================================================
// sf_probe.sv
// Bucket select, sharer AND and probe register
// ============================================================================

module sf_probe
  import sf_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  // Read stage
  input  logic                                       read_valid,
  input  logic [1:0]                                 read_op,
  input  logic [HASHES-1:0][BUCKET_BITS-1:0]         read_bucket,
  input  logic [TAG_BITS+PORT_BITS-1:0]              read_return,
  input  logic [HASHES-1:0][BUCKETS-1:0][CORES-1:0]  bank_word,

  // Response link
  output logic                                       rsp_valid,
  output logic [LINK_RSP_BITS-1:0]                   rsp_data
);

  // Sharer AND over the hashes
  logic [CORES-1:0] probe;

  always_comb begin
    probe = '1;
    for (int h = 0; h < HASHES; h++) begin
      probe &= bank_word[h][read_bucket[h]];
    end
  end

  // Probe register
  logic lookup;
  logic probe_clk;

  assign lookup = read_valid && (read_op == OP_LOOKUP);

  sf_clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (lookup),
    .test_enable (scan_en),
    .gated_clk   (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    rsp_data <= {probe, read_return};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= lookup;
    end
  end

endmodule
