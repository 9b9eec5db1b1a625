-- ============================================================================
-- sf_order.m
-- Request ordering, credits and response path
-- ============================================================================

const
  PORTS         : 2;
  LINES         : 2;
  IN_DEPTH      : 1;
  ORDER_DEPTH   : 2;
  REQ_CREDITS   : 2;
  RSP_CREDITS   : 1;
  OUT_DEPTH     : 1;
  MAX_AHEAD     : 5;
  FAR_SLICE     : false;

  -- Set to false for the crossbar without order queues, which grants any
  -- port whose head targets the slice. Order and data then go unchecked,
  -- because only the order queues promise them, and ownership must fail.
  ORDER_QUEUE   : true;

  -- Set to false to leave only updates, so that a failure without order
  -- queues shows as a lost fill in the filter rather than a lookup overtaking.
  LOOKUPS       : true;

type
  port_t   : 0..PORTS-1;
  line_t   : 0..LINES-1;
  slice_t  : 0..1;
  op_t     : enum { LOOKUP, ALLOCATE, EVICT };
  column_t : array [line_t] of boolean;

  -- Slice 1 stands for every other slice. It carries no data and takes one
  -- request every cycle, so it needs no credits.
  request_t : record
    slice  : slice_t;
    op     : op_t;
    line   : line_t;
    occ    : column_t;
    port   : port_t;
    ahead  : 0..MAX_AHEAD;
    expect : boolean;
    holder : boolean;
  end;

  response_t : record
    probe : boolean;
    port  : port_t;
  end;

  request_reg_t : record
    valid   : boolean;
    request : request_t;
  end;

  response_reg_t : record
    valid    : boolean;
    response : response_t;
  end;

  in_queue_t : record
    count : 0..IN_DEPTH;
    entry : array [0..IN_DEPTH-1] of request_t;
  end;

  order_queue_t : record
    count : 0..ORDER_DEPTH;
    entry : array [0..ORDER_DEPTH-1] of port_t;
  end;

  slice_queue_t : record
    count : 0..REQ_CREDITS;
    entry : array [0..REQ_CREDITS-1] of request_t;
  end;

  rsp_buffer_t : record
    count : 0..RSP_CREDITS;
    entry : array [0..RSP_CREDITS-1] of response_t;
  end;

  out_queue_t : record
    count      : 0..OUT_DEPTH;
    entry      : array [0..OUT_DEPTH-1] of response_t;
    can_accept : boolean;
  end;

var
  -- Request ports
  present     : array [port_t] of request_reg_t;
  req_ready   : array [port_t] of boolean;

  -- Top, request side
  in_queue    : array [port_t] of in_queue_t;
  order       : array [slice_t] of order_queue_t;
  req_credits : 0..REQ_CREDITS;
  xbar_out    : request_reg_t;
  req_link    : request_reg_t;

  -- Slice
  slice_in          : request_reg_t;
  slice_queue       : slice_queue_t;
  filter            : column_t;
  rsp_credits       : 0..RSP_CREDITS;
  probe_reg         : response_reg_t;
  req_credit_pulse  : boolean;
  req_credit_link   : boolean;

  -- Top, response side
  rsp_link          : response_reg_t;
  rsp_buffer        : rsp_buffer_t;
  out_queue         : array [port_t] of out_queue_t;
  rsp_credit_pulse  : boolean;
  rsp_credit_link   : boolean;

  -- Core 0 and its set
  held          : column_t;
  applied       : column_t;
  alloc_pending : array [line_t] of 0..MAX_AHEAD;
  alloc_due     : boolean;
  evict_due     : boolean;
  fill_line     : line_t;
  evict_occ     : column_t;
  core_waiting  : boolean;

  -- Reference filter in acceptance order
  reference     : column_t;
  inflight      : 0..MAX_AHEAD;

-- ============================================================================
-- Helpers
-- ============================================================================

