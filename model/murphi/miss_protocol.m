-- Miss protocol of one caching slice, its pooling slices and the collective engine, at message level.

const
  SLOTS: 2;
  WAYS: 2;              -- one bucket
  ROWS: 3;              -- every row hashes to the one bucket
  WAITERS: 2;
  SAMPLES: 2;
  SAMPLE_SIZE: 2;
  LANES: 2;             -- lane 0 caches, lanes 0 and 1 pool
  K: 1;                 -- sample credits per pooling lane
  SHARD_CREDITS: 2;     -- credits the engine may have granted and not yet answered
  BEATS: 2;             -- first and last beat of a row
  MAX_RESETS: 1;

type
  slot_t: scalarset(SLOTS);
  way_t: scalarset(WAYS);
  row_t: scalarset(ROWS);
  waiter_t: scalarset(WAITERS);
  sample_t: scalarset(SAMPLES);
  lane_t: 0..LANES-1;
  accumulator_t: 0..K-1;
  count_t: 0..SAMPLE_SIZE;
  beat_t: 0..BEATS;
  pin_t: 0..WAITERS;
  credit_t: 0..SHARD_CREDITS;

  slot_state_t: enum { FREE, PENDING, FILLED };
  waiter_state_t: enum { IDLE_WAITER, WAITING, QUEUED };
  sample_state_t: enum { CLOSED, OPEN };
  packet_kind_t: enum { LOOKUP, SAMPLE_END };

  way_r: record
    valid: boolean;
    tag: row_t;
    slot: slot_t;
  end;

  slot_r: record
    state: slot_state_t;
    way: way_t;
    row: row_t;          -- row ID kept by the staged request
    staged: boolean;     -- waiting for a shard credit
    beats: beat_t;       -- beats taken of the returning row
    data: row_t;         -- row buffer contents
    pin: pin_t;
  end;

  waiter_r: record
    state: waiter_state_t;
    slot: slot_t;
    sample: sample_t;
    row: row_t;          -- reference only: the row the lookup asked for
  end;

  transfer_r: record
    valid: boolean;
    sample: sample_t;
    data: row_t;
  end;

  accumulator_r: record
    valid: boolean;
    sample: sample_t;
    ended: boolean;
    expected: count_t;
    total: count_t;
    rows: array [row_t] of count_t;
  end;

  sample_r: record
    state: sample_state_t;
    lane: lane_t;
    size: count_t;
    sent: count_t;
    ended: boolean;
    rows: array [row_t] of count_t;   -- reference only: rows sent for the sample
  end;

  offer_r: record
    valid: boolean;
    kind: packet_kind_t;
    sample: sample_t;
    row: row_t;
    count: count_t;
  end;

  held_r: record
    valid: boolean;
    row: row_t;
  end;

  return_r: record
    valid: boolean;
    slot: slot_t;
    row: row_t;
    beat: beat_t;
  end;

var
  link_up: boolean;
  resets: 0..MAX_RESETS;

  -- caching slice
  bucket: array [way_t] of way_r;
  slots: array [slot_t] of slot_r;
  waiters: array [waiter_t] of waiter_r;
  shard_count: credit_t;

  -- hub and pooling slices
  transfer: array [lane_t] of transfer_r;
  accumulators: array [lane_t] of array [accumulator_t] of accumulator_r;

  -- dispatcher
  lane_credits: array [lane_t] of 0..K;
  samples: array [sample_t] of sample_r;
  offers: array [lane_t] of offer_r;

  -- collective engine
  held: array [slot_t] of held_r;
  returning: return_r;

-- FUNCTIONS

function way_live(w: way_t): boolean;
begin
  return bucket[w].valid
       & slots[bucket[w].slot].state != FREE
       & slots[bucket[w].slot].way = w;
end;

function cached(r: row_t): boolean;
begin
  return exists w: way_t do way_live(w) & bucket[w].tag = r endexists;
end;

function evictable(v: slot_t): boolean;
begin
  return slots[v].state = FREE | (slots[v].state = FILLED & slots[v].pin = 0);
end;

-- A way that still owns a filled, unpinned slot is replaced together with that slot.
-- Any other way is replaced with a free slot or one evicted from elsewhere.
function victim_legal(w: way_t; v: slot_t): boolean;
begin
  if way_live(w) then
    return bucket[w].slot = v & slots[v].state = FILLED & slots[v].pin = 0;
  else
    return evictable(v);
  endif;
end;

function engine_outstanding(): 0..SLOTS+1;
var
  n: 0..SLOTS+1;
