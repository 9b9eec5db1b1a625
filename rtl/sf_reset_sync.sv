// ============================================================================
// sf_reset_sync.sv
// Reset synchroniser, asynchronous assert and synchronous release
// ============================================================================

module sf_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // Test mode hands reset control to the port
  assign rst_sync_n = test_mode ? rst_async_n : stage_2;

endmodule
