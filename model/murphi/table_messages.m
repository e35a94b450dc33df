-- SIZES
const
  KEYS: 4;
  CONTEXTS: 4;
  MOVE_LIMIT: 2;
  LOOKUPS_IN_FLIGHT: 2;  -- hit decision to enqueue commit
  QUEUE_LIMIT: 1;
  SINGLE_CELL_PACKETS: true;  -- the open-packet fault run switches this off

-- FIXES
-- Each switch is set to false by the fault runs of the make target, one at a time.
const
  FIX_R3: true;       -- stash retry when the insert queue is empty, sweep of stash, queue and carry
  FIX_R4: true;       -- sweep drops its write when the row was written after its read
  FIX_IN_FLIGHT: true;  -- sweep refuses a context named between the hit decision and the commit
  FIX_STASH_FULL: true; -- mover retries the stash while it is full, even with a queued insert
  FIX_PREFETCH: true; -- sweep refuses a row that the mover has read and not yet written
  FIX_OPEN: true;     -- an open packet keeps its context unmarked
  FIX_PROBE: true;    -- with the stash full the mover probes the insert-queue head
  FIX_PROBE_FREE: true;   -- the probe writes only into a bucket that it read empty
  FIX_PROBE_SWEEP: true;  -- sweep refuses the insert-queue head while it is probed
  FIX_DROP_CONTEXT: true; -- a learn dropped for a full insert queue takes no context

-- Failed retries are limited to one round per table entry that the sweep empties
-- (a budget of one stash depth, empty after reset).
const
  RETRY_BUDGET: true;
  FIX_REFILL: true;   -- a refill also exempts the retry in flight from the count

type
  key_t: scalarset(KEYS);
  context_t: scalarset(CONTEXTS);
  pair_t: scalarset(2);         -- bucket pair, one row in each way
  way_t: 0..1;
  length_t: 0..QUEUE_LIMIT + 1;
  place_t: enum { ROW, STASH, INSERT_QUEUE, CARRY };

  entry_t: record
    valid: boolean;
    key: key_t;
    context: context_t;
  end;

  lookup_t: record
    context: context_t;
    sop: boolean;
    eop: boolean;
  end;

var
  -- TABLE SIDE
  table: array [pair_t] of array [way_t] of entry_t;
  home: array [key_t] of pair_t;  -- bucket pair of each present key
  stash: entry_t;
  insert_queue: entry_t;

  mover: record
    busy: boolean;
    carry: entry_t;
    way: way_t;
    moves: 0..MOVE_LIMIT;
    fetched: boolean;           -- victim of way already read
    victim: entry_t;
    retry: boolean;             -- path started from the stash
    pair: pair_t;
    probe: boolean;             -- path of length zero for the insert-queue head
    probed: entry_t;            -- copy of the head taken by the probe read
    empty: array [way_t] of boolean;  -- probe read of the head's two rows
  end;

  budget: 0..1;                 -- failed retries left

  sweep: record
    busy: boolean;
    place: place_t;
    pair: pair_t;               -- row of a ROW place
    way: way_t;
    copy: entry_t;
    written: boolean;           -- place written since the sweep read it
  end;

  free_map: array [context_t] of boolean;

  -- HIT DECISION TO ENQUEUE COMMIT
  in_flight: array [0..LOOKUPS_IN_FLIGHT - 1] of lookup_t;
  in_flight_count: 0..LOOKUPS_IN_FLIGHT;

  -- QUEUE SIDE
  length: array [context_t] of length_t;
  open: array [context_t] of boolean;
  retire_mark: array [context_t] of boolean;

  -- CHECKER STATE
  present: array [key_t] of boolean;
  owner: array [context_t] of key_t;

-- PLACES
function place_entry(p: place_t; r: pair_t; w: way_t): entry_t;
begin
  switch p
  case ROW: return table[r][w];
  case STASH: return stash;
  case INSERT_QUEUE: return insert_queue;
  else return mover.carry;
  endswitch;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.key;
  undefine e.context;