begin
  n := 0;
  for v: slot_t do
    if held[v].valid then
      n := n + 1;
    endif;
  endfor;
  if returning.valid then
    n := n + 1;
  endif;
  return n;
end;

function waiters_on(v: slot_t): pin_t;
var
  n: pin_t;
begin
  n := 0;
  for e: waiter_t do
    if waiters[e].state != IDLE_WAITER & waiters[e].slot = v then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function open_on(p: lane_t): 0..SAMPLES;
var
  n: 0..SAMPLES;
begin
  n := 0;
  for s: sample_t do
    if samples[s].state = OPEN & samples[s].lane = p then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure clear_slot(v: slot_t);
begin
  slots[v].state := FREE;
  undefine slots[v].way;
  undefine slots[v].row;
  slots[v].staged := false;
  slots[v].beats := 0;
  undefine slots[v].data;
  slots[v].pin := 0;
end;

procedure clear_waiter(e: waiter_t);
begin
  waiters[e].state := IDLE_WAITER;
  undefine waiters[e].slot;
  undefine waiters[e].sample;
  undefine waiters[e].row;
end;

procedure clear_accumulator(p: lane_t; a: accumulator_t);
begin
  accumulators[p][a].valid := false;
  undefine accumulators[p][a].sample;
  accumulators[p][a].ended := false;
  accumulators[p][a].expected := 0;
  accumulators[p][a].total := 0;
  for r: row_t do
    accumulators[p][a].rows[r] := 0;
  endfor;
end;

procedure clear_sample(s: sample_t);
begin
  samples[s].state := CLOSED;
  undefine samples[s].lane;
  samples[s].size := 0;
  samples[s].sent := 0;
  samples[s].ended := false;
  for r: row_t do
    samples[s].rows[r] := 0;
  endfor;
end;

procedure clear_offer(l: lane_t);
begin
  offers[l].valid := false;
  undefine offers[l].kind;
  undefine offers[l].sample;
  undefine offers[l].row;
  undefine offers[l].count;
end;

procedure clear_transfer(p: lane_t);
begin
  transfer[p].valid := false;
  undefine transfer[p].sample;
  undefine transfer[p].data;
end;

procedure clear_returning();
begin
  returning.valid := false;
  undefine returning.slot;
  undefine returning.row;
  returning.beat := 0;
end;

-- Core reset or BIST: the links fall, the unit clears every table, the dispatcher
-- drops its credits and open samples, and the engine drops what it holds for the unit.
procedure flush();
begin
  link_up := false;
  for w: way_t do
    bucket[w].valid := false;
    undefine bucket[w].tag;
    undefine bucket[w].slot;
  endfor;
  for v: slot_t do
    clear_slot(v);
    held[v].valid := false;
    undefine held[v].row;
  endfor;
  for e: waiter_t do
    clear_waiter(e);
  endfor;
  shard_count := 0;
  for p: lane_t do
    clear_transfer(p);
    for a: accumulator_t do
      clear_accumulator(p, a);
    endfor;
    lane_credits[p] := 0;
    clear_offer(p);
  endfor;
  for s: sample_t do
    clear_sample(s);
  endfor;
  clear_returning();
end;

function find_accumulator(p: lane_t; s: sample_t): 0..K;
begin
  for a: accumulator_t do
    if accumulators[p][a].valid & accumulators[p][a].sample = s then
      return a;
    endif;
  endfor;
  for a: accumulator_t do
    if !accumulators[p][a].valid then
      return a;
    endif;
  endfor;
  return K;
end;

procedure open_accumulator(p: lane_t; a: accumulator_t; s: sample_t);
begin
  if !accumulators[p][a].valid then
    accumulators[p][a].valid := true;
    accumulators[p][a].sample := s;
  endif;
end;

-- STARTSTATE

startstate "reset"
begin
  resets := 0;
  flush();
end;

-- LINK

rule "core reset or BIST"
  resets < MAX_RESETS
==>
begin
  resets := resets + 1;
  flush();
end;

rule "sweep done, links rise"
  !link_up
==>
begin
  link_up := true;
  for p: lane_t do
    lane_credits[p] := K;
  endfor;
end;

-- DISPATCHER

ruleset s: sample_t; p: lane_t; size: 1..SAMPLE_SIZE do
  rule "open sample"
    link_up & samples[s].state = CLOSED & lane_credits[p] > 0
  ==>
  begin
    lane_credits[p] := lane_credits[p] - 1;
    samples[s].state := OPEN;
    samples[s].lane := p;
    samples[s].size := size;
  endrule;
endruleset;

