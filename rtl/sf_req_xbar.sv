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

  // Link words, one per port
  logic [PORTS-1:0][LINK_REQ_BITS-1:0] word;
  logic [PORTS-1:0][2:0]               head_slice;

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

    assign head_slice[p] = head_data[p][REQ_ADDR_LSB +: 3];
  end

  // Per slice order queue, credit counter and output register
  logic [SLICES-1:0]                grant;
  logic [SLICES-1:0][PORT_BITS-1:0] grant_port;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    // Acceptances for this slice, registered
    // The request inputs arrive late in the cycle, so the ranking and the
    // order queue write wait for the next edge; an empty queue passes its
    // first new entry straight to the grant below.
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

    // Ranked in port order
    logic [PORTS-1:0]                rank_valid;
    logic [PORTS-1:0][PORT_BITS-1:0] rank_port;
    logic [2:0]                      push_count;

    always_comb begin
      rank_valid = '0;
      rank_port  = '0;
      push_count = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (hit[p]) begin
          rank_valid[push_count[1:0]] = 1'b1;
          rank_port[push_count[1:0]]  = PORT_BITS'(p);
          push_count                  = push_count + 3'd1;
        end
      end
    end

    // Order queue of port numbers, pointers with a wrap bit
    // Every queued request has one entry, so the queue cannot overflow.
    logic [4:0]                            order_head;
    logic [4:0]                            order_tail;
    logic [ORDER_DEPTH-1:0][PORT_BITS-1:0] order;
    logic                                  order_clk;

    sf_clock_gate u_order_gate (
      .clk         (clk),
      .enable      (|hit),
      .test_enable (scan_en),
      .gated_clk   (order_clk)
    );

    always_ff @(posedge order_clk) begin
      for (int i = 0; i < ORDER_DEPTH; i++) begin
        logic [3:0] offset;
        offset = 4'(i) - order_tail[3:0];
        if ((offset < 4'(PORTS)) && rank_valid[offset[1:0]]) begin
          order[i] <= rank_port[offset[1:0]];
        end
      end
    end

    // Grant the port at the order head when its queue head is for this slice
    logic [PORT_BITS-1:0]   selected;
    logic [CREDIT_BITS-1:0] credit;

    assign selected      = (order_head == order_tail) ? rank_port[0] : order[order_head[3:0]];
    assign grant[s]      = (credit != '0) & head_valid[selected] & (head_slice[selected] == 3'(s));
    assign grant_port[s] = selected;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        order_head    <= '0;
        order_tail    <= '0;
        credit        <= CREDIT_BITS'(SLICE_QUEUE_DEPTH);
        link_valid[s] <= 1'b0;
      end else begin
        order_head    <= order_head + 5'(grant[s]);
        order_tail    <= order_tail + 5'(push_count);
        credit        <= credit - CREDIT_BITS'(grant[s]) + CREDIT_BITS'(link_credit[s]);
        link_valid[s] <= grant[s];
      end
    end

    // Output register
    logic output_clk;

    sf_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (grant[s]),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    logic [LINK_REQ_BITS-1:0] data_q;

    always_ff @(posedge output_clk) begin
      data_q <= word[selected];
    end

    assign link_data[s] = data_q;
  end

  // Pops back to the input queues
  always_comb begin
    pop = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (grant[s]) begin
        pop[grant_port[s]] = 1'b1;
      end
    end
  end

endmodule