end;

procedure touch(p: place_t);
begin
  if sweep.busy & sweep.place = p then
    sweep.written := true;
  endif;
end;

procedure touch_row(r: pair_t; w: way_t);
begin
  if sweep.busy & sweep.place = ROW then
    if sweep.pair = r & sweep.way = w then
      sweep.written := true;
    endif;
  endif;
end;

procedure set_place(p: place_t; e: entry_t);
begin
  switch p
  case STASH: stash := e;
  case INSERT_QUEUE: insert_queue := e;
  else mover.carry := e;
  endswitch;
  touch(p);
end;

procedure set_row(r: pair_t; w: way_t; e: entry_t);
begin
  table[r][w] := e;
  touch_row(r, w);
end;

function place_valid(p: place_t; r: pair_t; w: way_t): boolean;
var e: entry_t;
begin
  e := place_entry(p, r, w);
  return e.valid;
end;

function own_row_free(e: entry_t): boolean;
begin
  if !e.valid then return false; endif;
  return !table[home[e.key]][0].valid | !table[home[e.key]][1].valid;
end;

function holds(e: entry_t; k: key_t): boolean;
begin
  if !e.valid then return false; endif;
  return e.key = k;
end;

function copies(k: key_t): 0..7;
var n: 0..7;
begin
  n := 0;
  for r: pair_t do
    for w: way_t do
      if holds(table[r][w], k) then n := n + 1; endif;
    endfor;
  endfor;
  if holds(stash, k) then n := n + 1; endif;
  if holds(insert_queue, k) then n := n + 1; endif;
  if mover.busy & holds(mover.carry, k) then n := n + 1; endif;
  return n;
end;

function names(e: entry_t; c: context_t): boolean;
begin
  if !e.valid then return false; endif;
  return e.context = c;
end;

function entry_owned(e: entry_t): boolean;
begin
  if !e.valid then return true; endif;
  if free_map[e.context] then return false; endif;
  return owner[e.context] = e.key;
end;

function named_by_entry(c: context_t): boolean;
begin
  for r: pair_t do
    for w: way_t do
      if names(table[r][w], c) then return true; endif;
    endfor;
  endfor;
  return names(stash, c) | names(insert_queue, c) | (mover.busy & names(mover.carry, c));
end;

function named_in_flight(c: context_t): boolean;
begin
  for i: 0..LOOKUPS_IN_FLIGHT - 1 do
    if i < in_flight_count then
      if in_flight[i].context = c then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function mark_value(c: context_t): boolean;
begin
  if FIX_OPEN then
    return length[c] = 0 & !open[c];
  else
    return length[c] = 0;
  endif;
end;

function retry_allowed(): boolean;
begin
  if !stash.valid then return false; endif;
  if RETRY_BUDGET & budget = 0 then return false; endif;
  return (FIX_R3 & !insert_queue.valid) | FIX_STASH_FULL;
end;

function mover_can_start(): boolean;
begin
  return retry_allowed() | (insert_queue.valid & (!stash.valid | FIX_PROBE));
end;

procedure push_lookup(c: context_t; sop: boolean; eop: boolean);
begin
  assert in_flight_count < LOOKUPS_IN_FLIGHT "lookup pipeline overrun";
  in_flight[in_flight_count].context := c;
  in_flight[in_flight_count].sop := sop;
  in_flight[in_flight_count].eop := eop;
  in_flight_count := in_flight_count + 1;
end;

