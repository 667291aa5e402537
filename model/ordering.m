-- SIZES
const
  GROUPS: 1;
  BANKS_PER_GROUP: 1;
  BANKS: 1;                             -- GROUPS * BANKS_PER_GROUP
  QUEUE_DEPTH: 2;
  INPUT_DEPTH: 2;
  TRAFFIC_LIMIT: 12;                    -- descriptors in flight per direction
  LAUNCH_AGE: 2;                        -- port cycle, input buffer, canonical stage
  TIME_BITS: 5;
  TIME_RANGE: 32;                       -- 2^TIME_BITS
  SKEW_LIMIT: 15;                       -- largest difference of two compared stamps
  AGE_LIMIT: 18;
  EXACT_TIME: true;

type
  direction_t: enum {FORWARD_SIDE, RETURN_SIDE};
  group_t: 0..GROUPS-1;
  bank_t: 0..BANKS-1;
  arrival_t: 0..BANKS;                  -- BANKS: no descriptor this cycle
  age_t: 0..AGE_LIMIT;
  credit_t: 0..QUEUE_DEPTH;
  queue_index_t: 0..QUEUE_DEPTH-1;
  input_index_t: 0..INPUT_DEPTH-1;
  pick_t: 0..QUEUE_DEPTH;               -- QUEUE_DEPTH: no issue
  write_mask_t: 0..15;                  -- bit b: the request in bank b's stage 7 writes

  -- A request's stamp is held as its age, cycles since it was at the port.
  -- With EXACT_TIME false, ages above LAUNCH_AGE keep only their order (see compress_time).
  request_t: record
    valid: boolean;
    bank: bank_t;
    age: age_t;
  end;

  input_t: array [input_index_t] of request_t;
  queue_t: array [queue_index_t] of request_t;
  pick_set_t: array [group_t] of array [direction_t] of pick_t;

var
  -- INGRESS: unlaunched descriptors, oldest first
  input: array [direction_t] of input_t;
  credit: array [direction_t] of array [group_t] of credit_t;

  -- REQUEST BUS: launch register (stage 3) and station (stage 4)
  launch: array [direction_t] of request_t;
  station: array [direction_t] of request_t;

  -- WATERMARK BUS, same stages, as ages
  mark_launch: array [direction_t] of age_t;
  mark_station: array [direction_t] of age_t;
  mark_group: array [direction_t] of age_t;

  -- GROUPS: group input register and queue, oldest first
  queue: array [group_t] of array [direction_t] of queue_t;
  credit_pulse: array [direction_t] of array [group_t] of boolean;

  -- BANKS: read in the last cycle (stage 7 now), write in this cycle
  read_done: array [bank_t] of boolean;
  write_now: array [bank_t] of boolean;

-- HELPERS
function group_of(bank: bank_t): group_t;
begin
  return bank / BANKS_PER_GROUP;
end;

function empty_request(): request_t;
var request: request_t;
begin
  undefine request;
  request.valid := false;
  return request;
end;

-- Stamp of a older than stamp of b, as rpt_pkg::time_before sees it
function time_before(a: age_t; b: age_t): boolean;
var distance: 0..TIME_RANGE-1;
begin
  if !EXACT_TIME then
    return a > b;
  endif;
  assert a <= b + SKEW_LIMIT & b <= a + SKEW_LIMIT "compared stamps beyond the skew limit";
  distance := (a + TIME_RANGE * (AGE_LIMIT / TIME_RANGE + 1) - b) % TIME_RANGE;
  return distance != 0 & distance < TIME_RANGE / 2;
end;

function other(direction: direction_t): direction_t;
begin
  if direction = FORWARD_SIDE then
    return RETURN_SIDE;
  endif;
  return FORWARD_SIDE;
end;

function queue_count(group: group_t; direction: direction_t): 0..QUEUE_DEPTH;
var total: 0..QUEUE_DEPTH;
begin
  total := 0;
  for i: queue_index_t do
    if queue[group][direction][i].valid then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

-- ISSUE RULE
function eligible(group: group_t; direction: direction_t; index: queue_index_t): boolean;
var
  request: request_t;
  waiting: request_t;
