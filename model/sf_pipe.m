-- ============================================================================
-- sf_pipe.m
-- Slice pipeline, cycle by cycle
-- ============================================================================

const
  SETS        : 2;
  LINES       : 2;
  REQ_CREDITS : 2;
  RSP_CREDITS : 1;
  SEQ_MOD     : 4;

  -- Set to false to take every merge from rd_out. A read at n+1 of the set
  -- being written at n+2 then merges a stale word and the data check fails.
  FORWARD     : true;

type
  set_t    : 0..SETS-1;
  line_t   : 0..LINES-1;
  seq_t    : 0..SEQ_MOD-1;
  op_t     : enum { LOOKUP, ALLOCATE, EVICT };
  column_t : array [line_t] of boolean;

  -- expect is the probe bit for a lookup and the word after an update, both
  -- taken from the reference filter in arrival order.
  request_t : record
    op       : op_t;
    set      : set_t;
    line     : line_t;
    occ      : column_t;
    seq      : seq_t;
    expect   : column_t;
  end;

  stage_t : record
    valid   : boolean;
    request : request_t;
  end;

  slice_queue_t : record
    count : 0..REQ_CREDITS;
    entry : array [0..REQ_CREDITS-1] of request_t;
  end;

var
  -- Top side of the link
  req_credits      : 0..REQ_CREDITS;
  rsp_outstanding  : 0..RSP_CREDITS;

  -- Slice registers
  slice_in         : stage_t;
  slice_queue      : slice_queue_t;
  read_stage       : stage_t;
  rd_out           : column_t;
  write_pending    : boolean;
  write_set        : set_t;
  wdata            : column_t;
  probe_valid      : boolean;
  probe            : boolean;
  rsp_credits      : 0..RSP_CREDITS;
  req_credit_pulse : boolean;
  sram             : array [set_t] of column_t;

  -- Reference filter in arrival order
  reference        : array [set_t] of column_t;
  arrival_seq      : seq_t;
  issue_seq        : seq_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function merged(request: request_t; old: column_t): column_t;
var
  word : column_t;
begin
  word := old;
  if request.op = ALLOCATE then
    word[request.line] := true;
  elsif request.op = EVICT then
    word := request.occ;
  endif;
  return word;
end;

procedure arrive(request: request_t);
var
  entry : request_t;
begin
  entry := request;
  entry.seq := arrival_seq;
  arrival_seq := (arrival_seq + 1) % SEQ_MOD;
  if entry.op = LOOKUP then
    undefine entry.expect;
    entry.expect[0] := reference[entry.set][entry.line];
  else
    reference[entry.set] := merged(entry, reference[entry.set]);
    entry.expect := reference[entry.set];
  endif;
  slice_in.valid := true;
  slice_in.request := entry;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- Registers are written from the write stage back to the input register, so
