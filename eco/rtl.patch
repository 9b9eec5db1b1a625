diff -ruN a/rtl/argus_sf.sv b/rtl/argus_sf.sv
--- a/rtl/argus_sf.sv
+++ b/rtl/argus_sf.sv
@@ -379,6 +379,8 @@
   logic [PORTS-1:0]               queue_can_accept;
   logic [PORTS-1:0]               queue_push;
   logic [PORTS-1:0][RSP_BITS-1:0] queue_push_data;
+  logic [PORTS-1:0][2:0]          queue_occupancy;
+  logic [CORES-1:0]               enable_mask;
 
   sf_sync u_broadcast_sync (
     .clk      (clk_core),
@@ -390,6 +392,7 @@
     .clk          (clk_core),
     .rst_n        (core_rst_n),
     .broadcast    (broadcast),
+    .enable_mask  (enable_mask),
     .head_request (rsp_head_request),
     .head_data    (rsp_head_data),
     .pop          (rsp_head_pop),
@@ -407,6 +410,7 @@
       .push       (queue_push[p]),
       .push_data  (queue_push_data[p]),
       .can_accept (queue_can_accept[p]),
+      .occupancy  (queue_occupancy[p]),
       .rsp_valid  (rsp_valid[p]),
       .rsp_data   (rsp_data[p]),
       .rsp_ready  (rsp_ready[p])
@@ -420,6 +424,7 @@
   logic                   clr_ack;
   logic                   core_reset_seen;
   logic                   reserved_error;
+  logic                   cfg_active;
   logic [PORTS-1:0][31:0] held_lookup;
   logic [PORTS-1:0][31:0] held_update;
 
@@ -434,6 +439,7 @@
     .update_accept   (update_accept),
     .reserved_accept (reserved_accept),
     .cfg_rst_n       (cfg_rst_n),
+    .cfg_active      (cfg_active),
     .snap_req        (snap_req),
     .snap_ack        (snap_ack),
     .clr_req         (clr_req),
@@ -444,6 +450,30 @@
     .held_update     (held_update)
   );
 
+  // Core enable mask in clk_core
+  logic [CORES-1:0] enable_value;
+  logic             enable_req;
+  logic             enable_ack;
+  logic             enable_reset;
+  logic             enable_reset_ack;
+  logic [PORTS-1:0] queue_pop;
+
+  assign queue_pop = rsp_valid & rsp_ready;
+
+  sf_enable_core u_enable_core (
+    .clk              (clk_core),
+    .rst_n            (core_rst_n),
+    .cfg_active       (cfg_active),
+    .enable_value     (enable_value),
+    .enable_req       (enable_req),
+    .enable_ack       (enable_ack),
+    .enable_reset     (enable_reset),
+    .enable_reset_ack (enable_reset_ack),
+    .occupancy        (queue_occupancy),
+    .pop              (queue_pop),
+    .enable_mask      (enable_mask)
+  );
+
   // Register port
   // pready is gated by the reset like the request ports' ready.
   logic pready;
@@ -464,11 +494,16 @@
     .broadcast       (broadcast_cfg),
     .snap_req        (snap_req),
     .clr_req         (clr_req),
+    .enable_value    (enable_value),
+    .enable_req      (enable_req),
+    .enable_reset_ack (enable_reset_ack),
     .init_done       (init_done),
     .core_reset_seen (core_reset_seen),
     .reserved_error  (reserved_error),
     .snap_ack        (snap_ack),
     .clr_ack         (clr_ack),
+    .enable_ack      (enable_ack),
+    .enable_reset    (enable_reset),
     .held_lookup     (held_lookup),
     .held_update     (held_update)
   );
diff -ruN a/rtl/sf_counters.sv b/rtl/sf_counters.sv
--- a/rtl/sf_counters.sv
+++ b/rtl/sf_counters.sv
@@ -22,6 +22,7 @@
 
   // Handshakes with the register port
   input  logic                   cfg_rst_n,
+  output logic                   cfg_active,
   input  logic                   snap_req,
   output logic                   snap_ack,
   input  logic                   clr_req,
@@ -45,10 +46,13 @@
   );
 
   // Register side's reset state
-  // The state falls asynchronously with the register side's reset, ahead of
-  // the clk_cfg edge that resets the request toggle, so a toggle made by that
-  // reset never passes the synchroniser while the state still reads active.
-  logic cfg_active;
+  // The synchroniser's output falls asynchronously with the register side's
+  // reset, ahead of the clk_cfg edge that resets the request toggle. The
+  // snapshot's flops keep their state through that reset, so they take it
+  // only from a stage on the ungated clock, which reads the reset from the
+  // next clk_core edge on, one edge before a toggle made by the reset can
+  // pass its synchroniser.
+  logic cfg_rst_held;
 
   sf_reset_sync u_cfg_active (
     .clk         (clk),
@@ -57,6 +61,10 @@
     .rst_sync_n  (cfg_active)
   );
 
