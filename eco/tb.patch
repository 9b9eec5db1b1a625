diff -ruN a/tb/argus_sf_tb.sv b/tb/argus_sf_tb.sv
--- a/tb/argus_sf_tb.sv
+++ b/tb/argus_sf_tb.sv
@@ -26,6 +26,11 @@
   localparam int BUCKET_WORD_BITS  = HASHES * BUCKET_BITS;
   localparam int COLUMN_SET        = 24;
   localparam int COLUMN_SETS       = 2;
+  localparam int ENABLE_POLLS      = 40;
+  localparam int ENABLE_HOLD_READS = 12;
+  localparam longint MASK_AT_REST  = -1_000_000;
+  localparam logic [7:0]  ENABLE_ADDRESS = 8'h30;
+  localparam logic [31:0] ID_VALUE       = 32'h5346_0210;
 
   // Requests that one port and slice can hold with that port's responses held back
   localparam int PATH_CAPACITY     = REQ_QUEUE_DEPTH + SLICE_QUEUE_DEPTH
@@ -239,6 +244,25 @@
   int             snapshots_taken = 0;
   int             snapshots_lost  = 0;
 
+  // Core enable mask. Between a write's edge W and the first read of
+  // enable_busy at 0, a response may carry the old or the new mask whole.
+  probe_t         mask_new           = '1;
+  probe_t         mask_old           = '1;
+  bit             mask_open          = 1'b0;
+  longint         mask_write_cycle   = MASK_AT_REST;
+  longint         presented_at       [PORTS];
+  longint         last_old_cycle     [PORTS];
+  longint         first_new_cycle    [PORTS];
+  int             old_mask_responses = 0;
+  int             new_mask_responses = 0;
+  int             enable_writes      = 0;
+  int             enable_trials      = 0;
+  int             worst_busy_reads   = 0;
+
+  // clk_core cycle at the last clk_cfg edge, and at the edge of the last transfer
+  longint         cfg_edge_cycle     = 0;
+  longint         cfg_access_cycle   = 0;
+
   // Set only to see a directed run fail on a wrong expectation
   bit             break_expectation = 1'b0;
 
@@ -253,6 +277,8 @@
     foreach (cfg_pulses[edges]) begin
       $display("resets: %0d of rst_cfg_n over %0d clk_cfg edges", cfg_pulses[edges], edges);
     end
