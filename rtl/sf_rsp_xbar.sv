// ============================================================================
// sf_rsp_xbar.sv
// Response crossbar, round robin per port
// ============================================================================

module sf_rsp_xbar
  import sf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 broadcast,

  // Response buffer heads
  input  logic [SLICES-1:0]                    head_valid,
  input  logic [SLICES-1:0][LINK_RSP_BITS-1:0] head_data,
  output logic [SLICES-1:0]                    pop,

  // Output queues
  input  logic [PORTS-1:0]                     can_accept,
  output logic [PORTS-1:0]                     push,
  output logic [PORTS-1:0][RSP_BITS-1:0]       push_data
);

  logic [PORTS-1:0][SLICES-1:0] grant;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    // Requests for this port
    logic [SLICES-1:0] request;

    for (genvar s = 0; s < SLICES; s++) begin : g_request
      assign request[s] = head_valid[s] & (head_data[s][PORT_BITS-1:0] == PORT_BITS'(p));
    end

    // Round robin, lowest slice above the last grant first
    logic [SLICES-1:0] higher;
    logic [SLICES-1:0] masked;
    logic [SLICES-1:0] pick;
    logic [SLICES-1:0] first;

    assign masked     = request & higher;
    assign pick       = (masked != '0) ? masked : request;
    assign first      = pick & (~pick + SLICES'(1));
    assign grant[p]   = can_accept[p] ? first : '0;
    assign push[p]    = grant[p] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        higher <= '1;
      end else if (push[p]) begin
        higher <= ~(grant[p] | (grant[p] - SLICES'(1)));
      end
    end

    // Selected response, probe forced to all ones under broadcast
    logic [RSP_BITS-1:0] selected;

    always_comb begin
      selected = '0;
      for (int s = 0; s < SLICES; s++) begin
        if (grant[p][s]) begin
          selected = selected | head_data[s][LINK_RSP_BITS-1:PORT_BITS];
        end
      end
    end

    assign push_data[p][RSP_BITS-1:TAG_BITS] = broadcast ? '1 : selected[RSP_BITS-1:TAG_BITS];
    assign push_data[p][TAG_BITS-1:0]        = selected[TAG_BITS-1:0];
  end

  // Each head is for one port, so at most one port pops it
  always_comb begin
    pop = '0;
    for (int p = 0; p < PORTS; p++) begin
      pop = pop | grant[p];
    end
  end

endmodule
