// ============================================================================
// argus_sf_tb.sv
// Self-checking top-level testbench of Argus-SF
// ============================================================================

module argus_sf_tb;

  import sf_pkg::*;
  import sf_ref_model::*;

  localparam int FAR_LATENCY       = 8;
  localparam int NEAR_LATENCY      = 6;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES  = 4;
  localparam real CFG_PERIOD_NS    = 10.0;
  localparam int SWEEP_CYCLES      = 64;
  localparam int READY_LIMIT       = 80;
  localparam int BYPASS_STAGES     = 3;
  localparam int SNAPSHOT_POLLS    = 3;
  localparam int CLEAR_POLLS       = 5;
  localparam int TAG_FREE          = -1;
  localparam int TAG_PENDING       = SLICES;
  localparam int HASH_POOL         = 64;
  localparam int LINES_PER_SET     = 16;
  localparam longint WINDOW_OPEN   = 64'h7fff_ffff_ffff_ffff;
  localparam int BUCKET_WORD_BITS  = HASHES * BUCKET_BITS;
  localparam int COLUMN_SET        = 24;
  localparam int COLUMN_SETS       = 2;

  // Requests that one port and slice can hold with that port's responses held back
  localparam int PATH_CAPACITY     = REQ_QUEUE_DEPTH + SLICE_QUEUE_DEPTH
                                   + RSP_BUFFER_DEPTH + RSP_QUEUE_DEPTH;

  // ==========================================================================
  // Clocks and design
  // ==========================================================================

  real  period_ns = 0.714;
  logic clk_core  = 1'b0;
  logic clk_cfg   = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(0.5ns * period_ns) clk_core = ~clk_core;
  end

  // The register clock starts at an odd offset, so its edges drift against clk_core
  initial begin
    #(3.217ns);
    forever #(0.5ns * CFG_PERIOD_NS) clk_cfg = ~clk_cfg;
  end

  logic                   rst_core_n = 1'b1;
  logic                   rst_cfg_n  = 1'b1;

  logic                   req_valid [PORTS] = '{default: 1'b0};
  logic [REQ_BITS-1:0]    req_data  [PORTS] = '{default: '0};
  logic                   req_ready [PORTS];
  logic                   rsp_valid [PORTS];
  logic [RSP_BITS-1:0]    rsp_data  [PORTS];
  logic                   rsp_ready [PORTS] = '{default: 1'b0};

  logic                   cfg_psel    = 1'b0;
  logic                   cfg_penable = 1'b0;
  logic                   cfg_pwrite  = 1'b0;
  logic [7:0]             cfg_paddr   = '0;
  logic [31:0]            cfg_pwdata  = '0;
  logic [31:0]            cfg_prdata;
  logic                   cfg_pready;
  logic                   cfg_pslverr;

  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_out;

  argus_sf dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .req0_valid  (req_valid[0]),
    .req0_data   (req_data[0]),
    .req0_ready  (req_ready[0]),
    .req1_valid  (req_valid[1]),
    .req1_data   (req_data[1]),
    .req1_ready  (req_ready[1]),
    .req2_valid  (req_valid[2]),
    .req2_data   (req_data[2]),
    .req2_ready  (req_ready[2]),
    .req3_valid  (req_valid[3]),
    .req3_data   (req_data[3]),
    .req3_ready  (req_ready[3]),
    .rsp0_valid  (rsp_valid[0]),
    .rsp0_data   (rsp_data[0]),
    .rsp0_ready  (rsp_ready[0]),
    .rsp1_valid  (rsp_valid[1]),
    .rsp1_data   (rsp_data[1]),
    .rsp1_ready  (rsp_ready[1]),
    .rsp2_valid  (rsp_valid[2]),
    .rsp2_data   (rsp_data[2]),
    .rsp2_ready  (rsp_ready[2]),
    .rsp3_valid  (rsp_valid[3]),
    .rsp3_data   (rsp_data[3]),
    .rsp3_ready  (rsp_ready[3]),
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
    .cfg_psel    (cfg_psel),
    .cfg_penable (cfg_penable),
    .cfg_pwrite  (cfg_pwrite),
    .cfg_paddr   (cfg_paddr),
    .cfg_pwdata  (cfg_pwdata),
    .cfg_prdata  (cfg_prdata),
    .cfg_pready  (cfg_pready),
    .cfg_pslverr (cfg_pslverr),
    .test_mode   (test_mode),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef enum int {
    GEN_NONE,
    GEN_STREAM,
    GEN_QUARTER,
    GEN_RANDOM,
    GEN_SLICE_LOOKUPS,
    GEN_SLICE_UPDATES
  } generator_t;

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_BURSTS
  } ready_policy_t;

  typedef struct {
    request_t request;
    longint   at;
  } item_t;

  typedef struct {
    int     tag;
    probe_t probe;
    probe_t holders;
    longint accepted;
  } expect_t;

  typedef enum int {
    COLUMN_ALLOCATE,
    COLUMN_FILL,
    COLUMN_CUT
  } column_step_t;

  typedef enum int {
    CFG_TRIAL_IDLE,
    CFG_TRIAL_SNAPSHOT,
    CFG_TRIAL_CLEAR
  } cfg_trial_t;

  reference_model model;
  string          test_name = "registers";
  int             seed      = 1;
  bit [31:0]      rng       = 32'h2545_f491;
  longint         cycle     = 0;
  longint         watchdog_cycles = 200_000;
  int             errors    = 0;

  // Request side, per port
  item_t          pending       [PORTS][$];
  request_t       current       [PORTS];
  bit             presented     [PORTS];
  bit             taken         [PORTS];
  generator_t     generator     [PORTS];
  int             request_rate  [PORTS];
  int             stream_slice  [PORTS];
  int             next_tag      [PORTS];
  longint         accepted_total [PORTS];
  bit             all_ready;

  // Response side, per port
  ready_policy_t  ready_policy  [PORTS];
  int             ready_left    [PORTS];
  bit             ready_state   [PORTS];
  bit             last_valid    [PORTS];
  bit             last_ready    [PORTS];
  logic [RSP_BITS-1:0] last_data [PORTS];
  longint         consumed_total [PORTS];
  expect_t        expected      [PORTS][SLICES][$];
  int             tag_owner     [PORTS][1 << TAG_BITS];
  int             outstanding;
  bit             record_order = 1'b0;
  int             served_slices [PORTS][$];

  // Core reset sequencing
  bit             core_reset_request = 1'b0;
  int             core_reset_left    = 0;
  longint         core_reset_cycle   = 0;
  longint         core_release_cycle = 0;
  bit             awaiting_ready     = 1'b1;
  int             ready_latency      = 0;
  longint         last_accept_cycle  = -1;

  // Broadcast expectation, with a window in which either probe is allowed
  bit             broadcast_on    = 1'b0;
  longint         broadcast_from  = -1;
  longint         broadcast_until = -1;

  // Latency
  bit             check_latency   = 1'b0;
  int             worst_latency   = 0;

  // Register port
  bit             cfg_aligned     = 1'b0;
  bit             cfg_strict      = 1'b1;
  longint         cfg_done_cycle  = 0;
  int unsigned    held_lookups    = 0;
  int unsigned    held_updates    = 0;

  bit [HASH_IN-1:0] hash_pool [HASH_POOL];

  // Lines with chosen bucket indices, hash h in bits 4h+3 to 4h of a word
  typedef bit [BUCKET_WORD_BITS-1:0] bucket_word_t;

  bit [HASH_IN-1:0] basis_line  [BUCKET_WORD_BITS];
  bucket_word_t     basis_word  [BUCKET_WORD_BITS];
  bit               basis_found [BUCKET_WORD_BITS];

  // Cores that hold or are filling each directed line
  bit             track_holders = 1'b0;
  address_t       tracked_line    [$];
  probe_t         tracked_holders [$];

  // Ports of the lookups accepted for one slice, in acceptance order
  int             logged_slice = -1;
  int             lookup_log [$];

  int             exposed_sets    = 0;
  int             snapshots_taken = 0;
  int             snapshots_lost  = 0;

  // Set only to see a directed run fail on a wrong expectation
  bit             break_expectation = 1'b0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void finish_bench();
    foreach (core_pulses[edges]) begin
      $display("resets: %0d of rst_core_n over %0d clk_core edges", core_pulses[edges], edges);
    end
    foreach (cfg_pulses[edges]) begin
      $display("resets: %0d of rst_cfg_n over %0d clk_cfg edges", cfg_pulses[edges], edges);
    end
    $display("summary: test %s, %0d cycles, %0d requests, %0d responses, %0d errors",
             test_name, cycle,
             accepted_total[0] + accepted_total[1] + accepted_total[2] + accepted_total[3],
             consumed_total[0] + consumed_total[1] + consumed_total[2] + consumed_total[3],
             errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  function automatic bit [31:0] next_random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int pick(int range);
    return int'(next_random() % 32'(range));
  endfunction

  function automatic bit [63:0] random_word();
    return {next_random(), next_random()};
  endfunction

  function automatic address_t pool_address(int slice);
    int sets [4] = '{0, 1, 2, SETS - 1};
    if (pick(10) == 0) begin
      return make_address(slice, pick(SETS), HASH_IN'(next_random()));
    end
    return make_address(slice, sets[pick(4)], hash_pool[pick(8)]);
  endfunction

  // Any set of the slice and one of many lines in it
  function automatic address_t spread_address(int slice);
    return make_address(slice, pick(SETS), hash_pool[pick(HASH_POOL)]);
  endfunction

  function automatic address_t stream_address(int slice);
    return pick(2) == 0 ? pool_address(slice) : spread_address(slice);
  endfunction

  // Lookups take a tag that no outstanding response on the port carries
  function automatic int reserve_tag(int port);
    int tag = next_tag[port];
    while (tag_owner[port][tag] != TAG_FREE) begin
      tag = (tag + 1) % (1 << TAG_BITS);
    end
    tag_owner[port][tag] = TAG_PENDING;
    next_tag[port]       = (tag + 1) % (1 << TAG_BITS);
    return tag;
  endfunction

  function automatic request_t lookup_request(int port, address_t address, int core);
    return make_request(address, core, OP_LOOKUP, random_word(), reserve_tag(port));
  endfunction

  function automatic request_t allocate_request(address_t address, int core);
    return make_request(address, core, OP_ALLOCATE, random_word(), pick(1 << TAG_BITS));
  endfunction

  function automatic request_t evict_request(address_t address, int core, occupancy_t occupancy);
    return make_request(address, core, OP_EVICT, occupancy, pick(1 << TAG_BITS));
  endfunction

  function automatic request_t reserved_request(address_t address);
    return make_request(address, pick(CORES), OP_RESERVED, random_word(), pick(1 << TAG_BITS));
  endfunction

  // A core's remaining lines, a full clear or noise. Random traffic keeps no
  // L2 contents, so these vectors follow no requester rule. Such runs compare
  // each probe with the reference model exactly, and the superset is checked
  // only on the directed lines of inflight_fill.
  function automatic occupancy_t evict_occupancy(address_t address, int core);
    int choice = pick(4);
    if (choice == 0) begin
      return '0;
    end
    if (choice == 1) begin
      return random_word();
    end
    return model.column(address_slice(address), address_set(address), core)
         & (random_word() | random_word());
  endfunction

  function automatic bucket_word_t bucket_word(bit [HASH_IN-1:0] hashed);
    address_t     address = make_address(0, 0, hashed);
    bucket_word_t word;
    for (int h = 0; h < HASHES; h++) begin
      word[BUCKET_BITS*h +: BUCKET_BITS] = bucket_index(h, address);
    end
    return word;
  endfunction

  // The indices are parities of the hash input, so the 29 single-bit inputs
  // reduce to one basis line per bit of the word, and sums of basis lines
  // reach every word because the 16 matrix rows have rank 16. Each input
  // takes 16 steps of one flat loop, from the top bit of its word down.
  function automatic void build_basis();
    bit [HASH_IN-1:0] line;
    bucket_word_t     word;

    for (int step = 0; step < HASH_IN * BUCKET_WORD_BITS; step++) begin
      int b = BUCKET_WORD_BITS - 1 - step % BUCKET_WORD_BITS;
      if (b == BUCKET_WORD_BITS - 1) begin
        line = HASH_IN'(1) << (step / BUCKET_WORD_BITS);
        word = bucket_word(line);
      end
      if (word[b] && !basis_found[b]) begin
        basis_line[b]  = line;
        basis_word[b]  = word;
        basis_found[b] = 1'b1;
        word           = '0;
      end else if (word[b]) begin
        line ^= basis_line[b];
        word ^= basis_word[b];
      end
    end
  endfunction

  function automatic address_t bucket_line(int slice, int set, bucket_word_t buckets);
    bucket_word_t     rest = buckets;
    bit [HASH_IN-1:0] line = '0;

    for (int b = BUCKET_WORD_BITS - 1; b >= 0; b--) begin
      if (rest[b] && basis_found[b]) begin
        line ^= basis_line[b];
        rest ^= basis_word[b];
      end
    end
    if (bucket_word(line) != buckets) begin
      fail($sformatf("no line has buckets %04h", buckets));
    end
    return make_address(slice, set, line);
  endfunction

  function automatic request_t random_request(int port, address_t address);
    int core   = pick(CORES);
    int choice = pick(100);
    if (choice < 50) begin
      return lookup_request(port, address, core);
    end
    if (choice < 80) begin
      return allocate_request(address, core);
    end
    if (choice < 97) begin
      return evict_request(address, core, evict_occupancy(address, core));
    end
    return reserved_request(address);
  endfunction

  function automatic void push(int port, request_t request, longint at);
    item_t item;
    item.request = request;
    item.at      = at;
    pending[port].push_back(item);
  endfunction

  // Next request from the port's generator for edge `cycle`
  function automatic bit generate_request(int port, output request_t request);
    int       slice;
    address_t address;

    case (generator[port])
      GEN_STREAM: begin
        slice   = int'((2 * port + cycle) % SLICES);
        address = stream_address(slice);
        if ((((cycle >> 3) + port) & 1) == 0) begin
          request = lookup_request(port, address, pick(CORES));
        end else if (pick(2) == 0) begin
          request = allocate_request(address, pick(CORES));
        end else begin
          int core = port * 4 + pick(4);
          request = evict_request(address, core, evict_occupancy(address, core));
        end
        return 1'b1;
      end

      GEN_QUARTER: begin
        if (cycle % 4 != 0) begin
          return 1'b0;
        end
        slice   = int'((cycle / 4) % SLICES);
        request = lookup_request(port, pool_address(slice), pick(CORES));
        return 1'b1;
      end

      GEN_RANDOM: begin
        if (cycle != core_release_cycle && pick(100) >= request_rate[port]) begin
          return 1'b0;
        end
        request = random_request(port, stream_address(pick(SLICES)));
        return 1'b1;
      end

      GEN_SLICE_LOOKUPS: begin
        request = lookup_request(port, pool_address(stream_slice[port]), pick(CORES));
        return 1'b1;
      end

      GEN_SLICE_UPDATES: begin
        address = pool_address(stream_slice[port]);
        request = allocate_request(address, pick(CORES));
        return 1'b1;
      end

      default: begin
        return 1'b0;
      end
    endcase
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  function automatic void accept(int port, request_t request);
    address_t address = request_address(request);
    int       slice   = address_slice(address);
    probe_t   probe   = model.apply(port, request);
    expect_t  entry;

    if (track_holders) begin
      update_holders(request);
    end
    accepted_total[port]++;
    last_accept_cycle = cycle;
    if (request_op(request) != OP_LOOKUP) begin
      return;
    end
    entry.tag      = request_tag(request);
    entry.probe    = probe;
    entry.holders  = holders_of(address);
    entry.accepted = cycle;
    if (slice == logged_slice) begin
      lookup_log.push_back(port);
    end
    expected[port][slice].push_back(entry);
    tag_owner[port][entry.tag] = slice;
    outstanding++;
  endfunction

  function automatic int tracked_index(address_t address);
    foreach (tracked_line[i]) begin
      if (tracked_line[i] == address) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic probe_t holders_of(address_t address);
    int line = tracked_index(address);
    return line < 0 ? '0 : tracked_holders[line];
  endfunction

  // A directed eviction names its victim in the tag field, which the block
  // ignores for updates.
  function automatic void update_holders(request_t request);
    int line;
    case (request_op(request))
      OP_ALLOCATE: begin
        line = tracked_index(request_address(request));
        if (line >= 0) begin
          tracked_holders[line][request_core(request)] = 1'b1;
        end
      end

      OP_EVICT: begin
        line = request_tag(request);
        if (line < tracked_line.size()) begin
          tracked_holders[line][request_core(request)] = 1'b0;
        end
      end

      default: begin
      end
    endcase
  endfunction

  function automatic void consume(int port, logic [RSP_BITS-1:0] data);
    int      tag   = int'(data[TAG_BITS-1:0]);
    probe_t  probe = data[RSP_BITS-1:TAG_BITS];
    int      slice = tag_owner[port][tag];
    int      latency;
    probe_t  primary;
    probe_t  other;
    expect_t entry;

    consumed_total[port]++;
    if (slice == TAG_FREE || slice == TAG_PENDING) begin
      fail($sformatf("port %0d: response with tag %03h matches no accepted lookup", port, tag));
      return;
    end
    entry = expected[port][slice].pop_front();
    outstanding--;
    if (record_order) begin
      served_slices[port].push_back(slice);
    end
    tag_owner[port][tag] = TAG_FREE;
    if (entry.tag != tag) begin
      fail($sformatf("port %0d slice %0d: tag %03h returned ahead of %03h", port, slice, tag, entry.tag));
      tag_owner[port][entry.tag] = TAG_FREE;
      return;
    end

    primary = broadcast_on ? '1 : entry.probe;
    other   = broadcast_on ? entry.probe : '1;
    if (probe != primary
        && !(probe == other && entry.accepted <= broadcast_until && cycle >= broadcast_from)) begin
      fail($sformatf("port %0d slice %0d tag %03h: probe %04h, expected %04h (accepted %0d, CTRL changed %0d to %0d)",
                     port, slice, tag, probe, primary, entry.accepted, broadcast_from, broadcast_until));
    end
    if ((probe & entry.holders) != entry.holders) begin
      fail($sformatf("port %0d slice %0d tag %03h: probe %04h leaves out holders %04h",
                     port, slice, tag, probe, entry.holders));
    end

    latency = int'(cycle - entry.accepted - 1);
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
    if (check_latency && latency != (FAR_SLICES[slice] ? FAR_LATENCY : NEAR_LATENCY)) begin
      fail($sformatf("port %0d slice %0d: lookup latency %0d cycles", port, slice, latency));
    end
  endfunction

  // Requests accepted before a core reset are lost with their responses
  function automatic void flush_after_core_reset();
    foreach (expected[p, s]) begin
      while (expected[p][s].size() > 0) begin
        expect_t entry = expected[p][s].pop_front();
        tag_owner[p][entry.tag] = TAG_FREE;
      end
    end
    foreach (last_valid[p]) begin
      last_valid[p] = 1'b0;
    end
    outstanding = 0;
    model.core_reset();
  endfunction

  // ==========================================================================
  // Core-side driver, on the falling edge
  // ==========================================================================

  // Every port is sampled half a cycle before the rising edge it meets; outputs
  // come from registers, so the values seen here are the ones that edge samples.
  always @(negedge clk_core) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      finish_bench();
    end

    // Release, unless the reset is timed by its own task
    if (!rst_core_n && core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_core_n         = 1'b1;
        core_release_cycle = cycle;
      end
    end

    check_reset_outputs();
    serve_responses();

    // A response taken at the edge that meets the assertion is still checked
    if (rst_core_n && core_reset_request) begin
      rst_core_n         = 1'b0;
      core_reset_left    = CORE_RESET_CYCLES;
      core_reset_request = 1'b0;
      core_reset_cycle   = cycle;
      awaiting_ready     = 1'b1;
      flush_after_core_reset();
    end

    serve_requests();
  end

  function automatic void check_reset_outputs();
    bit any_ready   = 1'b0;
    bit every_ready = 1'b1;

    foreach (req_ready[p]) begin
      any_ready   |= (req_ready[p] === 1'b1);
      every_ready &= (req_ready[p] === 1'b1);
    end

    if (!awaiting_ready) begin
      foreach (req_ready[p]) begin
        if ($isunknown(req_ready[p]) || $isunknown(rsp_valid[p])) begin
          fail($sformatf("port %0d: unknown ready or valid", p));
        end
      end
      all_ready = every_ready;
      return;
    end
    all_ready = 1'b0;

    // The edge that meets the assertion may still complete a handshake; every
    // later edge up to the end of the sweep must see the ports closed.
    if (cycle <= core_reset_cycle) begin
      return;
    end
    foreach (rsp_valid[p]) begin
      if (rsp_valid[p] !== 1'b0) begin
        fail($sformatf("port %0d: response presented in a core reset", p));
      end
    end
    if (!rst_core_n) begin
      if (any_ready) begin
        fail("request port ready while rst_core_n is asserted");
      end
      return;
    end

    if (any_ready && cycle - core_release_cycle < SWEEP_CYCLES - (test_mode ? BYPASS_STAGES : 0)) begin
      fail($sformatf("request port ready %0d cycles after core reset", cycle - core_release_cycle));
    end
    if (every_ready) begin
      awaiting_ready = 1'b0;
      all_ready      = 1'b1;
      ready_latency  = int'(cycle - core_release_cycle);
    end else if (cycle - core_release_cycle > READY_LIMIT) begin
      fail("request ports not ready after core reset");
      finish_bench();
    end
  endfunction

  function automatic bit next_ready(int port);
    case (ready_policy[port])
      READY_LOW: begin
        return 1'b0;
      end

      READY_BURSTS: begin
        if (ready_left[port] <= 0) begin
          ready_state[port] = !ready_state[port];
          ready_left[port]  = ready_state[port] ? 5 + pick(150) : 30 + pick(400);
        end
        ready_left[port]--;
        return ready_state[port];
      end

      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  function automatic void serve_responses();
    for (int p = 0; p < PORTS; p++) begin
      bit ready = next_ready(p);

      rsp_ready[p] = ready;
      if (!awaiting_ready) begin
        if (last_valid[p] && !last_ready[p]
            && (rsp_valid[p] !== 1'b1 || rsp_data[p] !== last_data[p])) begin
          fail($sformatf("port %0d: response changed while held", p));
        end
        if (rsp_valid[p] === 1'b1 && $isunknown(rsp_data[p])) begin
          fail($sformatf("port %0d: unknown response data", p));
        end
        if (rsp_valid[p] === 1'b1 && ready) begin
          consume(p, rsp_data[p]);
        end
      end
      last_valid[p] = (rsp_valid[p] === 1'b1) && !awaiting_ready;
      last_ready[p] = ready;
      last_data[p]  = rsp_data[p];
    end
  endfunction

  function automatic void serve_requests();
    for (int p = 0; p < PORTS; p++) begin
      if (taken[p]) begin
        presented[p] = 1'b0;
        taken[p]     = 1'b0;
      end

      if (!presented[p] && rst_core_n) begin
        if (pending[p].size() > 0) begin
          if (pending[p][0].at <= cycle) begin
            item_t item = pending[p].pop_front();
            current[p]   = item.request;
            presented[p] = 1'b1;
          end
        end else begin
          presented[p] = generate_request(p, current[p]);
        end
      end

      if (presented[p] && rst_core_n && req_ready[p] === 1'b1) begin
        taken[p] = 1'b1;
        accept(p, current[p]);
      end

      req_valid[p] = presented[p] && rst_core_n;
      req_data[p]  = current[p];
    end
  endfunction

  // ==========================================================================
  // Reset lengths
  // ==========================================================================

  // Every reset, the first one included, must last exactly its minimum length.
  // Edges are only counted for the summary, because a register reset at a
  // random phase can meet a clk_cfg edge in the same time step.
  realtime core_fell   = 0.0;
  realtime cfg_fell    = 0.0;
  bit      core_low    = 1'b0;
  bit      cfg_low     = 1'b0;
  int      core_edges  = 0;
  int      cfg_edges   = 0;
  int      core_pulses [int];
  int      cfg_pulses  [int];

  // Lengths agree to within half of the 1 ps time step
  function automatic void check_reset_length(string name, realtime length, realtime expected);
    if (length < expected - 0.0005 || length > expected + 0.0005) begin
      fail($sformatf("%s low for %.3f ns, expected %.3f ns", name, length, expected));
    end
  endfunction

  always @(negedge rst_core_n) begin
    core_fell  = $realtime;
    core_low   = 1'b1;
    core_edges = 0;
  end

  always @(posedge clk_core) begin
    if (core_low) begin
      core_edges++;
    end
  end

  always @(posedge rst_core_n) begin
    if (core_low) begin
      check_reset_length("rst_core_n", $realtime - core_fell, CORE_RESET_CYCLES * period_ns);
      if (!core_pulses.exists(core_edges)) begin
        core_pulses[core_edges] = 0;
      end
      core_pulses[core_edges]++;
      core_low = 1'b0;
    end
  end

  always @(negedge rst_cfg_n) begin
    cfg_fell  = $realtime;
    cfg_low   = 1'b1;
    cfg_edges = 0;
  end

  always @(posedge clk_cfg) begin
    if (cfg_low) begin
      cfg_edges++;
    end
  end

  always @(posedge rst_cfg_n) begin
    if (cfg_low) begin
      check_reset_length("rst_cfg_n", $realtime - cfg_fell, CFG_RESET_CYCLES * CFG_PERIOD_NS);
      if (!cfg_pulses.exists(cfg_edges)) begin
        cfg_pulses[cfg_edges] = 0;
      end
      cfg_pulses[cfg_edges]++;
      cfg_low = 1'b0;
    end
  end

  // ==========================================================================
  // Test sequencing helpers
  // ==========================================================================

  function automatic longint accepted_sum();
    return accepted_total[0] + accepted_total[1] + accepted_total[2] + accepted_total[3];
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
    cfg_aligned = 1'b0;
  endtask

  function automatic bit port_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (pending[p].size() > 0 || presented[p] || generator[p] != GEN_NONE) begin
        return 1'b0;
      end
    end
    return outstanding == 0;
  endfunction

  task automatic drain(int limit = 6000);
    longint start = cycle;
    foreach (ready_policy[p]) begin
      ready_policy[p] = READY_HIGH;
    end
    while (!port_idle() || awaiting_ready) begin
      cycles(1);
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles, %0d responses outstanding",
                       limit, outstanding));
        finish_bench();
      end
    end
    cycles(20);
  endtask

  task automatic stop_generators();
    foreach (generator[p]) begin
      generator[p] = GEN_NONE;
    end
  endtask

  task automatic wait_ready();
    longint start = cycle;
    while (!all_ready || rst_core_n !== 1'b1) begin
      cycles(1);
      if (cycle - start > 4 * READY_LIMIT) begin
        fail($sformatf("request ports not ready, ready %b%b%b%b", req_ready[3], req_ready[2],
                       req_ready[1], req_ready[0]));
        finish_bench();
      end
    end
  endtask

  // Core reset from the next falling edge of clk_core
  task automatic core_reset();
    core_reset_request = 1'b1;
    cycles(1);
    while (rst_core_n !== 1'b1 || core_reset_request) begin
      cycles(1);
    end
  endtask

  // Cycle whose rising edge comes next, as the driver counts them
  function automatic longint next_edge_cycle();
    return clk_core ? cycle + 1 : cycle;
  endfunction

  // Holds rst_core_n low for exactly CORE_RESET_CYCLES periods from a point
  // between two edges of clk_core. The release is not on a falling edge, so it
  // is timed here and not counted by the driver.
  task automatic timed_core_reset();
    rst_core_n       = 1'b0;
    core_reset_left  = 0;
    core_reset_cycle = next_edge_cycle();
    awaiting_ready   = 1'b1;
    flush_after_core_reset();

    #(1ns * CORE_RESET_CYCLES * period_ns);
    core_release_cycle = next_edge_cycle();
    rst_core_n         = 1'b1;
  endtask

  // Asserts rst_core_n a quarter period after a rising edge, with every port
  // idle and ready. The first edge after it may still present a response.
  // Both resets together, each at its minimum length. The core reset is the
  // shorter, so both fall at once and the core reset is released first. No
  // fork here: the sign-off build splits it from its join.
  task automatic power_up_resets();
    real core_ns;
    real cfg_ns;

    core_ns = CORE_RESET_CYCLES * period_ns;
    cfg_ns  = CFG_RESET_CYCLES * CFG_PERIOD_NS;
    if (core_ns + 1.0 >= cfg_ns) begin
      fail("the core reset must be shorter than the register reset");
    end

    rst_core_n       = 1'b0;
    core_reset_left  = 0;
    core_reset_cycle = next_edge_cycle();
    awaiting_ready   = 1'b1;
    flush_after_core_reset();
    broadcast_from   = cycle;
    broadcast_until  = WINDOW_OPEN;
    broadcast_on     = 1'b0;
    rst_cfg_n        = 1'b0;

    #(1ns);
    if (cfg_pready !== 1'b0) begin
      fail("cfg_pready still 1 after rst_cfg_n fell");
    end
    #(1ns * (core_ns - 1.0));
    core_release_cycle = next_edge_cycle();
    rst_core_n         = 1'b1;

    #(1ns * (cfg_ns - core_ns));
    broadcast_until = cycle;
    rst_cfg_n       = 1'b1;
    cfg_strict      = 1'b0;
    cfg_aligned     = 1'b0;
  endtask

  task automatic core_reset_between_edges();
    wait_ready();
    @(posedge clk_core);
    #(0.25ns * period_ns);
    foreach (req_ready[p]) begin
      if (req_ready[p] !== 1'b1) begin
        fail($sformatf("port %0d: not ready before a core reset", p));
      end
    end

    fork
      timed_core_reset();
      begin
        #(0.125ns * period_ns);
        foreach (req_ready[p]) begin
          if (req_ready[p] !== 1'b0) begin
            fail($sformatf("port %0d: ready still 1 an eighth of a cycle after rst_core_n fell%s",
                           p, test_mode ? " in test mode" : ""));
          end
        end
      end
    join
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  // Starts at a falling edge of clk_cfg; ends at the falling edge after the access
  task automatic apb(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic slverr);
    int waits = 0;

    if (!cfg_aligned) begin
      @(negedge clk_cfg);
    end
    cfg_psel    = 1'b1;
    cfg_penable = 1'b0;
    cfg_pwrite  = write;
    cfg_paddr   = address;
    cfg_pwdata  = wdata;
    @(negedge clk_cfg);

    cfg_penable = 1'b1;
    while (cfg_pready !== 1'b1) begin
      waits++;
      if (waits > 64) begin
        fail($sformatf("register transfer at %02h never completed", address));
        finish_bench();
      end
      @(negedge clk_cfg);
    end
    if (cfg_strict && waits != 0) begin
      fail($sformatf("register transfer at %02h took %0d access cycles", address, waits + 1));
    end
    cfg_strict     = 1'b1;
    cfg_done_cycle = cycle;
    rdata          = cfg_prdata;
    slverr     = cfg_pslverr;
    if (!write && $isunknown(rdata)) begin
      fail($sformatf("register %02h read unknown data %b", address, rdata));
    end
    @(negedge clk_cfg);

    cfg_psel    = 1'b0;
    cfg_penable = 1'b0;
    cfg_aligned = 1'b1;
  endtask

  function automatic bit mapped(logic [7:0] address);
    return address[1:0] == 2'b00
           && (address <= REG_SNAPSHOT || (address >= REG_COUNT0 && address < REG_COUNT0 + 8 * PORTS));
  endfunction

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    logic slverr;
    apb(1'b0, address, '0, data, slverr);
    if (slverr !== !mapped(address) || (!mapped(address) && data !== '0)) begin
      fail($sformatf("read of %02h: data %08h, error %b", address, data, slverr));
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        slverr;
    apb(1'b1, address, data, unused, slverr);
    if (slverr !== !mapped(address)) begin
      fail($sformatf("write of %02h: error %b", address, slverr));
    end
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, value));
    end
  endtask

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    for (int i = 0; i < 40; i++) begin
      reg_read(REG_STATUS, data);
      if ((data & mask) === value) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS stays %08h", what, data));
  endtask

  // Lookups accepted after the write's edge carry the new setting; pready is
  // seen half a clk_cfg cycle after that edge, which also covers the crossing.
  task automatic set_broadcast(bit value);
    broadcast_from  = cycle;
    broadcast_until = WINDOW_OPEN;
    broadcast_on    = value;
    reg_write(REG_CTRL, 32'(value));
    broadcast_until = cfg_done_cycle;
  endtask

  // Register reset from a falling edge of clk_cfg to the falling edge
  // CFG_RESET_CYCLES periods later, where the next transfer can start at once
  task automatic cfg_reset();
    if (!cfg_aligned) begin
      @(negedge clk_cfg);
    end
    broadcast_from  = cycle;
    broadcast_until = WINDOW_OPEN;
    broadcast_on    = 1'b0;
    rst_cfg_n       = 1'b0;
    for (int i = 0; i < CFG_RESET_CYCLES; i++) begin
      @(posedge clk_cfg);
      @(negedge clk_cfg);
      if (i == 0) begin
        broadcast_until = cycle;
      end
      if (cfg_pready !== 1'b0) begin
        fail("cfg_pready high while rst_cfg_n is asserted");
      end
    end
    rst_cfg_n   = 1'b1;
    cfg_strict  = 1'b0;
    cfg_aligned = 1'b1;
  endtask

  // Register reset at its minimum length, from any point in time
  task automatic timed_cfg_reset();
    broadcast_from  = cycle;
    broadcast_until = WINDOW_OPEN;
    broadcast_on    = 1'b0;
    rst_cfg_n       = 1'b0;
    #(1ns);
    if (cfg_pready !== 1'b0) begin
      fail("cfg_pready still 1 after rst_cfg_n fell");
    end
    #(1ns * (CFG_RESET_CYCLES * CFG_PERIOD_NS - 1.0));
    broadcast_until = cycle;
    rst_cfg_n       = 1'b1;
    cfg_strict      = 1'b0;
    cfg_aligned     = 1'b0;
  endtask

  // Asserts rst_cfg_n a quarter period into the access cycle of a read, while
  // cfg_pready is 1; the transfer is abandoned with the reset.
  task automatic cfg_reset_in_access();
    if (!cfg_aligned) begin
      @(negedge clk_cfg);
    end
    cfg_psel    = 1'b1;
    cfg_penable = 1'b0;
    cfg_pwrite  = 1'b0;
    cfg_paddr   = REG_ID;
    @(posedge clk_cfg);

    #(2.5ns);
    cfg_penable = 1'b1;
    if (cfg_pready !== 1'b1) begin
      fail("cfg_pready low in the access cycle before a register reset");
    end
    cfg_psel    = 1'b0;
    cfg_penable = 1'b0;
    timed_cfg_reset();
  endtask

  // Both resets at their minimum lengths, asserted within one clk_core cycle
  task automatic both_resets();
    fork
      core_reset();
      timed_cfg_reset();
    join
  endtask

  task automatic check_error_flag(input string what);
    poll_status(32'h1d, model.reserved_error ? 32'h05 : 32'h01, what);
  endtask

  // Busy reads 1 from the write's edge, so the read that follows it at once
  // must still see it.
  task automatic take_snapshot();
    logic [31:0] data;

    for (int i = 0; i < 10; i++) begin
      reg_read(REG_SNAPSHOT, data);
      if (data === 32'h0) begin
        break;
      end
    end
    reg_write(REG_SNAPSHOT, 32'h1);
    reg_read(REG_SNAPSHOT, data);
    if (data !== 32'h1) begin
      fail($sformatf("SNAPSHOT reads %08h right after the write", data));
    end
    for (int i = 0; i < SNAPSHOT_POLLS && data !== 32'h0; i++) begin
      reg_read(REG_SNAPSHOT, data);
    end
    if (data !== 32'h0) begin
      fail($sformatf("snapshot not complete in %0d reads, SNAPSHOT reads %08h", SNAPSHOT_POLLS, data));
    end
    held_lookups = model.lookup_count[0];
    held_updates = model.update_count[0];
    model.snapshot();
  endtask

  task automatic clear_error();
    logic [31:0] data;

    reg_write(REG_STATUS, 32'h4);
    reg_read(REG_STATUS, data);
    if (data[4] !== 1'b1) begin
      fail($sformatf("STATUS reads %08h right after an error clear", data));
    end
    for (int i = 0; i < CLEAR_POLLS && data[4] !== 1'b0; i++) begin
      reg_read(REG_STATUS, data);
    end
    if (data[4] !== 1'b0) begin
      fail($sformatf("error clear not complete in %0d reads, STATUS %08h", CLEAR_POLLS, data));
    end
    model.reserved_error = 1'b0;
  endtask

  task automatic check_counters(input int ports, input string what);
    for (int p = 0; p < ports; p++) begin
      expect_reg(REG_COUNT0 + 8'(8 * p),     model.lookup_count[p], {what, ", lookups"});
      expect_reg(REG_COUNT0 + 8'(8 * p + 4), model.update_count[p], {what, ", updates"});
    end
  endtask

  // ==========================================================================
  // End-of-run check
  // ==========================================================================

  // Credits at rest. With rsp_ready held low on port p and every request of p
  // aimed at one slice, the port accepts exactly: its input queue (4), the
  // slice's request credits (8, the slice queue), the slice's response credits
  // (8, its response buffer) and the output queue of p (4). Nothing else holds
  // a request once the slice stops issuing, so one credit lost or gained on
  // either link moves the count by one. Four slices run at once on four ports,
  // since their queues, buffers and credits are disjoint.
  task automatic check_credits();
    for (int half = 0; half < 2; half++) begin
      longint start_count [PORTS];

      for (int p = 0; p < PORTS; p++) begin
        int slice = 2 * p + half;
        ready_policy[p] = READY_LOW;
        start_count[p]       = accepted_total[p];
        for (int i = 0; i < PATH_CAPACITY + 6; i++) begin
          push(p, lookup_request(p, pool_address(slice), pick(CORES)), cycle + 1);
        end
      end

      settle();

      for (int p = 0; p < PORTS; p++) begin
        longint count = accepted_total[p] - start_count[p];
        if (count != PATH_CAPACITY) begin
          fail($sformatf("credit check: port %0d to slice %0d took %0d lookups, expected %0d",
                         p, 2 * p + half, count, PATH_CAPACITY));
        end
      end
      drain();
    end
  endtask

  task automatic finish_run();
    stop_generators();
    drain();
    cycles(40);
    check_credits();
    cycles(20);
    foreach (rsp_valid[p]) begin
      if (rsp_valid[p] !== 1'b0 || req_ready[p] !== 1'b1) begin
        fail($sformatf("port %0d not idle at the end", p));
      end
    end
    finish_bench();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic print_window(longint from_cycle, longint to_cycle);
    $display("FIGURE steady_from_ns %0d", longint'(real'(from_cycle) * period_ns));
    $display("FIGURE steady_to_ns %0d", longint'(real'(to_cycle) * period_ns));
  endtask

  // Port p sends its i-th request to slice (2p + i) mod 8, so the ports keep
  // pace with each other.
  task automatic fill_every_set();
    int position [SLICES] = '{default: 0};

    // Every core's column in every set
    for (int i = 0; i < SLICES * SETS * CORES / PORTS; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        int       slice   = (2 * p + i) % SLICES;
        int       set     = position[slice] / CORES;
        int       core    = position[slice] % CORES;
        address_t address = make_address(slice, set, HASH_IN'(next_random()));
        push(p, evict_request(address, core, random_word() | random_word()), cycle + 1);
        position[slice]++;
      end
    end
    drain();

    // Many lines per set
    position = '{default: 0};
    for (int i = 0; i < SLICES * SETS * LINES_PER_SET / PORTS; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        int       slice   = (2 * p + i) % SLICES;
        int       set     = position[slice] / LINES_PER_SET;
        address_t address = make_address(slice, set, HASH_IN'(next_random()));
        push(p, lookup_request(p, address, pick(CORES)), cycle + 1);
        position[slice]++;
      end
    end
    drain();
  endtask

  task automatic test_full_load();
    longint start;
    longint start_count;
    longint total;

    fill_every_set();
    foreach (generator[p]) begin
      generator[p] = GEN_STREAM;
    end
    cycles(200);

    start       = cycle;
    start_count = accepted_total[0] + accepted_total[1] + accepted_total[2] + accepted_total[3];
    cycles(3000);
    total = accepted_total[0] + accepted_total[1] + accepted_total[2] + accepted_total[3] - start_count;
    $display("FIGURE requests_per_kcycle %0d", total * 1000 / (cycle - start));
    print_window(start, cycle);
    if (total * 1000 / (cycle - start) < 4000) begin
      fail($sformatf("full load took %0d requests in %0d cycles", total, cycle - start));
    end
  endtask

  task automatic test_idle();
    longint start;
    cycles(100);
    start = cycle;
    cycles(3000);
    print_window(start, cycle);
  endtask

  task automatic test_quarter();
    longint start;
    longint start_count;

    for (int i = 0; i < 64; i++) begin
      address_t address = pool_address(i % SLICES);
      push(1, allocate_request(address, pick(CORES)), cycle + 1);
    end
    drain();

    generator[0] = GEN_QUARTER;
    cycles(100);
    start       = cycle;
    start_count = accepted_total[0];
    cycles(3000);
    print_window(start, cycle);
    if (accepted_total[0] - start_count != (cycle - start) / 4) begin
      fail($sformatf("quarter load took %0d lookups in %0d cycles", accepted_total[0] - start_count,
                     cycle - start));
    end
  endtask

  // Every bucket of every core, in two new sets of each slice. All cores
  // allocate one line V of the set, and each lookup has V's buckets in all
  // hashes but one, so its probe shows one bucket of every core. The lookups
  // run on the words that the sweep wrote, and again after each core's column
  // was filled by one eviction and cut back to V's buckets by another. V has
  // bucket 0 in one set and bucket 8 in the other, so all 64 buckets are seen.
  function automatic address_t column_line(int slice, int index, int hash, int bucket);
    bucket_word_t word;
    for (int h = 0; h < HASHES; h++) begin
      word[BUCKET_BITS*h +: BUCKET_BITS] = BUCKET_BITS'(h == hash ? bucket : 8 * index);
    end
    return bucket_line(slice, COLUMN_SET + index, word);
  endfunction

  // One flat loop each, so that the simulator does not unroll the nested
  // loops into a thousand inlined copies of the line search.
  task automatic column_updates(column_step_t step);
    for (int i = 0; i < CORES * COLUMN_SETS * SLICES; i++) begin
      int       slice = i % SLICES;
      int       index = (i / SLICES) % COLUMN_SETS;
      int       core  = i / (SLICES * COLUMN_SETS);
      address_t line  = column_line(slice, index, -1, 0);
      request_t request;
      case (step)
        COLUMN_ALLOCATE: request = allocate_request(line, core);
        COLUMN_FILL:     request = evict_request(line, core, '1);
        default:         request = evict_request(line, core, occupancy_of('{line}));
      endcase
      push(i % PORTS, request, cycle + 1);
    end
    drain();
  endtask

  task automatic column_lookups();
    for (int i = 0; i < HASHES * BUCKETS * COLUMN_SETS * SLICES; i++) begin
      int       slice  = i % SLICES;
      int       index  = (i / SLICES) % COLUMN_SETS;
      int       bucket = (i / (SLICES * COLUMN_SETS)) % BUCKETS;
      int       hash   = i / (SLICES * COLUMN_SETS * BUCKETS);
      int       port   = i % PORTS;
      address_t line   = column_line(slice, index, hash, bucket);
      probe_t   hits   = bucket == 8 * index ? '1 : '0;
      if (model.probe(line) != hits) begin
        fail($sformatf("slice %0d set %0d: the model probes hash %0d bucket %0d as %04h",
                       slice, COLUMN_SET + index, hash, bucket, model.probe(line)));
      end
      push(port, lookup_request(port, line, pick(CORES)), cycle + 1);
    end
    drain();
  endtask

  task automatic probe_columns();
    build_basis();
    column_updates(COLUMN_ALLOCATE);
    column_lookups();
    column_updates(COLUMN_FILL);
    column_updates(COLUMN_CUT);
    column_lookups();
  endtask

  task automatic test_latency();
    probe_columns();

    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        address_t address = pool_address(s);
        if (pick(3) != 0) begin
          push(p, allocate_request(address, pick(CORES)), cycle + 1);
          push(p, allocate_request(pool_address(s), pick(CORES)), cycle + 1);
        end
        drain();
        check_latency = 1'b1;
        push(p, lookup_request(p, address, pick(CORES)), cycle + 1);
        drain();
        check_latency = 1'b0;
      end
    end
    $display("FIGURE lookup_latency_cycles %0d", worst_latency);
  endtask

  task automatic run_random(int length);
    longint stop = cycle + length;
    foreach (generator[p]) begin
      generator[p] = GEN_RANDOM;
    end
    while (cycle < stop) begin
      foreach (generator[p]) begin
        request_rate[p] = 20 + pick(81);
        ready_policy[p] = pick(3) == 0 ? READY_HIGH : READY_BURSTS;
      end
      cycles(100 + pick(400));
    end
  endtask

  // Same-set chains: two requests d1 cycles apart, then lookups of both lines
  // d2 cycles later, so the second request and the lookups meet the first
  // update at each edge of its read, merge and write in the slice.
  task automatic hazard_chain(int index, bit [1:0] first, bit [1:0] second, int d1, int d2);
    int       slice = index % SLICES;
    int       set   = pick(SETS);
    address_t line_a = make_address(slice, set, HASH_IN'(next_random()));
    address_t line_b = (pick(2) == 0) ? line_a : make_address(slice, set, HASH_IN'(next_random()));
    int       core_a = pick(CORES);
    int       core_b = (pick(2) == 0) ? core_a : pick(CORES);
    int       port_a = pick(PORTS);
    int       port_b = (d1 == 0 || pick(2) == 0) ? (port_a + 1) % PORTS : port_a;
    int       port_c = (d2 == 0 || pick(2) == 0) ? (port_b + 1) % PORTS : port_b;
    longint   start  = cycle + 2;
    request_t request;

    for (int i = 0; i < 2; i++) begin
      bit [1:0] op      = i == 0 ? first : second;
      address_t address = i == 0 ? line_a : line_b;
      int       core    = i == 0 ? core_a : core_b;
      int       port    = i == 0 ? port_a : port_b;
      case (op)
        OP_LOOKUP:   request = lookup_request(port, address, core);
        OP_ALLOCATE: request = allocate_request(address, core);
        default:     request = evict_request(address, core, evict_occupancy(address, core));
      endcase
      push(port, request, start + (i == 0 ? 0 : d1));
    end
    push(port_c, lookup_request(port_c, line_a, core_a), start + d1 + d2);
    push((port_c + 1) % PORTS, lookup_request((port_c + 1) % PORTS, line_b, core_b), start + d1 + d2);
    drain();
  endtask

  task automatic hazard_race();
    int       busy_slice = 5;
    int       slice      = 2;
    int       set        = 17;
    address_t line_a     = make_address(slice, set, hash_pool[0]);
    address_t line_b     = make_address(slice, set, hash_pool[1]);
    address_t line_c     = make_address(3, 9, hash_pool[2]);
    longint   held;

    // Core 5 holds B alone in the set
    push(0, allocate_request(line_b, 5), cycle + 1);
    drain();

    // Port 2 stalls slice 5, so the heads of ports 0 and 1 wait for its credits
    ready_policy[2] = READY_LOW;
    for (int i = 0; i < PATH_CAPACITY + 4; i++) begin
      push(2, lookup_request(2, pool_address(busy_slice), 0), cycle + 1);
    end
    cycles(80);

    // Eviction of B behind the stalled head of port 1, fill of A on port 0
    push(1, lookup_request(1, pool_address(busy_slice), 1), cycle + 1);
    push(1, evict_request(line_b, 5, '0), cycle + 2);
    push(0, lookup_request(0, pool_address(busy_slice), 2), cycle + 3);
    push(0, allocate_request(line_a, 5), cycle + 4);
    push(0, allocate_request(line_c, 7), cycle + 5);
    push(3, lookup_request(3, line_a, 9), cycle + 7);
    push(3, lookup_request(3, line_c, 9), cycle + 8);
    held = consumed_total[3];
    cycles(100);
    if (consumed_total[3] != held) begin
      fail("lookup on port 3 overtook updates held on ports 0 and 1");
    end
    ready_policy[2] = READY_HIGH;
    drain();

    // Same-cycle acceptances apply in port order
    line_a = make_address(6, 40, hash_pool[3]);
    line_b = make_address(1, 41, hash_pool[4]);
    push(1, allocate_request(line_a, 11), cycle + 2);
    push(0, lookup_request(0, line_a, 11), cycle + 2);
    push(0, allocate_request(line_b, 12), cycle + 4);
    push(1, lookup_request(1, line_b, 12), cycle + 4);
    drain();
  endtask

  task automatic test_hazards();
    bit [1:0] pairs [6][2] = '{'{OP_ALLOCATE, OP_ALLOCATE}, '{OP_ALLOCATE, OP_EVICT},
                               '{OP_EVICT, OP_ALLOCATE},    '{OP_EVICT, OP_EVICT},
                               '{OP_ALLOCATE, OP_LOOKUP},   '{OP_EVICT, OP_LOOKUP}};
    int index = 0;

    for (int pair = 0; pair < 6; pair++) begin
      for (int d1 = 0; d1 <= 4; d1++) begin
        for (int d2 = 0; d2 <= 4; d2++) begin
          hazard_chain(index, pairs[pair][0], pairs[pair][1], d1, d2);
          index++;
        end
      end
    end

    // Four ports update one set in the same cycle, then look it up
    for (int i = 0; i < 24; i++) begin
      int slice = i % SLICES;
      int set   = pick(SETS);
      for (int p = 0; p < PORTS; p++) begin
        address_t address = make_address(slice, set, hash_pool[pick(16)]);
        int       core    = pick(CORES);
        push(p, pick(3) == 0 ? evict_request(address, core, evict_occupancy(address, core))
                             : allocate_request(address, core), cycle + 2);
        push(p, lookup_request(p, make_address(slice, set, hash_pool[pick(16)]), core),
             cycle + 2 + pick(5));
      end
      drain();
    end

    hazard_race();
    run_random(1500);
  endtask

  task automatic test_far_stream();
    longint start;
    longint accepted_before;
    longint consumed_before;

    // Back-to-back lookups to far slice 0 from one port
    for (int i = 0; i < 24; i++) begin
      push(0, allocate_request(pool_address(0), pick(CORES)), cycle + 1);
    end
    drain();
    stream_slice[0] = 0;
    generator[0]    = GEN_SLICE_LOOKUPS;
    cycles(100);
    start           = cycle;
    accepted_before = accepted_total[0];
    consumed_before = consumed_total[0];
    cycles(1000);
    if (accepted_total[0] - accepted_before != cycle - start
        || consumed_total[0] - consumed_before != cycle - start) begin
      fail($sformatf("slice 0 took %0d lookups and returned %0d in %0d cycles",
                     accepted_total[0] - accepted_before, consumed_total[0] - consumed_before,
                     cycle - start));
    end
    stop_generators();
    drain();

    // Back-to-back allocations to far slice 7, one every two cycles
    stream_slice[3] = 7;
    generator[3]    = GEN_SLICE_UPDATES;
    cycles(100);
    start           = cycle;
    accepted_before = accepted_total[3];
    cycles(1000);
    if (accepted_total[3] - accepted_before < (cycle - start) / 2 - 2) begin
      fail($sformatf("slice 7 took %0d allocations in %0d cycles",
                     accepted_total[3] - accepted_before, cycle - start));
    end
    stop_generators();
    drain();
  endtask

  // Waits until no port has taken a request for 60 cycles
  task automatic settle();
    longint quiet_since = cycle;
    longint last_total  = -1;

    while (cycle - quiet_since < 60) begin
      longint total = accepted_sum();
      if (total != last_total) begin
        last_total  = total;
        quiet_since = cycle;
      end
      cycles(1);
    end
  endtask

  // The first RSP_QUEUE_DEPTH responses were granted before the wait began.
  // After them, a slice served twice must see every slice that still holds a
  // response served in between.
  task automatic check_rotation(int port);
    int     count     [SLICES];
    int     remaining [SLICES];
    int     last      [SLICES] = '{default: -1};
    int     total     = 0;
    longint start     = accepted_total[port];

    // A different number of responses held in each slice
    ready_policy[port] = READY_LOW;
    foreach (count[s]) begin
      count[s]     = 2 + (3 * s + port) % 7;
      remaining[s] = count[s];
      total       += count[s];
    end
    for (int round = 0; round < RSP_BUFFER_DEPTH; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        if (round < count[s]) begin
          push(port, lookup_request(port, spread_address(s), pick(CORES)), cycle + 1);
        end
      end
    end
    settle();
    if (accepted_total[port] - start != total) begin
      fail($sformatf("port %0d took %0d of %0d lookups with responses held",
                     port, accepted_total[port] - start, total));
    end

    // Release and check the order of service
    served_slices[port].delete();
    record_order = 1'b1;
    drain();
    record_order = 1'b0;

    foreach (served_slices[port][i]) begin
      int slice = served_slices[port][i];
      if (i >= RSP_QUEUE_DEPTH && last[slice] >= RSP_QUEUE_DEPTH) begin
        for (int s = 0; s < SLICES; s++) begin
          if (s != slice && remaining[s] > 0 && last[s] < last[slice]) begin
            fail($sformatf("port %0d: slice %0d served again at response %0d while slice %0d waited",
                           port, slice, i, s));
          end
        end
      end
      last[slice] = i;
      remaining[slice]--;
    end
  endtask

  // The ports send to one slice in turn, one request per cycle, with every
  // response held. Lookups fill the path up to the input queues, which then
  // take 16 requests in 16 cycles, so the slice's order holds 16 rows.
  task automatic order_stress(int slice);
    localparam int FILL      = 8;
    localparam int MIXED     = 6;
    localparam int CAPACITY  = PORTS * (RSP_QUEUE_DEPTH + REQ_QUEUE_DEPTH)
                             + RSP_BUFFER_DEPTH + SLICE_QUEUE_DEPTH;
    address_t lines [4];
    longint   start_total = accepted_sum();
    longint   start       = cycle + 2;

    foreach (lines[i]) begin
      lines[i] = make_address(slice, 20 + i / 2, hash_pool[i]);
    end
    foreach (ready_policy[p]) begin
      ready_policy[p] = READY_LOW;
    end

    // Lookups anywhere in the slice, then a mix on a few lines
    for (int i = 0; i < FILL + MIXED; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        longint   at   = start + PORTS * i + p;
        address_t line = lines[pick(4)];
        int       core = PORTS * p + pick(4);
        int       kind = pick(3);
        if (i < FILL || kind == 0) begin
          push(p, lookup_request(p, i < FILL ? spread_address(slice) : line, pick(CORES)), at);
        end else if (kind == 1) begin
          push(p, allocate_request(line, core), at);
        end else begin
          push(p, evict_request(line, core, evict_occupancy(line, core)), at);
        end
      end
    end

    settle();
    if (accepted_sum() - start_total != CAPACITY) begin
      fail($sformatf("slice %0d: %0d requests taken with responses held, expected %0d", slice,
                     accepted_sum() - start_total, CAPACITY));
    end
    drain();
  endtask

  task automatic test_backpressure();
    for (int p = 0; p < PORTS; p++) begin
      check_rotation(p);
    end
    for (int s = 0; s < SLICES; s++) begin
      order_stress(s);
    end
    run_random(5000);
  endtask

  // Isolated requests with idle gaps, so that every gate closes in between
  task automatic test_isolated();
    for (int round = 0; round < 12; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        int port = pick(PORTS);
        push(port, lookup_request(port, pool_address(s), pick(CORES)), cycle + 1 + pick(12));
      end
      if (round % 3 == 0) begin
        push(pick(PORTS), reserved_request(pool_address(pick(SLICES))), cycle + 1);
        push(pick(PORTS), allocate_request(pool_address(pick(SLICES)), pick(CORES)), cycle + 2);
        push(pick(PORTS), evict_request(pool_address(pick(SLICES)), pick(CORES), random_word()),
             cycle + 3);
      end
      drain();
      cycles(pick(30));
    end
    for (int i = 0; i < 12; i++) begin
      push(0, lookup_request(0, pool_address(pick(SLICES)), pick(CORES)), cycle + 1);
      drain();
    end
  endtask

  // Lines allocated, the block left idle until every gate has closed, then a
  // reset: the lookups presented as the reset ends must all miss.
  task automatic idle_reset(bit both);
    address_t lines [SLICES * 3];

    foreach (lines[i]) begin
      lines[i] = pool_address(i % SLICES);
      push(i % PORTS, allocate_request(lines[i], i % CORES), cycle + 1);
    end
    drain();
    foreach (lines[i]) begin
      push(i % PORTS, lookup_request(i % PORTS, lines[i], 0), cycle + 1);
    end
    drain();
    cycles(150);
    foreach (lines[i]) begin
      push(i % PORTS, lookup_request(i % PORTS, lines[i], 0), cycle + 1 + CORE_RESET_CYCLES);
    end
    if (both) begin
      both_resets();
    end else begin
      core_reset();
    end
    drain();
    poll_status(32'h1d, 32'h01, "after a reset of an idle block");
  endtask

  // One reset, or both, at a given offset into a snapshot or an error clear.
  // After a core reset alone the held counters are the previous snapshot, the
  // counts at a copy made before the reset, or a copy of the cleared counters;
  // only the last of these clears STATUS.core_reset_seen.
  task automatic transfer_trial(bit both, bit clear, int offset);
    logic [31:0] data;
    logic [31:0] lookups;
    logic [31:0] updates;
    int unsigned before_lookups;
    int unsigned before_updates;
    int unsigned old_lookups = held_lookups;
    int unsigned old_updates = held_updates;

    if (clear) begin
      push(0, reserved_request(pool_address(pick(SLICES))), cycle + 1);
      drain();
      poll_status(32'h04, 32'h04, "reserved op before a clear");
    end else begin
      for (int i = 0; i < 1 + pick(4); i++) begin
        push(0, lookup_request(0, pool_address(pick(SLICES)), 0), cycle + 1);
        push(0, allocate_request(pool_address(pick(SLICES)), 1), cycle + 1);
      end
      drain();
    end
    before_lookups = model.lookup_count[0];
    before_updates = model.update_count[0];

    fork
      reg_write(clear ? REG_STATUS : REG_SNAPSHOT, clear ? 32'h4 : 32'h1);
      begin
        wait (cfg_psel === 1'b1);
        cycles(offset);
        if (both) begin
          both_resets();
        end else begin
          core_reset();
        end
      end
    join
    wait_ready();
    poll_status(32'h19, 32'h01, $sformatf("handshakes after a reset at offset %0d", offset));

    reg_read(REG_STATUS, data);
    if (clear && data[2] !== 1'b0) begin
      fail($sformatf("offset %0d: STATUS %08h after a reset in an error clear", offset, data));
    end
    if (!clear && !both) begin
      reg_read(REG_COUNT0, lookups);
      reg_read(REG_COUNT0 + 8'h4, updates);
      if (lookups == 0 && updates == 0) begin
        if (data[1] !== 1'b0) begin
          fail($sformatf("offset %0d: counters copied after the reset, STATUS %08h", offset, data));
        end
      end else if ((lookups != before_lookups || updates != before_updates)
                   && (lookups != old_lookups || updates != old_updates)) begin
        fail($sformatf("offset %0d: held counts %0d %0d, expected %0d %0d or %0d %0d", offset,
                       lookups, updates, before_lookups, before_updates, old_lookups, old_updates));
      end else if (data[1] !== 1'b1) begin
        fail($sformatf("offset %0d: STATUS %08h after a core reset", offset, data));
      end
    end
    model.reserved_error = 1'b0;

    // The handshakes work again
    push(0, lookup_request(0, pool_address(pick(SLICES)), 0), cycle + 1);
    push(0, allocate_request(pool_address(pick(SLICES)), 1), cycle + 2);
    drain();
    take_snapshot();
    check_counters(1, $sformatf("snapshot after a reset at offset %0d", offset));
    if (clear) begin
      push(0, reserved_request(pool_address(pick(SLICES))), cycle + 1);
      drain();
      poll_status(32'h04, 32'h04, "reserved op after a reset in a clear");
      clear_error();
    end
  endtask

  // The write's edge falls 7 to 8 clk_core cycles after psel rises, and the
  // handshake back takes up to four clk_cfg cycles, about 56 clk_core cycles.
  task automatic transfer_sweep(bit both);
    push(0, lookup_request(0, pool_address(0), 0), cycle + 1);
    drain();
    take_snapshot();
    for (int offset = 0; offset <= 72; offset++) begin
      transfer_trial(both, 1'b0, offset);
    end
    for (int offset = 0; offset <= 72; offset++) begin
      transfer_trial(both, 1'b1, offset);
    end
  endtask

  task automatic test_reset_core();
    int functional_latency;

    idle_reset(1'b0);

    // Ready after release, functional and with the reset bypass
    core_reset_between_edges();
    wait_ready();
    functional_latency = ready_latency;

    test_mode = 1'b1;
    core_reset_between_edges();
    wait_ready();
    if (functional_latency - ready_latency != BYPASS_STAGES) begin
      fail($sformatf("ready %0d cycles after release in test mode, %0d in functional mode",
                     ready_latency, functional_latency));
    end

    test_mode = 1'b0;
    core_reset_between_edges();
    wait_ready();
    if (ready_latency != functional_latency) begin
      fail($sformatf("ready %0d cycles after release, %0d before test mode",
                     ready_latency, functional_latency));
    end

    // Core resets in mid-traffic, while the register port keeps working
    for (int i = 0; i < 3; i++) begin
      fork
        run_random(200 + pick(300));
        begin
          logic [31:0] data;
          cycles(100 + pick(100));
          core_reset_request = 1'b1;
          reg_read(REG_STATUS, data);
          expect_reg(REG_ID, {ID_CODE, ID_VERSION, 8'(BUCKETS)}, "ID in a core reset");
        end
      join
      stop_generators();
      drain();
      take_snapshot();
      check_counters(PORTS, "counts after a core reset in traffic");
    end

    // Core reset under full load. The counts must start from 0 at the
    // release, so the edges on either side of the reset must accept requests.
    foreach (generator[p]) begin
      generator[p]    = GEN_STREAM;
      ready_policy[p] = READY_HIGH;
    end
    cycles(150);
    core_reset();
    if (last_accept_cycle != core_reset_cycle - 1) begin
      fail($sformatf("full load: last request before the core reset accepted at %0d, reset at %0d",
                     last_accept_cycle, core_reset_cycle));
    end
    wait_ready();
    if (last_accept_cycle != core_release_cycle + ready_latency) begin
      fail($sformatf("full load: no request accepted as ready rose %0d cycles after release",
                     ready_latency));
    end
    cycles(200);
    stop_generators();
    drain();
    take_snapshot();
    check_counters(PORTS, "counts since the last core reset");
    expect_reg(REG_STATUS, 32'h01, "after a snapshot");

    transfer_sweep(1'b0);
  endtask

  task automatic test_reset_cfg();
    // Register resets in mid-traffic, with the error flag set
    push(2, reserved_request(pool_address(3)), cycle + 1);
    drain();
    poll_status(32'h04, 32'h04, "reserved op");
    for (int i = 0; i < 4; i++) begin
      fork
        run_random(700);
        begin
          logic [31:0] data;
          cycles(100 + pick(100));
          set_broadcast(1'b1);
          cycles(50 + pick(200));
          cfg_reset();
          reg_read(REG_STATUS, data);
          if (data[2] !== 1'b1 || data[0] !== 1'b1) begin
            fail($sformatf("STATUS %08h after a register reset alone", data));
          end
          expect_reg(REG_CTRL, 32'h0, "CTRL after a register reset");
          if (i == 3) begin
            take_snapshot();
          end
        end
      join
      stop_generators();
      drain();
    end
    check_error_flag("after register resets");
    take_snapshot();
    check_counters(PORTS, "counts across register resets");

    // A register reset while a snapshot and a clear are idle, then both run
    cfg_reset_in_access();
    expect_reg(REG_ID, {ID_CODE, ID_VERSION, 8'(BUCKETS)}, "ID after a reset in an access");
    cfg_reset();
    take_snapshot();
    check_counters(PORTS, "snapshot after a register reset");
    clear_error();
    check_error_flag("clear after a register reset");
  endtask

  task automatic test_reset_both();
    idle_reset(1'b1);

    // Both resets at minimum length from random points in traffic
    for (int i = 0; i < 5; i++) begin
      fork
        run_random(300 + pick(300));
        begin
          logic [31:0] data;
          cycles(50 + pick(200));
          if (pick(2) == 0) begin
            set_broadcast(1'b1);
          end
          cycles(pick(50));
          both_resets();
          reg_read(REG_CTRL, data);
          if (data !== 32'h0) begin
            fail($sformatf("CTRL %08h after both resets", data));
          end
        end
      join
      stop_generators();
      drain();
      check_error_flag("after both resets");
    end
    take_snapshot();
    check_counters(PORTS, "counts after both resets");

    transfer_sweep(1'b1);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic        slverr;
    logic [7:0]  unmapped [9] = '{8'h01, 8'h06, 8'h13, 8'h30, 8'h34, 8'h38, 8'h40, 8'h80, 8'hfc};

    // Identity, control and status at rest
    expect_reg(REG_ID, {ID_CODE, ID_VERSION, 8'(BUCKETS)}, "ID");
    expect_reg(REG_CTRL, 32'h0, "CTRL at reset");
    expect_reg(REG_STATUS, 32'h03, "STATUS after the first reset");
    reg_write(REG_CTRL, 32'hffff_fffe);
    expect_reg(REG_CTRL, 32'h0, "CTRL upper bits");
    reg_write(REG_ID, 32'h0);
    expect_reg(REG_ID, {ID_CODE, ID_VERSION, 8'(BUCKETS)}, "ID after a write");
    reg_write(REG_STATUS, 32'h0000_001b);
    expect_reg(REG_STATUS, 32'h03, "STATUS after a write of read-only bits");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data);
      apb(1'b1, unmapped[i], 32'h1, data, slverr);
      if (slverr !== 1'b1) begin
        fail($sformatf("write to unmapped %02h gave no error", unmapped[i]));
      end
    end
    expect_reg(REG_CTRL, 32'h0, "CTRL after unmapped writes");

    // Counters through snapshots; a write without bit 0 starts none
    run_random(600);
    stop_generators();
    drain();
    take_snapshot();
    check_counters(PORTS, "first snapshot");
    check_error_flag("after random traffic");
    clear_error();
    expect_reg(REG_STATUS, 32'h01, "STATUS after a snapshot");
    for (int p = 0; p < PORTS; p++) begin
      push(p, lookup_request(p, pool_address(p), 0), cycle + 1);
    end
    drain();
    reg_write(REG_SNAPSHOT, 32'h2);
    reg_write(REG_COUNT0, 32'h0);
    expect_reg(REG_COUNT0, model.lookup_count[0] - 1, "count without a snapshot");
    expect_reg(REG_SNAPSHOT, 32'h0, "SNAPSHOT at rest");

    // Broadcast: every probe all ones, while updates still apply
    set_broadcast(1'b1);
    expect_reg(REG_CTRL, 32'h1, "CTRL broadcast");
    for (int i = 0; i < 32; i++) begin
      address_t address = pool_address(i % SLICES);
      push(i % PORTS, allocate_request(address, pick(CORES)), cycle + 1);
      push((i + 1) % PORTS, lookup_request((i + 1) % PORTS, address, 0), cycle + 2);
    end
    drain();
    set_broadcast(1'b0);
    for (int i = 0; i < 32; i++) begin
      push(i % PORTS, lookup_request(i % PORTS, pool_address(i % SLICES), 0), cycle + 1);
    end
    drain();

    // Reserved op: dropped, not counted, sticky error
    push(3, reserved_request(pool_address(4)), cycle + 1);
    push(3, lookup_request(3, pool_address(4), 0), cycle + 2);
    drain();
    poll_status(32'h04, 32'h04, "reserved op");
    take_snapshot();
    check_counters(PORTS, "counts after a reserved op");
    reg_write(REG_STATUS, 32'hffff_fffb);
    poll_status(32'h1f, 32'h05, "write of zero to the error bit");

    // Clear by handshake, a clear of a clear flag, and a register reset alone
    clear_error();
    expect_reg(REG_STATUS, 32'h01, "after an error clear");
    clear_error();
    expect_reg(REG_STATUS, 32'h01, "after a clear of a clear flag");
    push(1, reserved_request(pool_address(1)), cycle + 1);
    drain();
    poll_status(32'h04, 32'h04, "second reserved op");
    set_broadcast(1'b1);
    cfg_reset();
    reg_read(REG_STATUS, data);
    if (data[2] !== 1'b1) begin
      fail($sformatf("register reset alone cleared the error, STATUS %08h", data));
    end
    expect_reg(REG_CTRL, 32'h0, "CTRL after a register reset");
    poll_status(32'h1f, 32'h05, "handshakes after a register reset");
    clear_error();
    expect_reg(REG_STATUS, 32'h01, "clear after a register reset");

    // A core reset clears the error and the counters
    push(0, reserved_request(pool_address(0)), cycle + 1);
    drain();
    poll_status(32'h04, 32'h04, "third reserved op");
    core_reset();
    wait_ready();
    poll_status(32'h1f, 32'h03, "after a core reset");
    take_snapshot();
    check_counters(PORTS, "counts after a core reset");
    expect_reg(REG_STATUS, 32'h01, "after a snapshot");
  endtask

  // ==========================================================================
  // Directed review cases
  // ==========================================================================

  // Presents a request and returns once the block has accepted it
  task automatic send(int port, request_t request);
    push(port, request, cycle + 1);
    while (pending[port].size() > 0 || (presented[port] && !taken[port])) begin
      cycles(1);
    end
    cycles(1);
  endtask

  function automatic int track_line(address_t address);
    tracked_line.push_back(address);
    tracked_holders.push_back('0);
    return tracked_line.size() - 1;
  endfunction

  // A new line of the set whose bucket differs from those of the given lines
  // in at least one hash, so that a vector built without it clears its bit
  function automatic address_t exposed_line(int slice, int set, address_t others [$]);
    forever begin
      address_t line = make_address(slice, set, HASH_IN'(next_random()));
      for (int h = 0; h < HASHES; h++) begin
        bit shared = 1'b0;
        foreach (others[i]) begin
          shared |= bucket_index(h, others[i]) == bucket_index(h, line);
        end
        if (!shared && tracked_index(line) < 0) begin
          return line;
        end
      end
    end
  endfunction

  task automatic probe_lines(address_t lines [$], int avoid_port, longint at);
    foreach (lines[i]) begin
      int port = (avoid_port + 1 + pick(PORTS - 1)) % PORTS;
      int core = pick(CORES);
      push(port, lookup_request(port, lines[i], core), at + pick(4));
    end
  endtask

  // Core 3 holds V, W and R in one L2 set and misses A and B there. Both
  // allocations are accepted before A's fill replaces V, and B's fill then
  // replaces W. The first eviction must cover B while B's fill is in flight,
  // which a vector of the lines present in the L2 would not.
  task automatic inflight_trial(int slice, int set);
    localparam int CORE = 3;
    int         sharer = 4 + pick(CORES - 4);
    address_t   line_v;
    address_t   line_w;
    address_t   line_r;
    address_t   line_a;
    address_t   line_b;
    int         index_v;
    int         index_w;
    occupancy_t rule_vector;
    occupancy_t present_vector;
    probe_t     old_probe;
    address_t   none [$];
    int         port;

    line_v  = exposed_line(slice, set, none);
    line_w  = exposed_line(slice, set, '{line_v});
    line_r  = exposed_line(slice, set, '{line_v, line_w});
    line_a  = exposed_line(slice, set, '{line_v, line_w, line_r});
    line_b  = exposed_line(slice, set, '{line_v, line_w, line_r, line_a});
    index_v = track_line(line_v);
    index_w = track_line(line_w);
    void'(track_line(line_r));
    void'(track_line(line_a));
    void'(track_line(line_b));

    // Resident lines, and a sharer of R and A
    send(pick(PORTS), allocate_request(line_v, CORE));
    send(pick(PORTS), allocate_request(line_w, CORE));
    send(pick(PORTS), allocate_request(line_r, CORE));
    send(pick(PORTS), allocate_request(line_r, sharer));
    send(pick(PORTS), allocate_request(line_a, sharer));
    drain();

    // Misses A and B, with B looked up as its allocation is accepted
    send(pick(PORTS), allocate_request(line_a, CORE));
    port = pick(PORTS);
    probe_lines('{line_b, line_b, line_b}, port, cycle + 1);
    send(port, allocate_request(line_b, CORE));

    // A's fill replaces V. In the reference model a vector of the lines
    // present in the L2 clears core 3 from B's probe.
    rule_vector    = occupancy_of('{line_w, line_r, line_a, line_b});
    present_vector = occupancy_of('{line_w, line_r, line_a});
    old_probe      = model.probe_with_column(line_b, CORE, present_vector);
    if (old_probe[CORE] === 1'b0) begin
      exposed_sets++;
    end else begin
      fail($sformatf("slice %0d set %0d: a vector without B keeps core %0d in B's probe %04h",
                     slice, set, CORE, old_probe));
    end
    if (model.probe_with_column(line_b, CORE, rule_vector) != model.probe(line_b)) begin
      fail($sformatf("slice %0d set %0d: the vector that covers B changes B's probe", slice, set));
    end
    port = pick(PORTS);
    probe_lines('{line_b, line_b, line_a, line_v}, port, cycle + 1);
    send(port, make_request(line_a, CORE, OP_EVICT, break_expectation ? present_vector : rule_vector,
                            index_v));

    // B's fill replaces W
    port = pick(PORTS);
    probe_lines('{line_b, line_w, line_r}, port, cycle + 1);
    send(port, make_request(line_b, CORE, OP_EVICT, occupancy_of('{line_r, line_a, line_b}), index_w));
    drain();

    probe_lines('{line_v, line_w, line_r, line_a, line_b}, pick(PORTS), cycle + 1);
    drain();
  endtask

  task automatic test_inflight_fill();
    localparam int TRIALS = 32;
    bit used [SLICES][SETS];

    track_holders = 1'b1;
    for (int i = 0; i < TRIALS; i++) begin
      int slice = i % SLICES;
      int set   = pick(SETS);
      while (used[slice][set]) begin
        set = pick(SETS);
      end
      used[slice][set] = 1'b1;
      inflight_trial(slice, set);
    end
    track_holders = 1'b0;
    $display("inflight_fill: %0d sets, B's probe without core 3 under a vector of resident lines in %0d",
             TRIALS, exposed_sets);
  endtask

  // Port 0 stops taking responses while ports 0 and 1 look up one slice. Port
  // 0's output queue takes its first four, the fifth waits at the head of the
  // slice's response buffer, and port 1's responses behind it wait with it.
  // Here `waiting` counts port 0's responses up to the one that waits.
  task automatic stall_round(int slice, int length);
    localparam int LOOKUPS = 2 * PATH_CAPACITY;
    longint start_consumed [2];
    longint low_since = -1;
    int     waiting   = break_expectation ? RSP_QUEUE_DEPTH + 2 : RSP_QUEUE_DEPTH + 1;
    int     seen      = 0;
    int     ahead     = 0;

    for (int i = 0; i < 24; i++) begin
      push(2, allocate_request(pool_address(slice), pick(CORES)), cycle + 1);
    end
    drain();

    ready_policy[0] = READY_LOW;
    lookup_log.delete();
    logged_slice = slice;
    for (int p = 0; p < 2; p++) begin
      start_consumed[p] = consumed_total[p];
    end
    for (int i = 0; i < LOOKUPS; i++) begin
      push(0, lookup_request(0, pool_address(slice), pick(CORES)), cycle + 1);
      push(1, lookup_request(1, pool_address(slice), pick(CORES)), cycle + 1);
    end

    // Back-pressure reaches request port 0 and stays
    for (int i = 0; i < length; i++) begin
      cycles(1);
      if (req_ready[0] === 1'b1) begin
        low_since = -1;
      end else if (low_since < 0) begin
        low_since = cycle;
      end
    end
    if (low_since < 0 || cycle - low_since < length / 2 || pending[0].size() == 0) begin
      fail($sformatf("slice %0d: req0_ready not held low by the stall (low since %0d, %0d waiting)",
                     slice, low_since, pending[0].size()));
    end

    // Only port 1's responses ahead of the waiting one have left
    foreach (lookup_log[i]) begin
      if (lookup_log[i] == 0) begin
        seen++;
      end
      if (seen < waiting && lookup_log[i] == 1) begin
        ahead++;
      end
    end
    $display("response_stall: slice %0d, req0_ready low for %0d cycles, port 1 took %0d responses",
             slice, cycle - low_since, consumed_total[1] - start_consumed[1]);
    if (consumed_total[0] != start_consumed[0]
        || consumed_total[1] - start_consumed[1] != ahead) begin
      fail($sformatf("slice %0d: ports 0 and 1 took %0d and %0d responses in the stall, expected 0 and %0d",
                     slice, consumed_total[0] - start_consumed[0],
                     consumed_total[1] - start_consumed[1], ahead));
    end

    // Every response returns after the release, checked and in order
    logged_slice = -1;
    drain();
    if (consumed_total[0] - start_consumed[0] != LOOKUPS
        || consumed_total[1] - start_consumed[1] != LOOKUPS) begin
      fail($sformatf("slice %0d: %0d and %0d responses after the stall, expected %0d each", slice,
                     consumed_total[0] - start_consumed[0], consumed_total[1] - start_consumed[1],
                     LOOKUPS));
    end
  endtask

  task automatic test_response_stall();
    stall_round(3, 1500);
    stall_round(6, 1500);
  endtask

  // An odd number of snapshots leaves both toggles at 1, and a core reset
  // alone sets core_reset_seen. A register reset alone then returns the
  // request toggle to 0 at an offset into the sequence and a phase of each
  // clock. It must take no snapshot. With a snapshot write in flight either
  // outcome is allowed, but the counters and core_reset_seen must agree.
  task automatic cfg_after_snapshot_trial(cfg_trial_t kind, int offset);
    real         phase     = period_ns * ((5 * offset) % 8) / 8.0;
    int          early     = 6 + pick(4);
    int          late      = 1 + pick(3);
    int          snapshots = 1 + 2 * pick(2);
    logic [31:0] status;
    logic [31:0] lookups [PORTS];
    logic [31:0] updates [PORTS];
    bit          held    = 1'b1;
    bit          current = 1'b1;
    string       what    = $sformatf("%s at offset %0d", kind.name(), offset);

    // Request toggle at 0, then new counts and an odd number of snapshots
    cfg_reset();
    poll_status(32'h18, 32'h00, {what, ", handshakes before"});
    for (int i = 0; i < early; i++) begin
      push(0, lookup_request(0, pool_address(pick(SLICES)), pick(CORES)), cycle + 1);
      push(1 + pick(PORTS - 1), allocate_request(pool_address(pick(SLICES)), pick(CORES)), cycle + 1);
    end
    drain();
    for (int i = 0; i < snapshots; i++) begin
      take_snapshot();
    end

    core_reset();
    case (kind)
      CFG_TRIAL_IDLE: begin
        fork
          begin
            cycles(offset);
            #(1ns * phase);
            timed_cfg_reset();
          end
          begin
            wait_ready();
            push(pick(PORTS), reserved_request(pool_address(pick(SLICES))), cycle + 1);
            for (int i = 0; i < late; i++) begin
              push(0, lookup_request(0, pool_address(pick(SLICES)), pick(CORES)), cycle + 1);
            end
          end
        join
      end

      default: begin
        wait_ready();
        for (int i = 0; i < late; i++) begin
          push(0, lookup_request(0, pool_address(pick(SLICES)), pick(CORES)), cycle + 1);
        end
        if (kind == CFG_TRIAL_CLEAR) begin
          push(pick(PORTS), reserved_request(pool_address(pick(SLICES))), cycle + 1);
        end
        drain();
        if (kind == CFG_TRIAL_CLEAR) begin
          poll_status(32'h04, 32'h04, {what, ", reserved op"});
        end
        fork
          reg_write(kind == CFG_TRIAL_CLEAR ? REG_STATUS : REG_SNAPSHOT,
                    kind == CFG_TRIAL_CLEAR ? 32'h4 : 32'h1);
          begin
            wait (cfg_psel === 1'b1);
            cycles(offset);
            #(1ns * phase);
            timed_cfg_reset();
          end
        join
      end
    endcase
    drain();

    // What the register port shows
    poll_status(32'h19, 32'h01, {what, ", handshakes after"});
    reg_read(REG_STATUS, status);
    for (int p = 0; p < PORTS; p++) begin
      reg_read(REG_COUNT0 + 8'(8 * p), lookups[p]);
      reg_read(REG_COUNT0 + 8'(8 * p + 4), updates[p]);
      held    &= lookups[p] == model.held_lookup[p] && updates[p] == model.held_update[p];
      current &= lookups[p] == model.lookup_count[p] && updates[p] == model.update_count[p];
    end

    if (kind == CFG_TRIAL_SNAPSHOT && status[1] === 1'b0 && current) begin
      model.snapshot();
      snapshots_taken++;
    end else if (kind == CFG_TRIAL_SNAPSHOT && status[1] === 1'b1 && held) begin
      snapshots_lost++;
    end else if (break_expectation ? !(current && status[1] === 1'b0) : !(held && status[1] === 1'b1)) begin
      fail($sformatf("%s: STATUS %08h, port 0 counts %0d %0d, held %0d %0d, current %0d %0d", what,
                     status, lookups[0], updates[0], model.held_lookup[0], model.held_update[0],
                     model.lookup_count[0], model.update_count[0]));
    end
    if (kind == CFG_TRIAL_CLEAR) begin
      model.reserved_error = status[2];
    end else if (status[2] !== model.reserved_error) begin
      fail($sformatf("%s: STATUS %08h, error flag expected %b", what, status, model.reserved_error));
    end

    // A later snapshot and clear work
    push(2, lookup_request(2, pool_address(pick(SLICES)), pick(CORES)), cycle + 1);
    push(3, allocate_request(pool_address(pick(SLICES)), pick(CORES)), cycle + 1);
    drain();
    take_snapshot();
    check_counters(PORTS, {what, ", later snapshot"});
    check_error_flag({what, ", after the later snapshot"});
    if (!model.reserved_error) begin
      push(pick(PORTS), reserved_request(pool_address(pick(SLICES))), cycle + 1);
      drain();
      check_error_flag({what, ", reserved op"});
    end
    clear_error();
    check_error_flag({what, ", later clear"});
  endtask

  // The offsets cover the sweep after the core reset, and every clk_core
  // cycle of a snapshot (up to 4 clk_cfg cycles) and of a clear (up to 8)
  // from the rise of psel.
  task automatic test_reset_cfg_after_snapshot();
    for (int offset = 0; offset < 80; offset++) begin
      cfg_after_snapshot_trial(CFG_TRIAL_IDLE, offset);
    end
    for (int offset = 0; offset <= 72; offset++) begin
      cfg_after_snapshot_trial(CFG_TRIAL_SNAPSHOT, offset);
    end
    for (int offset = 0; offset <= 128; offset++) begin
      cfg_after_snapshot_trial(CFG_TRIAL_CLEAR, offset);
    end
    $display("reset_cfg_after_snapshot: snapshot writes met by the reset, %0d taken and %0d not",
             snapshots_taken, snapshots_lost);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    model = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    break_expectation = $test$plusargs("break_expectation");
    rng = rng ^ (32'(seed) * 32'h9e37_79b9);
    void'(next_random());

    foreach (hash_pool[i]) begin
      hash_pool[i] = HASH_IN'(next_random());
    end
    foreach (tag_owner[p, t]) begin
      tag_owner[p][t] = TAG_FREE;
    end
    foreach (generator[p]) begin
      generator[p]      = GEN_NONE;
      ready_policy[p]   = READY_HIGH;
      request_rate[p]   = 0;
      next_tag[p]       = 0;
      presented[p]      = 1'b0;
      taken[p]          = 1'b0;
      last_valid[p]     = 1'b0;
      accepted_total[p] = 0;
      consumed_total[p] = 0;
    end
    outstanding = 0;

    case (test_name)
      "full_load":                watchdog_cycles = 20_000;
      "idle":                     watchdog_cycles = 8_000;
      "quarter":                  watchdog_cycles = 8_000;
      "latency":                  watchdog_cycles = 10_000;
      "random_backpressure":      watchdog_cycles = 40_000;
      "hazards":                  watchdog_cycles = 40_000;
      "far_stream":               watchdog_cycles = 10_000;
      "isolated":                 watchdog_cycles = 10_000;
      "reset_core":               watchdog_cycles = 200_000;
      "reset_cfg":                watchdog_cycles = 60_000;
      "reset_both":               watchdog_cycles = 200_000;
      "registers":                watchdog_cycles = 60_000;
      "inflight_fill":            watchdog_cycles = 40_000;
      "response_stall":           watchdog_cycles = 20_000;
      "reset_cfg_after_snapshot": watchdog_cycles = 800_000;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_bench();
      end
    endcase

    // Both resets from the power-up state, at their minimum lengths. They fall
    // just after time 0, so the synchronisers see an assertion edge from any
    // start state; a level held from time 0 would clear them only at their
    // first clock edge.
    #(1ps);
    power_up_resets();
    wait_ready();
    cycles(10);

    case (test_name)
      "full_load":                test_full_load();
      "idle":                     test_idle();
      "quarter":                  test_quarter();
      "latency":                  test_latency();
      "random_backpressure":      test_backpressure();
      "hazards":                  test_hazards();
      "far_stream":               test_far_stream();
      "isolated":                 test_isolated();
      "reset_core":               test_reset_core();
      "reset_cfg":                test_reset_cfg();
      "reset_both":               test_reset_both();
      "inflight_fill":            test_inflight_fill();
      "response_stall":           test_response_stall();
      "reset_cfg_after_snapshot": test_reset_cfg_after_snapshot();
      default:                    test_registers();
    endcase
    finish_run();
  end

endmodule
