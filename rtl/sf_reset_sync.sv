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

  // Test mode hands reset control to the port. The bypass is one kit cell,
  // kept through synthesis, so that in function mode the raw reset reaches
  // only the two stages: out = stage_2 | (test_mode & rst_async_n). It equals
  // a select between the port and stage_2, because stage_2 falls with the
  // port asynchronously.
  AO21x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_async_n),
    .B  (stage_2),
    .Y  (rst_sync_n)
  );

endmodule
