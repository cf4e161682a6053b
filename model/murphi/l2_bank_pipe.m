-- Cycle model of the bank pipeline, edges 3 to 6, with its tag, dirty, data and miss tables.
-- One clock rule moves every stage at once. Stage 5 reads the data and dirty tables,
-- stage 4 the tags, and stage 6 writes tags, dirty mask, data and the miss table at the edge.

const
  LINES: 2;
  WAYS: 2;
  BYTES: 2;
  MT_DEPTH: 2;
  QUEUE_DEPTH: 2;      -- bank input queue, credited to the crossbar

  -- Rules of the plan. Each can be switched off to reproduce its counterexample.
  RULE_VICTIM_EXCLUSION: true;            -- no victim among ways that older pipeline requests hit or allocate
  RULE_WRITE_FOLLOWERS_REPLAY: true;      -- followers of a write allocation replay without a fill
  RULE_CREDIT_COUNTS_OUTSTANDING: true;   -- credits held by the crossbar or in flight count against free entries
  RULE_NO_HIT_ON_VICTIM: true;            -- a tag hit on a way that an older request allocates parks instead

  STORES_ONLY: false;                     -- the crossbar sends only WRITEs (streaming-store case)

type
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  way_or_none_t: 0..WAYS;
  byte_t: 0..BYTES-1;
  entry_t: 0..MT_DEPTH-1;
  age_t: 0..MT_DEPTH;
  stage_t: 3..6;
  mask_t: 1..3;        -- bit 0 is byte 0
  count_t: 0..QUEUE_DEPTH;
  kind_t: enum { READ, WRITE, ATOMIC };
  source_t: enum { NEW, REPLAY };
  action_t: enum { NONE, HIT, FETCH, ALLOCATE, FOLLOW, PARK };

  bytes_t: array [byte_t] of boolean;
  -- A data byte is abstracted to whether it holds the latest write to that byte.
  data_t: array [byte_t] of boolean;

  request_t: record
    kind: kind_t;
    line: line_t;
    mask: bytes_t;
  end;

  slot_t: record
    valid: boolean;
    source: source_t;
    entry: entry_t;
    request: request_t;
    action: action_t;
    way: way_t;
    data: data_t;
    performed: boolean;
  end;

  way_state_t: record
    valid: boolean;
    filled: boolean;
    pending: boolean;
    fill_wait: boolean;
    line: line_t;
    dirty: bytes_t;
    data: data_t;
  end;

  entry_state_t: record
    valid: boolean;
    request: request_t;
    age: age_t;
    in_flight: boolean;
    needs_fill: boolean;
  end;

  fill_t: record
    valid: boolean;
    data: data_t;
  end;

var
  pipe: array [stage_t] of slot_t;
  ways: array [way_t] of way_state_t;
  miss_table: array [entry_t] of entry_state_t;
  fills: array [way_t] of fill_t;
  memory: array [line_t] of data_t;
  input_queue: array [0..QUEUE_DEPTH-1] of request_t;
  input_count: count_t;
  haul: slot_t;                 -- long-haul register toward the bank
  credit_pulse: boolean;        -- credit register toward the crossbar
  crossbar_credits: count_t;
  last_issue_store: boolean;    -- the request entering stage 4 writes the data table
  fill_buffer: way_or_none_t;   -- complete fill waiting for stage 3 (WAYS: none)

-- Table queries

function way_of(line: line_t): way_or_none_t;
begin
  for w: way_t do
    if ways[w].valid & ways[w].line = line then
      return w;
    end;
  end;
  return WAYS;
end;