function pipeline_idle(): boolean;
begin
  for p: port_t do
    if present[p].valid | in_queue[p].count > 0 | out_queue[p].count > 0 then
      return false;
    endif;
  endfor;
  return !xbar_out.valid & !req_link.valid & !slice_in.valid
       & slice_queue.count = 0 & !probe_reg.valid & !rsp_link.valid
       & rsp_buffer.count = 0 & !req_credit_pulse & !req_credit_link
       & !rsp_credit_pulse & !rsp_credit_link;
end;

function core_idle(): boolean;
begin
  return !alloc_due & !evict_due & !core_waiting;
end;

procedure older_done(var request: request_t);
begin
  if request.slice = 0 then
    if request.ahead > 0 then
      request.ahead := request.ahead - 1;
    endif;
  endif;
end;

-- Every request of slice 0 still in flight moves one place up.
procedure retire_one();
begin
  for p: port_t do
    for i: 0..IN_DEPTH-1 do
      if i < in_queue[p].count then
        older_done(in_queue[p].entry[i]);
      endif;
    endfor;
  endfor;
  if xbar_out.valid then older_done(xbar_out.request); endif;
  if req_link.valid then older_done(req_link.request); endif;
  if slice_in.valid then older_done(slice_in.request); endif;
  for i: 0..REQ_CREDITS-1 do
    if i < slice_queue.count then
      older_done(slice_queue.entry[i]);
    endif;
  endfor;
  inflight := inflight - 1;
end;

-- Slice applies one request
procedure apply(request: request_t);
begin
  if ORDER_QUEUE then
    assert request.ahead = 0 "order: request applied ahead of an older one";
    retire_one();
  endif;

  switch request.op
  case LOOKUP:
    if ORDER_QUEUE then
      assert filter[request.line] = request.expect "data: probe differs from acceptance order";
    endif;
    assert !request.holder | filter[request.line] "ownership: probe misses the holding core";
    probe_reg.valid := true;
    probe_reg.response.probe := filter[request.line];
    probe_reg.response.port := request.port;
  case ALLOCATE:
    filter[request.line] := true;
    alloc_pending[request.line] := alloc_pending[request.line] - 1;
    if held[request.line] & alloc_pending[request.line] = 0 then
      applied[request.line] := true;
    endif;
  case EVICT:
    filter := request.occ;
  endswitch;
end;

-- Top records one accepted request
procedure accept(p: port_t);
var
  request : request_t;
begin
  request := present[p].request;
  undefine present[p];
  present[p].valid := false;

  if request.slice = 0 then
    if ORDER_QUEUE then
      request.ahead := inflight;
      inflight := inflight + 1;
    endif;

    switch request.op
    case LOOKUP:
      if ORDER_QUEUE then
        request.expect := reference[request.line];
      endif;
      request.holder := held[request.line];
    case ALLOCATE:
      reference[request.line] := true;
      held[request.line] := true;
      alloc_pending[request.line] := alloc_pending[request.line] + 1;
      core_waiting := false;
    case EVICT:
      reference := request.occ;
      core_waiting := false;
    endswitch;
  endif;

  assert in_queue[p].count < IN_DEPTH "input queue overflow";
  in_queue[p].entry[in_queue[p].count] := request;
  in_queue[p].count := in_queue[p].count + 1;

  if ORDER_QUEUE then
    assert order[request.slice].count < ORDER_DEPTH "order queue overflow";
    order[request.slice].entry[order[request.slice].count] := p;
    order[request.slice].count := order[request.slice].count + 1;
  endif;
end;

procedure pop_in_queue(p: port_t);
begin
  for i: 0..IN_DEPTH-1 do
    if i + 1 < IN_DEPTH then
      in_queue[p].entry[i] := in_queue[p].entry[i+1];
    endif;
  endfor;
  undefine in_queue[p].entry[IN_DEPTH-1];
  in_queue[p].count := in_queue[p].count - 1;
end;