+    $display("enable: %0d writes, %0d reset trials, %0d old-mask and %0d new-mask responses in handshakes, busy cleared by read %0d",
+             enable_writes, enable_trials, old_mask_responses, new_mask_responses, worst_busy_reads);
     $display("summary: test %s, %0d cycles, %0d requests, %0d responses, %0d errors",
              test_name, cycle,
              accepted_total[0] + accepted_total[1] + accepted_total[2] + accepted_total[3],
@@ -554,6 +580,11 @@
     int      latency;
     probe_t  primary;
     probe_t  other;
+    bit      either;
+    bit      new_allowed;
+    bit      old_allowed;
+    bit      with_new;
+    bit      with_old;
     expect_t entry;
 
     consumed_total[port]++;
@@ -575,12 +606,33 @@
 
     primary = broadcast_on ? '1 : entry.probe;
     other   = broadcast_on ? entry.probe : '1;
-    if (probe != primary
-        && !(probe == other && entry.accepted <= broadcast_until && cycle >= broadcast_from)) begin
-      fail($sformatf("port %0d slice %0d tag %03h: probe %04h, expected %04h (accepted %0d, CTRL changed %0d to %0d)",
-                     port, slice, tag, probe, primary, entry.accepted, broadcast_from, broadcast_until));
+    either  = entry.accepted <= broadcast_until && cycle >= broadcast_from;
+
+    // The new mask is pushed from A + 1, at least the third clk_core edge
+    // after W, and the old one up to A, no later than the fourth. Each edge
+    // bound has one cycle of margin.
+    new_allowed = presented_at[port] - 2 >= mask_write_cycle;
+    old_allowed = entry.accepted + 1 <= mask_write_cycle;
+    with_new    = new_allowed && (probe == (primary & mask_new) || (either && probe == (other & mask_new)));
+    with_old    = old_allowed && (probe == (primary & mask_old) || (either && probe == (other & mask_old)));
+    if (!with_new && !with_old) begin
+      fail($sformatf("port %0d slice %0d tag %03h: probe %04h, expected %04h (accepted %0d, CTRL changed %0d to %0d, mask %04h, old mask %04h from W at %0d)",
+                     port, slice, tag, probe, primary & mask_new, entry.accepted, broadcast_from,
+                     broadcast_until, mask_new, mask_old, mask_write_cycle));
+    end else if (with_old && !with_new) begin
+      old_mask_responses++;
+      last_old_cycle[port] = cycle;
+      if (first_new_cycle[port] >= 0) begin
+        fail($sformatf("port %0d tag %03h: old mask %04h after the new mask %04h at %0d",
+                       port, tag, mask_old, mask_new, first_new_cycle[port]));
+      end
+    end else if (with_new && !with_old && mask_old != mask_new) begin
+      new_mask_responses++;
+      if (first_new_cycle[port] < 0) begin
+        first_new_cycle[port] = cycle;
+      end
     end
-    if ((probe & entry.holders) != entry.holders) begin
+    if ((probe & entry.holders & mask_new & mask_old) != (entry.holders & mask_new & mask_old)) begin
       fail($sformatf("port %0d slice %0d tag %03h: probe %04h leaves out holders %04h",
                      port, slice, tag, probe, entry.holders));
     end
@@ -731,6 +783,9 @@
         if (rsp_valid[p] === 1'b1 && $isunknown(rsp_data[p])) begin
           fail($sformatf("port %0d: unknown response data", p));
         end
+        if (rsp_valid[p] === 1'b1 && !(last_valid[p] && !last_ready[p])) begin
+          presented_at[p] = cycle - 1;
+        end
         if (rsp_valid[p] === 1'b1 && ready) begin
           consume(p, rsp_data[p]);
         end
@@ -962,6 +1017,7 @@
     rst_cfg_n       = 1'b1;
     cfg_strict      = 1'b0;
     cfg_aligned     = 1'b0;
+    mask_after_both_resets();
   endtask
 
   task automatic core_reset_between_edges();
@@ -992,9 +1048,51 @@
   // Register port
   // ==========================================================================
 
-  // Starts at a falling edge of clk_cfg; ends at the falling edge after the access
+  always @(posedge clk_cfg) begin
+    cfg_edge_cycle = cycle;
+  end
+
+  // Edge W of a CORE_ENABLE write
+  always @(posedge cfg_pready) begin
+    if (mask_open && cfg_psel === 1'b1 && cfg_pwrite === 1'b1 && cfg_paddr === ENABLE_ADDRESS) begin
+      mask_write_cycle = cfg_edge_cycle;
+      mask_open        = 1'b0;
+    end
+  end
+
+  // Transfers run in one process of their own. The simulator inlines every
+  // task at each call, and the main sequence would otherwise hold hundreds of
+  // copies of the transfer and build far more slowly.
+  bit          apb_busy = 1'b0;
+  bit          apb_write;
+  logic [7:0]  apb_address;
+  logic [31:0] apb_wdata;
+  logic [31:0] apb_rdata;
+  logic        apb_slverr;
+
   task automatic apb(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                      output logic [31:0] rdata, output logic slverr);
+    wait (!apb_busy);
+    apb_write   = write;
+    apb_address = address;
+    apb_wdata   = wdata;
+    apb_busy    = 1'b1;
+    wait (!apb_busy);
+    rdata  = apb_rdata;
+    slverr = apb_slverr;
+  endtask
+
+  initial begin
+    forever begin
+      wait (apb_busy);
+      apb_transfer(apb_write, apb_address, apb_wdata, apb_rdata, apb_slverr);
+      apb_busy = 1'b0;
+    end
+  end
+
+  // Starts at a falling edge of clk_cfg; ends at the falling edge after the access
+  task automatic apb_transfer(input bit write, input logic [7:0] address, input logic [31:0] wdata,
+                              output logic [31:0] rdata, output logic slverr);
     int waits = 0;
 
     if (!cfg_aligned) begin
@@ -1019,10 +1117,11 @@
     if (cfg_strict && waits != 0) begin
       fail($sformatf("register transfer at %02h took %0d access cycles", address, waits + 1));
     end
-    cfg_strict     = 1'b1;
-    cfg_done_cycle = cycle;
-    rdata          = cfg_prdata;
-    slverr     = cfg_pslverr;
+    cfg_strict       = 1'b1;
+    cfg_done_cycle   = cycle;
+    cfg_access_cycle = cfg_edge_cycle;
+    rdata            = cfg_prdata;
+    slverr           = cfg_pslverr;
     if (!write && $isunknown(rdata)) begin
       fail($sformatf("register %02h read unknown data %b", address, rdata));
     end
@@ -1035,7 +1134,8 @@
 
   function automatic bit mapped(logic [7:0] address);
     return address[1:0] == 2'b00
-           && (address <= REG_SNAPSHOT || (address >= REG_COUNT0 && address < REG_COUNT0 + 8 * PORTS));
+           && (address <= REG_SNAPSHOT || (address >= REG_COUNT0 && address < REG_COUNT0 + 8 * PORTS)
+               || address == ENABLE_ADDRESS);
   endfunction
 
   task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
@@ -1154,6 +1254,7 @@
       core_reset();
       timed_cfg_reset();
     join
+    mask_after_both_resets();
   endtask
 
   task automatic check_error_flag(input string what);
@@ -1212,6 +1313,382 @@
   endtask
 
   // ==========================================================================
+  // Core enable
+  // ==========================================================================
+
+  typedef enum int {
+    RESET_CORE,
+    RESET_CFG,
+    RESET_BOTH
+  } reset_kind_t;
+
+  function automatic void mask_after_both_resets();
+    mask_new         = '1;
+    mask_old         = '1;
+    mask_open        = 1'b0;
+    mask_write_cycle = MASK_AT_REST;
+  endfunction
+
+  // At least one core disabled, now and then all of them
+  function automatic probe_t random_mask();
+    probe_t value = probe_t'(next_random() | next_random());
+    case (pick(8))
+      0:       value = '0;
+      1:       value = ~(probe_t'(1) << pick(CORES));
+      default: value[pick(CORES)] = 1'b0;
+    endcase
+    return value;
+  endfunction
+
+  function automatic bit ports_taking();
+    foreach (ready_policy[p]) begin
+      if (ready_policy[p] != READY_HIGH) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  function automatic void open_mask_window(probe_t value);
+    foreach (last_old_cycle[p]) begin
+      last_old_cycle[p]  = -1;
+      first_new_cycle[p] = -1;
+    end
+    mask_old         = mask_new;
+    mask_new         = value;
+    mask_write_cycle = WINDOW_OPEN;
+    mask_open        = 1'b1;
+    enable_writes++;
+  endfunction
+
+  // enable_busy read 0 with data loaded at the clk_core cycle `edge_cycle`, so
+  // every response with the old mask must have left before it
+  function automatic void close_mask_window(longint edge_cycle);
+    foreach (last_old_cycle[p]) begin
+      if (last_old_cycle[p] > edge_cycle) begin
+        fail($sformatf("port %0d: response with the old mask %04h taken at %0d, after enable_busy read 0 at %0d",
+                       p, mask_old, last_old_cycle[p], edge_cycle));
+      end
+    end
+    mask_old         = mask_new;
+    mask_write_cycle = MASK_AT_REST;
+  endfunction
+
+  task automatic wait_enable_idle(input int limit, input string what, output int reads);
+    logic [31:0] data;
+
+    reads = 0;
+    do begin
+      reg_read(REG_STATUS, data);
+      reads++;
+    end while (data[5] !== 1'b0 && reads < limit);
+    if (data[5] !== 1'b0) begin
+      fail($sformatf("%s: enable_busy still 1 after %0d reads, STATUS %08h", what, reads, data));
+    end else if (!mask_open && mask_write_cycle != MASK_AT_REST) begin
+      close_mask_window(cfg_access_cycle);
+    end
+  endtask
+
+  // Software sequence of a write. The read-back is loaded two clk_cfg edges
+  // after W and the next STATUS read four, so with every port taking
+  // responses that read must already show enable_busy at 0.
+  task automatic write_enable(probe_t value);
+    int reads;
+    bit taking;
+
+    wait_enable_idle(ENABLE_POLLS, "before a CORE_ENABLE write", reads);
+    taking = ports_taking();
+    open_mask_window(value);
+    reg_write(ENABLE_ADDRESS, {16'(next_random()), value});
+    if (mask_open) begin
+      fail("CORE_ENABLE write: no edge W seen");
+      mask_open        = 1'b0;
+      mask_write_cycle = cfg_access_cycle;
+    end
+    expect_reg(ENABLE_ADDRESS, {16'h0, value}, "CORE_ENABLE read back in the handshake");
+    taking &= ports_taking();
+    wait_enable_idle(taking ? 1 : ENABLE_POLLS, "CORE_ENABLE write", reads);
+    if (taking && reads > worst_busy_reads) begin
+      worst_busy_reads = reads;
+    end
+  endtask
+
+  // The sequences below run in one process of their own, for the same reason
+  // as the register transfers
+  typedef enum int {
+    ENABLE_WRITE,
+    ENABLE_HELD_PORT,
+    ENABLE_IDLE_WRITE,
+    ENABLE_DISABLED_CORE,
+    ENABLE_RESET_SWEEP,
+    ENABLE_AFTER_RESET
+  } enable_step_t;
+
+  bit           enable_running = 1'b0;
+  enable_step_t enable_step;
+  probe_t       enable_value;
+  int           enable_argument;
+  string        enable_text;
+
+  task automatic enable_sequence(enable_step_t step, probe_t value = '1, int argument = 0,
+                                 string text = "");
+    wait (!enable_running);
+    enable_step     = step;
+    enable_value    = value;
+    enable_argument = argument;
+    enable_text     = text;
+    enable_running  = 1'b1;
+    wait (!enable_running);
+  endtask
+
+  task automatic set_enable(probe_t value);
+    enable_sequence(ENABLE_WRITE, value);
+  endtask
+
+  initial begin
+    forever begin
+      wait (enable_running);
+      case (enable_step)
+        ENABLE_WRITE:         write_enable(enable_value);
+        ENABLE_HELD_PORT:     held_port_write(enable_argument);
+        ENABLE_IDLE_WRITE:    idle_enable_write();
+        ENABLE_DISABLED_CORE: disabled_core_lines();
+        ENABLE_RESET_SWEEP:   enable_reset_sweep(reset_kind_t'(enable_argument));
+        default:              check_enable_after_reset(enable_argument != 0, enable_text);
+      endcase
+      enable_running = 1'b0;
+    end
+  end
+
+  // Every core's column full in one set, so a lookup there shows the whole mask
+  task automatic fill_columns(int slice, int set);
+    for (int core = 0; core < CORES; core++) begin
+      push(core % PORTS, evict_request(make_address(slice, set, HASH_IN'(next_random())), core, '1),
+           cycle + 1);
+    end
+    drain();
+  endtask
+
+  task automatic lookups_in_set(int slice, int set);
+    for (int p = 0; p < PORTS; p++) begin
+      push(p, lookup_request(p, make_address(slice, set, HASH_IN'(next_random())), pick(CORES)),
+           cycle + 1);
+    end
+    drain();
+  endtask
+
+  task automatic wait_presented(int port);
+    for (int i = 0; i < 60 && rsp_valid[port] !== 1'b1; i++) begin
+      cycles(1);
+    end
+    if (rsp_valid[port] !== 1'b1) begin
+      fail($sformatf("port %0d: no response presented", port));
+    end
+  endtask
+
+  // A response pushed with the old mask waits on a port held at rsp_ready 0
+  // and keeps enable_busy at 1, and a second write meanwhile is ignored. The
+  // port is then released at a falling edge of clk_cfg; the response leaves
+  // within a clk_core cycle, and busy must read 0 at the third read, loaded
+  // 4.5 clk_cfg cycles later.
+  task automatic held_port_write(int port);
+    logic [31:0] data;
+    int          reads;
+    int          slice = pick(SLICES);
+    int          set   = pick(SETS);
+    probe_t      value = random_mask();
+
+    wait_enable_idle(ENABLE_POLLS, "before a write against a held port", reads);
+    if (value == mask_new) begin
+      value = ~value;
+    end
+    fill_columns(slice, set);
+    ready_policy[port] = READY_LOW;
+    push(port, lookup_request(port, make_address(slice, set, HASH_IN'(next_random())), 0), cycle + 1);
+    wait_presented(port);
+
+    open_mask_window(value);
+    reg_write(ENABLE_ADDRESS, {16'h0, value});
+    for (int p = 0; p < PORTS; p++) begin
+      if (p != port) begin
+        push(p, lookup_request(p, make_address(slice, set, HASH_IN'(next_random())), 0), cycle + 1);
+      end
+    end
+    reg_write(ENABLE_ADDRESS, {16'hffff, ~value});
+    expect_reg(ENABLE_ADDRESS, {16'h0, value}, "write while enable_busy is 1");
+    for (int i = 0; i < ENABLE_HOLD_READS; i++) begin
+      reg_read(REG_STATUS, data);
+      if (data[5] !== 1'b1) begin
+        fail($sformatf("enable_busy fell while a response with the old mask waits, STATUS %08h", data));
+        break;
+      end
+    end
+    if (rsp_valid[port] !== 1'b1) begin
+      fail($sformatf("port %0d: held response gone", port));
+    end
+
+    ready_policy[port] = READY_HIGH;
+    wait_enable_idle(3, "write after the held port was released", reads);
+    drain();
+    if (last_old_cycle[port] < 0) begin
+      fail($sformatf("port %0d: held response not taken with the old mask before enable_busy fell", port));
+    end
+    expect_reg(ENABLE_ADDRESS, {16'h0, value}, "CORE_ENABLE after a write against a held port");
+  endtask
+
+  // A write while the block is idle and its gates have closed, then lookups
+  // on every port, whose first responses must carry the new mask
+  task automatic idle_enable_write();
+    int slice = pick(SLICES);
+    int set   = pick(SETS);
+
+    fill_columns(slice, set);
+    cycles(80);
+    write_enable(random_mask());
+    lookups_in_set(slice, set);
+  endtask
+
+  // Updates are not masked, so lines that a disabled core allocates show it
+  // again once the core is enabled
+  task automatic disabled_core_lines();
+    int       core = pick(CORES);
+    address_t lines [SLICES];
+
+    write_enable(mask_new & ~(probe_t'(1) << core));
+    foreach (lines[s]) begin
+      lines[s] = make_address(s, pick(SETS), HASH_IN'(next_random()));
+      push(s % PORTS, allocate_request(lines[s], core), cycle + 1);
+    end
+    drain();
+    foreach (lines[s]) begin
+      push(s % PORTS, lookup_request(s % PORTS, lines[s], core), cycle + 1);
+    end
+    drain();
+
+    write_enable(mask_new | (probe_t'(1) << core));
+    foreach (lines[s]) begin
+      if (!model.probe(lines[s])[core]) begin
+        fail($sformatf("core %0d: the model lost its allocation of slice %0d", core, s));
+      end
+      push(s % PORTS, lookup_request(s % PORTS, lines[s], core), cycle + 1);
+    end
+    drain();
+  endtask
+
+  function automatic real half_way_to_core_edge();
+    real    now  = $realtime;
+    longint rise = longint'($floor(now / period_ns - 0.5)) + 1;
+    return ((real'(rise) + 0.5) * period_ns - now) / 2.0;
+  endfunction
+
+  // A write with a reset at the minimum length a quarter period after the
+  // clk_core edge `offset` + 1 after its edge W, or for offset -1 before the
+  // first of them. The bus is released just after W, so the register logic
+  // has no transfer to finish after a register reset. With `hold`, port 0
+  // holds a response with the old mask and the drain is open.
+  task automatic enable_reset_trial(reset_kind_t kind, int offset, bit hold);
+    logic [31:0] data;
+    int          reads;
+    int          slice = pick(SLICES);
+    int          set   = pick(SETS);
+    probe_t      value = random_mask();
+    probe_t      expected;
+
+    wait_enable_idle(ENABLE_POLLS, "before a write in a reset", reads);
+    if (value == mask_new) begin
+      value = ~value;
+    end
+    fill_columns(slice, set);
+    if (hold) begin
+      ready_policy[0] = READY_LOW;
+      push(0, lookup_request(0, make_address(slice, set, HASH_IN'(next_random())), 0), cycle + 1);
+      wait_presented(0);
+    end
+
+    open_mask_window(value);
+    if (!cfg_aligned) begin
+      @(negedge clk_cfg);
+    end
+    cfg_psel    = 1'b1;
+    cfg_penable = 1'b0;
+    cfg_pwrite  = 1'b1;
+    cfg_paddr   = ENABLE_ADDRESS;
+    cfg_pwdata  = {16'h0, value};
+    @(posedge clk_cfg);
+    #(1ps);
+    if (cfg_pready !== 1'b1 || mask_open) begin
+      fail("CORE_ENABLE write not taken before a reset");
+    end
+    cfg_psel    = 1'b0;
+    cfg_pwrite  = 1'b0;
+    cfg_aligned = 1'b0;
+
+    // Never on a clk_core edge, where the reset would race the clock
+    if (offset < 0) begin
+      #(1ns * half_way_to_core_edge());
+    end else begin
+      repeat (offset + 1) @(posedge clk_core);
+      #(0.25ns * period_ns);
+    end
+
+    case (kind)
+      RESET_CORE: begin
+        timed_core_reset();
+      end
+      RESET_CFG: begin
+        timed_cfg_reset();
+      end
+      default: begin
+        fork
+          timed_core_reset();
+          timed_cfg_reset();
+        join
+        mask_after_both_resets();
+      end
+    endcase
+    if (kind != RESET_CFG) begin
+      wait_ready();
+    end
+    expected = kind == RESET_BOTH ? '1 : value;
+
+    // A register reset keeps the request and the drain, so busy holds
+    if (hold && kind == RESET_CFG) begin
+      for (int i = 0; i < 3; i++) begin
+        reg_read(REG_STATUS, data);
+        if (data[5] !== 1'b1) begin
+          fail($sformatf("offset %0d: enable_busy fell after a register reset while an old response waits, STATUS %08h",
+                         offset, data));
+          break;
+        end
+      end
+    end
+    ready_policy[0] = READY_HIGH;
+    wait_enable_idle(kind == RESET_CORE ? 1 : 3, $sformatf("%s reset at offset %0d%s",
+                     kind == RESET_CORE ? "core" : kind == RESET_CFG ? "register" : "both",
+                     offset, hold ? " with a held port" : ""), reads);
+    expect_reg(ENABLE_ADDRESS, {16'h0, expected}, $sformatf("CORE_ENABLE after a reset at offset %0d", offset));
+    drain();
+
+    if (kind != RESET_CFG) begin
+      fill_columns(slice, set);
+    end
+    lookups_in_set(slice, set);
+    enable_trials++;
+  endtask
+
+  // The handshake takes up to about 45 clk_core cycles from W with every port
+  // taking responses, so the resets cover it and a few cycles after it. With
+  // a held port nothing changes after the mask is applied, so fewer offsets.
+  task automatic enable_reset_sweep(reset_kind_t kind);
+    for (int offset = -1; offset < 47; offset++) begin
+      enable_reset_trial(kind, offset, 1'b0);
+      if (offset < 11 || offset % 4 == 0) begin
+        enable_reset_trial(kind, offset, 1'b1);
+      end
+    end
+  endtask
+
+  // ==========================================================================
   // End-of-run check
   // ==========================================================================
 
@@ -1309,14 +1786,22 @@
     longint total;
 
     fill_every_set();
+    set_enable(random_mask());
     foreach (generator[p]) begin
       generator[p] = GEN_STREAM;
     end
     cycles(200);
 
+    // The mask changes in the measured window
     start       = cycle;
     start_count = accepted_total[0] + accepted_total[1] + accepted_total[2] + accepted_total[3];
-    cycles(3000);
+    fork
+      cycles(3000);
+      for (int i = 0; i < 3; i++) begin
+        cycles(500 + pick(300));
+        set_enable(random_mask());
+      end
+    join
     total = accepted_total[0] + accepted_total[1] + accepted_total[2] + accepted_total[3] - start_count;
     $display("FIGURE requests_per_kcycle %0d", total * 1000 / (cycle - start));
     print_window(start, cycle);
@@ -1331,6 +1816,7 @@
     start = cycle;
     cycles(3000);
     print_window(start, cycle);
+    enable_sequence(ENABLE_IDLE_WRITE);
   endtask
 
   task automatic test_quarter();
@@ -1342,6 +1828,7 @@
       push(1, allocate_request(address, pick(CORES)), cycle + 1);
     end
     drain();
+    set_enable(random_mask());
 
     generator[0] = GEN_QUARTER;
     cycles(100);
@@ -1417,6 +1904,7 @@
 
   task automatic test_latency();
     probe_columns();
+    set_enable(random_mask());
 
     for (int p = 0; p < PORTS; p++) begin
       for (int s = 0; s < SLICES; s++) begin
@@ -1433,6 +1921,7 @@
       end
     end
     $display("FIGURE lookup_latency_cycles %0d", worst_latency);
+    enable_sequence(ENABLE_DISABLED_CORE);
   endtask
 
   task automatic run_random(int length);
@@ -1449,6 +1938,22 @@
     end
   endtask
 
+  // Random traffic while CORE_ENABLE and CTRL.broadcast are rewritten
+  task automatic run_random_masked(int length);
+    longint stop = cycle + length;
+    fork
+      run_random(length);
+      while (cycle + 400 < stop) begin
+        cycles(50 + pick(250));
+        if (pick(4) == 0) begin
+          set_broadcast(1'(pick(2)));
+        end else begin
+          set_enable(random_mask());
+        end
+      end
+    join
+  endtask
+
   // Same-set chains: two requests d1 cycles apart, then lookups of both lines
   // d2 cycles later, so the second request and the lookups meet the first
   // update at each edge of its read, merge and write in the slice.
@@ -1534,6 +2039,7 @@
                                '{OP_ALLOCATE, OP_LOOKUP},   '{OP_EVICT, OP_LOOKUP}};
     int index = 0;
 
+    set_enable(random_mask());
     for (int pair = 0; pair < 6; pair++) begin
       for (int d1 = 0; d1 <= 4; d1++) begin
         for (int d2 = 0; d2 <= 4; d2++) begin
@@ -1559,7 +2065,7 @@
     end
 
     hazard_race();
-    run_random(1500);
+    run_random_masked(1500);
   endtask
 
   task automatic test_far_stream();
@@ -1578,7 +2084,13 @@
     start           = cycle;
     accepted_before = accepted_total[0];
     consumed_before = consumed_total[0];
-    cycles(1000);
+    fork
+      cycles(1000);
+      begin
+        cycles(200 + pick(200));
+        set_enable(random_mask());
+      end
+    join
     if (accepted_total[0] - accepted_before != cycle - start
         || consumed_total[0] - consumed_before != cycle - start) begin
       fail($sformatf("slice 0 took %0d lookups and returned %0d in %0d cycles",
@@ -1720,11 +2232,13 @@
     for (int s = 0; s < SLICES; s++) begin
       order_stress(s);
     end
-    run_random(5000);
+    enable_sequence(ENABLE_HELD_PORT, '1, pick(PORTS));
+    run_random_masked(5000);
   endtask
 
   // Isolated requests with idle gaps, so that every gate closes in between
   task automatic test_isolated();
+    set_enable(random_mask());
     for (int round = 0; round < 12; round++) begin
       for (int s = 0; s < SLICES; s++) begin
         int port = pick(PORTS);
@@ -1743,6 +2257,7 @@
       push(0, lookup_request(0, pool_address(pick(SLICES)), pick(CORES)), cycle + 1);
       drain();
     end
+    enable_sequence(ENABLE_IDLE_WRITE);
   endtask
 
   // Lines allocated, the block left idle until every gate has closed, then a
@@ -1759,6 +2274,10 @@
       push(i % PORTS, lookup_request(i % PORTS, lines[i], 0), cycle + 1);
     end
     drain();
+
+    // Under broadcast the first probes after a core reset alone show the mask
+    set_enable(random_mask());
+    set_broadcast(1'b1);
     cycles(150);
     foreach (lines[i]) begin
       push(i % PORTS, lookup_request(i % PORTS, lines[i], 0), cycle + 1 + CORE_RESET_CYCLES);
@@ -1770,6 +2289,24 @@
     end
     drain();
     poll_status(32'h1d, 32'h01, "after a reset of an idle block");
+    enable_sequence(ENABLE_AFTER_RESET, '1, both, "after a reset of an idle block");
+    set_broadcast(1'b0);
+  endtask
+
+  // Both resets together return CORE_ENABLE and the mask to all ones, seen
+  // under broadcast; either reset alone keeps them
+  task automatic check_enable_after_reset(bit both, string what);
+    int reads;
+
+    wait_enable_idle(both ? 4 : 1, what, reads);
+    expect_reg(ENABLE_ADDRESS, {16'h0, mask_new}, {"CORE_ENABLE ", what});
+    if (both) begin
+      set_broadcast(1'b1);
+      for (int i = 0; i < 2 * PORTS; i++) begin
+        push(i % PORTS, lookup_request(i % PORTS, pool_address(i % SLICES), 0), cycle + 1);
+      end
+      drain();
+    end
   endtask
 
   // One reset, or both, at a given offset into a snapshot or an error clear.
@@ -1895,17 +2432,21 @@
         run_random(200 + pick(300));
         begin
           logic [31:0] data;
-          cycles(100 + pick(100));
+          set_enable(random_mask());
+          set_broadcast(1'(pick(2)));
+          cycles(50 + pick(100));
           core_reset_request = 1'b1;
           reg_read(REG_STATUS, data);
-          expect_reg(REG_ID, {ID_CODE, ID_VERSION, 8'(BUCKETS)}, "ID in a core reset");
+          expect_reg(REG_ID, ID_VALUE, "ID in a core reset");
         end
       join
       stop_generators();
       drain();
+      enable_sequence(ENABLE_AFTER_RESET, '1, 1'b0, "after a core reset in traffic");
       take_snapshot();
       check_counters(PORTS, "counts after a core reset in traffic");
     end
+    set_broadcast(1'b0);
 
     // Core reset under full load. The counts must start from 0 at the
     // release, so the edges on either side of the reset must accept requests.
@@ -1932,6 +2473,7 @@
     expect_reg(REG_STATUS, 32'h01, "after a snapshot");
 
     transfer_sweep(1'b0);
+    enable_sequence(ENABLE_RESET_SWEEP, '1, RESET_CORE);
   endtask
 
   task automatic test_reset_cfg();
@@ -1944,7 +2486,8 @@
         run_random(700);
         begin
           logic [31:0] data;
-          cycles(100 + pick(100));
+          cycles(50 + pick(100));
+          set_enable(random_mask());
           set_broadcast(1'b1);
           cycles(50 + pick(200));
           cfg_reset();
@@ -1953,6 +2496,7 @@
             fail($sformatf("STATUS %08h after a register reset alone", data));
           end
           expect_reg(REG_CTRL, 32'h0, "CTRL after a register reset");
+          enable_sequence(ENABLE_AFTER_RESET, '1, 1'b0, "after a register reset in traffic");
           if (i == 3) begin
             take_snapshot();
           end
@@ -1967,12 +2511,13 @@
 
     // A register reset while a snapshot and a clear are idle, then both run
     cfg_reset_in_access();
-    expect_reg(REG_ID, {ID_CODE, ID_VERSION, 8'(BUCKETS)}, "ID after a reset in an access");
+    expect_reg(REG_ID, ID_VALUE, "ID after a reset in an access");
     cfg_reset();
     take_snapshot();
     check_counters(PORTS, "snapshot after a register reset");
     clear_error();
     check_error_flag("clear after a register reset");
+    enable_sequence(ENABLE_RESET_SWEEP, '1, RESET_CFG);
   endtask
 
   task automatic test_reset_both();
@@ -1984,7 +2529,8 @@
         run_random(300 + pick(300));
         begin
           logic [31:0] data;
-          cycles(50 + pick(200));
+          cycles(pick(100));
+          set_enable(random_mask());
           if (pick(2) == 0) begin
             set_broadcast(1'b1);
           end
@@ -1999,29 +2545,40 @@
       stop_generators();
       drain();
       check_error_flag("after both resets");
+      enable_sequence(ENABLE_AFTER_RESET, '1, 1'b1, "after both resets in traffic");
+      set_broadcast(1'b0);
     end
     take_snapshot();
     check_counters(PORTS, "counts after both resets");
 
     transfer_sweep(1'b1);
+    enable_sequence(ENABLE_RESET_SWEEP, '1, RESET_BOTH);
   endtask
 
   task automatic test_registers();
     logic [31:0] data;
     logic        slverr;
-    logic [7:0]  unmapped [9] = '{8'h01, 8'h06, 8'h13, 8'h30, 8'h34, 8'h38, 8'h40, 8'h80, 8'hfc};
+    logic [7:0]  unmapped [9] = '{8'h01, 8'h06, 8'h13, 8'h32, 8'h34, 8'h38, 8'h40, 8'h80, 8'hfc};
 
     // Identity, control and status at rest
-    expect_reg(REG_ID, {ID_CODE, ID_VERSION, 8'(BUCKETS)}, "ID");
+    expect_reg(REG_ID, ID_VALUE, "ID");
     expect_reg(REG_CTRL, 32'h0, "CTRL at reset");
     expect_reg(REG_STATUS, 32'h03, "STATUS after the first reset");
     reg_write(REG_CTRL, 32'hffff_fffe);
     expect_reg(REG_CTRL, 32'h0, "CTRL upper bits");
     reg_write(REG_ID, 32'h0);
-    expect_reg(REG_ID, {ID_CODE, ID_VERSION, 8'(BUCKETS)}, "ID after a write");
-    reg_write(REG_STATUS, 32'h0000_001b);
+    expect_reg(REG_ID, ID_VALUE, "ID after a write");
+    reg_write(REG_STATUS, 32'h0000_003b);
     expect_reg(REG_STATUS, 32'h03, "STATUS after a write of read-only bits");
 
+    // Core enable: reset value, upper bits, read-back, a write while busy
+    expect_reg(ENABLE_ADDRESS, 32'h0000_ffff, "CORE_ENABLE at reset");
+    set_enable(16'h5a3c);
+    set_enable(16'h0);
+    set_enable(16'hffff);
+    enable_sequence(ENABLE_HELD_PORT, '1, pick(PORTS));
+    enable_sequence(ENABLE_DISABLED_CORE);
+
     // Unmapped addresses
     foreach (unmapped[i]) begin
       reg_read(unmapped[i], data);
@@ -2050,7 +2607,8 @@
     expect_reg(REG_COUNT0, model.lookup_count[0] - 1, "count without a snapshot");
     expect_reg(REG_SNAPSHOT, 32'h0, "SNAPSHOT at rest");
 
-    // Broadcast: every probe all ones, while updates still apply
+    // Broadcast: every probe all ones under the mask, while updates still apply
+    set_enable(random_mask());
     set_broadcast(1'b1);
     expect_reg(REG_CTRL, 32'h1, "CTRL broadcast");
     for (int i = 0; i < 32; i++) begin
@@ -2091,6 +2649,7 @@
     end
     expect_reg(REG_CTRL, 32'h0, "CTRL after a register reset");
     poll_status(32'h1f, 32'h05, "handshakes after a register reset");
+    enable_sequence(ENABLE_AFTER_RESET, '1, 1'b0, "after a register reset");
     clear_error();
     expect_reg(REG_STATUS, 32'h01, "clear after a register reset");
 
@@ -2101,6 +2660,7 @@
     core_reset();
     wait_ready();
     poll_status(32'h1f, 32'h03, "after a core reset");
+    enable_sequence(ENABLE_AFTER_RESET, '1, 1'b0, "after a core reset");
     take_snapshot();
     check_counters(PORTS, "counts after a core reset");
     expect_reg(REG_STATUS, 32'h01, "after a snapshot");
