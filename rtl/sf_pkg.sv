// ============================================================================
// sf_pkg.sv
// Sizes, field layouts and hash matrices of Argus-SF
// ============================================================================

package sf_pkg;

  // Filter geometry
  localparam int BUCKETS     = 16;
  localparam int BUCKET_BITS = $clog2(BUCKETS);
  localparam int HASHES      = 4;
  localparam int CORES       = 16;
  localparam int CORE_BITS   = 4;
  localparam int SLICES      = 8;
  localparam int SETS        = 64;
  localparam int SET_BITS    = 6;
  localparam int WORD_BITS   = BUCKETS * CORES;
  localparam int PORTS       = 4;
  localparam int PORT_BITS   = 2;

  // Request port payload, {addr, core, op, occ, tag}
  localparam int ADDR_BITS   = 38;
  localparam int HASH_IN     = ADDR_BITS - 9;
  localparam int OCC_BITS    = HASHES * BUCKETS;
  localparam int TAG_BITS    = 12;
  localparam int REQ_BITS    = 120;
  localparam int RSP_BITS    = 28;

  localparam int REQ_ADDR_LSB = 82;
  localparam int REQ_CORE_LSB = 78;
  localparam int REQ_OP_LSB   = 76;
  localparam int REQ_OCC_LSB  = 12;
  localparam int REQ_TAG_LSB  = 0;

  // Operation codes
  localparam logic [1:0] OP_LOOKUP   = 2'd0;
  localparam logic [1:0] OP_ALLOCATE = 2'd1;
  localparam int         OP_EVICT_BIT = 1;
  localparam logic [1:0] OP_EVICT    = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // Slice link, request {op, core, set, payload}
  localparam int LINK_PAYLOAD_BITS = 64;
  localparam int LINK_REQ_BITS     = 2 + CORE_BITS + SET_BITS + LINK_PAYLOAD_BITS;
  localparam int LINK_SET_LSB      = LINK_PAYLOAD_BITS;
  localparam int LINK_CORE_LSB     = LINK_SET_LSB + SET_BITS;
  localparam int LINK_OP_LSB       = LINK_CORE_LSB + CORE_BITS;

  // Lookup and allocate payload, {addr[37:9], tag, port}
  localparam int PAYLOAD_PORT_LSB  = 0;
  localparam int PAYLOAD_TAG_LSB   = PORT_BITS;
  localparam int PAYLOAD_HASH_LSB  = PORT_BITS + TAG_BITS;

  // Slice link, response {probe, tag, port}
  localparam int LINK_RSP_BITS     = CORES + TAG_BITS + PORT_BITS;

  // Credits
  localparam int SLICE_QUEUE_DEPTH = 8;
  localparam int RSP_BUFFER_DEPTH  = 8;
  localparam int CREDIT_BITS       = 4;

  // Top queues
  localparam int REQ_QUEUE_DEPTH   = 4;
  localparam int RSP_QUEUE_DEPTH   = 4;
  localparam int ORDER_DEPTH       = PORTS * REQ_QUEUE_DEPTH;

  // Far slices carry one link stage each way
  localparam logic [SLICES-1:0] FAR_SLICES = 8'b1100_0011;

  // Scan
  localparam int SCAN_CHAINS = 8;

  // Register map
  localparam logic [7:0] REG_ID       = 8'h00;
  localparam logic [7:0] REG_CTRL     = 8'h04;
  localparam logic [7:0] REG_STATUS   = 8'h08;
  localparam logic [7:0] REG_SNAPSHOT = 8'h0C;
  localparam logic [7:0] REG_COUNT0   = 8'h10;
  localparam logic [15:0] ID_CODE     = 16'h5346;
  localparam logic [7:0]  ID_VERSION  = 8'h01;

  // Hash matrices, one row per bucket index bit over addr[37:9]
  typedef logic [HASH_IN-1:0] hash_row_t;
  typedef hash_row_t [HASHES-1:0][3:0] hash_matrix_t;

  // Concatenated from hash 3 row 3 down to hash 0 row 0
  localparam hash_matrix_t HASH_MATRIX = {
    29'h0e1c5563, 29'h15b5f049, 29'h1f152e0b, 29'h01874bb6,
    29'h0b63aa3a, 29'h192bca8d, 29'h1d64c1a3, 29'h0dbaa16d,
    29'h05c415f7, 29'h1a67076c, 29'h1be740f1, 29'h07f1d207,
    29'h1941933f, 29'h1b9ca748, 29'h15aa6d07, 29'h0342b2f5
  };

endpackage