procedure pop_order(s: slice_t);
begin
  for i: 0..ORDER_DEPTH-2 do
    if i + 1 < order[s].count then
      order[s].entry[i] := order[s].entry[i+1];
    endif;
  endfor;
  order[s].count := order[s].count - 1;
  undefine order[s].entry[order[s].count];
end;

-- Port granted to slice s, or PORTS for none
function grant(s: slice_t; preferred: port_t): 0..PORTS;
var
  p : port_t;
begin
  if s = 0 & req_credits = 0 then
    return PORTS;
  endif;

  if ORDER_QUEUE then
    if order[s].count = 0 then
      return PORTS;
    endif;
    -- The port's head can still target another slice whose order queue
    -- serves an older port first, so the head's slice is checked here too.
    p := order[s].entry[0];
    assert in_queue[p].count > 0 "order queue head on an empty port";
    if in_queue[p].entry[0].slice = s then
      return p;
    endif;
    return PORTS;
  endif;

  for offset: 0..PORTS-1 do
    p := (preferred + offset) % PORTS;
    if in_queue[p].count > 0 then
      if in_queue[p].entry[0].slice = s then
        return p;
      endif;
    endif;
  endfor;
  return PORTS;
end;

-- ============================================================================
-- Requesters
-- ============================================================================

ruleset x: line_t do
  rule "core fills line"
    core_idle() & !held[x]
  ==>
  begin
    fill_line := x;
    alloc_due := true;
    evict_due := held[1 - x];
    if evict_due then
      for l: line_t do
        evict_occ[l] := (l = x);
      endfor;
    endif;
  end;

  rule "core drops line"
    core_idle() & held[x]
  ==>
  begin
    evict_due := true;
    evict_occ := held;
    evict_occ[x] := false;
  end;
endruleset;

ruleset p: port_t; op: op_t do
  rule "core presents update"
    !present[p].valid & !core_waiting
    & ((op = ALLOCATE & alloc_due) | (op = EVICT & evict_due))
  ==>
  begin
    present[p].valid := true;
    present[p].request.slice := 0;
    present[p].request.op := op;
    present[p].request.port := p;
    if op = ALLOCATE then
      present[p].request.line := fill_line;
      alloc_due := false;
    else
      present[p].request.occ := evict_occ;
      evict_due := false;

      -- Victim leaves the cache before its eviction is presented.
      for l: line_t do
        held[l] := held[l] & evict_occ[l];
        applied[l] := applied[l] & held[l];
      endfor;
      undefine evict_occ;
    endif;
    if !alloc_due & !evict_due then
      undefine fill_line;
    endif;
    core_waiting := true;
  end;
endruleset;

-- Lines are symmetric, so lookups of line 0 cover both.
ruleset p: port_t; x: 0..0 do
  rule "lookup presented"
    LOOKUPS & !present[p].valid
  ==>
  begin
    present[p].valid := true;
    present[p].request.slice := 0;
    present[p].request.op := LOOKUP;
    present[p].request.line := x;
    present[p].request.port := p;
  end;
endruleset;

ruleset p: port_t do
  rule "request to another slice presented"
    !present[p].valid
  ==>
  begin
    present[p].valid := true;
    present[p].request.slice := 1;
  end;
