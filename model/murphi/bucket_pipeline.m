-- Bucket read-modify-write pipeline of one slice, one rule firing per clock cycle.

const
  BUCKETS: 2;
  WAYS: 2;
  SLOTS: 3;
  ROWS: 4;              -- rows 0 to 2 share bucket 0, row 3 has bucket 1
  WAITERS: 3;           -- pins plus lookups in flight

type
  bucket_t: 0..BUCKETS-1;
  way_t: 0..WAYS-1;
  slot_t: 0..SLOTS-1;
  row_t: 0..ROWS-1;
  pin_t: 0..WAITERS;

  slot_state_t: enum { FREE, PENDING, FILLED };

  way_r: record
    valid: boolean;
    tag: row_t;
    slot: slot_t;
  end;

  bucket_r: array [way_t] of way_r;

  slot_r: record
    state: slot_state_t;
    bucket: bucket_t;
    way: way_t;
    pin: pin_t;
    row: row_t;          -- reference only: the row the slot was allocated for
  end;

  lookup_r: record
    valid: boolean;
    row: row_t;
  end;

  insert_r: record
    valid: boolean;
    bucket: bucket_t;
    data: bucket_r;
    slot: slot_t;
  end;

var
  sram: array [bucket_t] of bucket_r;
  slots: array [slot_t] of slot_r;
  compare: lookup_r;     -- lookup in the compare stage
  read_data: bucket_r;   -- its bucket, from the SRAM or the bypass
  insert: insert_r;      -- merged bucket being written this cycle

-- FUNCTIONS

function bucket_of(r: row_t): bucket_t;
begin
  if r < 3 then
    return 0;
  else
    return 1;
  endif;
end;

function live(data: bucket_r; b: bucket_t; w: way_t): boolean;
begin
  return data[w].valid
       & slots[data[w].slot].state != FREE
       & slots[data[w].slot].bucket = b
       & slots[data[w].slot].way = w;
end;

function evictable(v: slot_t): boolean;
begin
  return slots[v].state = FREE | (slots[v].state = FILLED & slots[v].pin = 0);
end;

function pins(): 0..WAITERS * SLOTS;
var
  n: 0..WAITERS * SLOTS;
begin
  n := 0;
  for v: slot_t do
    n := n + slots[v].pin;
  endfor;
  return n;
end;

-- Checks against the bucket as the next access will see it: the SRAM with this cycle's write applied.
function named(v: slot_t): boolean;
var
  data: bucket_r;
begin
  if insert.valid & insert.bucket = slots[v].bucket then
    data := insert.data;
  else
    data := sram[slots[v].bucket];
  endif;
  return data[slots[v].way].valid
       & data[slots[v].way].slot = v
       & data[slots[v].way].tag = slots[v].row;
end;

-- STARTSTATE

-- The sweep after reset has zeroed every bucket and freed every slot.
startstate "swept"
begin
  for b: bucket_t do
    for w: way_t do
      sram[b][w].valid := false;
      undefine sram[b][w].tag;
      undefine sram[b][w].slot;
    endfor;
  endfor;
  for v: slot_t do
    slots[v].state := FREE;
    undefine slots[v].bucket;
    undefine slots[v].way;
    slots[v].pin := 0;
    undefine slots[v].row;
  endfor;
  compare.valid := false;
  undefine compare.row;
  undefine read_data;
  insert.valid := false;
  undefine insert.bucket;
  undefine insert.data;
  undefine insert.slot;
end;

-- CLOCK CYCLE