-- CLASSIFIER
-- The hit decision is taken as one step here. The pipeline model shows that the
-- forwarding between C2 and C4 makes it so.
ruleset k: key_t; sop: boolean; eop: boolean do
  rule "lookup"
    in_flight_count < LOOKUPS_IN_FLIGHT & (sop | eop) & (!SINGLE_CELL_PACKETS | (sop & eop)) & copies(k) > 0
  ==>
  var hit: boolean;
      hit_context: context_t;
  begin
    hit := false;
    for w: way_t do
      if holds(table[home[k]][w], k) then
        assert !hit "key hit twice";
        hit := true;
        hit_context := table[home[k]][w].context;
      endif;
    endfor;
    if holds(stash, k) then assert !hit "key hit twice"; hit := true; hit_context := stash.context; endif;
    if holds(insert_queue, k) then assert !hit "key hit twice"; hit := true; hit_context := insert_queue.context; endif;
    if mover.busy & holds(mover.carry, k) then
      assert !hit "key hit twice";
      hit := true;
      hit_context := mover.carry.context;
      cover "a lookup hits the carried entry" true;
    endif;

    assert present[k] "hit on a retired flow";
    assert !free_map[hit_context] "hit returned a free context";
    assert owner[hit_context] = k "hit returned another flow's context";
    push_lookup(hit_context, sop, eop);
  end;
end;

ruleset k: key_t; c: context_t; eop: boolean; r: pair_t do
  rule "learn"
    in_flight_count < LOOKUPS_IN_FLIGHT & !insert_queue.valid & free_map[c] & copies(k) = 0
    & (!SINGLE_CELL_PACKETS | eop)
  ==>
  begin
    assert !present[k] "present flow missed";
    free_map[c] := false;
    owner[c] := k;
    present[k] := true;
    home[k] := r;
    insert_queue.valid := true;
    insert_queue.key := k;
    insert_queue.context := c;
    touch(INSERT_QUEUE);
    push_lookup(c, true, eop);
  end;
end;

-- A new flow that finds the insert queue full is dropped and never reaches the queue side.
ruleset k: key_t; c: context_t do
  rule "learn dropped"
    insert_queue.valid & free_map[c] & copies(k) = 0
  ==>
  begin
    assert !present[k] "present flow missed";
    cover "a new flow is dropped with the stash and insert queue full" stash.valid;
    if !FIX_DROP_CONTEXT then
      free_map[c] := false;
    endif;
  end;
end;

-- QUEUE SIDE
rule "enqueue commit"
  in_flight_count > 0
==>
var c: context_t;
    sop: boolean;
    eop: boolean;
begin
  c := in_flight[0].context;
  sop := in_flight[0].sop;
  eop := in_flight[0].eop;
  assert !free_map[c] "enqueue commit on a free context";

  for i: 0..LOOKUPS_IN_FLIGHT - 1 do
    if i + 1 < in_flight_count then
      in_flight[i] := in_flight[i + 1];
    endif;
  endfor;
  in_flight_count := in_flight_count - 1;
  undefine in_flight[in_flight_count];

  if (open[c] | sop) & (length[c] < QUEUE_LIMIT | (open[c] & eop)) then
    length[c] := length[c] + 1;
    open[c] := !eop;
  elsif open[c] & eop then
    open[c] := false;
  endif;
  retire_mark[c] := mark_value(c);
end;

ruleset c: context_t do
  rule "dequeue"
    length[c] > 0
  ==>
  begin
    length[c] := length[c] - 1;
    retire_mark[c] := mark_value(c);
  end;
end;

-- MOVER
rule "mover starts insert"
  !mover.busy & insert_queue.valid & !stash.valid
==>
begin
  mover.busy := true;
  mover.probe := false;
  mover.pair := home[insert_queue.key];
  mover.carry := insert_queue;
  touch(CARRY);
  clear_entry(insert_queue);
  touch(INSERT_QUEUE);
  mover.way := 0;
  mover.moves := 0;
  mover.fetched := false;
  mover.retry := false;
end;

rule "mover retries stash"
  !mover.busy & retry_allowed()