-- each stage reads its neighbour's value from before the edge.
ruleset kind: 0..3; set: set_t; line: line_t; occ0: boolean; occ1: boolean;
        credit_return: boolean do
  rule "clock edge"
    -- one arrival choice per request, and none without a request credit
    (kind = 0 -> (set = 0 & line = 0 & !occ0 & !occ1))
    & (kind != 3 -> (!occ0 & !occ1))
    & (kind = 3 -> line = 0)
    & (kind != 0 -> req_credits > 0)
    & (credit_return -> rsp_outstanding > 0)
  ==>
  var
    old        : column_t;
    new_word   : column_t;
    from_queue : boolean;
    candidate  : request_t;
    issue      : boolean;
    credit_in  : boolean;
    incoming   : request_t;
    writing    : boolean;
    forward    : boolean;
  begin
    -- Write stage
    writing := write_pending;
    if writing then
      sram[write_set] := wdata;
    endif;

    -- Response leaves the slice
    if probe_valid then
      rsp_outstanding := rsp_outstanding + 1;
    endif;

    -- Merge stage
    probe_valid := false;
    undefine probe;
    write_pending := false;
    if read_stage.valid then
      alias request: read_stage.request do
        forward := false;
        if FORWARD & writing then
          forward := write_set = request.set;
        endif;
        if forward then
          old := wdata;
        else
          old := rd_out;
        endif;
        if request.op = LOOKUP then
          probe := old[request.line];
          probe_valid := true;
          assert probe = request.expect[0] "data: lookup misses an earlier update";
        else
          new_word := merged(request, old);
          assert new_word = request.expect "data: update lost";
          wdata := new_word;
          write_set := request.set;
          write_pending := true;
        endif;
      endalias;
    endif;
    if !write_pending then
      undefine wdata;
      undefine write_set;
    endif;

    -- Read stage and issue
    undefine read_stage;
    read_stage.valid := false;
    undefine rd_out;
    from_queue := slice_queue.count > 0;
    issue := false;
    if from_queue then
      candidate := slice_queue.entry[0];
      issue := true;
    elsif slice_in.valid then
      candidate := slice_in.request;
      issue := true;
    endif;

    -- The write of the update merged last edge holds the port now.
    if writing then
      issue := false;
    endif;
    if issue then
      if candidate.op = LOOKUP then
        issue := rsp_credits > 0;
      endif;
    endif;

    if issue then
      assert candidate.seq = issue_seq "order: request issued out of arrival order";
      issue_seq := (issue_seq + 1) % SEQ_MOD;
      if candidate.op = LOOKUP then
        rsp_credits := rsp_credits - 1;
      endif;
      read_stage.valid := true;
      read_stage.request := candidate;
      rd_out := sram[candidate.set];
      if from_queue then
        for i: 0..REQ_CREDITS-2 do
          slice_queue.entry[i] := slice_queue.entry[i+1];
        endfor;
        undefine slice_queue.entry[REQ_CREDITS-1];
        slice_queue.count := slice_queue.count - 1;
      endif;
    endif;

    -- Response credits
    if credit_return then
      rsp_outstanding := rsp_outstanding - 1;
      assert rsp_credits < RSP_CREDITS "response credit above its reset value";
      rsp_credits := rsp_credits + 1;
    endif;

    -- Input register and queue
    if slice_in.valid & !(issue & !from_queue) then
      assert slice_queue.count < REQ_CREDITS "slice queue overflow";
      slice_queue.entry[slice_queue.count] := slice_in.request;
      slice_queue.count := slice_queue.count + 1;
    endif;
    undefine slice_in;
    slice_in.valid := false;

    -- Request credits
    credit_in := req_credit_pulse;
    req_credit_pulse := issue;

    if kind != 0 then
      undefine incoming;
      incoming.set := set;
      switch kind
      case 1:
        incoming.op := LOOKUP;
        incoming.line := line;
      case 2:
        incoming.op := ALLOCATE;
        incoming.line := line;
      case 3:
        incoming.op := EVICT;
        incoming.occ[0] := occ0;
        incoming.occ[1] := occ1;
      endswitch;
      arrive(incoming);
      req_credits := req_credits - 1;
    endif;
    if credit_in then
      assert req_credits < REQ_CREDITS "request credit above its reset value";
      req_credits := req_credits + 1;
    endif;
  end;
endruleset;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "after sweep"
begin
  req_credits := REQ_CREDITS;
  rsp_outstanding := 0;
  undefine slice_in;
  slice_in.valid := false;
  undefine slice_queue;
  slice_queue.count := 0;
  undefine read_stage;
  read_stage.valid := false;
  undefine rd_out;
  write_pending := false;
  undefine write_set;
  undefine wdata;
  probe_valid := false;
  undefine probe;
  rsp_credits := RSP_CREDITS;
  req_credit_pulse := false;
  for s: set_t do
    for l: line_t do
      sram[s][l] := false;
      reference[s][l] := false;
    endfor;
  endfor;
  arrival_seq := 0;
  issue_seq := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "request credits conserved"
  req_credits + (slice_in.valid ? 1 : 0) + slice_queue.count
  + (req_credit_pulse ? 1 : 0) = REQ_CREDITS;

invariant "response credits conserved"
  rsp_credits + rsp_outstanding + (probe_valid ? 1 : 0)
  + ((read_stage.valid & read_stage.request.op = LOOKUP) ? 1 : 0) = RSP_CREDITS;

invariant "filter matches reference when idle"
  (!slice_in.valid & slice_queue.count = 0 & !read_stage.valid & !write_pending)
  -> forall s: set_t do sram[s] = reference[s] endforall;
