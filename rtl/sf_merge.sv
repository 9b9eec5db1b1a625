// ============================================================================
// sf_merge.sv
// Forward select, column merge and write-data register
// ============================================================================

module sf_merge
  import sf_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,
  input  logic                                       sweep,

  // Read stage
  input  logic                                       read_valid,
  input  logic [1:0]                                 read_op,
  input  logic [CORE_BITS-1:0]                       read_core,
  input  logic [SET_BITS-1:0]                        read_set,
  input  logic [HASHES-1:0][BUCKET_BITS-1:0]         read_bucket,
  input  logic [HASHES-1:0][BUCKETS-1:0]             read_occupancy,

  // Banks
  input  logic [HASHES-1:0][BUCKETS-1:0][CORES-1:0]  bank_rdata,
  output logic [HASHES-1:0][BUCKETS-1:0][CORES-1:0]  bank_word,
  output logic [HASHES-1:0][BUCKETS-1:0][CORES-1:0]  bank_wdata,

  // Write stage
  output logic                                       write_pending,
  output logic [SET_BITS-1:0]                        write_set
);

  logic [HASHES-1:0][BUCKETS-1:0][CORES-1:0] write_data;

  // Forward select
  logic forward;

  assign forward = write_pending && (write_set == read_set);

  always_comb begin
    for (int h = 0; h < HASHES; h++) begin
      bank_word[h] = forward ? write_data[h] : bank_rdata[h];
    end
  end

  // Column masks
  // Both masks come from read-stage flops only, so the word from the banks
  // passes a two-way select and one AND-OR before the write-data register.
  logic                                      evict;
  logic [CORES-1:0]                          core_column;
  logic [HASHES-1:0][BUCKETS-1:0][CORES-1:0] clear_mask;
  logic [HASHES-1:0][BUCKETS-1:0][CORES-1:0] set_mask;

  assign evict = read_op[OP_EVICT_BIT];

  always_comb begin
    core_column            = '0;
    core_column[read_core] = 1'b1;
  end

  always_comb begin
    for (int h = 0; h < HASHES; h++) begin
      for (int k = 0; k < BUCKETS; k++) begin
        logic new_bit;

        new_bit          = evict ? read_occupancy[h][k] : (read_bucket[h] == BUCKET_BITS'(k));
        clear_mask[h][k] = evict ? core_column : '0;
        set_mask[h][k]   = new_bit ? core_column : '0;
      end
    end
  end

  // Column merge
  logic [HASHES-1:0][BUCKETS-1:0][CORES-1:0] merged;

  assign merged = (bank_word & ~clear_mask) | set_mask;

  // Write-data register
  logic update;
  logic write_clk;

  assign update = read_valid && (read_op != OP_LOOKUP);

  sf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (update),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= merged;
    write_set  <= read_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= update;
    end
  end

  // Zero words while sweeping
  assign bank_wdata = sweep ? '0 : write_data;

endmodule
