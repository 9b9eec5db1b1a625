// ============================================================================
// sf_sram_64x256.sv
// Filter bank, 64 words of 256 bits
// ============================================================================

module sf_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic sram_clk;

  // The macro is clocked only on access cycles
  sf_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  fakeram7_64x256 u_ram (
    .clk     (sram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
