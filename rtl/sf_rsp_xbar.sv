// ============================================================================
// sf_rsp_xbar.sv
// Response crossbar, round robin per port
// ============================================================================

module sf_rsp_xbar
  import sf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            broadcast,

  // Response buffer heads, one request bit per output port
  input  logic [SLICES-1:0][PORTS-1:0]    head_request,
  input  logic [SLICES-1:0][RSP_BITS-1:0] head_data,
  output logic [SLICES-1:0]               pop,

  // Output queues
  input  logic [PORTS-1:0]                can_accept,
  output logic [PORTS-1:0]                push,
  output logic [PORTS-1:0][RSP_BITS-1:0]  push_data
);

  logic [PORTS-1:0][SLICES-1:0] grant;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    // Requests for this port
    logic [SLICES-1:0] request;

    for (genvar s = 0; s < SLICES; s++) begin : g_request
      assign request[s] = head_request[s][p];
    end

    // Round robin, lowest slice above the last grant first
    // Both priority picks are formed side by side from the registered
    // requests and mask, so no carry chain lies on the pop.
    logic [SLICES-1:0] higher;
    logic [SLICES-1:0] masked;
    logic [SLICES-1:0] first_masked;
    logic [SLICES-1:0] first_request;
    logic              any_masked;

    assign masked     = request & higher;
    assign any_masked = masked != '0;

    always_comb begin
      for (int s = 0; s < SLICES; s++) begin
        first_masked[s]  = masked[s] & ((masked & ((SLICES'(1) << s) - SLICES'(1))) == '0);
        first_request[s] = request[s] & ((request & ((SLICES'(1) << s) - SLICES'(1))) == '0);
      end
    end

    assign grant[p] = can_accept[p] ? (any_masked ? first_masked : first_request) : '0;
    assign push[p]  = can_accept[p] & (request != '0);

    // Mask of the slices above the one granted
    logic [SLICES-1:0] above;

    always_comb begin
      for (int s = 0; s < SLICES; s++) begin
        above[s] = (grant[p] & ((SLICES'(1) << s) - SLICES'(1))) != '0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        higher <= '1;
      end else if (push[p]) begin
        higher <= above;
      end
    end

    // Selected response, probe forced to all ones under broadcast
    logic [RSP_BITS-1:0] selected;

    always_comb begin
      selected = '0;
      for (int s = 0; s < SLICES; s++) begin
        selected = selected | ({RSP_BITS{grant[p][s]}} & head_data[s]);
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