function free_entries(): age_t;
var count: age_t;
begin
  count := 0;
  for e: entry_t do
    if !miss_table[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function line_has_entries(line: line_t): boolean;
begin
  return exists e: entry_t do miss_table[e].valid & miss_table[e].request.line = line end;
end;

function is_store(kind: kind_t): boolean;
begin
  return kind = WRITE | kind = ATOMIC;
end;

function covers(w: way_t; request: request_t): boolean;
begin
  if ways[w].filled then
    return true;
  end;
  if request.kind = ATOMIC then
    return forall b: byte_t do ways[w].dirty[b] end;
  end;
  return forall b: byte_t do request.mask[b] -> ways[w].dirty[b] end;
end;

function goes_to_table(s: stage_t): boolean;
begin
  return pipe[s].action = FETCH | pipe[s].action = ALLOCATE | pipe[s].action = FOLLOW | pipe[s].action = PARK;
end;

-- An older request in the pipeline that allocates or misses takes its line's younger requests with it.
-- A replay is older than every new request in the pipeline, so it compares only with replays.
function follows_older(s: stage_t): boolean;
begin
  return exists older: stage_t do
      older > s & pipe[older].valid & pipe[older].request.line = pipe[s].request.line
      & goes_to_table(older)
      & (pipe[s].source = REPLAY -> pipe[older].source = REPLAY)
    end;
end;

function excluded(v: way_t; s: stage_t): boolean;
begin
  return RULE_VICTIM_EXCLUSION & exists older: stage_t do
      older > s & pipe[older].valid
      & (pipe[older].action = HIT | pipe[older].action = FETCH | pipe[older].action = ALLOCATE)
      & pipe[older].way = v
    end;
end;

-- The tags still show the victim's old line until the allocating request reaches the edge after stage 6.
function reallocated(w: way_t; s: stage_t): boolean;
begin
  return RULE_NO_HIT_ON_VICTIM & exists older: stage_t do
      older > s & pipe[older].valid & pipe[older].action = ALLOCATE & pipe[older].way = w
    end;
end;

function victim_allowed(v: way_t; s: stage_t): boolean;
begin
  if ways[v].pending | excluded(v, s) then
    return false;
  end;
  if exists w: way_t do !ways[w].valid & !excluded(w, s) end then
    return !ways[v].valid;
  end;
  return true;
end;

function has_victim(s: stage_t): boolean;
begin
  return exists v: way_t do victim_allowed(v, s) end;
end;

function is_oldest(e: entry_t): boolean;
begin
  return miss_table[e].valid & !exists other: entry_t do
      miss_table[other].valid & miss_table[other].request.line = miss_table[e].request.line
      & miss_table[other].age < miss_table[e].age
    end;
end;

function replay_ready(e: entry_t): boolean;
var w: way_or_none_t;
begin
  if !is_oldest(e) | miss_table[e].in_flight | miss_table[e].needs_fill then
    return false;
  end;
  w := way_of(miss_table[e].request.line);
  if w < WAYS then
    return !ways[w].fill_wait;
  end;
  return exists v: way_t do !ways[v].pending end;
end;

-- Order: a request performs only when no older request to its line is still unperformed.
function older_unperformed(s: stage_t): boolean;
var line: line_t;
begin
  line := pipe[s].request.line;
  if exists older: stage_t do
      older > s & pipe[older].valid & pipe[older].request.line = line & !pipe[older].performed
      & (pipe[s].source = REPLAY -> pipe[older].source = REPLAY)
    end then
    return true;
  end;
  if pipe[s].source = NEW then
    return line_has_entries(line);
  end;
  return exists e: entry_t do
      miss_table[e].valid & miss_table[e].request.line = line
      & miss_table[e].age < miss_table[pipe[s].entry].age
    end;
end;

-- Writes make their copy the latest and every other copy of the byte stale.
procedure supersede(line: line_t; b: byte_t);
begin
  memory[line][b] := false;
  for w: way_t do
    if fills[w].valid & ways[w].line = line then
      fills[w].data[b] := false;
    end;
  end;
  for s: stage_t do
    if pipe[s].valid & pipe[s].request.line = line & !isundefined(pipe[s].data[b]) then
      pipe[s].data[b] := false;
    end;
  end;
end;

procedure refresh_pending();
begin
  for w: way_t do
    if ways[w].valid then
      ways[w].pending := ways[w].fill_wait | line_has_entries(ways[w].line);
    end;
  end;
end;

procedure insert_entry(request: request_t; needs_fill: boolean);
var placed: boolean;
begin
  placed := false;
  for e: entry_t do
    if !placed & !miss_table[e].valid then
      miss_table[e].valid := true;
      miss_table[e].request := request;
      miss_table[e].age := MT_DEPTH - free_entries() - 1;
      miss_table[e].in_flight := false;
      miss_table[e].needs_fill := needs_fill;
      placed := true;
    end;
  end;
  if !placed then
    error "miss table overflow: a request would wait in the pipeline";
  end;
end;

procedure remove_entry(e: entry_t);
begin
  for other: entry_t do
    if miss_table[other].valid & miss_table[other].age > miss_table[e].age then
      miss_table[other].age := miss_table[other].age - 1;
    end;
  end;
  undefine miss_table[e];
  miss_table[e].valid := false;
end;

procedure evict(v: way_t);
begin
  assert !ways[v].pending "a pending way was chosen as victim";
  if ways[v].valid then
    for b: byte_t do
      if ways[v].dirty[b] then
        memory[ways[v].line][b] := ways[v].data[b];
      end;
    end;
  end;
  undefine ways[v];
  ways[v].valid := false;
  ways[v].pending := false;
  ways[v].fill_wait := false;
end;

-- The link partner performs in order, so a read sees every earlier write-back.
procedure fetch(w: way_t);
begin
  assert !fills[w].valid "second fill for one way";
  ways[w].fill_wait := true;
  fills[w].valid := true;
  fills[w].data := memory[ways[w].line];
end;

-- Stage 5: data and dirty read. An atomic behind a same-line atomic that hit takes its
-- result; the caller writes the forwarded word after stage 6 has written the tables.
procedure stage5(var forwarded: boolean);
var w: way_t;
begin
  forwarded := false;
  if pipe[5].valid & pipe[5].action = HIT then
    w := pipe[5].way;
    assert ways[w].valid & ways[w].line = pipe[5].request.line "hit on a way that lost its line";
    if pipe[5].request.kind != WRITE & !covers(w, pipe[5].request) then
      pipe[5].action := FETCH;
    elsif pipe[5].request.kind = ATOMIC & pipe[6].valid & pipe[6].action = HIT
          & pipe[6].request.kind = ATOMIC & pipe[6].request.line = pipe[5].request.line then
      forwarded := true;
    else
      pipe[5].data := ways[w].data;
    end;
  end;

  if pipe[5].valid & pipe[5].action = HIT & pipe[5].request.kind = READ then
    assert !older_unperformed(5) "a read passed an older request to its line";
    for b: byte_t do
      if pipe[5].request.mask[b] then
        assert pipe[5].data[b] "read returned a stale byte";
      end;
    end;
    pipe[5].performed := true;
  end;
end;

-- Stage 4: hit against the tags and every older request in the pipeline, victim choice.
procedure stage4(victim: way_t);
var w: way_or_none_t;
begin
  if pipe[4].valid then
    w := way_of(pipe[4].request.line);
    if follows_older(4) then
      pipe[4].action := FOLLOW;
    elsif pipe[4].source = NEW & line_has_entries(pipe[4].request.line) then
      pipe[4].action := FOLLOW;
    elsif w < WAYS then
      if ways[w].fill_wait then
        pipe[4].action := FOLLOW;
      elsif reallocated(w, 4) then
        pipe[4].action := PARK;
      else
        pipe[4].action := HIT;
        pipe[4].way := w;
      end;
    elsif has_victim(4) then
      assert victim_allowed(victim, 4) "victim choice not allowed";
      pipe[4].action := ALLOCATE;
      pipe[4].way := victim;
    else
      pipe[4].action := PARK;
    end;
  end;
end;

-- Stage 6: table writes at the edge.
procedure stage6();
var request: request_t;
    w: way_t;
    done: boolean;
begin
  if !pipe[6].valid then
    return;
  end;
  request := pipe[6].request;
  done := false;

  switch pipe[6].action
  case HIT, ALLOCATE:
    w := pipe[6].way;
    if pipe[6].action = ALLOCATE then
      evict(w);
      ways[w].valid := true;
      ways[w].filled := false;
      ways[w].fill_wait := false;
      ways[w].line := request.line;
      for b: byte_t do
        ways[w].dirty[b] := false;
      end;
    end;
    assert ways[w].valid & ways[w].line = request.line "stage 6 on a way that lost its line";
    if request.kind = READ then
      if pipe[6].action = ALLOCATE then
        fetch(w);
      else
        done := true;
      end;
    elsif request.kind = WRITE | pipe[6].action = HIT then
      assert !older_unperformed(6) "a store passed an older request to its line";
      if request.kind = ATOMIC then
        for b: byte_t do
          assert pipe[6].data[b] "atomic read a stale byte";
        end;
      end;
      for b: byte_t do
        if request.mask[b] | request.kind = ATOMIC then
          supersede(request.line, b);
          ways[w].data[b] := true;
          ways[w].dirty[b] := true;
        end;
      end;
      pipe[6].performed := true;
      done := true;
    else
      fetch(w);
    end;
  case FETCH:
    w := pipe[6].way;
    if !ways[w].fill_wait then
      fetch(w);
    end;
  case FOLLOW, PARK:
  else
    error "stage 6 without a decision";
  end;

  if pipe[6].source = REPLAY then
    if done then
      remove_entry(pipe[6].entry);
    else
      miss_table[pipe[6].entry].in_flight := false;
    end;
  elsif !done then
    -- A follower of a write allocation finds the line in the tags and no fill on the way.
    insert_entry(request,
      pipe[6].action = FOLLOW & !RULE_WRITE_FOLLOWERS_REPLAY & way_of(request.line) < WAYS
      & !ways[way_of(request.line)].fill_wait);
  end;
end;

procedure take_fill(w: way_t);
begin
  assert ways[w].valid & ways[w].fill_wait "fill that no way waits for";
  for b: byte_t do
    if !ways[w].dirty[b] then
      ways[w].data[b] := fills[w].data[b];
    end;
  end;
  ways[w].filled := true;
  ways[w].fill_wait := false;
  for e: entry_t do
    if miss_table[e].valid & miss_table[e].request.line = ways[w].line then
      miss_table[e].needs_fill := false;
    end;
  end;
  undefine fills[w];
  fills[w].valid := false;
end;

function requests_in_bank(): 0..QUEUE_DEPTH + 5;
var count: 0..QUEUE_DEPTH + 5;
begin
  count := input_count;
  for s: stage_t do
    if pipe[s].valid & pipe[s].source = NEW then
      count := count + 1;
    end;
  end;
  return count;
end;

function credits_outstanding(): 0..QUEUE_DEPTH + 2;
begin
  return crossbar_credits + (credit_pulse ? 1 : 0) + (haul.valid ? 1 : 0);
end;

function empty_slot(): slot_t;
var slot: slot_t;
begin
  undefine slot;
  slot.valid := false;
  return slot;
end;

function new_slot(request: request_t; source: source_t): slot_t;
var slot: slot_t;
begin
  undefine slot;
  slot.valid := true;
  slot.source := source;
  slot.request := request;
  slot.action := NONE;
  slot.performed := false;
  return slot;
end;

startstate "reset"
begin
  for s: stage_t do
    pipe[s] := empty_slot();
  end;
  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
    ways[w].pending := false;
    ways[w].fill_wait := false;
    undefine fills[w];
    fills[w].valid := false;
  end;
  for e: entry_t do
    undefine miss_table[e];
    miss_table[e].valid := false;
  end;
  for l: line_t do
    for b: byte_t do
      memory[l][b] := true;
    end;
  end;
  undefine input_queue;
  input_count := 0;
  haul := empty_slot();
  credit_pulse := false;
  crossbar_credits := 0;
  last_issue_store := false;
  fill_buffer := WAYS;
end;

-- One clock edge. The crossbar may send a request (send), a fill may complete in the fill buffer,
-- which holds one (fill = WAYS: none),
-- and victim picks among allowed ways for a miss in stage 4.
ruleset send: boolean; k: kind_t; l: line_t; m: mask_t; fill: way_or_none_t; victim: way_t do
  rule "clock"
    (send -> (crossbar_credits > 0 & (STORES_ONLY -> k = WRITE) & (k = ATOMIC -> m = 3) & (k = WRITE -> m != 3) & (k = READ -> m != 2)))
    & (!send -> (k = READ & l = 0 & m = 1))
    & (fill < WAYS -> (fills[fill].valid & fill_buffer = WAYS))
    & ((pipe[4].valid & way_of(pipe[4].request.line) = WAYS & has_victim(4)) -> victim_allowed(victim, 4))
    & (!(pipe[4].valid & way_of(pipe[4].request.line) = WAYS & has_victim(4)) -> victim = 0)
  ==>
  var request: request_t;
      issued: boolean;
      store_ahead: boolean;
      grant: boolean;
      forwarded: boolean;
      fill_arrived: boolean;
  begin
    stage5(forwarded);
    stage4(victim);
    stage6();
    if forwarded then
      pipe[5].data := ways[pipe[6].way].data;
    end;

    pipe[6] := pipe[5];
    pipe[5] := pipe[4];
    pipe[4] := pipe[3];
    pipe[3] := empty_slot();
    store_ahead := pipe[4].valid & is_store(pipe[4].request.kind);

    -- Stage 3 intake: a replay first, then a complete fill, then a new request. The RTL stages
    -- a replay a cycle ahead and stages none while a complete fill waits, so a replay goes
    -- ahead of a fill only in the cycle in which the fill completes. After a store the data
    -- macro is busy writing, so the next cycle issues nothing, except an atomic to the same
    -- line behind an atomic, which takes the forwarded word.
    issued := false;
    fill_arrived := fill < WAYS;
    if fill_arrived then
      fill_buffer := fill;
    end;
    for e: entry_t do
      if !issued & replay_ready(e) & (fill_buffer = WAYS | fill_arrived) then
        if !store_ahead then
          pipe[3] := new_slot(miss_table[e].request, REPLAY);
          pipe[3].entry := e;
          miss_table[e].in_flight := true;
        end;
        issued := true;
      end;
    end;
    if !issued & fill_buffer < WAYS then
      take_fill(fill_buffer);
      fill_buffer := WAYS;
      issued := true;
    end;
    if !issued & input_count > 0 then
      request := input_queue[0];
      if !store_ahead | (request.kind = ATOMIC & pipe[4].request.kind = ATOMIC
                         & pipe[4].request.line = request.line) then
        pipe[3] := new_slot(request, NEW);
        for i: 0..QUEUE_DEPTH-2 do
          if i + 1 < input_count then
            input_queue[i] := input_queue[i + 1];
          end;
        end;
        input_count := input_count - 1;
        undefine input_queue[input_count];
      end;
    end;
    refresh_pending();

    -- Long haul and credits, one register each way.
    if haul.valid then
      input_queue[input_count] := haul.request;
      input_count := input_count + 1;
    end;
    haul := empty_slot();
    if send then
      undefine request;
      request.kind := k;
      request.line := l;
      request.mask[0] := (m % 2 = 1);
      request.mask[1] := (m / 2 = 1);
      haul := new_slot(request, NEW);
      crossbar_credits := crossbar_credits - 1;
    end;
    if credit_pulse then
      crossbar_credits := crossbar_credits + 1;
    end;
    if RULE_CREDIT_COUNTS_OUTSTANDING then
      grant := free_entries() > requests_in_bank() + credits_outstanding();
    else
      grant := free_entries() > requests_in_bank();
    end;
    credit_pulse := grant & input_count + credits_outstanding() < QUEUE_DEPTH;
  end;
end;

-- Ownership

invariant "one line in at most one way"
  forall w1: way_t do forall w2: way_t do
    (w1 != w2 & ways[w1].valid & ways[w2].valid) -> ways[w1].line != ways[w2].line
  end end;

invariant "a way waiting for a fill is pending"
  forall w: way_t do ways[w].fill_wait -> ways[w].pending end;

invariant "input queue within its credits"
  input_count <= QUEUE_DEPTH;

-- Data: dirty or filled cached bytes are the latest; every other byte is latest in memory.
invariant "cached bytes hold the latest write"
  forall w: way_t do forall b: byte_t do
    (ways[w].valid & (ways[w].dirty[b] | ways[w].filled)) -> ways[w].data[b]
  end end;

invariant "memory after write-back holds every written byte"
  forall l: line_t do forall b: byte_t do
    (way_of(l) = WAYS | !ways[way_of(l)].dirty[b]) -> memory[l][b]
  end end;

-- Every state can drain: pipeline, input and miss table empty.
liveness "bank drains"
  input_count = 0 & !haul.valid
  & (forall s: stage_t do !pipe[s].valid end)
  & (forall e: entry_t do !miss_table[e].valid end);
