// ============================================================================
// sf_req_xbar.sv
// Request crossbar, order queues and request credits
// ============================================================================

module sf_req_xbar
  import sf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Acceptances, same cycle
  input  logic [PORTS-1:0]                     push_valid,
  input  logic [PORTS-1:0][2:0]                push_slice,

  // Input queue heads
  input  logic [PORTS-1:0]                     head_valid,
  input  logic [PORTS-1:0][REQ_BITS-1:0]       head_data,
  output logic [PORTS-1:0]                     pop,

  // Slice links
  output logic [SLICES-1:0]                    link_valid,
  output logic [SLICES-1:0][LINK_REQ_BITS-1:0] link_data,
  input  logic [SLICES-1:0]                    link_credit
);

  localparam int ORDER_PTR_BITS = $clog2(ORDER_DEPTH);

  // Link words, one per port
  logic [PORTS-1:0][LINK_REQ_BITS-1:0] word;
  logic [PORTS-1:0][SLICES-1:0]        head_target;

  for (genvar p = 0; p < PORTS; p++) begin : g_word
    logic [1:0]                   op;
    logic [LINK_PAYLOAD_BITS-1:0] occ;
    logic [LINK_PAYLOAD_BITS-1:0] hashed;

    assign op     = head_data[p][REQ_OP_LSB +: 2];
    assign occ    = head_data[p][REQ_OCC_LSB +: OCC_BITS];

    always_comb begin
      hashed                                = '0;
      hashed[PAYLOAD_HASH_LSB +: HASH_IN]   = head_data[p][REQ_ADDR_LSB + 9 +: HASH_IN];
      hashed[PAYLOAD_TAG_LSB +: TAG_BITS]   = head_data[p][REQ_TAG_LSB +: TAG_BITS];
      hashed[PAYLOAD_PORT_LSB +: PORT_BITS] = PORT_BITS'(p);
    end

    assign word[p][LINK_OP_LSB +: 2]           = op;
    assign word[p][LINK_CORE_LSB +: CORE_BITS] = head_data[p][REQ_CORE_LSB +: CORE_BITS];
    assign word[p][LINK_SET_LSB +: SET_BITS]   = head_data[p][REQ_ADDR_LSB + 3 +: SET_BITS];
    assign word[p][0 +: LINK_PAYLOAD_BITS]     = op[OP_EVICT_BIT] ? occ : hashed;

    for (genvar s = 0; s < SLICES; s++) begin : g_target
      assign head_target[p][s] = head_valid[p] & (head_data[p][REQ_ADDR_LSB +: 3] == 3'(s));
    end
  end

  // Per slice order queue, credit counter and output register
  logic [SLICES-1:0][PORTS-1:0] take;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    // Acceptances for this slice, registered
    // The request inputs arrive late in the cycle, so the order queue
    // write waits for the next edge.
    logic [PORTS-1:0] hit;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hit <= '0;
      end else begin
        for (int p = 0; p < PORTS; p++) begin
          hit[p] <= push_valid[p] & (push_slice[p] == 3'(s));
        end
      end
    end

    // Order queue of acceptance rows
    // Each acceptance cycle with hits for this slice stores one row of
    // port bits, served lowest port first, so a push never needs the
    // position of a port among the same-cycle hits. The fill level is a
    // thermometer. Every row holds a queued request, so the queue cannot
    // overflow.
    logic [ORDER_PTR_BITS-1:0]         order_tail;
    logic [ORDER_PTR_BITS-1:0]         order_behind;
    logic [ORDER_DEPTH-1:0]            order_filled;
    logic [ORDER_DEPTH-1:0][PORTS-1:0] order;
    logic                              any_hit;
    logic                              order_clk;

    assign any_hit = |hit;

    sf_clock_gate u_order_gate (
      .clk         (clk),
      .enable      (any_hit),
      .test_enable (scan_en),
      .gated_clk   (order_clk)
    );

    always_ff @(posedge order_clk) begin
      order[order_tail] <= hit;
    end

    // Registered head row
    // head_row holds the ports of the oldest row not yet granted, and
    // order_behind points at the row after it. The grant sees it as a
    // register, or the new hits when the queue is empty, so it
    // needs no pointer compare or entry select.
    logic             head_ready;
    logic [PORTS-1:0] head_row;
    logic [PORTS-1:0] candidate_row;
    logic [PORTS-1:0] candidate;
    logic [PORTS-1:0] remaining;
    logic             last_in_row;
    logic [PORTS-1:0] next_row;

    assign head_ready    = order_filled[0];
    assign candidate_row = head_ready ? head_row : hit;

    always_comb begin
      for (int p = 0; p < PORTS; p++) begin
        candidate[p] = candidate_row[p] & ((candidate_row & ((PORTS'(1) << p) - PORTS'(1))) == '0);
      end
    end

    assign remaining   = candidate_row & ~candidate;
    assign last_in_row = remaining == '0;

    always_comb begin
      if (order_filled[1]) begin
        next_row = order[order_behind];
      end else if (order_filled[0]) begin
        next_row = hit;
      end else begin
        next_row = '0;
      end
    end

    // Grant and credit
    // Every credit outcome is formed ahead and the grant only picks one.
    logic                   grant;
    logic                   row_done;
    logic [ORDER_DEPTH-1:0] filled_kept;
    logic [ORDER_DEPTH-1:0] filled_done;
    logic [CREDIT_BITS-1:0] credit;
    logic                   credit_ready;
    logic [CREDIT_BITS-1:0] credit_kept;
    logic [CREDIT_BITS-1:0] credit_taken;

    for (genvar p = 0; p < PORTS; p++) begin : g_take
      assign take[s][p] = credit_ready & candidate[p] & head_target[p][s];
    end

    assign grant        = |take[s];
    assign row_done     = grant & last_in_row;
    assign filled_kept  = any_hit ? {order_filled[ORDER_DEPTH-2:0], 1'b1} : order_filled;
    assign filled_done  = any_hit ? order_filled : {1'b0, order_filled[ORDER_DEPTH-1:1]};
    assign credit_kept  = credit + CREDIT_BITS'(link_credit[s]);
    assign credit_taken = credit_kept - CREDIT_BITS'(1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        order_behind  <= ORDER_PTR_BITS'(1);
        order_tail    <= '0;
        order_filled  <= '0;
        head_row      <= '0;
        credit        <= CREDIT_BITS'(SLICE_QUEUE_DEPTH);
        credit_ready  <= 1'b1;
        link_valid[s] <= 1'b0;
      end else begin
        order_behind  <= order_behind + ORDER_PTR_BITS'(row_done);
        order_tail    <= order_tail + ORDER_PTR_BITS'(any_hit);
        order_filled  <= row_done ? filled_done : filled_kept;
        head_row      <= row_done ? next_row : (grant ? remaining : candidate_row);
        credit        <= grant ? credit_taken : credit_kept;
        credit_ready  <= grant ? (credit_taken != '0) : (credit_kept != '0);
        link_valid[s] <= grant;
      end
    end

    // Output register
    logic output_clk;

    sf_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (grant),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    logic [LINK_REQ_BITS-1:0] selected_word;
    logic [LINK_REQ_BITS-1:0] data_q;

    always_comb begin
      selected_word = '0;
      for (int p = 0; p < PORTS; p++) begin
        selected_word = selected_word | ({LINK_REQ_BITS{candidate[p]}} & word[p]);
      end
    end

    always_ff @(posedge output_clk) begin
      data_q <= selected_word;
    end

    assign link_data[s] = data_q;
  end

  // Pops back to the input queues
  // An input queue head targets one slice, so at most one slice takes it.
  always_comb begin
    pop = '0;
    for (int s = 0; s < SLICES; s++) begin
      pop = pop | take[s];
    end
  end

endmodule
