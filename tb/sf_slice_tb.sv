// ============================================================================
// sf_slice_tb.sv
// Self-checking testbench of one slice at its link
// ============================================================================

module sf_slice_tb;

  import sf_pkg::*;
  import sf_ref_model::*;

  localparam int     RESET_CYCLES     = 3;
  localparam int     SWEEP_CYCLES     = SETS;
  localparam int     LINES_PER_SET    = 8;
  localparam int     BUCKET_WORD_BITS = HASHES * BUCKET_BITS;
  localparam int     ERROR_PRINTS     = 30;
  localparam int     QUIET_LIMIT      = 3000;
  localparam longint NEVER            = 64'h3fff_ffff_ffff_ffff;

  typedef logic [LINK_REQ_BITS-1:0]    link_word_t;
  typedef logic [LINK_RSP_BITS-1:0]    link_response_t;
  typedef bit   [HASH_IN-1:0]          line_t;
  typedef bit   [BUCKET_WORD_BITS-1:0] bucket_word_t;

  // ==========================================================================
  // Clock and design
  // ==========================================================================

  real  period_ns = 0.714;
  logic clk_core  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(0.5ns * period_ns) clk_core = ~clk_core;
  end

  logic                     rst_n      = 1'b1;
  logic                     req_valid  = 1'b0;
  logic [LINK_REQ_BITS-1:0] req_data   = '0;
  logic                     req_credit;
  logic                     rsp_valid;
  logic [LINK_RSP_BITS-1:0] rsp_data;
  logic                     rsp_credit = 1'b0;
  logic                     init_done;
  logic                     test_mode  = 1'b0;
  logic [SCAN_CHAINS-1:0]   scan_in    = '0;
  logic [SCAN_CHAINS-1:0]   scan_out;

  sf_slice dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_credit (req_credit),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .rsp_credit (rsp_credit),
    .init_done  (init_done),
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef enum int {
    GEN_NONE,
    GEN_FULL_LOAD,
    GEN_LOOKUPS,
    GEN_UPDATES,
    GEN_RANDOM
  } generator_t;

  typedef enum int {
    DRAIN_NOW,
    DRAIN_RANDOM,
    DRAIN_BURSTS,
    DRAIN_HOLD
  } drain_t;

  typedef enum int {
    TRIGGER_NONE,
    TRIGGER_UPDATE,
    TRIGGER_LOOKUP,
    TRIGGER_FULL,
    TRIGGER_SWEEP
  } trigger_t;

  typedef struct {
    link_word_t word;
    longint     not_before;
    bit         exact;
    bit         forced;
    int         id;
  } send_item_t;

  typedef struct {
    int             id;
    bit             lookup;
    link_response_t response;
  } slice_entry_t;

  reference_model model;
  string          test_name     = "full_load";
  int             seed          = 1;
  bit [31:0]      rng           = 32'h6d2b_79f5;
  longint         edge_number   = 0;
  longint         watchdog      = 100_000;
  int             errors        = 0;
  bit             judging       = 1'b0;
  int             reset_edges   = 0;

  // Top side: request credits, sends and the response buffer
  int             request_credits   = SLICE_QUEUE_DEPTH;
  longint         credit_release [$];
  int             credit_delay_max  = 0;
  send_item_t     send_queue [$];
  generator_t     generator         = GEN_NONE;
  int             generator_stalls  = 0;
  int             request_rate      = 100;
  int             rate_left         = 0;
  int             hot_percent       = 0;
  int             hot_sets [4]      = '{0, 1, 2, 3};
  bit             presented         = 1'b0;
  link_word_t     presented_word    = '0;
  int             presented_id      = 0;
  int             next_id           = 0;
  longint         response_buffer [$];
  drain_t         drain_policy      = DRAIN_NOW;
  int             drain_delay_min   = 0;
  int             drain_delay_max   = 0;
  int             drain_percent     = 100;
  int             drain_left        = 0;
  bit             drain_open        = 1'b1;

  // Expected slice state
  slice_entry_t   slice_queue [$];
  int             slice_credits     = RSP_BUFFER_DEPTH;
  bit             update_issued_1   = 1'b0;
  bit             update_issued_2   = 1'b0;
  bit             lookup_issued_1   = 1'b0;
  link_response_t expected_response = '0;
  longint         release_edge      = NEVER;
  longint         done_edge         = NEVER;
  longint         first_issue_edge  = NEVER;
  bit             rst_before        = 1'b1;
  bit             model_dirty       = 1'b1;

  // Reset and mode intents, applied on the falling edge
  longint         reset_planned     = NEVER;
  longint         reset_fall_edge   = NEVER;
  int             reset_left        = 0;
  trigger_t       reset_trigger     = TRIGGER_NONE;
  int             trigger_offset    = 0;
  bit             test_mode_next    = 1'b0;

  // Observations
  longint         issues_seen       = 0;
  longint         responses_seen    = 0;
  longint         pulses_any        = 0;
  longint         responses_any     = 0;
  longint         lookups_taken     = 0;
  longint         requests_taken    = 0;
  longint         offered_in_reset  = 0;
  longint         discarded         = 0;
  longint         lookups_discarded = 0;
  longint         resets_applied    = 0;
  longint         init_rise_edge    = NEVER;
  longint         init_fall_edge    = NEVER;
  bit             init_before       = 1'b0;
  longint         issued_at [int];

  line_t          lines [SETS][LINES_PER_SET];

  // Reset pulses
  realtime        reset_fell        = 0.0;
  bit             reset_low         = 1'b0;
  int             reset_low_edges   = 0;
  int             reset_lengths [int];

  // Solver of hash inputs for chosen bucket indices
  bucket_word_t   pivot_word  [BUCKET_WORD_BITS];
  line_t          pivot_line  [BUCKET_WORD_BITS];
  bit             pivot_found [BUCKET_WORD_BITS];

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("ERROR edge %0d: %s", edge_number, message);
    end
  endfunction

  function automatic void finish_bench();
    foreach (reset_lengths[edges]) begin
      $display("resets: %0d of rst_n over %0d edges", reset_lengths[edges], edges);
    end
    $display("summary: test %s, %0d edges, %0d requests taken, %0d issued, %0d responses, %0d resets, %0d offered in reset, %0d discarded, %0d errors",
             test_name, edge_number, requests_taken, issues_seen, responses_seen, resets_applied,
             offered_in_reset, discarded, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // ==========================================================================
  // Random numbers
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

  function automatic int between(int low, int high);
    return low + pick(high - low + 1);
  endfunction

  function automatic bit [63:0] random_word();
    return {next_random(), next_random()};
  endfunction

  // ==========================================================================
  // Link words
  // ==========================================================================

  function automatic link_word_t lookup_word(int core, int set, line_t line);
    return {OP_LOOKUP, 4'(core), 6'(set), 21'b0, line, 12'(pick(1 << TAG_BITS)), 2'(pick(PORTS))};
  endfunction

  function automatic link_word_t allocate_word(int core, int set, line_t line);
    return {OP_ALLOCATE, 4'(core), 6'(set), 21'b0, line, 12'(pick(1 << TAG_BITS)), 2'(pick(PORTS))};
  endfunction

  function automatic link_word_t evict_word(int core, int set, occupancy_t occupancy);
    return {OP_EVICT, 4'(core), 6'(set), occupancy};
  endfunction

  function automatic bit [1:0] word_op(link_word_t word);
    return word[LINK_OP_LSB +: 2];
  endfunction

  function automatic int word_set(link_word_t word);
    return int'(word[LINK_SET_LSB +: SET_BITS]);
  endfunction

  function automatic line_t word_line(link_word_t word);
    return word[PAYLOAD_HASH_LSB +: HASH_IN];
  endfunction

  function automatic address_t line_address(int set, line_t line);
    return make_address(0, set, line);
  endfunction

  function automatic bucket_word_t bucket_word(line_t line);
    bucket_word_t word;
    for (int h = 0; h < HASHES; h++) begin
      word[BUCKET_BITS*h +: BUCKET_BITS] = bucket_index(h, line_address(0, line));
    end
    return word;
  endfunction

  // ==========================================================================
  // Lines with chosen buckets
  // ==========================================================================

  // Bucket indices are linear in the hash input, so one pivot per index bit
  // is enough to reach every combination of the four indices.
  function automatic void build_solver();
    for (int bit_index = 0; bit_index < HASH_IN; bit_index++) begin
      line_t        line = line_t'(1) << bit_index;
      bucket_word_t word = bucket_word(line);
      for (int b = BUCKET_WORD_BITS - 1; b >= 0; b--) begin
        if (word[b] && pivot_found[b]) begin
          word ^= pivot_word[b];
          line ^= pivot_line[b];
        end else if (word[b]) begin
          pivot_word[b]  = word;
          pivot_line[b]  = line;
          pivot_found[b] = 1'b1;
          break;
        end
      end
    end
    foreach (pivot_found[b]) begin
      if (!pivot_found[b]) begin
        fail($sformatf("hash matrices leave bucket word bit %0d unreachable", b));
      end
    end
  endfunction

  function automatic line_t solve_line(bucket_word_t target);
    bucket_word_t rest = target;
    line_t        line = '0;
    for (int b = BUCKET_WORD_BITS - 1; b >= 0; b--) begin
      if (rest[b]) begin
        rest ^= pivot_word[b];
        line ^= pivot_line[b];
      end
    end
    return line;
  endfunction

  // A random line with the given buckets, from the solution plus a random
  // input that hashes to zero in every bank.
  function automatic line_t bucket_line(bucket_word_t target);
    line_t noise = line_t'(next_random());
    line_t line  = solve_line(target) ^ noise ^ solve_line(bucket_word(noise));
    if (bucket_word(line) != target) begin
      fail($sformatf("no line found for buckets %04h", target));
    end
    return line;
  endfunction

  // Line number k of a spread: bank h takes bucket (2h+1)k + 5h, so every
  // bank meets all 16 buckets over k and the banks differ on most lines.
  function automatic line_t spread_line(int k);
    bucket_word_t target;
    for (int h = 0; h < HASHES; h++) begin
      target[BUCKET_BITS*h +: BUCKET_BITS] = BUCKET_BITS'((2 * h + 1) * k + 5 * h);
    end
    return bucket_line(target);
  endfunction

  // ==========================================================================
  // Request choice
  // ==========================================================================

  function automatic int random_set();
    if (pick(100) < hot_percent) begin
      return hot_sets[pick(4)];
    end
    return pick(SETS);
  endfunction

  function automatic line_t random_line(int set);
    if (pick(4) == 0) begin
      return line_t'(next_random());
    end
    return lines[set][pick(LINES_PER_SET)];
  endfunction

  function automatic occupancy_t random_occupancy(int set, int core);
    case (pick(5))
      0:       return '0;
      1:       return '1;
      2:       return random_word();
      3:       return model.column(0, set, core) & random_word();
      default: return model.column(0, set, core) | (random_word() & random_word() & random_word());
    endcase
  endfunction

  function automatic link_word_t random_lookup(int set);
    return lookup_word(pick(CORES), set, random_line(set));
  endfunction

  function automatic link_word_t random_update(int set);
    int core = pick(CORES);
    if (pick(5) < 3) begin
      return allocate_word(core, set, random_line(set));
    end
    return evict_word(core, set, random_occupancy(set, core));
  endfunction

  function automatic link_word_t random_request(int set);
    return pick(2) == 0 ? random_lookup(set) : random_update(set);
  endfunction

  function automatic bit generate_word(longint at, output link_word_t word);
    case (generator)
      GEN_FULL_LOAD: begin
        if (at % 2 != 0) begin
          return 1'b0;
        end
        word = random_request(pick(SETS));
        return 1'b1;
      end

      GEN_LOOKUPS: begin
        word = random_lookup(random_set());
        return 1'b1;
      end

      GEN_UPDATES: begin
        word = random_update(random_set());
        return 1'b1;
      end

      GEN_RANDOM: begin
        if (rate_left <= 0) begin
          int rates [6] = '{0, 10, 30, 60, 90, 100};
          request_rate = rates[pick(6)];
          rate_left    = between(20, 300);
        end
        rate_left--;
        if (pick(100) >= request_rate) begin
          return 1'b0;
        end
        word = random_request(random_set());
        return 1'b1;
      end

      default: begin
        return 1'b0;
      end
    endcase
  endfunction

  // ==========================================================================
  // Slice model
  // ==========================================================================

  function automatic void take(link_word_t word, int id);
    bit [1:0]     op      = word_op(word);
    int           core    = int'(word[LINK_CORE_LSB +: CORE_BITS]);
    int           set     = word_set(word);
    occupancy_t   payload = word[LINK_PAYLOAD_BITS-1:0];
    int           tag     = int'(word[PAYLOAD_TAG_LSB +: TAG_BITS]);
    int           port    = int'(word[PAYLOAD_PORT_LSB +: PORT_BITS]);
    probe_t       probe;
    slice_entry_t entry;

    if (op == OP_EVICT) begin
      probe = model.apply(0, make_request(line_address(set, '0), core, op, payload, 0));
    end else begin
      probe = model.apply(port, make_request(line_address(set, word_line(word)), core, op, '0, tag));
    end
    model_dirty    = 1'b1;
    entry.id       = id;
    entry.lookup   = (op == OP_LOOKUP);
    entry.response = {probe, 12'(tag), 2'(port)};
    slice_queue.push_back(entry);
    requests_taken++;
    if (entry.lookup) begin
      lookups_taken++;
    end
  endfunction

  // A reset discards everything held on both sides of the link
  function automatic void clear_link();
    discarded += slice_queue.size() + (lookup_issued_1 ? 1 : 0);
    foreach (slice_queue[i]) begin
      lookups_discarded += slice_queue[i].lookup ? 1 : 0;
    end
    lookups_discarded += lookup_issued_1 ? 1 : 0;
    slice_queue.delete();
    slice_credits    = RSP_BUFFER_DEPTH;
    update_issued_1  = 1'b0;
    update_issued_2  = 1'b0;
    lookup_issued_1  = 1'b0;
    done_edge        = NEVER;
    first_issue_edge = NEVER;
    request_credits  = SLICE_QUEUE_DEPTH;
    credit_release.delete();
    response_buffer.delete();
    if (model_dirty) begin
      model.core_reset();
      model_dirty = 1'b0;
    end
  endfunction

  function automatic void check_known();
    if ($isunknown(req_credit) || $isunknown(rsp_valid) || $isunknown(init_done)) begin
      fail($sformatf("unknown output: req_credit %b rsp_valid %b init_done %b",
                     req_credit, rsp_valid, init_done));
    end
    if (rsp_valid === 1'b1 && $isunknown(rsp_data)) begin
      fail($sformatf("unknown response data %h", rsp_data));
    end
  endfunction

  // Outputs of edge `edge_number`, against the slice as scheduled
  function automatic void observe_edge();
    longint       now      = edge_number;
    bit           rst_now  = (rst_n === 1'b1);
    bit           in_reset = (test_mode === 1'b1) ? !rst_now : !rst_before;
    bit           issue;
    slice_entry_t head;

    if (judging) begin
      pulses_any    += req_credit === 1'b1 ? 1 : 0;
      responses_any += rsp_valid === 1'b1 ? 1 : 0;
    end

    // Outputs are judged from the third edge of the first reset, because the
    // flops behind the root gate may take it only then from a random start.
    if (in_reset) begin
      reset_edges++;
      if (!judging && reset_edges >= RESET_CYCLES) begin
        judging = 1'b1;
      end
      if (judging) begin
        check_known();
        if (req_credit !== 1'b0) begin
          fail("req_credit pulse while the slice is in reset");
        end
        if (rsp_valid !== 1'b0) begin
          fail("rsp_valid while the slice is in reset");
        end
        if (init_done !== 1'b0) begin
          fail("init_done high while the slice is in reset");
        end
      end
      if (presented) begin
        offered_in_reset++;
      end
      clear_link();
    end else begin
      issue = slice_queue.size() > 0 && now >= first_issue_edge && !update_issued_2
           && (!slice_queue[0].lookup || slice_credits > 0);

      if (judging) begin
        check_known();
        if (req_credit !== issue) begin
          fail(issue ? $sformatf("no req_credit pulse, request %0d should issue", slice_queue[0].id)
                     : "req_credit pulse without an issue");
        end
        if (lookup_issued_1) begin
          if (rsp_valid !== 1'b1) begin
            fail($sformatf("missing response %h", expected_response));
          end else if (rsp_data !== expected_response) begin
            fail($sformatf("response %h (probe %04h tag %03h port %0d), expected %h (probe %04h tag %03h port %0d)",
                           rsp_data, rsp_data[29:14], rsp_data[13:2], rsp_data[1:0], expected_response,
                           expected_response[29:14], expected_response[13:2], expected_response[1:0]));
          end
        end else if (rsp_valid !== 1'b0) begin
          fail("rsp_valid without a lookup in the probe stage");
        end
        if (init_done !== (now >= done_edge)) begin
          fail($sformatf("init_done %b, expected %b (done at edge %0d)", init_done, now >= done_edge, done_edge));
        end
      end

      if (issue) begin
        head = slice_queue.pop_front();
        issued_at[head.id] = now;
        if (head.lookup) begin
          slice_credits--;
        end
      end
      if (rsp_credit === 1'b1) begin
        slice_credits++;
        if (slice_credits > RSP_BUFFER_DEPTH) begin
          fail("bench returned more response credits than the slice holds");
        end
      end
      update_issued_2   = update_issued_1;
      update_issued_1   = issue && !head.lookup;
      lookup_issued_1   = issue && head.lookup;
      expected_response = head.response;

      // Top side of the link. A returned credit may be spent at the next edge,
      // sooner than the top can, to keep the slice queue as full as allowed.
      if (judging && req_credit === 1'b1) begin
        issues_seen++;
        credit_release.push_back(now + 1 + pick(credit_delay_max + 1));
        if (request_credits + credit_release.size() > SLICE_QUEUE_DEPTH) begin
          fail("more request credits returned than sent");
        end
      end
      if (judging && rsp_valid === 1'b1) begin
        responses_seen++;
        if (response_buffer.size() >= RSP_BUFFER_DEPTH) begin
          fail("response with the top's buffer full");
        end
        response_buffer.push_back(now + between(drain_delay_min, drain_delay_max));
      end

      if (presented) begin
        take(presented_word, presented_id);
      end
    end

    // Start-up edges after a release
    if (rst_now && !rst_before) begin
      release_edge     = now;
      done_edge        = now + SWEEP_CYCLES - (test_mode === 1'b1 ? 1 : 0);
      first_issue_edge = done_edge + 1;
      resets_applied++;
    end

    if (judging) begin
      if (init_done === 1'b1 && !init_before) begin
        init_rise_edge = now;
      end
      if (init_done === 1'b0 && init_before) begin
        init_fall_edge = now;
      end
    end
    init_before = (init_done === 1'b1);
    rst_before  = rst_now;

    // Resets aimed at a phase of the traffic
    if (reset_trigger != TRIGGER_NONE && reset_planned == NEVER && rst_now) begin
      bit fire;
      case (reset_trigger)
        TRIGGER_UPDATE: fire = issue && !head.lookup;
        TRIGGER_LOOKUP: fire = issue && head.lookup;
        TRIGGER_FULL:   fire = response_buffer.size() == RSP_BUFFER_DEPTH && request_credits == 0;
        TRIGGER_SWEEP:  fire = now == release_edge + trigger_offset;
        default:        fire = 1'b0;
      endcase
      if (fire) begin
        reset_planned = reset_trigger == TRIGGER_SWEEP ? now + 1 : now + 1 + trigger_offset;
        reset_trigger = TRIGGER_NONE;
      end
    end
  endfunction

  // ==========================================================================
  // Top-side driver, on the falling edge
  // ==========================================================================

  function automatic bit drain_allowed();
    case (drain_policy)
      DRAIN_HOLD: begin
        return 1'b0;
      end

      DRAIN_RANDOM: begin
        return pick(100) < drain_percent;
      end

      DRAIN_BURSTS: begin
        if (drain_left <= 0) begin
          drain_open = !drain_open;
          drain_left = drain_open ? between(3, 120) : (pick(4) == 0 ? between(100, 400) : between(1, 40));
        end
        drain_left--;
        return drain_open && pick(100) < drain_percent;
      end

      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  // A forced request goes out without a credit, into a slice in reset
  function automatic void present(link_word_t word, int id, bit forced);
    presented      = 1'b1;
    presented_word = word;
    presented_id   = id;
    if (!forced) begin
      request_credits--;
    end
  endfunction

  // Inputs for edge `edge_number + 1`
  function automatic void drive_next();
    longint     upcoming = edge_number + 1;
    link_word_t word;

    // Reset pulse of exactly RESET_CYCLES edges
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
      end
    end else if (reset_planned <= upcoming && rst_n === 1'b1) begin
      rst_n           = 1'b0;
      reset_left      = RESET_CYCLES;
      reset_fall_edge = upcoming;
      reset_planned   = NEVER;
    end
    test_mode = test_mode_next;

    // Request credits coming back
    for (int i = credit_release.size() - 1; i >= 0; i--) begin
      if (credit_release[i] <= upcoming) begin
        request_credits++;
        credit_release.delete(i);
      end
    end

    presented = 1'b0;
    if (send_queue.size() > 0) begin
      if (send_queue[0].not_before <= upcoming) begin
        if (send_queue[0].exact && send_queue[0].not_before < upcoming) begin
          fail($sformatf("request planned for edge %0d presented late", send_queue[0].not_before));
        end
        if (request_credits > 0 || send_queue[0].forced) begin
          send_item_t item = send_queue.pop_front();
          present(item.word, item.id, item.forced);
        end
      end
    end else if (generator != GEN_NONE && judging) begin
      if (generate_word(upcoming, word)) begin
        if (request_credits > 0) begin
          present(word, next_id, 1'b0);
          next_id++;
        end else begin
          generator_stalls++;
        end
      end
    end
    req_valid = presented;
    req_data  = presented ? presented_word : link_word_t'({next_random(), random_word()});

    // One response leaves the buffer per cycle
    rsp_credit = 1'b0;
    if (response_buffer.size() > 0) begin
      if (response_buffer[0] <= edge_number && drain_allowed()) begin
        void'(response_buffer.pop_front());
        rsp_credit = 1'b1;
      end
    end

    scan_in = SCAN_CHAINS'(next_random());
  endfunction

  always @(negedge clk_core) begin
    edge_number++;
    if (edge_number > watchdog) begin
      fail($sformatf("watchdog after %0d edges", edge_number));
      finish_bench();
    end
    observe_edge();
    drive_next();
  end

  // ==========================================================================
  // Reset lengths
  // ==========================================================================

  // Every pulse must span exactly RESET_CYCLES periods and rising edges
  always @(negedge rst_n) begin
    reset_fell      = $realtime;
    reset_low       = 1'b1;
    reset_low_edges = 0;
  end

  always @(posedge clk_core) begin
    if (reset_low) begin
      reset_low_edges++;
    end
  end

  always @(posedge rst_n) begin
    if (reset_low) begin
      realtime length;
      length = $realtime - reset_fell;
      if (length < RESET_CYCLES * period_ns - 0.0005 || length > RESET_CYCLES * period_ns + 0.0005
          || reset_low_edges != RESET_CYCLES) begin
        fail($sformatf("rst_n low for %.3f ns over %0d edges, expected %0d cycles",
                       length, reset_low_edges, RESET_CYCLES));
      end
      if (!reset_lengths.exists(reset_low_edges)) begin
        reset_lengths[reset_low_edges] = 0;
      end
      reset_lengths[reset_low_edges]++;
      reset_low = 1'b0;
    end
  end

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  // Called after a rising edge: the first edge whose inputs are still open
  function automatic longint open_edge();
    return edge_number + 2;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic int send(link_word_t word, longint not_before = 0, bit exact = 1'b0,
                              bit forced = 1'b0);
    send_item_t item;
    item.word       = word;
    item.not_before = not_before;
    item.exact      = exact;
    item.forced     = forced;
    item.id         = next_id;
    next_id++;
    send_queue.push_back(item);
    return item.id;
  endfunction

  function automatic bit link_quiet();
    return send_queue.size() == 0 && generator == GEN_NONE && slice_queue.size() == 0
        && !lookup_issued_1 && response_buffer.size() == 0 && credit_release.size() == 0
        && !presented && rst_n === 1'b1 && reset_planned == NEVER && edge_number > done_edge;
  endfunction

  task automatic wait_quiet(int limit = QUIET_LIMIT);
    longint start = edge_number;
    drain_policy = DRAIN_NOW;
    while (!link_quiet()) begin
      cycles(1);
      if (edge_number - start > limit) begin
        fail($sformatf("link not quiet after %0d edges: %0d to send, %0d in the slice, %0d responses held, %0d credits",
                       limit, send_queue.size(), slice_queue.size(), response_buffer.size(), request_credits));
        finish_bench();
      end
    end
    cycles(4);
  endtask

  task automatic wait_issue(int id, int limit = QUIET_LIMIT);
    longint start = edge_number;
    while (!issued_at.exists(id)) begin
      cycles(1);
      if (edge_number - start > limit) begin
        fail($sformatf("request %0d never issued", id));
        finish_bench();
      end
    end
  endtask

  // Reset at a planned edge, giving back the edge of the first low sample
  task automatic reset_slice(longint at, output longint fall);
    reset_planned = at;
    while (reset_planned != NEVER || rst_n !== 1'b0) begin
      cycles(1);
    end
    fall = reset_fall_edge;
  endtask

  task automatic wait_release();
    while (rst_n !== 1'b1 || reset_left != 0) begin
      cycles(1);
    end
    cycles(2);
  endtask

  // First edge at which the slice takes requests after a reset from `fall`
  function automatic longint first_take_edge(longint fall);
    return fall + RESET_CYCLES + (test_mode_next ? 0 : 1);
  endfunction

  // With responses held, exactly the response credits issue and the queue
  // fills behind them. Both counts must then return to 8.
  task automatic check_credits();
    longint responses_before;
    longint issues_before;

    wait_quiet();
    if (request_credits != SLICE_QUEUE_DEPTH || slice_credits != RSP_BUFFER_DEPTH) begin
      fail($sformatf("idle link holds %0d request and %0d response credits", request_credits, slice_credits));
    end
    responses_before = responses_seen;
    issues_before    = issues_seen;
    drain_policy     = DRAIN_HOLD;
    for (int i = 0; i < SLICE_QUEUE_DEPTH + RSP_BUFFER_DEPTH; i++) begin
      int set = random_set();
      void'(send(random_lookup(set)));
    end
    cycles(40);
    if (responses_seen - responses_before != RSP_BUFFER_DEPTH
        || issues_seen - issues_before != RSP_BUFFER_DEPTH
        || request_credits != 0 || send_queue.size() != 0) begin
      fail($sformatf("credit check: %0d responses and %0d issues with responses held, %0d credits and %0d requests left",
                     responses_seen - responses_before, issues_seen - issues_before, request_credits,
                     send_queue.size()));
    end
    wait_quiet();
    if (responses_seen - responses_before != SLICE_QUEUE_DEPTH + RSP_BUFFER_DEPTH
        || request_credits != SLICE_QUEUE_DEPTH) begin
      fail($sformatf("credit check: %0d responses after release, %0d request credits",
                     responses_seen - responses_before, request_credits));
    end
  endtask

  task automatic finish_run();
    generator     = GEN_NONE;
    reset_trigger = TRIGGER_NONE;
    wait_quiet();
    check_credits();
    cycles(10);
    if (req_credit !== 1'b0 || rsp_valid !== 1'b0 || init_done !== 1'b1) begin
      fail($sformatf("link not idle at the end: req_credit %b rsp_valid %b init_done %b",
                     req_credit, rsp_valid, init_done));
    end
    if (lookups_taken != responses_seen + lookups_discarded) begin
      fail($sformatf("%0d lookups taken, %0d answered and %0d discarded by resets",
                     lookups_taken, responses_seen, lookups_discarded));
    end
    finish_bench();
  endtask

  // Allocations of the pool lines over the given sets
  task automatic allocate_pool(int first_set, int count);
    for (int set = first_set; set < first_set + count; set++) begin
      for (int i = 0; i < LINES_PER_SET; i++) begin
        void'(send(allocate_word(pick(CORES), set % SETS, lines[set % SETS][i])));
      end
    end
  endtask

  task automatic lookup_pool(int first_set, int count);
    for (int set = first_set; set < first_set + count; set++) begin
      for (int i = 0; i < LINES_PER_SET; i++) begin
        void'(send(lookup_word(pick(CORES), set % SETS, lines[set % SETS][i])));
      end
    end
  endtask

  // The sweep's zeros seen through the other banks: every core allocates the
  // diagonal lines of one bucket parity, so a lookup that takes the other
  // parity in one bank reads that bank's swept bit alone.
  task automatic sweep_check(int set, int parity);
    for (int core = 0; core < CORES; core++) begin
      for (int j = parity; j < BUCKETS; j += 2) begin
        void'(send(allocate_word(core, set, bucket_line({4{BUCKET_BITS'(j)}}))));
      end
    end
    for (int h = 0; h < HASHES; h++) begin
      for (int k = 1 - parity; k < BUCKETS; k += 2) begin
        bucket_word_t target;
        for (int g = 0; g < HASHES; g++) begin
          target[BUCKET_BITS*g +: BUCKET_BITS] = g == h ? BUCKET_BITS'(k) : BUCKET_BITS'(parity + 2 * pick(BUCKETS / 2));
        end
        void'(send(lookup_word(pick(CORES), set, bucket_line(target))));
      end
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_full_load();
    realtime window_from;
    longint  issues_before;
    longint  stalls_before;
    int      window = 4000;

    // Every core's column in every set, then many lines
    for (int set = 0; set < SETS; set++) begin
      for (int core = 0; core < CORES; core++) begin
        void'(send(evict_word(core, set, random_word() | random_word())));
      end
    end
    allocate_pool(0, SETS);
    wait_quiet(4 * SETS * (CORES + LINES_PER_SET));

    generator = GEN_FULL_LOAD;
    cycles(200);
    window_from   = $realtime;
    issues_before = issues_seen;
    stalls_before = generator_stalls;
    cycles(window);
    $display("FIGURE steady_from_ns %0d", longint'(window_from));
    $display("FIGURE steady_to_ns %0d", longint'($realtime));
    $display("full_load: %0d requests issued in %0d cycles", issues_seen - issues_before, window);
    if (generator_stalls != stalls_before || issues_seen - issues_before < window / 2 - 2
        || issues_seen - issues_before > window / 2 + 2) begin
      fail($sformatf("full load not steady: %0d issued in %0d cycles, %0d waits for a credit",
                     issues_seen - issues_before, window, generator_stalls - stalls_before));
    end
  endtask

  task automatic lookup_window(int window, int delay);
    longint issues_before;
    longint responses_before;

    credit_delay_max = delay;
    drain_delay_min  = delay;
    drain_delay_max  = delay;
    cycles(30);
    issues_before    = issues_seen;
    responses_before = responses_seen;
    cycles(window);
    $display("lookup_stream: %0d lookups and %0d responses in %0d cycles, credits returned after %0d",
             issues_seen - issues_before, responses_seen - responses_before, window, delay);
    if (issues_seen - issues_before != window || responses_seen - responses_before != window) begin
      fail($sformatf("lookup stream: %0d issued and %0d responses in %0d cycles",
                     issues_seen - issues_before, responses_seen - responses_before, window));
    end
  endtask

  task automatic test_lookup_stream();
    allocate_pool(0, SETS);
    for (int i = 0; i < 64; i++) begin
      int set  = pick(SETS);
      int core = pick(CORES);
      void'(send(evict_word(core, set, random_occupancy(set, core))));
    end
    wait_quiet();

    generator = GEN_LOOKUPS;
    lookup_window(1500, 0);
    lookup_window(1500, 4);
    generator = GEN_NONE;
  endtask

  task automatic test_update_stream();
    longint issues_before;
    longint start;
    int     window = 1600;

    // Offered every second cycle
    wait_quiet();
    for (int i = 0; i < 400; i++) begin
      int set = pick(SETS);
      void'(send(random_update(set), open_edge() + 2 * i, 1'b1));
    end
    wait_quiet();

    // Offered faster than the slice takes them
    generator     = GEN_UPDATES;
    cycles(30);
    issues_before = issues_seen;
    cycles(window);
    $display("update_stream: %0d updates issued in %0d cycles", issues_seen - issues_before, window);
    if (issues_seen - issues_before < window / 2 - 1 || issues_seen - issues_before > window / 2 + 1) begin
      fail($sformatf("update stream: %0d issued in %0d cycles", issues_seen - issues_before, window));
    end
    generator = GEN_NONE;
    wait_quiet();

    // Updates of few sets, then every line read back
    hot_percent = 100;
    generator   = GEN_UPDATES;
    cycles(600);
    generator   = GEN_NONE;
    wait_quiet();
    for (int i = 0; i < 4; i++) begin
      lookup_pool(hot_sets[i], 1);
    end
    hot_percent = 0;
    lookup_pool(0, SETS);
  endtask

  function automatic link_word_t pair_word(int kind, int set, int core);
    case (kind)
      0:       return lookup_word(core, set, lines[set][pick(LINES_PER_SET)]);
      1:       return allocate_word(core, set, lines[set][pick(LINES_PER_SET)]);
      default: return evict_word(core, set, random_occupancy(set, core));
    endcase
  endfunction

  task automatic test_same_set();
    int     set = 37;
    int     ids [4];
    longint base;

    // Schedule example: two updates of one set, then two lookups of it
    wait_quiet();
    for (int round = 0; round < 4; round++) begin
      set    = pick(SETS);
      base   = open_edge() + 1;
      ids[0] = send(allocate_word(pick(CORES), set, lines[set][0]), base, 1'b1);
      ids[1] = send(round % 2 == 0 ? allocate_word(pick(CORES), set, lines[set][1])
                                   : evict_word(pick(CORES), set, random_word()), base + 1, 1'b1);
      ids[2] = send(lookup_word(pick(CORES), set, lines[set][0]), base + 2, 1'b1);
      ids[3] = send(lookup_word(pick(CORES), set, lines[set][1]), base + 3, 1'b1);
      wait_quiet();
      if (issued_at[ids[1]] - issued_at[ids[0]] != 1 || issued_at[ids[2]] - issued_at[ids[0]] != 4
          || issued_at[ids[3]] - issued_at[ids[0]] != 5) begin
        fail($sformatf("schedule example issued at +0 +%0d +%0d +%0d, expected +0 +1 +4 +5",
                       issued_at[ids[1]] - issued_at[ids[0]], issued_at[ids[2]] - issued_at[ids[0]],
                       issued_at[ids[3]] - issued_at[ids[0]]));
      end
    end

    // Pairs at every spacing, on one set and on two
    for (int spacing = 0; spacing <= 6; spacing++) begin
      for (int first = 0; first < 3; first++) begin
        for (int second = 0; second < 3; second++) begin
          for (int other = 0; other < 2; other++) begin
            int set_a = pick(SETS);
            int set_b = other ? (set_a ^ (1 << pick(SET_BITS))) : set_a;
            int core  = pick(CORES);
            base = open_edge() + 1;
            void'(send(pair_word(first, set_a, core), base, 1'b1));
            void'(send(pair_word(second, set_b, pick(2) ? core : pick(CORES)), base + 1 + spacing, 1'b1));
            void'(send(lookup_word(core, set_a, lines[set_a][pick(LINES_PER_SET)]), base + 2 + spacing + pick(4), 1'b1));
            void'(send(lookup_word(core, set_b, lines[set_b][pick(LINES_PER_SET)])));
            cycles(spacing + 10);
          end
        end
      end
    end
    wait_quiet();

    // Updates of one set at full rate, with lookups of it among them
    for (int round = 0; round < 6; round++) begin
      set = pick(SETS);
      for (int i = 0; i < 60; i++) begin
        int core = pick(CORES);
        case (pick(6))
          0, 1:    void'(send(lookup_word(core, set, lines[set][pick(LINES_PER_SET)])));
          2, 3:    void'(send(allocate_word(core, set, lines[set][pick(LINES_PER_SET)])));
          4:       void'(send(evict_word(core, set, random_occupancy(set, core))));
          default: void'(send(allocate_word(core, set ^ 1, lines[set ^ 1][pick(LINES_PER_SET)])));
        endcase
      end
      for (int k = 0; k < BUCKETS; k++) begin
        void'(send(lookup_word(pick(CORES), set, spread_line(k))));
      end
      lookup_pool(set, 1);
      wait_quiet();
    end
  endtask

  task automatic test_random_backpressure();
    generator        = GEN_RANDOM;
    hot_percent      = 40;
    credit_delay_max = 6;
    drain_policy     = DRAIN_BURSTS;
    drain_percent    = 70;
    drain_delay_min  = 0;
    drain_delay_max  = 8;
    for (int phase = 0; phase < 8; phase++) begin
      foreach (hot_sets[i]) begin
        hot_sets[i] = pick(SETS);
      end
      drain_percent = phase % 2 == 0 ? 100 : between(20, 90);
      cycles(1200);
    end
    generator = GEN_NONE;
    wait_quiet();
    lookup_pool(0, SETS);
  endtask

  // Requests around a reset: taken before it, refused while the slice is in
  // reset, then held through the sweep. The refused ones allocate lines that
  // are looked up later, so any effect on the filter shows.
  task automatic early_round(bit mode, bit busy);
    longint fall;
    longint first_from;
    longint release_at;
    longint take_at;
    longint first_issue;
    int     set  = pick(SETS);
    int     core = pick(CORES);
    line_t  held = lines[set][0];
    line_t  refused [6];
    int     first_id;
    longint pulses_before;
    longint responses_before;

    test_mode_next = mode;
    cycles(4);
    foreach (refused[i]) begin
      refused[i] = line_t'(next_random());
    end

    // Traffic in flight at the reset, or requests at the edges just before it
    if (busy) begin
      generator = GEN_RANDOM;
      cycles(200);
      generator  = GEN_NONE;
      fall       = open_edge();
      first_from = fall + 1;
    end else begin
      fall       = open_edge() + 3;
      first_from = fall - 2;
    end
    release_at  = fall + RESET_CYCLES;
    take_at     = first_take_edge(fall);
    first_issue = release_at + SWEEP_CYCLES + (mode ? 0 : 1);

    // Edges at which the slice is in reset get a request without a credit
    for (longint at = first_from; at < take_at; at++) begin
      int i      = int'(at - first_from);
      bit forced = mode ? at >= fall : at > fall;
      void'(send(i % 2 == 0 ? allocate_word((core + 1 + i) % CORES, set, refused[i % 6])
                            : lookup_word(pick(CORES), set, refused[i % 6]), at, 1'b1, forced));
    end

    // Eight requests from the first edge that takes them
    first_id = send(allocate_word(core, set, held), take_at, 1'b1);
    void'(send(lookup_word(pick(CORES), set, held), take_at + 1, 1'b1));
    for (int i = 0; i < 6; i++) begin
      void'(send(i % 2 == 0 ? lookup_word(pick(CORES), set, refused[i])
                            : evict_word((core + 1) % CORES, set ^ 1, random_word()), take_at + 2 + i, 1'b1));
    end

    reset_planned = fall;
    while (edge_number < fall + 1) begin
      cycles(1);
    end
    pulses_before    = pulses_any;
    responses_before = responses_any;
    while (edge_number < first_issue - 1) begin
      cycles(1);
    end
    if (pulses_any != pulses_before) begin
      fail($sformatf("req_credit pulse before the first issue edge R+%0d (test_mode %0b)",
                     first_issue - release_at, mode));
    end
    cycles(1);
    if (responses_any != responses_before) begin
      fail($sformatf("rsp_valid before the first issue edge R+%0d (test_mode %0b)",
                     first_issue - release_at, mode));
    end
    wait_issue(first_id);
    if (issued_at[first_id] != first_issue) begin
      fail($sformatf("first request after reset issued at R+%0d, expected R+%0d (test_mode %0b)",
                     issued_at[first_id] - release_at, first_issue - release_at, mode));
    end
    wait_quiet();

    // Every line offered in the reset, and the one allocated in the sweep
    for (int i = 0; i < 6; i++) begin
      void'(send(lookup_word(pick(CORES), set, refused[i])));
    end
    void'(send(lookup_word(pick(CORES), set, held)));
    if (busy) begin
      sweep_check(set ^ 2, pick(2));
    end
    wait_quiet();
    $display("early_requests: test_mode %0b, %0s, first issue at R+%0d, %0d requests offered in reset so far",
             mode, busy ? "after traffic" : "from idle", issued_at[first_id] - release_at, offered_in_reset);
  endtask

  task automatic test_early_requests();
    wait_quiet();
    allocate_pool(0, SETS);
    wait_quiet();
    for (int round = 0; round < 8; round++) begin
      early_round(round % 2, round / 2 % 2);
    end
    test_mode_next = 1'b0;
    cycles(4);
  endtask

  // One reset aimed at a phase, then an access at the first edge that takes
  // requests, the filter read back and the credit counts checked.
  task automatic reset_round(trigger_t trigger, int offset, bit mode);
    longint fall;
    longint take_at;
    int     id;
    int     set = pick(SETS);

    test_mode_next = mode;
    cycles(4);
    if (trigger == TRIGGER_SWEEP) begin
      reset_slice(open_edge(), fall);
      wait_release();
    end else begin
      generator    = GEN_RANDOM;
      drain_policy = trigger == TRIGGER_FULL ? DRAIN_HOLD : DRAIN_BURSTS;
      cycles(between(100, 300));
    end
    trigger_offset = offset;
    reset_trigger  = trigger;
    while (rst_n !== 1'b0) begin
      cycles(1);
    end
    generator = GEN_NONE;
    fall      = reset_fall_edge;
    take_at   = first_take_edge(fall);
    id        = send(lookup_word(pick(CORES), set, lines[set][pick(LINES_PER_SET)]), take_at, 1'b1);
    void'(send(allocate_word(pick(CORES), set, lines[set][pick(LINES_PER_SET)]), take_at + 1, 1'b1));
    wait_issue(id);
    if (issued_at[id] != take_at + SWEEP_CYCLES) begin
      fail($sformatf("access after reset issued %0d edges after it was taken", issued_at[id] - take_at));
    end
    wait_quiet();

    // Lines set before the reset read zero now
    lookup_pool(pick(SETS), 16);
    sweep_check(pick(SETS), pick(2));
    check_credits();
    allocate_pool(pick(SETS), 8);
    wait_quiet();
  endtask

  task automatic test_reset_mid_traffic();
    hot_percent      = 30;
    credit_delay_max = 3;
    drain_delay_max  = 4;
    wait_quiet();
    allocate_pool(0, SETS);
    wait_quiet();
    reset_round(TRIGGER_UPDATE, 0, 1'b0);
    reset_round(TRIGGER_UPDATE, 1, 1'b0);
    reset_round(TRIGGER_UPDATE, 2, 1'b0);
    reset_round(TRIGGER_LOOKUP, 0, 1'b0);
    reset_round(TRIGGER_LOOKUP, 1, 1'b0);
    reset_round(TRIGGER_FULL, 0, 1'b0);
    reset_round(TRIGGER_FULL, 2, 1'b0);
    reset_round(TRIGGER_SWEEP, 20, 1'b0);
    reset_round(TRIGGER_UPDATE, 0, 1'b1);
    reset_round(TRIGGER_LOOKUP, 0, 1'b1);
    test_mode_next = 1'b0;
    cycles(4);
  endtask

  // A reset at `fall`, with the edges of init_done and of the first issue checked
  task automatic timing_round(bit mode, longint fall);
    longint release_at = fall + RESET_CYCLES;
    longint take_at    = first_take_edge(fall);
    longint fall_at    = fall + (mode ? 0 : 1);
    longint rise_at    = release_at + SWEEP_CYCLES - (mode ? 1 : 0);
    bit     was_done;
    int     id;

    send_queue.delete();
    id            = send(lookup_word(pick(CORES), 9, lines[9][0]), take_at, 1'b1);
    reset_planned = fall;
    while (edge_number < fall - 1) begin
      cycles(1);
    end
    was_done       = done_edge < fall_at;
    init_fall_edge = NEVER;
    wait_issue(id);
    if (was_done ? init_fall_edge != fall_at : init_fall_edge != NEVER) begin
      fail($sformatf("init_done fell at F+%0d, expected %0s (test_mode %0b)", init_fall_edge - fall,
                     was_done ? $sformatf("F+%0d", fall_at - fall) : "no fall", mode));
    end
    if (init_rise_edge != rise_at) begin
      fail($sformatf("init_done rose at R+%0d, expected R+%0d (test_mode %0b)", init_rise_edge - release_at,
                     rise_at - release_at, mode));
    end
    if (issued_at[id] != rise_at + 1) begin
      fail($sformatf("first lookup issued at R+%0d, expected R+%0d (test_mode %0b)", issued_at[id] - release_at,
                     rise_at + 1 - release_at, mode));
    end
    $display("init_timing: test_mode %0b, init_done %0s, rose at R+%0d, first issue at R+%0d",
             mode, was_done ? $sformatf("fell at F+%0d", init_fall_edge - fall) : "low at the reset",
             init_rise_edge - release_at, issued_at[id] - release_at);
  endtask

  task automatic test_init_timing();
    int offsets [7] = '{1, 2, 30, 62, 63, 64, 65};

    for (int mode = 0; mode < 2; mode++) begin
      wait_quiet();
      test_mode_next = mode[0];
      cycles(4);

      // From idle and from traffic
      timing_round(mode[0], open_edge() + 2);
      wait_quiet();
      generator = GEN_RANDOM;
      cycles(150);
      generator = GEN_NONE;
      timing_round(mode[0], open_edge());
      wait_quiet();

      // Again inside the sweep and around its end
      foreach (offsets[i]) begin
        longint fall;
        reset_slice(open_edge(), fall);
        while (open_edge() < fall + RESET_CYCLES + offsets[i]) begin
          cycles(1);
        end
        timing_round(mode[0], fall + RESET_CYCLES + offsets[i]);
        wait_quiet();
      end
    end
    test_mode_next = 1'b0;
    cycles(4);
  endtask

  // Lookups alone with long gaps, so every clock gate closes in between
  task automatic test_isolated();
    int set;
    wait_quiet();
    for (int i = 0; i < 6; i++) begin
      set = pick(SETS);
      void'(send(allocate_word(pick(CORES), set, lines[set][0])));
      cycles(between(12, 24));
    end
    drain_delay_min = 4;
    drain_delay_max = 20;
    for (int i = 0; i < 20; i++) begin
      set = pick(SETS);
      void'(send(i % 5 == 4 ? evict_word(pick(CORES), set, random_word()) : lookup_word(pick(CORES), set, lines[set][0])));
      cycles(between(14, 30));
    end
    drain_delay_min = 0;
    drain_delay_max = 0;
  endtask

  // Every bucket of every core, after allocations and full and partial evictions
  task automatic spread_lookups(int set);
    for (int k = 0; k < BUCKETS; k++) begin
      void'(send(lookup_word(pick(CORES), set, spread_line(k))));
    end
  endtask

  task automatic test_every_bucket();
    int sets [4] = '{5, 26, 47, 63};

    wait_quiet();
    sweep_check(sets[0] + 1, 0);
    sweep_check(sets[1] + 1, 1);
    wait_quiet();

    foreach (sets[i]) begin
      int set = sets[i];
      spread_lookups(set);

      for (int core = 0; core < CORES; core++) begin
        void'(send(allocate_word(core, set, spread_line(pick(BUCKETS)))));
        void'(send(allocate_word(core, set, line_t'(next_random()))));
      end
      spread_lookups(set);

      for (int core = 0; core < CORES; core++) begin
        void'(send(evict_word(core, set, '1)));
      end
      spread_lookups(set);

      // One bank's columns at a time, the other banks all ones
      for (int h = 0; h < HASHES; h++) begin
        for (int core = 0; core < CORES; core++) begin
          occupancy_t occupancy = '1;
          occupancy[BUCKETS*h +: BUCKETS] = BUCKETS'(next_random());
          void'(send(evict_word(core, set, occupancy)));
        end
        spread_lookups(set);
      end

      for (int core = 0; core < CORES; core += 2) begin
        void'(send(evict_word(core, set, '0)));
      end
      spread_lookups(set);
      wait_quiet();
    end
  endtask

  // Resets at random points of random traffic, in both modes. The traffic
  // runs on through each reset and sweep.
  task automatic test_random_resets();
    hot_percent      = 50;
    credit_delay_max = 5;
    drain_delay_max  = 6;
    drain_percent    = 80;
    for (int round = 0; round < 12; round++) begin
      generator      = GEN_NONE;
      wait_quiet();
      test_mode_next = pick(3) == 0;
      cycles(4);
      foreach (hot_sets[i]) begin
        hot_sets[i] = pick(SETS);
      end
      generator    = GEN_RANDOM;
      drain_policy = DRAIN_BURSTS;
      cycles(between(30, 500));
      reset_planned = open_edge();
      while (rst_n !== 1'b0) begin
        cycles(1);
      end
      cycles(between(0, 120));
    end
    generator = GEN_NONE;
    wait_quiet();
    sweep_check(pick(SETS), pick(2));
    test_mode_next = 1'b0;
    cycles(4);
  endtask

  // Responses held for long stretches: the slice stops at its next lookup,
  // the updates behind it wait, and the queue fills.
  task automatic test_response_stall();
    longint issues_before;
    int     hold;

    hot_percent = 100;
    for (int round = 0; round < 4; round++) begin
      wait_quiet();
      foreach (hot_sets[i]) begin
        hot_sets[i] = pick(SETS);
      end
      drain_policy = DRAIN_HOLD;
      for (int i = 0; i < 3 * SLICE_QUEUE_DEPTH; i++) begin
        int set = random_set();
        void'(send(i % 3 == 2 ? random_update(set) : random_lookup(set)));
      end
      cycles(60);
      if (response_buffer.size() != RSP_BUFFER_DEPTH || slice_queue.size() != SLICE_QUEUE_DEPTH
          || request_credits != 0) begin
        fail($sformatf("stall: %0d responses held, %0d requests in the slice, %0d credits",
                       response_buffer.size(), slice_queue.size(), request_credits));
      end
      issues_before = issues_seen;
      hold          = between(300, 1500);
      cycles(hold);
      if (issues_seen != issues_before) begin
        fail($sformatf("stall: %0d issues while every response credit was held", issues_seen - issues_before));
      end
      $display("response_stall: %0d requests waiting, responses held for %0d cycles",
               send_queue.size() + slice_queue.size(), hold + 60);

      // Slow release, one credit at a time
      drain_policy  = DRAIN_RANDOM;
      drain_percent = between(5, 40);
      while (send_queue.size() > 0 || slice_queue.size() > 0) begin
        cycles(1);
      end
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  longint first_fall;

  initial begin
    model = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = rng ^ (32'(seed) * 32'h9e37_79b9);
    void'(next_random());

    foreach (lines[set, i]) begin
      lines[set][i] = line_t'(next_random());
    end
    foreach (pivot_found[b]) begin
      pivot_found[b] = 1'b0;
      pivot_word[b]  = '0;
      pivot_line[b]  = '0;
    end
    build_solver();

    case (test_name)
      "full_load":           watchdog = 12_000;
      "lookup_stream":       watchdog = 8_000;
      "update_stream":       watchdog = 10_000;
      "same_set":            watchdog = 12_000;
      "random_backpressure": watchdog = 14_000;
      "early_requests":      watchdog = 10_000;
      "reset_mid_traffic":   watchdog = 14_000;
      "init_timing":         watchdog = 10_000;
      "isolated":            watchdog = 4_000;
      "every_bucket":        watchdog = 6_000;
      "random_resets":       watchdog = 14_000;
      "response_stall":      watchdog = 10_000;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_bench();
      end
    endcase

    // Initial reset from the first falling edge, then requests held in the sweep
    reset_slice(2, first_fall);
    wait_release();
    for (int i = 0; i < 3; i++) begin
      automatic int set = pick(SETS);
      void'(send(allocate_word(pick(CORES), set, lines[set][0])));
      void'(send(lookup_word(pick(CORES), set, lines[set][0])));
    end

    case (test_name)
      "full_load":           test_full_load();
      "lookup_stream":       test_lookup_stream();
      "update_stream":       test_update_stream();
      "same_set":            test_same_set();
      "random_backpressure": test_random_backpressure();
      "early_requests":      test_early_requests();
      "reset_mid_traffic":   test_reset_mid_traffic();
      "init_timing":         test_init_timing();
      "isolated":            test_isolated();
      "every_bucket":        test_every_bucket();
      "random_resets":       test_random_resets();
      "response_stall":      test_response_stall();
      default:               ;
    endcase
    finish_run();
  end

endmodule