endruleset;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- Registers are updated from the stage nearest the response port back to the
-- request port, so each stage reads its neighbour's value from before the edge.
ruleset rsp_ready0: boolean; rsp_ready1: boolean; preferred: port_t do
  rule "clock edge"
    true
  ==>
  var
    rsp_ready      : array [port_t] of boolean;
    gate_enable    : boolean;
    credit_back    : boolean;
    rsp_credit_in  : boolean;
    buffer_pop     : boolean;
    issue          : boolean;
    from_queue     : boolean;
    candidate      : request_t;
    granted        : 0..PORTS;
    before_pop     : array [port_t] of 0..IN_DEPTH;
  begin
    rsp_ready[0] := rsp_ready0;
    rsp_ready[1] := rsp_ready1;
    gate_enable := slice_in.valid | slice_queue.count > 0 | probe_reg.valid;

    -- Output queues
    for p: port_t do
      if out_queue[p].count > 0 & rsp_ready[p] then
        for i: 0..OUT_DEPTH-1 do
          if i + 1 < OUT_DEPTH then
            out_queue[p].entry[i] := out_queue[p].entry[i+1];
          endif;
        endfor;
        undefine out_queue[p].entry[OUT_DEPTH-1];
        out_queue[p].count := out_queue[p].count - 1;
      endif;
    endfor;

    -- Response crossbar
    buffer_pop := false;
    if rsp_buffer.count > 0 then
      if out_queue[rsp_buffer.entry[0].port].can_accept then
        buffer_pop := true;
        alias queue: out_queue[rsp_buffer.entry[0].port] do
          assert queue.count < OUT_DEPTH "output queue overflow";
          queue.entry[queue.count] := rsp_buffer.entry[0];
          queue.count := queue.count + 1;
        endalias;
        for i: 0..RSP_CREDITS-1 do
          if i + 1 < RSP_CREDITS then
            rsp_buffer.entry[i] := rsp_buffer.entry[i+1];
          endif;
        endfor;
        undefine rsp_buffer.entry[RSP_CREDITS-1];
        rsp_buffer.count := rsp_buffer.count - 1;
      endif;
    endif;
    for p: port_t do
      out_queue[p].can_accept := out_queue[p].count < OUT_DEPTH;
    endfor;

    -- Response buffer
    if FAR_SLICE then
      if rsp_link.valid then
        assert rsp_buffer.count < RSP_CREDITS "response buffer overflow";
        rsp_buffer.entry[rsp_buffer.count] := rsp_link.response;
        rsp_buffer.count := rsp_buffer.count + 1;
      endif;
    elsif probe_reg.valid then
      assert rsp_buffer.count < RSP_CREDITS "response buffer overflow";
      rsp_buffer.entry[rsp_buffer.count] := probe_reg.response;
      rsp_buffer.count := rsp_buffer.count + 1;
    endif;

    -- Response link stage
    if FAR_SLICE then
      rsp_link := probe_reg;
    endif;

    -- Response credit return
    if FAR_SLICE then
      rsp_credit_in := rsp_credit_link;
      rsp_credit_link := rsp_credit_pulse;
    else
      rsp_credit_in := rsp_credit_pulse;
    endif;
    rsp_credit_pulse := buffer_pop;

    -- Slice issue
    undefine probe_reg;
    probe_reg.valid := false;
    from_queue := slice_queue.count > 0;
    if from_queue then
      candidate := slice_queue.entry[0];
    elsif slice_in.valid then
      candidate := slice_in.request;
    endif;
    issue := from_queue | slice_in.valid;
    if issue then
      if candidate.op = LOOKUP then
        issue := rsp_credits > 0;
      endif;
    endif;
    if issue then
      assert gate_enable "issue behind a closed clock gate";
      if candidate.op = LOOKUP then
        rsp_credits := rsp_credits - 1;
      endif;
      apply(candidate);
      if from_queue then
        for i: 0..REQ_CREDITS-1 do
          if i + 1 < REQ_CREDITS then
            slice_queue.entry[i] := slice_queue.entry[i+1];
          endif;
        endfor;
        undefine slice_queue.entry[REQ_CREDITS-1];
        slice_queue.count := slice_queue.count - 1;
      endif;
    endif;
    if rsp_credit_in then
      assert rsp_credits < RSP_CREDITS "response credit above its reset value";
      rsp_credits := rsp_credits + 1;
    endif;

    -- Slice input register and queue
    if slice_in.valid & !(issue & !from_queue) then
      assert slice_queue.count < REQ_CREDITS "slice queue overflow";
      slice_queue.entry[slice_queue.count] := slice_in.request;
      slice_queue.count := slice_queue.count + 1;
    endif;
    if FAR_SLICE then
      slice_in := req_link;
    else
      slice_in := xbar_out;
    endif;

    -- Request credit return
    if FAR_SLICE then
      credit_back := req_credit_link;
      req_credit_link := req_credit_pulse;
    else
      credit_back := req_credit_pulse;
    endif;
    req_credit_pulse := issue;

    -- Request link stage
    if FAR_SLICE then
      req_link := xbar_out;
    endif;

    -- Request crossbar
    for p: port_t do
      before_pop[p] := in_queue[p].count;
    endfor;
    undefine xbar_out;
    xbar_out.valid := false;
    granted := grant(0, preferred);
    if granted < PORTS then
      xbar_out.valid := true;
      xbar_out.request := in_queue[granted].entry[0];
      pop_in_queue(granted);
      if ORDER_QUEUE then
        pop_order(0);
      endif;
      req_credits := req_credits - 1;
    endif;
    if credit_back then
      assert req_credits < REQ_CREDITS "request credit above its reset value";
      req_credits := req_credits + 1;
    endif;

    granted := grant(1, preferred);
    if granted < PORTS then
      pop_in_queue(granted);
      if ORDER_QUEUE then
        pop_order(1);
      endif;
    endif;

    -- Acceptance in port order
    -- Ready ignores a pop in the same cycle, so it is late by one cycle
    -- after a full queue drains but never overflows it.
    for p: port_t do
      if present[p].valid & req_ready[p] then
        accept(p);
        req_ready[p] := before_pop[p] + 1 < IN_DEPTH;
      else
        req_ready[p] := before_pop[p] < IN_DEPTH;
      endif;
    endfor;

  end;