==>
begin
  cover "the mover retries the stash with an insert queued" insert_queue.valid;
  mover.busy := true;
  mover.probe := false;
  mover.pair := home[stash.key];
  mover.carry := stash;
  touch(CARRY);
  clear_entry(stash);
  touch(STASH);
  mover.way := 0;
  mover.moves := 0;
  mover.fetched := false;
  mover.retry := true;
end;

-- The probe reads the head's two rows in one step and writes or rotates in a later step.
rule "mover probes the insert-queue head"
  FIX_PROBE & !mover.busy & insert_queue.valid & stash.valid & !retry_allowed()
==>
begin
  mover.busy := true;
  mover.probe := true;
  mover.pair := home[insert_queue.key];
  mover.probed := insert_queue;
  for w: way_t do
    mover.empty[w] := !table[mover.pair][w].valid;
  endfor;
end;

rule "mover writes the probed head"
  mover.busy & mover.probe
==>
var w: way_t;
    placed: boolean;
begin
  placed := false;
  if !FIX_PROBE_FREE then
    w := 0;
    placed := true;
  elsif mover.empty[0] then
    w := 0;
    placed := true;
  elsif mover.empty[1] then
    w := 1;
    placed := true;
  endif;
  if placed & mover.probed.valid then
    cover "a probe places the insert-queue head" true;
    set_row(mover.pair, w, mover.probed);
    clear_entry(insert_queue);
    touch(INSERT_QUEUE);
  else
    cover "a probe leaves the head queued" true;
  endif;

  mover.busy := false;
  undefine mover.probe;
  undefine mover.pair;
  clear_entry(mover.probed);
  undefine mover.empty;
end;

rule "mover reads victim"
  mover.busy & !mover.probe & !mover.fetched
==>
begin
  mover.victim := table[mover.pair][mover.way];
  mover.fetched := true;
end;

rule "mover writes"
  mover.busy & !mover.probe & mover.fetched
==>
begin
  if !mover.carry.valid then
    mover.busy := false;
  else
    set_row(mover.pair, mover.way, mover.carry);
    if !mover.victim.valid then
      mover.busy := false;
    else
      mover.moves := mover.moves + 1;
      set_place(CARRY, mover.victim);
      mover.way := 1 - mover.way;
      if mover.moves = MOVE_LIMIT then
        assert !stash.valid "failed path found the stash full";
        cover "a failed path puts its entry in the stash" true;
        set_place(STASH, mover.carry);
        if mover.retry & budget > 0 then
          budget := budget - 1;
        endif;
        mover.busy := false;
      endif;
    endif;
  endif;

  mover.fetched := false;
  clear_entry(mover.victim);
  if !mover.busy then
    clear_entry(mover.carry);
    touch(CARRY);
    undefine mover.way;
    undefine mover.moves;
    undefine mover.fetched;
    undefine mover.retry;
    undefine mover.probe;
    undefine mover.pair;
  endif;
end;

-- SWEEP
ruleset p: place_t; r: pair_t; w: way_t do
  rule "sweep reads"
    !sweep.busy
    & (FIX_R3 | p = ROW)
    & (p = ROW | w = 0)
    & (p != CARRY | mover.busy)
    & place_valid(p, r, w)
  ==>
  var e: entry_t;
  begin
    e := place_entry(p, r, w);
    if retire_mark[e.context] then
      sweep.busy := true;
      sweep.place := p;
      if p = ROW then
        sweep.pair := r;
        sweep.way := w;
      endif;
      sweep.copy := e;
      sweep.written := false;
    endif;
  end;
end;

rule "sweep writes"
  sweep.busy
==>
var c: context_t;
    refuse: boolean;
    victim: entry_t;
