// ============================================================================
// sf_counters.sv
// Request counters, snapshot and error flag in clk_core
// ============================================================================

module sf_counters
  import sf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,

  // Slice status
  input  logic [SLICES-1:0]      slice_init_done,
  output logic                   init_done,

  // Acceptances, same cycle
  input  logic [PORTS-1:0]       lookup_accept,
  input  logic [PORTS-1:0]       update_accept,
  input  logic [PORTS-1:0]       reserved_accept,

  // Handshakes with the register port
  input  logic                   cfg_rst_n,
  input  logic                   snap_req,
  output logic                   snap_ack,
  input  logic                   clr_req,
  output logic                   clr_ack,
  output logic                   core_reset_seen,
  output logic                   reserved_error,
  output logic [PORTS-1:0][31:0] held_lookup,
  output logic [PORTS-1:0][31:0] held_update
);

  // Requests from clk_cfg
  logic snap_req_sync;
  logic clr_req_sync;

  sf_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk      (clk),
    .async_in ({snap_req, clr_req}),
    .sync_out ({snap_req_sync, clr_req_sync})
  );

  // Register side's reset state
  // The state falls asynchronously with the register side's reset, ahead of
  // the clk_cfg edge that resets the request toggle, so a toggle made by that
  // reset never passes the synchroniser while the state still reads active.
  logic cfg_active;

  sf_reset_sync u_cfg_active (
    .clk         (clk),
    .rst_async_n (cfg_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (cfg_active)
  );

  // Registered events
  logic [PORTS-1:0] lookup_event;
  logic [PORTS-1:0] update_event;
  logic             reserved_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_event   <= '0;
      update_event   <= '0;
      reserved_event <= 1'b0;
      init_done      <= 1'b0;
    end else begin
      lookup_event   <= lookup_accept;
      update_event   <= update_accept;
      reserved_event <= |reserved_accept;
      init_done      <= &slice_init_done;
    end
  end

  // Registered reset of the counter gates
  // The synchronised reset crosses the die and would end at clock-gate
  // enables, whose latches are clocked ahead of the registers behind them.
  // A stage on the ungated clock beside the gates holds the reset one edge
  // later, and both the gates' enable term and the counters' clear come from
  // it, so a reset still clears the counters (one edge later, at edge 3 of
  // plan section 8.3) and the first edge after release adds nothing.
  logic rst_held;

  always_ff @(posedge clk) begin
    rst_held <= ~rst_n;
  end

  // Counters, each clocked on its event
  logic [PORTS-1:0][31:0] lookup_count;
  logic [PORTS-1:0][31:0] update_count;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic lookup_clk;
    logic update_clk;

    sf_clock_gate u_lookup_gate (
      .clk         (clk),
      .enable      (lookup_event[p] | rst_held),
      .test_enable (scan_en),
      .gated_clk   (lookup_clk)
    );

    sf_clock_gate u_update_gate (
      .clk         (clk),
      .enable      (update_event[p] | rst_held),
      .test_enable (scan_en),
      .gated_clk   (update_clk)
    );

    logic [31:0] lookup_q;
    logic [31:0] update_q;

    always_ff @(posedge lookup_clk) begin
      if (rst_held) begin
        lookup_q <= '0;
      end else begin
        lookup_q <= lookup_q + 32'd1;
      end
    end

    always_ff @(posedge update_clk) begin
      if (rst_held) begin
        update_q <= '0;
      end else begin
        update_q <= update_q + 32'd1;
      end
    end

    assign lookup_count[p] = lookup_q;
    assign update_count[p] = update_q;
  end

  // Snapshot, toggle handshake
  // The acknowledge follows the synchronised request on every edge, in reset
  // too, so a reset alone never looks like a new request and an unknown start
  // settles as soon as the request side has been reset. A toggle made by the
  // register side's own reset is followed without a snapshot.
  logic snap_new;

  assign snap_new = (snap_req_sync != snap_ack) & cfg_active;

  always_ff @(posedge clk) begin
    snap_ack <= snap_req_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b1;
    end else if (snap_new) begin
      core_reset_seen <= 1'b0;
    end
  end

  // Held counters, rewritten only on a new request
  logic held_clk;

  sf_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (rst_n & snap_new),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_lookup <= lookup_count;
    held_update <= update_count;
  end

  // Reserved error, cleared by a four-phase handshake, a set wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_error <= 1'b0;
      clr_ack        <= 1'b0;
    end else begin
      clr_ack <= clr_req_sync;
      if (reserved_event) begin
        reserved_error <= 1'b1;
      end else if (clr_req_sync & ~clr_ack) begin
        reserved_error <= 1'b0;
      end
    end
  end

endmodule