ruleset s: sample_t; r: row_t do
  rule "offer lookup"
    link_up & !offers[0].valid
    & samples[s].state = OPEN & samples[s].sent < samples[s].size
  ==>
  begin
    offers[0].valid := true;
    offers[0].kind := LOOKUP;
    offers[0].sample := s;
    offers[0].row := r;
    samples[s].sent := samples[s].sent + 1;
    samples[s].rows[r] := samples[s].rows[r] + 1;
  endrule;
endruleset;

ruleset s: sample_t do
  rule "offer sample end"
    link_up & samples[s].state = OPEN & !samples[s].ended
    & !offers[samples[s].lane].valid
  ==>
  var
    p: lane_t;
  begin
    p := samples[s].lane;
    offers[p].valid := true;
    offers[p].kind := SAMPLE_END;
    offers[p].sample := s;
    offers[p].count := samples[s].size;
    samples[s].ended := true;
  endrule;
endruleset;

-- CACHING SLICE: LOOKUP

ruleset w: way_t; e: waiter_t do
rule "lookup hits"
  link_up & offers[0].valid & offers[0].kind = LOOKUP
  & way_live(w) & bucket[w].tag = offers[0].row & waiters[e].state = IDLE_WAITER
==>
var
  v: slot_t;
begin
  v := bucket[w].slot;
  assert slots[v].row = offers[0].row "hit on a way whose slot holds another row";
  waiters[e].slot := v;
  waiters[e].sample := offers[0].sample;
  waiters[e].row := offers[0].row;
  if slots[v].state = PENDING then
    waiters[e].state := WAITING;
  else
    waiters[e].state := QUEUED;
  endif;
  slots[v].pin := slots[v].pin + 1;
  clear_offer(0);
endrule;
endruleset;

ruleset w: way_t; v: slot_t; e: waiter_t do
  rule "lookup misses"
    link_up & offers[0].valid & offers[0].kind = LOOKUP
    & !cached(offers[0].row) & waiters[e].state = IDLE_WAITER
    & victim_legal(w, v)
  ==>
  begin
    clear_slot(v);
    bucket[w].valid := true;
    bucket[w].tag := offers[0].row;
    bucket[w].slot := v;
    slots[v].state := PENDING;
    slots[v].way := w;
    slots[v].row := offers[0].row;
    slots[v].staged := true;
    slots[v].pin := 1;
    waiters[e].state := WAITING;
    waiters[e].slot := v;
    waiters[e].sample := offers[0].sample;
    waiters[e].row := offers[0].row;
    clear_offer(0);
  endrule;
endruleset;

-- POOLING SLICE: SAMPLE END

ruleset p: lane_t do
  rule "sample end taken"
    link_up & offers[p].valid & offers[p].kind = SAMPLE_END
  ==>
  var
    a: 0..K;
    s: sample_t;
  begin
    s := offers[p].sample;
    a := find_accumulator(p, s);
    assert a < K "sample end finds no accumulator";
    open_accumulator(p, a, s);
    accumulators[p][a].ended := true;
    accumulators[p][a].expected := offers[p].count;
    assert accumulators[p][a].total <= offers[p].count "more rows than the sample end counts";
    clear_offer(p);
  endrule;
endruleset;

-- EAST EDGE

rule "engine grants a shard credit"
  link_up & shard_count + engine_outstanding() < SHARD_CREDITS
==>
begin
  shard_count := shard_count + 1;
endrule;

ruleset v: slot_t do
  rule "request sent"
    link_up & slots[v].staged & shard_count > 0
  ==>
  begin
    assert slots[v].state = PENDING "staged request for a slot not waiting";
    assert !held[v].valid "second request for one slot";
    shard_count := shard_count - 1;
    slots[v].staged := false;
    held[v].valid := true;
    held[v].row := slots[v].row;
  endrule;
endruleset;

ruleset v: slot_t do
  rule "engine starts a row"
    held[v].valid & !returning.valid
  ==>
  begin
    returning.valid := true;
    returning.slot := v;
    returning.row := held[v].row;
    returning.beat := 0;
    held[v].valid := false;
    undefine held[v].row;
  endrule;
endruleset;

rule "returned beat"
  returning.valid
==>
var
  v: slot_t;
  last: boolean;