-- offer = ROWS: no lookup at the lane; fill, release = SLOTS: none this cycle.
ruleset offer: 0..ROWS; fill: 0..SLOTS; release: 0..SLOTS do
  rule "cycle"
    (offer = ROWS | pins() + (compare.valid ? 1 : 0) < WAITERS)
    & (fill = SLOTS | slots[fill].state = PENDING)
    & (release = SLOTS | (slots[release].state = FILLED & slots[release].pin > 0))
  ==>
  var
    b: bucket_t;
    data: bucket_r;
    hit: boolean;
    hit_way: way_t;
    found: boolean;
    victim_way: way_t;
    victim_slot: slot_t;
    resolved: boolean;
    next_insert: insert_r;
    port_free: boolean;
    next_compare: lookup_r;
    next_data: bucket_r;
  begin
    next_insert.valid := false;
    undefine next_insert.bucket;
    undefine next_insert.data;
    undefine next_insert.slot;
    resolved := true;

    -- compare stage
    if compare.valid then
      b := bucket_of(compare.row);
      if insert.valid & insert.bucket = b then
        data := insert.data;
      else
        data := read_data;
      endif;

      hit := false;
      for w: way_t do
        if live(data, b, w) & data[w].tag = compare.row then
          assert !hit "two live ways hold one row";
          hit := true;
          hit_way := w;
        endif;
      endfor;

      if hit then
        assert slots[data[hit_way].slot].row = compare.row "hit on a stale way";
        slots[data[hit_way].slot].pin := slots[data[hit_way].slot].pin + 1;
      else
        for v: slot_t do
          assert slots[v].state = FREE | slots[v].row != compare.row "miss on a row that holds a slot";
        endfor;

        -- victim: a dead way with a free slot, else a dead way and an unpinned filled slot,
        -- else a live way together with its own unpinned filled slot
        found := false;
        for w: way_t do
          for v: slot_t do
            if !found & !live(data, b, w) & slots[v].state = FREE then
              found := true;
              victim_way := w;
              victim_slot := v;
            endif;
          endfor;
        endfor;
        for w: way_t do
          for v: slot_t do
            if !found & !live(data, b, w) & evictable(v) then
              found := true;
              victim_way := w;
              victim_slot := v;
            endif;
          endfor;
        endfor;
        for w: way_t do
          if !found & live(data, b, w) & evictable(data[w].slot) then
            found := true;
            victim_way := w;
            victim_slot := data[w].slot;
          endif;
        endfor;

        if found then
          if insert.valid then
            assert victim_slot != insert.slot "victim is the slot that the insert in flight allocated";
          endif;
          data[victim_way].valid := true;
          data[victim_way].tag := compare.row;
          data[victim_way].slot := victim_slot;
          slots[victim_slot].state := PENDING;
          slots[victim_slot].bucket := b;
          slots[victim_slot].way := victim_way;
          slots[victim_slot].pin := 1;
          slots[victim_slot].row := compare.row;
          next_insert.valid := true;
          next_insert.bucket := b;
          next_insert.data := data;
          next_insert.slot := victim_slot;
        else
          -- Full bucket: the lookup holds here with the merged bucket, because the insert
          -- it took its data from will have left the pipeline by the next cycle.
          resolved := false;
        endif;
      endif;
    endif;

    -- SRAM port: a write takes the cycle, so no read
    port_free := !insert.valid;
    if insert.valid then
      sram[insert.bucket] := insert.data;
    endif;

    -- read stage
    next_compare.valid := false;
    undefine next_compare.row;
    undefine next_data;
    if !resolved then
      next_compare := compare;
      next_data := data;
    elsif offer != ROWS & port_free then
      next_compare.valid := true;
      next_compare.row := offer;
      next_data := sram[bucket_of(offer)];
    endif;

    -- slot table updates from fills and releases
    if fill != SLOTS then
      slots[fill].state := FILLED;
    endif;
    if release != SLOTS then
      slots[release].pin := slots[release].pin - 1;
    endif;

    compare := next_compare;
    read_data := next_data;
    insert := next_insert;
  endrule;
endruleset;

-- INVARIANTS

invariant "a held slot is named by its way in the current bucket"
  forall v: slot_t do
    slots[v].state != FREE -> named(v)
  endforall;

invariant "no two held slots hold one row"
  forall v: slot_t do forall x: slot_t do
    (v != x & slots[v].state != FREE & slots[x].state != FREE) -> slots[v].row != slots[x].row
  endforall endforall;

invariant "a free slot has no pins"
  forall v: slot_t do
    slots[v].state = FREE -> slots[v].pin = 0
  endforall;

cover "two back-to-back lookups to one full bucket"
  compare.valid & insert.valid & insert.bucket = bucket_of(compare.row)
  & forall w: way_t do
      live(insert.data, insert.bucket, w)
    endforall;

-- Every lookup in the pipeline can leave it.
liveness "pipeline drains"
  !compare.valid & !insert.valid;
