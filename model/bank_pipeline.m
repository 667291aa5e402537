-- SIZES
const
  BUCKETS: 2;
  WAYS: 2;
  FLOWS: 4;
  BACKENDS: 2;
  COUNT_LIMIT: 4;

type
  bucket_index_t: 0..BUCKETS-1;
  way_t: 0..WAYS-1;
  flow_t: 0..FLOWS-1;
  backend_t: 0..BACKENDS-1;
  count_t: 0..COUNT_LIMIT;
  entry_state_t: enum {FREE, ACTIVE, IDLE, CLOSING};
  direction_t: enum {FORWARD_SIDE, RETURN_SIDE};
  kind_t: enum {LOOKUP, OPEN, CLOSE};

  -- A FREE entry keeps its flow and backend undefined.
  entry_t: record
    state: entry_state_t;
    flow: flow_t;
    backend: backend_t;
  end;

  bucket_t: array [way_t] of entry_t;

  request_t: record
    direction: direction_t;
    kind: kind_t;
    flow: flow_t;
    backend: backend_t;                 -- proposed, forward only
  end;

  result_t: record
    hit: boolean;
    is_new: boolean;
    full: boolean;
    closed: boolean;
    backend: backend_t;
  end;

  -- One counter event at most per request
  event_t: record
    valid: boolean;
    decrement: boolean;
    backend: backend_t;
  end;

  decision_t: record
    bucket: bucket_t;
    write: boolean;
    result: result_t;
    count_event: event_t;
  end;

  -- Stage 6: macro output of the read issued in the cycle before
  read_stage_t: record
    valid: boolean;
    scanner: boolean;
    bucket_index: bucket_index_t;
    request: request_t;
    data: bucket_t;
  end;

  -- Stage 7: a request's new bucket, written in the cycle after its compare
  decide_stage_t: record
    valid: boolean;
    write: boolean;
    bucket_index: bucket_index_t;
    data: bucket_t;
  end;

  -- Scanner's new bucket, waiting for a cycle without a read
  held_write_t: record
    valid: boolean;
    bucket_index: bucket_index_t;
    data: bucket_t;
  end;

var
  memory: array [bucket_index_t] of bucket_t;
  read_stage: read_stage_t;
  decide_stage: decide_stage_t;
  held_write: held_write_t;
  scan_pointer: bucket_index_t;
  count: array [backend_t] of count_t;

  -- Reference: one table updated atomically in issue order
  reference: array [bucket_index_t] of bucket_t;

-- HELPERS
function home_bucket(flow: flow_t): bucket_index_t;
begin
  if flow < FLOWS - 1 then
    return 0;
  endif;
  return BUCKETS - 1;
end;

function free_entry(): entry_t;
var entry: entry_t;
begin
  undefine entry;
  entry.state := FREE;
  return entry;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if a.state != b.state then
    return false;
  endif;
  if a.state = FREE then
    return true;
  endif;
  return a.flow = b.flow & a.backend = b.backend;
end;

function same_bucket(a: bucket_t; b: bucket_t): boolean;
begin
  for w: way_t do
    if !same_entry(a[w], b[w]) then
      return false;
    endif;
  endfor;
  return true;
end;

function same_result(a: result_t; b: result_t): boolean;
begin
  return a.hit = b.hit & a.is_new = b.is_new & a.full = b.full & a.closed = b.closed & a.backend = b.backend;
end;