begin
  v := returning.slot;
  last := returning.beat = BEATS - 1;
  if link_up then
    assert slots[v].state = PENDING "returned beat for a slot not waiting";
    assert slots[v].beats = returning.beat "returned beat out of order";
    assert slots[v].row = returning.row "row lands in a slot that asked for another row";
    slots[v].beats := slots[v].beats + 1;
    if last then
      slots[v].state := FILLED;
      slots[v].data := returning.row;
      slots[v].beats := 0;
      for e: waiter_t do
        if waiters[e].state = WAITING & waiters[e].slot = v then
          waiters[e].state := QUEUED;
        endif;
      endfor;
    endif;
  endif;
  if last then
    clear_returning();
  else
    returning.beat := returning.beat + 1;
  endif;
endrule;

-- HUB

-- The hub may take a destination's queued rows in any order, which covers the queue per destination.
ruleset e: waiter_t do
  rule "hub moves a released row"
    waiters[e].state = QUEUED
    & !transfer[samples[waiters[e].sample].lane].valid
  ==>
  var
    v: slot_t;
    p: lane_t;
  begin
    v := waiters[e].slot;
    p := samples[waiters[e].sample].lane;
    assert slots[v].state = FILLED "released waiter on a slot that is not filled";
    assert slots[v].data = waiters[e].row "released waiter reads another row";
    transfer[p].valid := true;
    transfer[p].sample := waiters[e].sample;
    transfer[p].data := slots[v].data;
    slots[v].pin := slots[v].pin - 1;
    clear_waiter(e);
  endrule;
endruleset;

-- POOLING SLICE: ROWS AND SUMS

ruleset p: lane_t do
  rule "row pooled"
    transfer[p].valid
  ==>
  var
    a: 0..K;
    s: sample_t;
  begin
    s := transfer[p].sample;
    assert samples[s].state = OPEN & samples[s].lane = p "row for a sample not open on this lane";
    a := find_accumulator(p, s);
    assert a < K "released row finds no accumulator";
    open_accumulator(p, a, s);
    assert accumulators[p][a].total < SAMPLE_SIZE "more rows than the sample has";
    accumulators[p][a].total := accumulators[p][a].total + 1;
    accumulators[p][a].rows[transfer[p].data] := accumulators[p][a].rows[transfer[p].data] + 1;
    if accumulators[p][a].ended then
      assert accumulators[p][a].total <= accumulators[p][a].expected "more rows than the sample end counts";
    endif;
    clear_transfer(p);
  endrule;
endruleset;

ruleset p: lane_t; a: accumulator_t do
  rule "pooled sum leaves"
    link_up & accumulators[p][a].valid & accumulators[p][a].ended
    & accumulators[p][a].total = accumulators[p][a].expected
  ==>
  var
    s: sample_t;
  begin
    s := accumulators[p][a].sample;
    assert samples[s].state = OPEN & samples[s].lane = p "sum for a sample not open";
    assert samples[s].sent = samples[s].size "sum before every lookup was sent";
    for r: row_t do
      assert accumulators[p][a].rows[r] = samples[s].rows[r] "sum holds other rows than its lookups";
    endfor;
    clear_accumulator(p, a);
    clear_sample(s);
    assert lane_credits[p] < K "credit above K";
    lane_credits[p] := lane_credits[p] + 1;
  endrule;
endruleset;

-- INVARIANTS

invariant "no two live ways hold one row"
  forall w: way_t do forall x: way_t do
    (w != x & way_live(w) & way_live(x)) -> bucket[w].tag != bucket[x].tag
  endforall endforall;

invariant "a held slot is named by its way"
  forall v: slot_t do
    slots[v].state != FREE ->
      (bucket[slots[v].way].valid & bucket[slots[v].way].slot = v
       & bucket[slots[v].way].tag = slots[v].row)
  endforall;

invariant "pin count equals the slot's waiters"
  forall v: slot_t do
    slots[v].pin = waiters_on(v)
  endforall;

invariant "waiters wait on pending slots and are queued from filled ones"
  forall e: waiter_t do
    (waiters[e].state = WAITING -> slots[waiters[e].slot].state = PENDING)
    & (waiters[e].state = QUEUED -> slots[waiters[e].slot].state = FILLED)
  endforall;

invariant "a filled slot holds its own row"
  forall v: slot_t do
    slots[v].state = FILLED -> slots[v].data = slots[v].row
  endforall;

invariant "shard credits stay within the engine's grant"
  shard_count + engine_outstanding() <= SHARD_CREDITS;

invariant "sample credits are conserved"
  !link_up | forall p: lane_t do
    lane_credits[p] + open_on(p) = K
  endforall;

-- Every open sample can still complete, so full buckets, pinned slots and credits never deadlock.
liveness "every sample can close"
  forall s: sample_t do samples[s].state = CLOSED endforall;