+  always_ff @(posedge clk) begin
+    cfg_rst_held <= ~cfg_active;
+  end
+
   // Registered events
   logic [PORTS-1:0] lookup_event;
   logic [PORTS-1:0] update_event;
@@ -76,13 +84,15 @@
     end
   end
 
-  // Registered reset of the counter gates
-  // The synchronised reset crosses the die and would end at clock-gate
-  // enables, whose latches are clocked ahead of the registers behind them.
-  // A stage on the ungated clock beside the gates holds the reset one edge
-  // later, and both the gates' enable term and the counters' clear come from
-  // it, so a reset still clears the counters (one edge later, at edge 3 of
-  // plan section 8.3) and the first edge after release adds nothing.
+  // Registered core reset
+  // The synchronised reset falls asynchronously and crosses the die, and
+  // would end at clock-gate enables, whose latches are clocked ahead of the
+  // registers behind them. A stage on the ungated clock beside the gates
+  // holds the reset one edge later. The counters' gates and clear, the held
+  // counters' gate and core_reset_seen take it from there, so a reset still
+  // clears the counters (one edge later, at the reset's edge 3), the
+  // first edge after release adds nothing, and the held counters never load
+  // in the window of the reset's assertion.
   logic rst_held;
 
   always_ff @(posedge clk) begin
@@ -141,14 +151,14 @@
   // register side's own reset is followed without a snapshot.
   logic snap_new;
 
-  assign snap_new = (snap_req_sync != snap_ack) & cfg_active;
+  assign snap_new = (snap_req_sync != snap_ack) & ~cfg_rst_held;
 
   always_ff @(posedge clk) begin
     snap_ack <= snap_req_sync;
   end
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (rst_held) begin
       core_reset_seen <= 1'b1;
     end else if (snap_new) begin
       core_reset_seen <= 1'b0;
@@ -160,7 +170,7 @@
 
   sf_clock_gate u_held_gate (
     .clk         (clk),
-    .enable      (rst_n & snap_new),
+    .enable      (~rst_held & snap_new),
     .test_enable (scan_en),
     .gated_clk   (held_clk)
   );