begin
  c := sweep.copy.context;
  refuse := !retire_mark[c];
  if FIX_R4 & sweep.written then refuse := true; endif;
  if FIX_IN_FLIGHT & named_in_flight(c) then refuse := true; endif;
  if FIX_PREFETCH & mover.busy & sweep.place = ROW then
    if !mover.probe & mover.fetched & mover.pair = sweep.pair & mover.way = sweep.way then
      refuse := true;
    endif;
  endif;
  if FIX_PROBE_SWEEP & mover.busy & sweep.place = INSERT_QUEUE then
    if mover.probe then
      cover "the sweep drops a probed insert-queue head" !refuse;
      refuse := true;
    endif;
  endif;

  cover "the sweep drops an invalidation" refuse;
  if !refuse then
    cover "the sweep frees a table flow" sweep.place = ROW;
    cover "the sweep frees a stashed flow" sweep.place = STASH;
    cover "the sweep frees a queued flow" sweep.place = INSERT_QUEUE;
    cover "the sweep frees a carried flow" sweep.place = CARRY;
    if sweep.place = ROW then
      victim := table[sweep.pair][sweep.way];
    elsif sweep.place = STASH then
      victim := stash;
    elsif sweep.place = INSERT_QUEUE then
      victim := insert_queue;
    else
      victim := mover.carry;
    endif;
    if victim.valid then
      present[victim.key] := false;
      undefine home[victim.key];
    endif;
    clear_entry(victim);
    if sweep.place = ROW then
      set_row(sweep.pair, sweep.way, victim);
    else
      set_place(sweep.place, victim);
    endif;
    if sweep.place = ROW then
      budget := 1;
      if FIX_REFILL & mover.busy then
        mover.retry := false;
      endif;
    endif;
    free_map[c] := true;
    retire_mark[c] := false;
    undefine owner[c];
  endif;

  sweep.busy := false;
  undefine sweep.place;
  undefine sweep.pair;
  undefine sweep.way;
  clear_entry(sweep.copy);
  undefine sweep.written;
end;

-- RESET
startstate
begin
  for r: pair_t do
    for w: way_t do clear_entry(table[r][w]); endfor;
  endfor;
  undefine home;
  clear_entry(stash);
  clear_entry(insert_queue);

  mover.busy := false;
  clear_entry(mover.carry);
  clear_entry(mover.victim);
  undefine mover.way;
  undefine mover.moves;
  undefine mover.fetched;
  undefine mover.retry;
  undefine mover.probe;
  undefine mover.pair;
  clear_entry(mover.probed);
  undefine mover.empty;
  budget := 0;

  sweep.busy := false;
  undefine sweep.place;
  undefine sweep.pair;
  undefine sweep.way;
  clear_entry(sweep.copy);
  undefine sweep.written;

  for c: context_t do
    free_map[c] := true;
    length[c] := 0;
    open[c] := false;
    retire_mark[c] := false;
    undefine owner[c];
  endfor;
  undefine in_flight;
  in_flight_count := 0;
  for k: key_t do present[k] := false; endfor;
end;

-- PROPERTIES
invariant "no key is held twice"
  forall k: key_t do copies(k) <= 1 endforall;

invariant "a present flow is held"
  forall k: key_t do present[k] -> copies(k) = 1 endforall;

invariant "a held flow names its own context"
  (forall r: pair_t do forall w: way_t do entry_owned(table[r][w]) endforall endforall)
  & entry_owned(stash) & entry_owned(insert_queue) & entry_owned(mover.carry);

invariant "a held flow sits in its own bucket pair"
  forall r: pair_t do forall w: way_t do
    table[r][w].valid -> home[table[r][w].key] = r
  endforall endforall;

invariant "an allocated context belongs to a held flow"
  forall c: context_t do !free_map[c] -> named_by_entry(c) endforall;

invariant "no context is free while in use"
  forall c: context_t do
    free_map[c] -> (length[c] = 0 & !open[c] & !named_in_flight(c) & !named_by_entry(c))
  endforall;

invariant "the mover never waits with work queued and a row free"
  (own_row_free(insert_queue) -> (mover.busy | mover_can_start()))
  & ((own_row_free(stash) & !mover.busy) -> retry_allowed());

liveness "the table can always drain"
  forall c: context_t do free_map[c] endforall;