begin
  request := queue[group][direction][index];
  if !request.valid | write_now[request.bank] then
    return false;
  endif;

  -- Oldest of its bank in its own direction
  for i: queue_index_t do
    if i < index & queue[group][direction][i].valid & queue[group][direction][i].bank = request.bank then
      return false;
    endif;
  endfor;

  -- Watermark of the other direction, forward first on a tie
  if direction = FORWARD_SIDE then
    if time_before(mark_group[RETURN_SIDE], request.age) then
      return false;
    endif;
  else
    if !time_before(request.age, mark_group[FORWARD_SIDE]) then
      return false;
    endif;
  endif;

  -- Waiting requests of the other direction to the same bank
  for i: queue_index_t do
    waiting := queue[group][other(direction)][i];
    if waiting.valid & waiting.bank = request.bank then
      if direction = FORWARD_SIDE then
        if time_before(waiting.age, request.age) then
          return false;
        endif;
      else
        if !time_before(request.age, waiting.age) then
          return false;
        endif;
      endif;
    endif;
  endfor;

  return true;
end;

-- Age arbiter: oldest eligible request per direction per group
function picks(): pick_set_t;
var result: pick_set_t;
begin
  for g: group_t do
    for d: direction_t do
      result[g][d] := QUEUE_DEPTH;
      for i: queue_index_t do
        if result[g][d] = QUEUE_DEPTH & eligible(g, d, i) then
          result[g][d] := i;
        endif;
      endfor;
    endfor;
  endfor;
  return result;
end;

function writes(mask: write_mask_t; bank: bank_t): boolean;
begin
  return (mask >> bank) % 2 = 1;
end;

-- A bank writes only after a read, so each cycle has one rule per outcome
function valid_write_mask(mask: write_mask_t): boolean;
begin
  if mask >= (1 << BANKS) then
    return false;
  endif;
  for b: bank_t do
    if writes(mask, b) & !read_done[b] then
      return false;
    endif;
  endfor;
  return true;
end;

-- PORT-TIME ORDER CHECK
-- No request for the same bank, anywhere, is older; forward first on a tie.
function older_than(other_request: request_t; other_direction: direction_t; request: request_t; direction: direction_t): boolean;
begin
  if !other_request.valid | other_request.bank != request.bank then
    return false;
  endif;
  if other_request.age > request.age then
    return true;
  endif;
  return other_request.age = request.age & other_direction = FORWARD_SIDE & direction = RETURN_SIDE;
end;

function first_in_order(request: request_t; direction: direction_t): boolean;
begin
  for d: direction_t do
    for i: input_index_t do
      if older_than(input[d][i], d, request, direction) then
        return false;
      endif;
    endfor;
    if older_than(launch[d], d, request, direction) | older_than(station[d], d, request, direction) then
      return false;
    endif;
    for g: group_t do
      for i: queue_index_t do
        if older_than(queue[g][d][i], d, request, direction) then
          return false;
        endif;
      endfor;
    endfor;
  endfor;
  return true;
end;

procedure grow(var request: request_t);
begin
  if request.valid then
    assert request.age < AGE_LIMIT "request waits beyond the age limit";
    request.age := request.age + 1;
  endif;
end;

procedure grow_mark(var mark: age_t);
begin
  assert mark < AGE_LIMIT "watermark beyond the age limit";
  mark := mark + 1;
end;

-- ONE CLOCK CYCLE
procedure clock(forward_arrival: arrival_t; return_arrival: arrival_t; write_mask: write_mask_t);
var
  choice: pick_set_t;
  issued: array [group_t] of array [direction_t] of request_t;
  bank_taken: array [bank_t] of boolean;
  launched: array [direction_t] of boolean;
  mark: array [direction_t] of age_t;
  head: request_t;
  group: group_t;
  arrival: arrival_t;
  placed: boolean;
  slot: 0..QUEUE_DEPTH;
