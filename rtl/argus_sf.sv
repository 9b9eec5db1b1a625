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

  // Reset synchronisers
  logic core_rst_n;
  logic cfg_rst_n;

  sf_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_n)
  );

  sf_reset_sync u_cfg_reset (
    .clk         (clk_cfg),
    .rst_async_n (rst_cfg_n),
    .test_mode   (test_mode),
    .rst_sync_n  (cfg_rst_n)
  );

  // Port arrays
  logic [PORTS-1:0]               req_valid;
  logic [PORTS-1:0][REQ_BITS-1:0] req_data;
  logic [PORTS-1:0]               req_ready;
  logic [PORTS-1:0]               rsp_valid;
  logic [PORTS-1:0][RSP_BITS-1:0] rsp_data;
  logic [PORTS-1:0]               rsp_ready;

  assign req_valid  = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_data   = {req3_data, req2_data, req1_data, req0_data};
  // Ready drops with the asynchronous reset, ahead of the first edge that
  // resets its register, so no request is taken while the logic is in reset.
  // A synchroniser of its own keeps the wide reset tree off this output path.
  logic ready_rst_n;

  sf_reset_sync u_ready_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (ready_rst_n)
  );

  assign req0_ready = req_ready[0] & ready_rst_n;
  assign req1_ready = req_ready[1] & ready_rst_n;
  assign req2_ready = req_ready[2] & ready_rst_n;
  assign req3_ready = req_ready[3] & ready_rst_n;

  assign rsp0_valid = rsp_valid[0];
  assign rsp1_valid = rsp_valid[1];
  assign rsp2_valid = rsp_valid[2];
  assign rsp3_valid = rsp_valid[3];
  assign rsp0_data  = rsp_data[0];
  assign rsp1_data  = rsp_data[1];
  assign rsp2_data  = rsp_data[2];
  assign rsp3_data  = rsp_data[3];
  assign rsp_ready  = {rsp3_ready, rsp2_ready, rsp1_ready, rsp0_ready};

  // Input queues
  logic                           init_done;
  logic [PORTS-1:0]               push_valid;
  logic [PORTS-1:0][2:0]          push_slice;
  logic [PORTS-1:0]               lookup_accept;
  logic [PORTS-1:0]               update_accept;
  logic [PORTS-1:0]               reserved_accept;
  logic [PORTS-1:0]               head_valid;
  logic [PORTS-1:0][REQ_BITS-1:0] head_data;
  logic [PORTS-1:0]               head_pop;

  for (genvar p = 0; p < PORTS; p++) begin : g_req_queue
    sf_req_queue u_req_queue (
      .clk             (clk_core),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .init_done       (init_done),
      .req_valid       (req_valid[p]),
      .req_data        (req_data[p]),
      .req_ready       (req_ready[p]),
      .push_valid      (push_valid[p]),
      .push_slice      (push_slice[p]),
      .lookup_accept   (lookup_accept[p]),
      .update_accept   (update_accept[p]),
      .reserved_accept (reserved_accept[p]),
      .head_valid      (head_valid[p]),
      .head_data       (head_data[p]),
      .pop             (head_pop[p])
    );
  end

  // Request crossbar
  logic [SLICES-1:0]                    xbar_valid;
  logic [SLICES-1:0][LINK_REQ_BITS-1:0] xbar_data;
  logic [SLICES-1:0]                    xbar_credit;

  sf_req_xbar u_req_xbar (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .push_valid  (push_valid),
    .push_slice  (push_slice),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .pop         (head_pop),
    .link_valid  (xbar_valid),
    .link_data   (xbar_data),
    .link_credit (xbar_credit)
  );

  // Slice links, one stage each way on far slices
  logic [SLICES-1:0]                    slice_req_valid;
  logic [SLICES-1:0][LINK_REQ_BITS-1:0] slice_req_data;
  logic [SLICES-1:0]                    slice_req_credit;
  logic [SLICES-1:0]                    slice_rsp_valid;
  logic [SLICES-1:0][LINK_RSP_BITS-1:0] slice_rsp_data;
  logic [SLICES-1:0]                    slice_rsp_credit;
  logic [SLICES-1:0]                    buffer_valid;
  logic [SLICES-1:0][LINK_RSP_BITS-1:0] buffer_data;
  logic [SLICES-1:0]                    buffer_credit;

  for (genvar s = 0; s < SLICES; s++) begin : g_link
    if (FAR_SLICES[s]) begin : g_far
      sf_link_stage #(
        .WIDTH (LINK_REQ_BITS)
      ) u_req_link (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .valid_in   (xbar_valid[s]),
        .data_in    (xbar_data[s]),
        .valid_out  (slice_req_valid[s]),
        .data_out   (slice_req_data[s]),
        .credit_in  (slice_req_credit[s]),
        .credit_out (xbar_credit[s])
      );

      sf_link_stage #(
        .WIDTH (LINK_RSP_BITS)
      ) u_rsp_link (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .valid_in   (slice_rsp_valid[s]),
        .data_in    (slice_rsp_data[s]),
        .valid_out  (buffer_valid[s]),
        .data_out   (buffer_data[s]),
        .credit_in  (buffer_credit[s]),
        .credit_out (slice_rsp_credit[s])
      );
    end else begin : g_near
      assign slice_req_valid[s]  = xbar_valid[s];
      assign slice_req_data[s]   = xbar_data[s];
      assign xbar_credit[s]      = slice_req_credit[s];
      assign buffer_valid[s]     = slice_rsp_valid[s];
      assign buffer_data[s]      = slice_rsp_data[s];
      assign slice_rsp_credit[s] = buffer_credit[s];
    end
  end

  // Slices
  logic [SLICES-1:0]                  slice_init_done;

  // Scan links between the slices: chain k enters S0 from scan_in[k] and
  // runs through chain k of S0 to S7 in order. The top's own segment is
  // inserted by the layout between S7 and scan_out[k].
  logic [SLICES:0][SCAN_CHAINS-1:0]   slice_scan;

  assign slice_scan[0] = scan_in;

  sf_slice u_slice_0 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n),
    .req_valid  (slice_req_valid[0]),
    .req_data   (slice_req_data[0]),
    .req_credit (slice_req_credit[0]),
    .rsp_valid  (slice_rsp_valid[0]),
    .rsp_data   (slice_rsp_data[0]),
    .rsp_credit (slice_rsp_credit[0]),
    .init_done  (slice_init_done[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (slice_scan[0]),
    .scan_out   (slice_scan[1])
  );

  sf_slice u_slice_1 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n),
    .req_valid  (slice_req_valid[1]),
    .req_data   (slice_req_data[1]),
    .req_credit (slice_req_credit[1]),
    .rsp_valid  (slice_rsp_valid[1]),
    .rsp_data   (slice_rsp_data[1]),
    .rsp_credit (slice_rsp_credit[1]),
    .init_done  (slice_init_done[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (slice_scan[1]),
    .scan_out   (slice_scan[2])
  );

  sf_slice u_slice_2 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n),
    .req_valid  (slice_req_valid[2]),
    .req_data   (slice_req_data[2]),
    .req_credit (slice_req_credit[2]),
    .rsp_valid  (slice_rsp_valid[2]),
    .rsp_data   (slice_rsp_data[2]),
    .rsp_credit (slice_rsp_credit[2]),
    .init_done  (slice_init_done[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (slice_scan[2]),
    .scan_out   (slice_scan[3])
  );

  sf_slice u_slice_3 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n),
    .req_valid  (slice_req_valid[3]),
    .req_data   (slice_req_data[3]),
    .req_credit (slice_req_credit[3]),
    .rsp_valid  (slice_rsp_valid[3]),
    .rsp_data   (slice_rsp_data[3]),
    .rsp_credit (slice_rsp_credit[3]),
    .init_done  (slice_init_done[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (slice_scan[3]),
    .scan_out   (slice_scan[4])
  );

  sf_slice u_slice_4 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n),
    .req_valid  (slice_req_valid[4]),
    .req_data   (slice_req_data[4]),
    .req_credit (slice_req_credit[4]),
    .rsp_valid  (slice_rsp_valid[4]),
    .rsp_data   (slice_rsp_data[4]),
    .rsp_credit (slice_rsp_credit[4]),
    .init_done  (slice_init_done[4]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (slice_scan[4]),
    .scan_out   (slice_scan[5])
  );

  sf_slice u_slice_5 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n),
    .req_valid  (slice_req_valid[5]),
    .req_data   (slice_req_data[5]),
    .req_credit (slice_req_credit[5]),
    .rsp_valid  (slice_rsp_valid[5]),
    .rsp_data   (slice_rsp_data[5]),
    .rsp_credit (slice_rsp_credit[5]),
    .init_done  (slice_init_done[5]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (slice_scan[5]),
    .scan_out   (slice_scan[6])
  );

  sf_slice u_slice_6 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n),
    .req_valid  (slice_req_valid[6]),
    .req_data   (slice_req_data[6]),
    .req_credit (slice_req_credit[6]),
    .rsp_valid  (slice_rsp_valid[6]),
    .rsp_data   (slice_rsp_data[6]),
    .rsp_credit (slice_rsp_credit[6]),
    .init_done  (slice_init_done[6]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (slice_scan[6]),
    .scan_out   (slice_scan[7])
  );

  sf_slice u_slice_7 (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n),
    .req_valid  (slice_req_valid[7]),
    .req_data   (slice_req_data[7]),
    .req_credit (slice_req_credit[7]),
    .rsp_valid  (slice_rsp_valid[7]),
    .rsp_data   (slice_rsp_data[7]),
    .rsp_credit (slice_rsp_credit[7]),
    .init_done  (slice_init_done[7]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (slice_scan[7]),
    .scan_out   (slice_scan[8])
  );

  // Response buffers
  logic [SLICES-1:0][PORTS-1:0]    rsp_head_request;
  logic [SLICES-1:0][RSP_BITS-1:0] rsp_head_data;
  logic [SLICES-1:0]               rsp_head_pop;

  for (genvar s = 0; s < SLICES; s++) begin : g_rsp_buffer
    sf_rsp_buffer u_rsp_buffer (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .rsp_valid    (buffer_valid[s]),
      .rsp_data     (buffer_data[s]),
      .rsp_credit   (buffer_credit[s]),
      .head_request (rsp_head_request[s]),
      .head_data    (rsp_head_data[s]),
      .pop          (rsp_head_pop[s])
    );
  end

  // Response crossbar
  logic                           broadcast_cfg;
  logic                           broadcast;
  logic [PORTS-1:0]               queue_can_accept;
  logic [PORTS-1:0]               queue_push;
  logic [PORTS-1:0][RSP_BITS-1:0] queue_push_data;

  sf_sync u_broadcast_sync (
    .clk      (clk_core),
    .async_in (broadcast_cfg),
    .sync_out (broadcast)
  );

  sf_rsp_xbar u_rsp_xbar (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .broadcast    (broadcast),
    .head_request (rsp_head_request),
    .head_data    (rsp_head_data),
    .pop          (rsp_head_pop),
    .can_accept   (queue_can_accept),
    .push         (queue_push),
    .push_data    (queue_push_data)
  );

  // Output queues
  for (genvar p = 0; p < PORTS; p++) begin : g_rsp_queue
    sf_rsp_queue u_rsp_queue (
      .clk        (clk_core),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .push       (queue_push[p]),
      .push_data  (queue_push_data[p]),
      .can_accept (queue_can_accept[p]),
      .rsp_valid  (rsp_valid[p]),
      .rsp_data   (rsp_data[p]),
      .rsp_ready  (rsp_ready[p])
    );
  end

  // Counters and status in clk_core
  logic                   snap_req;
  logic                   snap_ack;
  logic                   clr_req;
  logic                   clr_ack;
  logic                   core_reset_seen;
  logic                   reserved_error;
  logic [PORTS-1:0][31:0] held_lookup;
  logic [PORTS-1:0][31:0] held_update;

  sf_counters u_counters (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .slice_init_done (slice_init_done),
    .init_done       (init_done),
    .lookup_accept   (lookup_accept),
    .update_accept   (update_accept),
    .reserved_accept (reserved_accept),
    .cfg_rst_n       (cfg_rst_n),
    .snap_req        (snap_req),
    .snap_ack        (snap_ack),
    .clr_req         (clr_req),
    .clr_ack         (clr_ack),
    .core_reset_seen (core_reset_seen),
    .reserved_error  (reserved_error),
    .held_lookup     (held_lookup),
    .held_update     (held_update)
  );

  // Register port
  // pready is gated by the reset like the request ports' ready.
  logic pready;

  assign cfg_pready = pready & cfg_rst_n;

  sf_regs u_regs (
    .clk             (clk_cfg),
    .rst_n           (cfg_rst_n),
    .scan_en         (scan_en),
    .psel            (cfg_psel),
    .pwrite          (cfg_pwrite),
    .paddr           (cfg_paddr),
    .pwdata          (cfg_pwdata),
    .prdata          (cfg_prdata),
    .pready          (pready),
    .pslverr         (cfg_pslverr),
    .broadcast       (broadcast_cfg),
    .snap_req        (snap_req),
    .clr_req         (clr_req),
    .init_done       (init_done),
    .core_reset_seen (core_reset_seen),
    .reserved_error  (reserved_error),
    .snap_ack        (snap_ack),
    .clr_ack         (clr_ack),
    .held_lookup     (held_lookup),
    .held_update     (held_update)
  );

  // Inputs with no function
  // The access edge needs no penable.
  logic unused_inputs;

  assign unused_inputs = cfg_penable;

  // The last slice ends each chain; the layout inserts the top's own
  // segment ahead of the port
  assign scan_out = slice_scan[SLICES];

endmodule
