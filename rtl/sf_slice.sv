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

  // Root clock gate
  logic clk_gated;
  logic gate_enable;

  sf_clock_gate u_root_gate (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_gated)
  );

  // Input register and queue
  logic                     slice_rst_n;
  logic                     issue;
  logic                     candidate_valid;
  logic [LINK_REQ_BITS-1:0] candidate;

  sf_slice_queue u_queue (
    .clk             (clk_core),
    .clk_gated       (clk_gated),
    .rst_n           (slice_rst_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .issue           (issue),
    .candidate_valid (candidate_valid),
    .candidate       (candidate)
  );

  // Bucket indices
  logic [HASHES-1:0][BUCKET_BITS-1:0] candidate_bucket;

  sf_hash u_hash (
    .hash_in (candidate[PAYLOAD_HASH_LSB +: HASH_IN]),
    .bucket  (candidate_bucket)
  );

  // Issue and port schedule
  logic                               sweep;
  logic                               read_valid;
  logic [1:0]                         read_op;
  logic [CORE_BITS-1:0]               read_core;
  logic [SET_BITS-1:0]                read_set;
  logic [HASHES-1:0][BUCKET_BITS-1:0] read_bucket;
  logic [LINK_PAYLOAD_BITS-1:0]       read_payload;
  logic                               write_pending;
  logic [SET_BITS-1:0]                write_set;
  logic                               bank_ce;
  logic                               bank_we;
  logic [SET_BITS-1:0]                bank_addr;

  sf_slice_ctrl u_ctrl (
    .clk              (clk_core),
    .clk_gated        (clk_gated),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .slice_rst_n      (slice_rst_n),
    .gate_enable      (gate_enable),
    .req_credit       (req_credit),
    .rsp_credit       (rsp_credit),
    .init_done        (init_done),
    .sweep            (sweep),
    .candidate_valid  (candidate_valid),
    .candidate        (candidate),
    .candidate_bucket (candidate_bucket),
    .issue            (issue),
    .read_valid       (read_valid),
    .read_op          (read_op),
    .read_core        (read_core),
    .read_set         (read_set),
    .read_bucket      (read_bucket),
    .read_payload     (read_payload),
    .write_pending    (write_pending),
    .write_set        (write_set),
    .rsp_valid        (rsp_valid),
    .bank_ce          (bank_ce),
    .bank_we          (bank_we),
    .bank_addr        (bank_addr)
  );

  // Banks, one per hash
  logic [HASHES-1:0][BUCKETS-1:0][CORES-1:0] bank_rdata;
  logic [HASHES-1:0][BUCKETS-1:0][CORES-1:0] bank_wdata;

  for (genvar h = 0; h < HASHES; h++) begin : g_bank
    sf_sram_64x256 u_sram (
      .clk     (clk_gated),
      .scan_en (scan_en),
      .ce      (bank_ce),
      .we      (bank_we),
      .addr    (bank_addr),
      .wdata   (bank_wdata[h]),
      .rdata   (bank_rdata[h])
    );
  end

  // Read-modify-write
  logic [HASHES-1:0][BUCKETS-1:0][CORES-1:0] bank_word;

  sf_merge u_merge (
    .clk            (clk_gated),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .sweep          (sweep),
    .read_valid     (read_valid),
    .read_op        (read_op),
    .read_core      (read_core),
    .read_set       (read_set),
    .read_bucket    (read_bucket),
    .read_occupancy (read_payload),
    .bank_rdata     (bank_rdata),
    .bank_word      (bank_word),
    .bank_wdata     (bank_wdata),
    .write_pending  (write_pending),
    .write_set      (write_set)
  );

  // Probe and output register
  sf_probe u_probe (
    .clk         (clk_gated),
    .rst_n       (slice_rst_n),
    .scan_en     (scan_en),
    .read_valid  (read_valid),
    .read_op     (read_op),
    .read_bucket (read_bucket),
    .read_return (read_payload[PAYLOAD_HASH_LSB-1:0]),
    .bank_word   (bank_word),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data)
  );

  // Scan chains are stitched in the layout
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

endmodule
