// ============================================================================
// sf_slice_ctrl.sv
// Slice issue, port schedule, sweep and credits
// ============================================================================

module sf_slice_ctrl
  import sf_pkg::*;
(
  input  logic                               clk,
  input  logic                               clk_gated,
  input  logic                               rst_n,
  input  logic                               test_mode,
  input  logic                               scan_en,
  output logic                               slice_rst_n,
  output logic                               gate_enable,

  // Credits and status
  output logic                               req_credit,
  input  logic                               rsp_credit,
  output logic                               init_done,
  output logic                               sweep,

  // Issue candidate
  input  logic                               candidate_valid,
  input  logic [LINK_REQ_BITS-1:0]           candidate,
  input  logic [HASHES-1:0][BUCKET_BITS-1:0] candidate_bucket,
  output logic                               issue,

  // Read stage
  output logic                               read_valid,
  output logic [1:0]                         read_op,
  output logic [CORE_BITS-1:0]               read_core,
  output logic [SET_BITS-1:0]                read_set,
  output logic [HASHES-1:0][BUCKET_BITS-1:0] read_bucket,
  output logic [LINK_PAYLOAD_BITS-1:0]       read_payload,

  // Later stages
  input  logic                               write_pending,
  input  logic [SET_BITS-1:0]                write_set,
  input  logic                               rsp_valid,

  // Banks
  output logic                               bank_ce,
  output logic                               bank_we,
  output logic [SET_BITS-1:0]                bank_addr
);

  // Reset pipeline
  logic rst_pipe_n;

  always_ff @(posedge clk) begin
    rst_pipe_n <= rst_n;
  end

  assign slice_rst_n = test_mode ? rst_n : rst_pipe_n;

  // Reset hold
  // Keep the root gate open two cycles past release, so that flops behind it
  // see the reset even if they were idle when it came.
  logic [1:0] reset_hold;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      reset_hold <= 2'b11;
    end else begin
      reset_hold <= {1'b0, reset_hold[1]};
    end
  end

  // Initial sweep
  logic [SET_BITS-1:0] sweep_set;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      sweep_set <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      sweep_set <= sweep_set + 1'b1;
      init_done <= &sweep_set;
    end
  end

  assign sweep = !init_done;

  // Candidate fields
  logic [1:0]                   candidate_op;
  logic [CORE_BITS-1:0]         candidate_core;
  logic [SET_BITS-1:0]          candidate_set;
  logic [LINK_PAYLOAD_BITS-1:0] candidate_payload;
  logic                         candidate_lookup;

  assign candidate_op      = candidate[LINK_OP_LSB +: 2];
  assign candidate_core    = candidate[LINK_CORE_LSB +: CORE_BITS];
  assign candidate_set     = candidate[LINK_SET_LSB +: SET_BITS];
  assign candidate_payload = candidate[LINK_PAYLOAD_BITS-1:0];
  assign candidate_lookup  = candidate_op == OP_LOOKUP;

  // Issue
  // A read may not take the edge at which the write stage writes; a lookup
  // also needs a free slot in the response buffer at the top.
  logic [CREDIT_BITS-1:0] rsp_credits;

  assign issue = candidate_valid
              && init_done
              && !write_pending
              && (!candidate_lookup || (rsp_credits != '0));

  // Response credits
  logic lookup_issue;

  assign lookup_issue = issue && candidate_lookup;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      rsp_credits <= CREDIT_BITS'(RSP_BUFFER_DEPTH);
    end else if (rsp_credit && !lookup_issue) begin
      rsp_credits <= rsp_credits + 1'b1;
    end else if (lookup_issue && !rsp_credit) begin
      rsp_credits <= rsp_credits - 1'b1;
    end
  end

  // Request credit, one per issue
  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      req_credit <= 1'b0;
    end else begin
      req_credit <= issue;
    end
  end

  // Read stage
  logic read_clk;

  sf_clock_gate u_read_gate (
    .clk         (clk_gated),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_op      <= candidate_op;
    read_core    <= candidate_core;
    read_set     <= candidate_set;
    read_bucket  <= candidate_bucket;
    read_payload <= candidate_payload;
  end

  always_ff @(posedge clk_gated) begin
    if (!slice_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  // Port schedule
  always_comb begin
    bank_ce   = sweep || write_pending || issue;
    bank_we   = sweep || write_pending;
    bank_addr = candidate_set;
    if (sweep) begin
      bank_addr = sweep_set;
    end else if (write_pending) begin
      bank_addr = write_set;
    end
  end

  // Root clock gate enable
  assign gate_enable = candidate_valid
                    || read_valid
                    || write_pending
                    || rsp_valid
                    || sweep
                    || !slice_rst_n
                    || reset_hold[0];

endmodule