begin
  -- Group issue
  choice := picks();
  for b: bank_t do
    bank_taken[b] := false;
  endfor;
  for g: group_t do
    for d: direction_t do
      issued[g][d] := empty_request();
      if choice[g][d] != QUEUE_DEPTH then
        issued[g][d] := queue[g][d][choice[g][d]];
        assert !bank_taken[issued[g][d].bank] "two reads of one bank in a cycle";
        assert !write_now[issued[g][d].bank] "read in a write cycle";
        bank_taken[issued[g][d].bank] := true;
        assert first_in_order(issued[g][d], d) "request issued ahead of an older one";
      endif;
    endfor;
  endfor;

  -- Remove issued requests, queue stays oldest first
  for g: group_t do
    for d: direction_t do
      if choice[g][d] != QUEUE_DEPTH then
        for i: queue_index_t do
          if i >= choice[g][d] then
            if i < QUEUE_DEPTH - 1 then
              queue[g][d][i] := queue[g][d][i + 1];
            else
              queue[g][d][i] := empty_request();
            endif;
          endif;
        endfor;
      endif;
    endfor;
  endfor;

  -- Bank write cycles
  for b: bank_t do
    write_now[b] := writes(write_mask, b);
    read_done[b] := bank_taken[b];
  endfor;

  -- Ingress launch and watermark
  for d: direction_t do
    head := input[d][0];
    launched[d] := head.valid & head.age >= LAUNCH_AGE & credit[d][group_of(head.bank)] > 0;
    if launched[d] then
      if input[d][1].valid then
        mark[d] := input[d][1].age;
      else
        mark[d] := 0;
      endif;
    else
      if head.valid then
        mark[d] := head.age;
      else
        mark[d] := 0;
      endif;
    endif;
  endfor;

  -- Station into the group input register
  for d: direction_t do
    if station[d].valid then
      group := group_of(station[d].bank);
      slot := queue_count(group, d);
      assert slot < QUEUE_DEPTH "request without queue space";
      queue[group][d][slot] := station[d];
    endif;
    station[d] := launch[d];
    if launched[d] then
      launch[d] := input[d][0];
      credit[d][group_of(input[d][0].bank)] := credit[d][group_of(input[d][0].bank)] - 1;
      for i: input_index_t do
        if i < INPUT_DEPTH - 1 then
          input[d][i] := input[d][i + 1];
        else
          input[d][i] := empty_request();
        endif;
      endfor;
    else
      launch[d] := empty_request();
    endif;
  endfor;

  -- Credit return, one pulse stage
  for d: direction_t do
    for g: group_t do
      if credit_pulse[d][g] then
        assert credit[d][g] < QUEUE_DEPTH "credit above queue depth";
        credit[d][g] := credit[d][g] + 1;
      endif;
      credit_pulse[d][g] := issued[g][d].valid;
    endfor;
  endfor;

  -- Watermark bus
  for d: direction_t do
    mark_group[d] := mark_station[d];
    mark_station[d] := mark_launch[d];
    mark_launch[d] := mark[d];
  endfor;

  -- Port: descriptors into the input buffer
  for d: direction_t do
    if d = FORWARD_SIDE then
      arrival := forward_arrival;
    else
      arrival := return_arrival;
    endif;
    placed := arrival = BANKS;
    for i: input_index_t do
      if !placed & !input[d][i].valid then
        input[d][i].valid := true;
        input[d][i].bank := arrival;
        input[d][i].age := 0;
        placed := true;
      endif;
    endfor;
  endfor;

  -- Port time advances
  for d: direction_t do
    for i: input_index_t do
      grow(input[d][i]);
    endfor;
    grow(launch[d]);
    grow(station[d]);
    for g: group_t do
      for i: queue_index_t do
        grow(queue[g][d][i]);
      endfor;
    endfor;
    grow_mark(mark_launch[d]);
    grow_mark(mark_station[d]);
    grow_mark(mark_group[d]);
  endfor;
end;

-- Order-preserving time: ages above LAUNCH_AGE are renumbered without gaps.
-- Exact for the issue rule, which only compares stamps, not for the stamp width.
procedure renumber(var age: age_t; map: array [age_t] of age_t);
begin
  if age > LAUNCH_AGE then
    age := map[age];
  endif;
end;

procedure compress_time();
var
  present: array [age_t] of boolean;
  map: array [age_t] of age_t;
  next: age_t;
