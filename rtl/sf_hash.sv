// ============================================================================
// sf_hash.sv
// Bucket indices of the four hashes
// ============================================================================

module sf_hash
  import sf_pkg::*;
(
  input  logic [HASH_IN-1:0]                 hash_in,
  output logic [HASHES-1:0][BUCKET_BITS-1:0] bucket
);

  always_comb begin
    for (int h = 0; h < HASHES; h++) begin
      for (int r = 0; r < BUCKET_BITS; r++) begin
        bucket[h][r] = ^(HASH_MATRIX[h][r] & hash_in);
      end
    end
  end

endmodule
