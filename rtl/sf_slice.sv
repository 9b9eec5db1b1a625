// ============================================================================
// sf_slice.sv
// Filter slice partition, four banks and pipeline
// ============================================================================

module sf_slice
  import sf_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_n,

  // Request link
  input  logic                     req_valid,
  input  logic [LINK_REQ_BITS-1:0] req_data,
  output logic                     req_credit,

  // Response link
  output logic                     rsp_valid,
  output logic [LINK_RSP_BITS-1:0] rsp_data,
  input  logic                     rsp_credit,

  output logic                     init_done,

  // Test
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

endmodule
