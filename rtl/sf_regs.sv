// ============================================================================
// sf_regs.sv
// Register port on clk_cfg
// ============================================================================

module sf_regs
  import sf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Register port
  input  logic                   psel,
  input  logic                   pwrite,
  input  logic [7:0]             paddr,
  input  logic [31:0]            pwdata,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,

  // Control towards clk_core
  output logic                   broadcast,
  output logic                   snap_req,
  output logic                   clr_req,

  // Status from clk_core
  input  logic                   init_done,
  input  logic                   core_reset_seen,
  input  logic                   reserved_error,
  input  logic                   snap_ack,
  input  logic                   clr_ack,
  input  logic [PORTS-1:0][31:0] held_lookup,
  input  logic [PORTS-1:0][31:0] held_update
);

  // Status from clk_core
  logic init_done_sync;
  logic core_reset_seen_sync;
  logic reserved_error_sync;
  logic snap_ack_sync;
  logic clr_ack_sync;

  sf_sync #(
    .WIDTH (5)
  ) u_sync (
    .clk      (clk),
    .async_in ({init_done, core_reset_seen, reserved_error, snap_ack, clr_ack}),
    .sync_out ({init_done_sync, core_reset_seen_sync, reserved_error_sync, snap_ack_sync, clr_ack_sync})
  );

  // Address decode
  logic [7:0] count_offset;
  logic       is_id;
  logic       is_ctrl;
  logic       is_status;
  logic       is_snapshot;
  logic       is_count;
  logic       mapped;

  assign count_offset = paddr - REG_COUNT0;
  assign is_id        = paddr == REG_ID;
  assign is_ctrl      = paddr == REG_CTRL;
  assign is_status    = paddr == REG_STATUS;
  assign is_snapshot  = paddr == REG_SNAPSHOT;
  assign is_count     = (count_offset < 8'(PORTS * 8)) & (paddr[1:0] == 2'b00);
  assign mapped       = is_id | is_ctrl | is_status | is_snapshot | is_count;

  // Access edge
  // The access takes effect at the edge that raises pready, which needs
  // only psel: a setup phase that fell into reset still completes.
  logic access;
  logic write;

  assign access = psel & ~pready;
  assign write  = access & pwrite;

  // Handshake state
  logic snap_busy;
  logic clear_busy;

  assign snap_busy  = snap_req != snap_ack_sync;
  assign clear_busy = clr_req | clr_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pready    <= 1'b0;
      pslverr   <= 1'b0;
      broadcast <= 1'b0;
      snap_req  <= 1'b0;
      clr_req   <= 1'b0;
    end else begin
      pready  <= access;
      pslverr <= access & ~mapped;
      if (write & is_ctrl) begin
        broadcast <= pwdata[0];
      end
      if (write & is_snapshot & pwdata[0] & ~snap_busy) begin
        snap_req <= ~snap_req;
      end
      if (clr_ack_sync) begin
        clr_req <= 1'b0;
      end else if (write & is_status & pwdata[2] & ~clr_req) begin
        clr_req <= 1'b1;
      end
    end
  end

  // Shadow counters, copied once the acknowledge arrives
  // The held data is stable from before the acknowledge toggles until the
  // next request, so the copy needs no synchroniser of its own.
  logic snap_ack_seen;
  logic shadow_clk;

  always_ff @(posedge clk) begin
    snap_ack_seen <= snap_ack_sync;
  end

  sf_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (snap_ack_sync ^ snap_ack_seen),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  logic [PORTS-1:0][31:0] shadow_lookup;
  logic [PORTS-1:0][31:0] shadow_update;

  always_ff @(posedge shadow_clk) begin
    shadow_lookup <= held_lookup;
    shadow_update <= held_update;
  end

  // Write data bits with no register
  logic unused_write_bits;

  assign unused_write_bits = ^{pwdata[31:3], pwdata[1]};

  // Read data
  logic [31:0] count_value;
  logic [31:0] read_value;

  assign count_value = count_offset[2] ? shadow_update[count_offset[4:3]] : shadow_lookup[count_offset[4:3]];

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = {ID_CODE, ID_VERSION, 8'(BUCKETS)};
    end
    if (is_ctrl) begin
      read_value = {31'b0, broadcast};
    end
    if (is_status) begin
      read_value = {27'b0, clear_busy, snap_busy, reserved_error_sync, core_reset_seen_sync, init_done_sync};
    end
    if (is_snapshot) begin
      read_value = {31'b0, snap_busy};
    end
    if (is_count) begin
      read_value = count_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prdata <= '0;
    end else if (access & ~pwrite) begin
      prdata <= read_value;
    end
  end

endmodule