diff -ruN a/rtl/sf_enable_core.sv b/rtl/sf_enable_core.sv
--- a/rtl/sf_enable_core.sv
+++ b/rtl/sf_enable_core.sv
@@ -0,0 +1,126 @@
+// ============================================================================
+// sf_enable_core.sv
+// Core enable mask and its drain in clk_core
+// ============================================================================
+
+module sf_enable_core
+  import sf_pkg::*;
+(
+  input  logic                  clk,
+  input  logic                  rst_n,
+  input  logic                  cfg_active,
+
+  // Handshake with the register port
+  input  logic [CORES-1:0]      enable_value,
+  input  logic                  enable_req,
+  output logic                  enable_ack,
+  output logic                  enable_reset,
+  input  logic                  enable_reset_ack,
+
+  // Output queues
+  input  logic [PORTS-1:0][2:0] occupancy,
+  input  logic [PORTS-1:0]      pop,
+
+  // Applied mask
+  output logic [CORES-1:0]      enable_mask
+);
+
+  // Requests from clk_cfg
+  logic enable_req_sync;
+  logic enable_reset_ack_sync;
+
+  sf_sync #(
+    .WIDTH (2)
+  ) u_sync (
+    .clk      (clk),
+    .async_in ({enable_req, enable_reset_ack}),
+    .sync_out ({enable_req_sync, enable_reset_ack_sync})
+  );
+
+  // Both resets together
+  // cfg_active falls asynchronously with the register side's reset, so this
+  // side sees every overlap of the two resets. It resets the mask and reports
+  // the reset, and the register side follows. The states are registered
+  // here, beside the crossbar, because cfg_active comes from the west edge.
+  logic both_reset;
+  logic cfg_running;
+
+  always_ff @(posedge clk) begin
+    both_reset  <= ~rst_n & ~cfg_active;
+    cfg_running <= cfg_active;
+  end
+
+  // Applied mask, all 16 bits at one edge
+  // From both resets until the register side has taken the report, the
+  // toggle follows the request without a load, because that side returns its
+  // value to all ones and its toggle to 0 in the meantime.
+  logic mask_hold;
+  logic mask_toggle;
+  logic apply;
+
+  assign mask_hold = both_reset | enable_reset;
+  assign apply     = (enable_req_sync != mask_toggle) & ~mask_hold;
+
+  always_ff @(posedge clk) begin
+    if (both_reset) begin
+      enable_mask <= '1;
+    end else if (apply) begin
+      enable_mask <= enable_value;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (mask_hold | apply) begin
+      mask_toggle <= enable_req_sync;
+    end
+  end
+
+  // Drain of the responses pushed with the old mask
+  // Every response pushed up to the edge that applies the mask is in the
+  // queues after it, so the counts are loaded at the next edge. Pops are
+  // counted one edge late, from a register, to keep rsp_ready one gate away
+  // from the port. A core reset empties the queues and ends the drain.
+  logic                  drain_load;
+  logic [PORTS-1:0]      pop_seen;
+  logic [PORTS-1:0][2:0] drain;
+  logic                  drained;
+
+  assign drained = drain == '0;
+
+  always_ff @(posedge clk) begin
+    drain_load <= apply & rst_n;
+    pop_seen   <= pop;
+  end
+
+  for (genvar p = 0; p < PORTS; p++) begin : g_drain
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        drain[p] <= '0;
+      end else if (drain_load) begin
+        drain[p] <= occupancy[p];
+      end else if (pop_seen[p] & (drain[p] != '0)) begin
+        drain[p] <= drain[p] - 3'd1;
+      end
+    end
+  end
+
+  // Acknowledge once the mask is applied and the old responses have left
+  always_ff @(posedge clk) begin
+    if (~apply & ~drain_load & drained) begin
+      enable_ack <= mask_toggle;
+    end
+  end
+
+  // Report of both resets, four-phase
+  // It is taken back only once the register side runs, because that side
+  // holds its acknowledge at 0 in reset, and so the acknowledge seen then
+  // answers this report.
+  always_ff @(posedge clk) begin
+    if (both_reset) begin
+      enable_reset <= 1'b1;
+    end else if (enable_reset_ack_sync & cfg_running) begin
+      enable_reset <= 1'b0;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/sf_pkg.sv b/rtl/sf_pkg.sv
--- a/rtl/sf_pkg.sv
+++ b/rtl/sf_pkg.sv
@@ -76,8 +76,9 @@
   localparam logic [7:0] REG_STATUS   = 8'h08;
   localparam logic [7:0] REG_SNAPSHOT = 8'h0C;
   localparam logic [7:0] REG_COUNT0   = 8'h10;
+  localparam logic [7:0] REG_ENABLE   = 8'h30;
   localparam logic [15:0] ID_CODE     = 16'h5346;
-  localparam logic [7:0]  ID_VERSION  = 8'h01;
+  localparam logic [7:0]  ID_VERSION  = 8'h02;
 
   // Hash matrices, one row per bucket index bit over addr[37:9]
   typedef logic [HASH_IN-1:0] hash_row_t;
diff -ruN a/rtl/sf_regs.sv b/rtl/sf_regs.sv
--- a/rtl/sf_regs.sv
+++ b/rtl/sf_regs.sv
@@ -23,6 +23,9 @@
   output logic                   broadcast,
   output logic                   snap_req,
   output logic                   clr_req,
+  output logic [CORES-1:0]       enable_value,
+  output logic                   enable_req,
+  output logic                   enable_reset_ack,
 
   // Status from clk_core
   input  logic                   init_done,
@@ -30,6 +33,8 @@
   input  logic                   reserved_error,
   input  logic                   snap_ack,
   input  logic                   clr_ack,
+  input  logic                   enable_ack,
+  input  logic                   enable_reset,
   input  logic [PORTS-1:0][31:0] held_lookup,
   input  logic [PORTS-1:0][31:0] held_update
 );
@@ -56,6 +61,7 @@
   logic       is_status;
   logic       is_snapshot;
   logic       is_count;
+  logic       is_enable;
   logic       mapped;
 
   assign count_offset = paddr - REG_COUNT0;
@@ -64,7 +70,8 @@
   assign is_status    = paddr == REG_STATUS;
   assign is_snapshot  = paddr == REG_SNAPSHOT;
   assign is_count     = (count_offset < 8'(PORTS * 8)) & (paddr[1:0] == 2'b00);
-  assign mapped       = is_id | is_ctrl | is_status | is_snapshot | is_count;
+  assign is_enable    = paddr == REG_ENABLE;
+  assign mapped       = is_id | is_ctrl | is_status | is_snapshot | is_count | is_enable;
 
   // Access edge
   // The access takes effect at the edge that raises pready, which needs
@@ -106,6 +113,49 @@
     end
   end
 
+  // Core enable, toggle handshake with clk_core
+  // The value is held while busy, so the core side loads it without a
+  // synchroniser. Only the core side can tell that both resets were asserted
+  // together, so it reports that, and the value returns to all ones here.
+  // The report is answered only out of reset, so that an acknowledge left
+  // from power-up never reaches the core side as an answer.
+  logic enable_ack_sync;
+  logic enable_reset_sync;
+  logic enable_busy;
+
+  sf_sync #(
+    .WIDTH (2)
+  ) u_enable_sync (
+    .clk      (clk),
+    .async_in ({enable_ack, enable_reset}),
+    .sync_out ({enable_ack_sync, enable_reset_sync})
+  );
+
+  assign enable_busy = (enable_req != enable_ack_sync) | enable_reset_sync | enable_reset_ack;
+
+  // The synchronised reset falls at any point of a cycle, and a register
+  // reset keeps the value and the toggle. Their load therefore takes the
+  // reset from one stage on the falling edge, so that all 17 flops follow one
+  // sample of it. The stage rises half a cycle after the reset is released,
+  // so a transfer held through the reset still loads at the first edge out
+  // of reset.
+  logic enable_live;
+
+  always_ff @(negedge clk) begin
+    enable_live <= rst_n;
+  end
+
+  always_ff @(posedge clk) begin
+    enable_reset_ack <= enable_reset_sync & rst_n;
+    if (enable_reset_sync) begin
+      enable_value <= '1;
+      enable_req   <= 1'b0;
+    end else if (enable_live & write & is_enable & ~enable_busy) begin
+      enable_value <= pwdata[CORES-1:0];
+      enable_req   <= ~enable_req;
+    end
+  end
+
   // Shadow counters, copied once the acknowledge arrives
   // The held data is stable from before the acknowledge toggles until the
   // next request, so the copy needs no synchroniser of its own.