function same_event(a: event_t; b: event_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  if !a.valid then
    return true;
  endif;
  return a.decrement = b.decrement & a.backend = b.backend;
end;

procedure apply_event(var counts: array [backend_t] of count_t; count_event: event_t);
begin
  if count_event.valid then
    if count_event.decrement then
      assert counts[count_event.backend] > 0 "count below zero";
      counts[count_event.backend] := counts[count_event.backend] - 1;
    else
      assert counts[count_event.backend] < COUNT_LIMIT "count above limit";
      counts[count_event.backend] := counts[count_event.backend] + 1;
    endif;
  endif;
end;

-- OUTCOME TABLE
function decide(bucket: bucket_t; request: request_t): decision_t;
var
  decision: decision_t;
  found: boolean;
  match: way_t;
  free_found: boolean;
  free_way: way_t;
  miss_backend: backend_t;
begin
  decision.bucket := bucket;
  decision.write := false;
  decision.result.hit := false;
  decision.result.is_new := false;
  decision.result.full := false;
  decision.result.closed := false;
  decision.count_event.valid := false;
  undefine decision.count_event.decrement;
  undefine decision.count_event.backend;

  if request.direction = FORWARD_SIDE then
    miss_backend := request.backend;
  else
    miss_backend := 0;
  endif;
  decision.result.backend := miss_backend;

  -- Match and first free way
  found := false;
  free_found := false;
  undefine match;
  undefine free_way;
  for w: way_t do
    if bucket[w].state != FREE & bucket[w].flow = request.flow then
      assert !found "two entries of one flow";
      found := true;
      match := w;
    endif;
    if bucket[w].state = FREE & !free_found then
      free_found := true;
      free_way := w;
    endif;
  endfor;

  if found then
    decision.result.hit := true;
    decision.result.backend := bucket[match].backend;
  endif;

  switch request.kind
  case LOOKUP:
    if found & bucket[match].state = IDLE then
      decision.bucket[match].state := ACTIVE;
    endif;

  case OPEN:
    assert request.direction = FORWARD_SIDE "open from the return side";
    if found then
      if bucket[match].state = CLOSING then
        decision.count_event.valid := true;
        decision.count_event.decrement := false;
        decision.count_event.backend := bucket[match].backend;
      endif;
      decision.bucket[match].state := ACTIVE;
    elsif free_found then
      decision.bucket[free_way].state := ACTIVE;
      decision.bucket[free_way].flow := request.flow;
      decision.bucket[free_way].backend := request.backend;
      decision.result.is_new := true;
      decision.count_event.valid := true;
      decision.count_event.decrement := false;
      decision.count_event.backend := request.backend;
    else
      decision.result.full := true;
    endif;

  case CLOSE:
    if found & (bucket[match].state = ACTIVE | bucket[match].state = IDLE) then
      decision.bucket[match].state := CLOSING;
      decision.result.closed := true;
      decision.count_event.valid := true;
      decision.count_event.decrement := true;
      decision.count_event.backend := bucket[match].backend;
    endif;
  endswitch;

  decision.write := !same_bucket(decision.bucket, bucket);
  return decision;
end;

-- AGING VISIT
function age_bucket(bucket: bucket_t): bucket_t;
var aged: bucket_t;
begin
  aged := bucket;
  for w: way_t do
    switch bucket[w].state
    case ACTIVE:
      aged[w].state := IDLE;
    case IDLE:
      aged[w] := free_entry();
    case CLOSING:
      aged[w] := free_entry();
    else
    endswitch;
  endfor;
  return aged;
end;

procedure apply_evictions(var counts: array [backend_t] of count_t; bucket: bucket_t);
var eviction: event_t;
begin
  for w: way_t do
    if bucket[w].state = IDLE then
      eviction.valid := true;
      eviction.decrement := true;
      eviction.backend := bucket[w].backend;
      apply_event(counts, eviction);
    endif;
  endfor;
end;

-- REFERENCE COUNTS
function live_count(backend: backend_t): count_t;
var total: count_t;
begin
  total := 0;
  for b: bucket_index_t do
    for w: way_t do
      if (reference[b][w].state = ACTIVE | reference[b][w].state = IDLE) & reference[b][w].backend = backend then
        total := total + 1;
      endif;
    endfor;
  endfor;
  return total;
end;

-- ONE CLOCK CYCLE
procedure clock(issue: boolean; request: request_t; scan_wanted: boolean);
var
  request_write: boolean;
  scanner_read: boolean;
  held_writes: boolean;
  base: bucket_t;
  decision: decision_t;
  expected: decision_t;
  aged: bucket_t;
  next_read: read_stage_t;
  next_decide: decide_stage_t;
  next_held: held_write_t;
  index: bucket_index_t;
begin
  request_write := decide_stage.valid & decide_stage.write;
  assert !(issue & request_write) "read in a write cycle";

  -- Scanner takes a cycle without request read or write, one visit at a time
  scanner_read := scan_wanted & !issue & !request_write & !held_write.valid & !(read_stage.valid & read_stage.scanner);
  held_writes := held_write.valid & !issue & !request_write & !scanner_read;

  -- Compare with forwarding
  undefine next_decide;
  next_decide.valid := false;
  next_held := held_write;
  if read_stage.valid then
    index := read_stage.bucket_index;
    base := read_stage.data;
    if held_write.valid & held_write.bucket_index = index then
      base := held_write.data;
    endif;
    if decide_stage.valid & decide_stage.write & decide_stage.bucket_index = index then
      base := decide_stage.data;
    endif;

    if read_stage.scanner then
      aged := age_bucket(base);
      assert same_bucket(base, reference[index]) "scanner read a stale bucket";
      apply_evictions(count, base);
      reference[index] := aged;
      if !same_bucket(aged, base) then
        assert !held_write.valid "second held write";
        next_held.valid := true;
        next_held.bucket_index := index;
        next_held.data := aged;
      endif;
    else
      assert same_bucket(base, reference[index]) "request read a stale bucket";
      decision := decide(base, read_stage.request);
      expected := decide(reference[index], read_stage.request);
      assert same_result(decision.result, expected.result) "result differs from reference";
      assert same_event(decision.count_event, expected.count_event) "counter event differs from reference";
      assert same_bucket(decision.bucket, expected.bucket) "new bucket differs from reference";
      apply_event(count, decision.count_event);
      reference[index] := expected.bucket;
      next_decide.valid := true;
      next_decide.write := decision.write;
      next_decide.bucket_index := index;
      next_decide.data := decision.bucket;
    endif;
  endif;

  -- Macro port: request write, else held write, else read
  if request_write then
    memory[decide_stage.bucket_index] := decide_stage.data;
    if next_held.valid & held_write.valid & held_write.bucket_index = decide_stage.bucket_index then
      undefine next_held;
      next_held.valid := false;
    endif;
  elsif held_writes then
    memory[held_write.bucket_index] := held_write.data;
    undefine next_held;
    next_held.valid := false;
  endif;

  undefine next_read;
  next_read.valid := false;
  if issue then
    next_read.valid := true;
    next_read.scanner := false;
    next_read.request := request;
    next_read.bucket_index := home_bucket(request.flow);
    next_read.data := memory[next_read.bucket_index];
  elsif scanner_read then
    next_read.valid := true;
    next_read.scanner := true;
    next_read.bucket_index := scan_pointer;
    next_read.data := memory[scan_pointer];
    scan_pointer := (scan_pointer + 1) % BUCKETS;
  endif;

  read_stage := next_read;
  decide_stage := next_decide;
  held_write := next_held;
end;

-- RULES
ruleset flow: flow_t; kind: kind_t; backend: backend_t do
  rule "forward request"
    !(decide_stage.valid & decide_stage.write)
  ==>
  var request: request_t;
  begin
    request.direction := FORWARD_SIDE;
    request.kind := kind;
    request.flow := flow;
    request.backend := backend;
    clock(true, request, false);
  end;
end;

ruleset flow: flow_t; kind: kind_t do
  rule "return request"
    kind != OPEN & !(decide_stage.valid & decide_stage.write)
  ==>
  var request: request_t;
  begin
    undefine request;
    request.direction := RETURN_SIDE;
    request.kind := kind;
    request.flow := flow;
    clock(true, request, false);
  end;
end;

ruleset scan_wanted: boolean do
  rule "no request"
  var request: request_t;
  begin
    undefine request;
    clock(false, request, scan_wanted);
  end;
end;

startstate
begin
  for b: bucket_index_t do
    for w: way_t do
      memory[b][w] := free_entry();
    endfor;
  endfor;
  reference := memory;
  undefine read_stage;
  read_stage.valid := false;
  undefine decide_stage;
  decide_stage.valid := false;
  undefine held_write;
  held_write.valid := false;
  scan_pointer := 0;
  for b: backend_t do
    count[b] := 0;
  endfor;
end;

-- PROPERTIES
-- Memory under the held and stage-7 writes. Neither side has the stage-6 operation yet.
invariant "table equals reference"
  forall b: bucket_index_t do
    same_bucket(
      (decide_stage.valid & decide_stage.write & decide_stage.bucket_index = b)
        ? decide_stage.data
        : ((held_write.valid & held_write.bucket_index = b) ? held_write.data : memory[b]),
      reference[b])
  end;

invariant "counts equal reference"
  forall backend: backend_t do
    count[backend] = live_count(backend)
  end;

liveness "held write drains"
  !held_write.valid;

invariant "one entry per flow"
  forall b: bucket_index_t do
    forall v: way_t do
      forall w: way_t do
        v = w | reference[b][v].state = FREE | reference[b][w].state = FREE | reference[b][v].flow != reference[b][w].flow
      end
    end
  end;