endruleset;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "idle after init_done"
begin
  undefine present;
  undefine in_queue;
  undefine order;
  undefine xbar_out;
  undefine req_link;
  undefine slice_in;
  undefine slice_queue;
  undefine probe_reg;
  undefine rsp_link;
  undefine rsp_buffer;
  undefine out_queue;
  undefine fill_line;
  undefine evict_occ;

  for p: port_t do
    present[p].valid := false;
    req_ready[p] := true;
    in_queue[p].count := 0;
    out_queue[p].count := 0;
    out_queue[p].can_accept := true;
  endfor;
  for s: slice_t do
    order[s].count := 0;
  endfor;
  req_credits := REQ_CREDITS;
  xbar_out.valid := false;
  req_link.valid := false;
  slice_in.valid := false;
  slice_queue.count := 0;
  probe_reg.valid := false;
  rsp_link.valid := false;
  rsp_buffer.count := 0;
  rsp_credits := RSP_CREDITS;
  req_credit_pulse := false;
  req_credit_link := false;
  rsp_credit_pulse := false;
  rsp_credit_link := false;

  for l: line_t do
    filter[l] := false;
    held[l] := false;
    applied[l] := false;
    alloc_pending[l] := 0;
    reference[l] := false;
  endfor;
  alloc_due := false;
  evict_due := false;
  core_waiting := false;
  inflight := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "ownership: filter covers lines whose fill it applied"
  forall l: line_t do
    (held[l] & applied[l]) -> filter[l]
  endforall;

invariant "request credits conserved"
  req_credits + (xbar_out.valid ? 1 : 0) + (req_link.valid ? 1 : 0)
  + (slice_in.valid ? 1 : 0) + slice_queue.count
  + (req_credit_pulse ? 1 : 0) + (req_credit_link ? 1 : 0) = REQ_CREDITS;

invariant "response credits conserved"
  rsp_credits + (probe_reg.valid ? 1 : 0) + (rsp_link.valid ? 1 : 0)
  + rsp_buffer.count + (rsp_credit_pulse ? 1 : 0)
  + (rsp_credit_link ? 1 : 0) = RSP_CREDITS;

invariant "credits at reset value when idle"
  pipeline_idle() -> (req_credits = REQ_CREDITS & rsp_credits = RSP_CREDITS);