begin
  for a: age_t do
    present[a] := false;
  endfor;
  for d: direction_t do
    for i: input_index_t do
      if input[d][i].valid then
        present[input[d][i].age] := true;
      endif;
    endfor;
    if launch[d].valid then
      present[launch[d].age] := true;
    endif;
    if station[d].valid then
      present[station[d].age] := true;
    endif;
    for g: group_t do
      for i: queue_index_t do
        if queue[g][d][i].valid then
          present[queue[g][d][i].age] := true;
        endif;
      endfor;
    endfor;
    present[mark_launch[d]] := true;
    present[mark_station[d]] := true;
    present[mark_group[d]] := true;
  endfor;

  next := LAUNCH_AGE;
  for a: age_t do
    map[a] := a;
    if a > LAUNCH_AGE & present[a] then
      next := next + 1;
      map[a] := next;
    endif;
  endfor;

  for d: direction_t do
    for i: input_index_t do
      if input[d][i].valid then
        renumber(input[d][i].age, map);
      endif;
    endfor;
    if launch[d].valid then
      renumber(launch[d].age, map);
    endif;
    if station[d].valid then
      renumber(station[d].age, map);
    endif;
    for g: group_t do
      for i: queue_index_t do
        if queue[g][d][i].valid then
          renumber(queue[g][d][i].age, map);
        endif;
      endfor;
    endfor;
    renumber(mark_launch[d], map);
    renumber(mark_station[d], map);
    renumber(mark_group[d], map);
  endfor;
end;

function in_flight(direction: direction_t): 0..TRAFFIC_LIMIT;
var total: 0..TRAFFIC_LIMIT;
begin
  total := 0;
  for i: input_index_t do
    if input[direction][i].valid then
      total := total + 1;
    endif;
  endfor;
  if launch[direction].valid then
    total := total + 1;
  endif;
  if station[direction].valid then
    total := total + 1;
  endif;
  for g: group_t do
    total := total + queue_count(g, direction);
  endfor;
  return total;
end;

function may_arrive(direction: direction_t): boolean;
begin
  return !input[direction][INPUT_DEPTH - 1].valid & in_flight(direction) < TRAFFIC_LIMIT;
end;

-- RULES
-- A descriptor is offered only while its input buffer has a free entry.
ruleset forward_arrival: arrival_t; return_arrival: arrival_t; write_mask: write_mask_t do
  rule "cycle"
    valid_write_mask(write_mask)
    & (forward_arrival = BANKS | may_arrive(FORWARD_SIDE))
    & (return_arrival = BANKS | may_arrive(RETURN_SIDE))
  ==>
  begin
    clock(forward_arrival, return_arrival, write_mask);
    if !EXACT_TIME then
      compress_time();
    endif;
  end;
end;

startstate
begin
  for d: direction_t do
    for i: input_index_t do
      input[d][i] := empty_request();
    endfor;
    launch[d] := empty_request();
    station[d] := empty_request();
    mark_launch[d] := 0;
    mark_station[d] := 0;
    mark_group[d] := 0;
    for g: group_t do
      credit[d][g] := QUEUE_DEPTH;
      credit_pulse[d][g] := false;
      for i: queue_index_t do
        queue[g][d][i] := empty_request();
      endfor;
    endfor;
  endfor;
  for b: bank_t do
    read_done[b] := false;
    write_now[b] := false;
  endfor;
end;

-- PROPERTIES
invariant "credits conserved"
  forall d: direction_t do
    forall g: group_t do
      credit[d][g]
        + (credit_pulse[d][g] ? 1 : 0)
        + ((launch[d].valid & group_of(launch[d].bank) = g) ? 1 : 0)
        + ((station[d].valid & group_of(station[d].bank) = g) ? 1 : 0)
        + queue_count(g, d)
        = QUEUE_DEPTH
    end
  end;

invariant "queues kept oldest first"
  forall g: group_t do
    forall d: direction_t do
      forall i: queue_index_t do
        i = 0 | !queue[g][d][i].valid | (queue[g][d][i - 1].valid & queue[g][d][i - 1].age > queue[g][d][i].age)
      end
    end
  end;

invariant "sizes consistent"
  BANKS = GROUPS * BANKS_PER_GROUP & TIME_RANGE = (1 << TIME_BITS) & SKEW_LIMIT < TIME_RANGE / 2;