@@ -134,7 +184,7 @@
   // Write data bits with no register
   logic unused_write_bits;
 
-  assign unused_write_bits = ^{pwdata[31:3], pwdata[1]};
+  assign unused_write_bits = ^pwdata[31:CORES];
 
   // Read data
   logic [31:0] count_value;
@@ -151,7 +201,7 @@
       read_value = {31'b0, broadcast};
     end
     if (is_status) begin
-      read_value = {27'b0, clear_busy, snap_busy, reserved_error_sync, core_reset_seen_sync, init_done_sync};
+      read_value = {26'b0, enable_busy, clear_busy, snap_busy, reserved_error_sync, core_reset_seen_sync, init_done_sync};
     end
     if (is_snapshot) begin
       read_value = {31'b0, snap_busy};
@@ -159,6 +209,9 @@
     if (is_count) begin
       read_value = count_value;
     end
+    if (is_enable) begin
+      read_value = {16'b0, enable_value};
+    end
   end
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/sf_rsp_queue.sv b/rtl/sf_rsp_queue.sv
--- a/rtl/sf_rsp_queue.sv
+++ b/rtl/sf_rsp_queue.sv
@@ -14,6 +14,7 @@
   input  logic                push,
   input  logic [RSP_BITS-1:0] push_data,
   output logic                can_accept,
+  output logic [2:0]          occupancy,
 
   // Response port
   output logic                rsp_valid,
@@ -41,7 +42,6 @@
   logic       move_pop;
   logic [1:0] hold_count;
   logic [1:0] move_count;
-  logic [2:0] occupancy;
   logic       hold_full;
 
   function automatic logic [1:0] wrap(logic [1:0] ptr);
diff -ruN a/rtl/sf_rsp_xbar.sv b/rtl/sf_rsp_xbar.sv
--- a/rtl/sf_rsp_xbar.sv
+++ b/rtl/sf_rsp_xbar.sv
@@ -9,6 +9,7 @@
   input  logic                            clk,
   input  logic                            rst_n,
   input  logic                            broadcast,
+  input  logic [CORES-1:0]                enable_mask,
 
   // Response buffer heads, one request bit per output port
   input  logic [SLICES-1:0][PORTS-1:0]    head_request,
@@ -70,7 +71,7 @@
       end
     end
 
-    // Selected response, probe forced to all ones under broadcast
+    // Selected response, probe forced to all ones under broadcast, then masked
     logic [RSP_BITS-1:0] selected;
 
     always_comb begin
@@ -80,7 +81,7 @@
       end
     end
 
-    assign push_data[p][RSP_BITS-1:TAG_BITS] = broadcast ? '1 : selected[RSP_BITS-1:TAG_BITS];
+    assign push_data[p][RSP_BITS-1:TAG_BITS] = (broadcast ? '1 : selected[RSP_BITS-1:TAG_BITS]) & enable_mask;
     assign push_data[p][TAG_BITS-1:0]        = selected[TAG_BITS-1:0];
   end
 
