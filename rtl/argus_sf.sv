// ============================================================================
// argus_sf.sv
// Snoop filter top, queues, crossbars and eight slices
// ============================================================================

module argus_sf
  import sf_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,

  // Request port 0
  input  logic                   req0_valid,
  input  logic [REQ_BITS-1:0]    req0_data,
  output logic                   req0_ready,
  // Request port 1
  input  logic                   req1_valid,
  input  logic [REQ_BITS-1:0]    req1_data,
  output logic                   req1_ready,
  // Request port 2
  input  logic                   req2_valid,
  input  logic [REQ_BITS-1:0]    req2_data,
  output logic                   req2_ready,
  // Request port 3
  input  logic                   req3_valid,
  input  logic [REQ_BITS-1:0]    req3_data,
  output logic                   req3_ready,
  // Response port 0
  output logic                   rsp0_valid,
  output logic [RSP_BITS-1:0]    rsp0_data,
  input  logic                   rsp0_ready,
  // Response port 1
  output logic                   rsp1_valid,
  output logic [RSP_BITS-1:0]    rsp1_data,
  input  logic                   rsp1_ready,
  // Response port 2
  output logic                   rsp2_valid,
  output logic [RSP_BITS-1:0]    rsp2_data,
  input  logic                   rsp2_ready,
  // Response port 3
  output logic                   rsp3_valid,
  output logic [RSP_BITS-1:0]    rsp3_data,
  input  logic                   rsp3_ready,

  // Register port
  input  logic                   clk_cfg,
  input  logic                   rst_cfg_n,
  input  logic                   cfg_psel,
  input  logic                   cfg_penable,
  input  logic                   cfg_pwrite,
  input  logic [7:0]             cfg_paddr,
  input  logic [31:0]            cfg_pwdata,
  output logic [31:0]            cfg_prdata,
  output logic                   cfg_pready,
  output logic                   cfg_pslverr,

  // Test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
