// ============================================================================
// sf_link_stage.sv
// Pipeline register on a far slice link
// ============================================================================

module sf_link_stage #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Forward, valid and data
  input  logic             valid_in,
  input  logic [WIDTH-1:0] data_in,
  output logic             valid_out,
  output logic [WIDTH-1:0] data_out,

  // Backward, one credit pulse
  input  logic             credit_in,
  output logic             credit_out
);

  // Forward register
  // The gate also opens on valid_out so that valid clears behind a beat,
  // and on reset so that the reset reaches the valid flop.
  logic forward_clk;

  sf_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (valid_in | valid_out | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

  always_ff @(posedge forward_clk) begin
    data_out <= data_in;
  end

  // Credit flop, clocked on the credit itself
  logic credit_clk;

  sf_clock_gate u_credit_gate (
    .clk         (clk),
    .enable      (credit_in | credit_out | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (!rst_n) begin
      credit_out <= 1'b0;
    end else begin
      credit_out <= credit_in;
    end
  end

endmodule
