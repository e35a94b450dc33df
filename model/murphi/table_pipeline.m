-- SIZES
-- Three keys keep the run with an upset within five minutes. A fourth flow, which a
-- rotation behind a full stash needs, is left to the run without upsets.
const
  KEYS: 3;
  CONTEXTS: 4;
  MOVE_LIMIT: 2;
  QUEUE_LIMIT: 1;
  MULTI_CELL_PACKETS: false;  -- open packets are checked in the message model

-- FIXES
-- Each switch is set to false by the fault runs of the make target, one at a time.
const
  FIX_FORWARD: true;     -- table writes in C3 replace the lookup's read data
  FIX_ALLOC_MASK: true;  -- next-free search masks the context allocated at the same edge
  FIX_R3: true;          -- stash retry when the insert queue is empty, sweep of stash, queue and carry
  FIX_R4: true;          -- sweep drops its write when the place was written after its read
  FIX_IN_FLIGHT: true;   -- sweep refuses a context named in C5 to C8
  FIX_STASH_FULL: true;  -- mover retries the stash while it is full, even with a queued insert
  FIX_PREFETCH: true;    -- sweep refuses a row that the mover has read and not yet written
  FIX_PROBE: true;       -- with the stash full the mover probes the insert-queue head
  FIX_PROBE_FREE: true;  -- the probe writes only into a row that it read empty
  FIX_PROBE_SWEEP: true; -- sweep refuses the insert-queue head while it is probed
  FIX_DROP_CONTEXT: true; -- a learn dropped for a full insert queue takes no context
  FIX_SCRUB_WRITTEN: true; -- scrub drops its write when the row was written after its read
  FIX_SCRUB_PENDING: true; -- scrub refuses a row that the mover has read and not yet written

-- SOFT ERROR
-- One upset gives a table row that holds an entry bad parity until the row is written.
const
  UPSET_OUTSIDE_MOVES: true; -- no upset of a row that the mover has read and not yet written

-- Failed retries are limited to one round per table entry that the sweep empties
-- (a budget of one stash depth, empty after reset).
const
  RETRY_BUDGET: true;
  FIX_REFILL: true;      -- a refill also exempts the retry in flight from the count

type
  key_t: scalarset(KEYS);
  context_t: scalarset(CONTEXTS);
  way_t: 0..1;
  length_t: 0..QUEUE_LIMIT + 1;
  place_t: enum { WAY0, WAY1, STASH, QUEUE0, QUEUE1, CARRY };
  kind_t: enum { FIRST_AND_LAST, FIRST, LAST };

  entry_t: record
    valid: boolean;
    key: key_t;
    context: context_t;
  end;

  -- one stage register of the lookup and enqueue pipeline
  stage_t: record
    valid: boolean;
    key: key_t;                       -- C3 and C4
    data: array [way_t] of entry_t;   -- C3 and C4, bank read data
    learn: boolean;                   -- C5, miss to be learned
    new: boolean;                     -- C6 to C8, context allocated in C5
    context: context_t;               -- C5 hit, C6 to C8
    sop: boolean;
    eop: boolean;
  end;

var
  frame: 0..3;                        -- cycle of the four-cycle frame

  -- TABLE SIDE
  place: array [place_t] of entry_t;  -- two table rows, stash, insert queue, carried entry
  corrupt: array [way_t] of boolean;  -- row with bad parity, read as empty

  mover: record
    busy: boolean;
    moves: 0..MOVE_LIMIT;
    way: way_t;                       -- row of the next write after the first
    fetched: array [way_t] of boolean;
    copy: array [way_t] of entry_t;   -- rows read ahead of their write
    retry: boolean;                   -- path started from the stash
    probe: boolean;                   -- path of length zero for the insert-queue head
    probed: entry_t;                  -- head as the probe read it
  end;

  budget: 0..1;                       -- failed retries left

  sweep: record
    busy: boolean;
    target: place_t;
    copy: entry_t;
    written: boolean;
    scrub: boolean;                   -- candidate read with bad parity
  end;

  free_map: array [context_t] of boolean;
  next_free_valid: boolean;
  next_free: context_t;

  c3: stage_t;
  c4: stage_t;
  c5: stage_t;
  c6: stage_t;
  c7: stage_t;
  c8: stage_t;

  -- QUEUE SIDE
  length: array [context_t] of length_t;
  open: array [context_t] of boolean;
  retire_mark: array [context_t] of boolean;

  -- CHECKER STATE
  present: array [key_t] of boolean;
  owner: array [context_t] of key_t;
  upset: boolean;
  leaked: array [context_t] of boolean;     -- named by the corrupted entry
  upset_free: array [way_t] of boolean;     -- emptied by the upset, no budget reload since
  scrub_due: array [way_t] of boolean;      -- read corrupted by the sweep, not written or refused since

-- HELPERS
procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.key;
  undefine e.context;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

function holds(e: entry_t; k: key_t): boolean;
begin
  if !e.valid then return false; endif;
  return e.key = k;
end;

function names(e: entry_t; c: context_t): boolean;
begin
  if !e.valid then return false; endif;
  return e.context = c;
end;

function copies(k: key_t): 0..6;
var n: 0..6;
begin
  n := 0;
  for p: place_t do
    if holds(place[p], k) then n := n + 1; endif;
  endfor;
  return n;
end;

function named_by_entry(c: context_t): boolean;
begin
  for p: place_t do
    if names(place[p], c) then return true; endif;
  endfor;
  return false;
end;

function stage_new(s: stage_t): boolean;
begin
  if !s.valid then return false; endif;
  if isundefined(s.new) then return false; endif;
  return s.new;
end;

function stage_names(s: stage_t; c: context_t): boolean;
begin
  if !s.valid then return false; endif;
  if s.learn then return false; endif;
  return s.context = c;
end;

function named_in_flight(c: context_t): boolean;
begin
  return stage_names(c5, c) | stage_names(c6, c) | stage_names(c7, c) | stage_names(c8, c);
end;

function entry_owned(e: entry_t): boolean;
begin
  if !e.valid then return true; endif;
  if free_map[e.context] then return false; endif;
  return owner[e.context] = e.key;
end;

function way_place(w: way_t): place_t;
begin
  if w = 0 then return WAY0; else return WAY1; endif;
end;

function row_corrupt(p: place_t): boolean;
begin
  if p = WAY0 then return corrupt[0]; endif;
  if p = WAY1 then return corrupt[1]; endif;
  return false;
end;

function row_fetched(p: place_t): boolean;
begin
  if p = WAY0 then return mover.fetched[0]; endif;
  if p = WAY1 then return mover.fetched[1]; endif;
  return false;
end;

function queue_count(): 0..2;
begin
  if place[QUEUE1].valid then return 2; endif;
  if place[QUEUE0].valid then return 1; endif;
  return 0;
end;

function mark_value(c: context_t): boolean;
begin
  return length[c] = 0 & !open[c];
end;

function retry_allowed(): boolean;
begin
  if !place[STASH].valid then return false; endif;
  if RETRY_BUDGET & budget = 0 then return false; endif;
  if FIX_STASH_FULL then return true; endif;
  return FIX_R3 & !place[QUEUE0].valid;
end;

function mover_can_start(): boolean;
begin
  return (place[QUEUE0].valid & (!place[STASH].valid | FIX_PROBE)) | retry_allowed();
end;

procedure touch(p: place_t);
begin
  if sweep.busy & sweep.target = p then
    sweep.written := true;
  endif;
end;

procedure store(p: place_t; e: entry_t);
begin
  place[p] := e;
  touch(p);
  for w: way_t do
    if p = way_place(w) then
      corrupt[w] := false;
      scrub_due[w] := false;
      if e.valid then upset_free[w] := false; endif;
    endif;
  endfor;
end;

procedure remove_from_queue(p: place_t);
var empty: entry_t;
begin
  clear_entry(empty);
  if p = QUEUE0 then
    store(QUEUE0, place[QUEUE1]);
  endif;
  store(QUEUE1, empty);
end;

-- PHASE A: hit decision, bank read for the lookup, enqueue commit
procedure phase_a(input: stage_t);
var k: key_t;
    hit: boolean;
    lost_hit: boolean;
    hit_context: context_t;
    c: context_t;
begin
  -- C8 enqueue commit
  if c8.valid then
    c := c8.context;
    assert !free_map[c] "enqueue commit on a free context";
    if (open[c] | c8.sop) & (length[c] < QUEUE_LIMIT | (open[c] & c8.eop)) then
      length[c] := length[c] + 1;
      open[c] := !c8.eop;
    elsif open[c] & c8.eop then
      open[c] := false;
    endif;
    retire_mark[c] := mark_value(c);
  endif;
  c8 := c7;
  clear_stage(c7);

  -- C6 to C7
  c7 := c6;
  clear_stage(c6);

  -- C4 hit decision
  clear_stage(c5);
  if c4.valid then
    k := c4.key;
    hit := false;
    lost_hit := false;
    for w: way_t do
      if holds(c4.data[w], k) then
        hit := true;
        hit_context := c4.data[w].context;
        -- Read data taken before the upset still names the lost flow's context.
        if !present[k] & leaked[hit_context] & corrupt[w] then
          cover "a lookup read before the upset hits the lost flow" true;
          lost_hit := true;
        endif;
      endif;
    endfor;
    for p: place_t do
      if p != WAY0 & p != WAY1 & holds(place[p], k) then
        assert !hit "key found twice at the hit decision";
        cover "a lookup hits the stash" p = STASH;
        cover "a lookup hits the insert queue" p = QUEUE0 | p = QUEUE1;
        cover "a lookup hits the carried entry" p = CARRY;
        hit := true;
        hit_context := place[p].context;
      endif;
    endfor;

    if hit then
      assert present[k] | lost_hit "hit on a retired flow";
      assert !free_map[hit_context] "hit returned a free context";
      assert owner[hit_context] = k "hit returned another flow's context";
      c5.valid := true;
      c5.learn := false;
      c5.context := hit_context;
      c5.sop := c4.sop;
      c5.eop := c4.eop;
    else
      assert !present[k] "present flow missed";
      if c4.sop then
        c5.valid := true;
        c5.learn := true;
        c5.key := k;
        c5.sop := true;
        c5.eop := c4.eop;
      endif;
    endif;
  endif;
  clear_stage(c4);

  -- C2 bank read
  c3 := input;
  if c3.valid then
    c3.data[0] := place[WAY0];
    c3.data[1] := place[WAY1];
  endif;
end;

ruleset k: key_t; kind: kind_t do
  rule "phase A, descriptor accepted"
    (frame = 0 | frame = 2) & (MULTI_CELL_PACKETS | kind = FIRST_AND_LAST)
  ==>
  var input: stage_t;
  begin
    clear_stage(input);
    input.valid := true;
    input.key := k;
    input.sop := kind != LAST;
    input.eop := kind != FIRST;
    phase_a(input);
    frame := frame + 1;
  end;
end;

rule "phase A, no descriptor"
  frame = 0 | frame = 2
==>
var input: stage_t;
begin
  clear_stage(input);
  phase_a(input);
  frame := frame + 1;
end;

-- LEAKED CONTEXT
function data_names(s: stage_t; c: context_t): boolean;
begin
  if !s.valid then return false; endif;
  return names(s.data[0], c) | names(s.data[1], c);
end;

function leaked_by(c: context_t; k: key_t): boolean;
begin
  if !leaked[c] | isundefined(owner[c]) then return false; endif;
  return owner[c] = k;
end;

-- A leaked context that nothing can name any more keeps no mark and no owner, so that the
-- states after the upset do not differ by the lost flow's history.
procedure settle_leaked();
begin
  for c: context_t do
    if leaked[c] & length[c] = 0 & !open[c] & !named_in_flight(c) & !named_by_entry(c)
       & !data_names(c3, c) & !data_names(c4, c)
       & !names(mover.copy[0], c) & !names(mover.copy[1], c)
       & !(sweep.busy & names(sweep.copy, c)) then
      retire_mark[c] := false;
      undefine owner[c];
    endif;
  endfor;
end;

-- PHASE B: sweep or mover, allocation, dequeue
-- The frame is four cycles: 0 and 2 are phase A, the mover owns cycle 1 and the sweep cycle 3.
function allocating(): boolean;
begin
  if !c5.valid then return false; endif;
  return c5.learn & next_free_valid;
end;

function search_ok(x: context_t): boolean;
begin
  if !free_map[x] then return false; endif;
  if FIX_ALLOC_MASK & allocating() then
    if next_free = x then return false; endif;
  endif;
  return true;
end;

function search_none(): boolean;
begin
  for x: context_t do
    if search_ok(x) then return false; endif;
  endfor;
  return true;
end;

function sweep_read_allowed(target: place_t): boolean;
begin
  if frame = 1 then return false; endif;
  if !place[target].valid & !row_corrupt(target) then return false; endif;
  if !FIX_R3 & target != WAY0 & target != WAY1 then return false; endif;
  return !sweep.busy | sweep.target != target;
end;

procedure mover_cycle(var written: array [way_t] of boolean);
var w: way_t;
    victim: entry_t;
    empty: entry_t;
    started: boolean;
    placed: boolean;
begin
  clear_entry(empty);
  started := false;
  placed := false;

  if mover.busy & mover.probe then
    -- the probe's write frame: place the head in a row read empty, or rotate it
    if !FIX_PROBE_FREE then
      w := 0;
      placed := true;
    elsif !mover.copy[0].valid then
      w := 0;
      placed := true;
    elsif !mover.copy[1].valid then
      w := 1;
      placed := true;
    endif;
    remove_from_queue(QUEUE0);
    -- With one bucket pair a stash retry always takes a row freed by the sweep first, so
    -- only a row emptied by an upset lets a probe place its entry here.
    if placed then
      cover "a probe places its entry" true;
      store(way_place(w), mover.probed);
      written[w] := true;
    else
      if place[QUEUE0].valid then
        store(QUEUE1, mover.probed);
      else
        store(QUEUE0, mover.probed);
      endif;
    endif;
    mover.busy := false;
  elsif mover.busy & !place[CARRY].valid then
    mover.busy := false;
  elsif mover.busy then
    if mover.moves = 0 then
      if !mover.copy[0].valid then w := 0;
      elsif !mover.copy[1].valid then w := 1;
      else w := 0;
      endif;
    else
      w := mover.way;
    endif;
    assert mover.fetched[w] "mover writes a row it has not read";
    victim := mover.copy[w];
    cover "a path writes into a corrupted row" corrupt[w];
    store(way_place(w), place[CARRY]);
    written[w] := true;
    mover.fetched[w] := false;
    clear_entry(mover.copy[w]);

    if !victim.valid then
      mover.busy := false;
    else
      mover.moves := mover.moves + 1;
      store(CARRY, victim);
      if mover.moves = MOVE_LIMIT then
        assert !place[STASH].valid "failed path found the stash full";
        cover "a failed path puts its entry in the stash" true;
        store(STASH, place[CARRY]);
        if mover.retry & budget > 0 then
          budget := budget - 1;
        endif;
        mover.busy := false;
      else
        mover.way := 1 - w;
        mover.copy[1 - w] := place[way_place(1 - w)];
        mover.fetched[1 - w] := true;
      endif;
    endif;
  elsif place[QUEUE0].valid & !place[STASH].valid then
    mover.busy := true;
    mover.probe := false;
    store(CARRY, place[QUEUE0]);
    remove_from_queue(QUEUE0);
    mover.retry := false;
    started := true;
  elsif retry_allowed() then
    cover "the mover retries the stash with an insert queued" place[QUEUE0].valid;
    mover.busy := true;
    mover.probe := false;
    store(CARRY, place[STASH]);
    store(STASH, empty);
    mover.retry := true;
    started := true;
  elsif FIX_PROBE & place[QUEUE0].valid then
    mover.busy := true;
    mover.probe := true;
    mover.probed := place[QUEUE0];
    for x: way_t do
      mover.copy[x] := place[way_place(x)];
    endfor;
  endif;

  -- a new path reads both rows of its key
  if started then
    mover.moves := 0;
    for x: way_t do
      mover.copy[x] := place[way_place(x)];
      mover.fetched[x] := true;
    endfor;
  endif;

  if !mover.busy then
    if place[CARRY].valid then
      store(CARRY, empty);
    endif;
    undefine mover.way;
    undefine mover.retry;
    undefine mover.probe;
    clear_entry(mover.probed);
    mover.moves := 0;
    for x: way_t do
      mover.fetched[x] := false;
      clear_entry(mover.copy[x]);
    endfor;
  endif;
end;

-- The sweep checks the place it read one frame earlier, invalidates it or drops it, and
-- reads its next place in the same cycle.
procedure sweep_cycle(read: boolean; target: place_t; var written: array [way_t] of boolean);
var c: context_t;
    refuse: boolean;
    victim: entry_t;
    empty: entry_t;
    next: entry_t;
begin
  clear_entry(empty);
  next := place[target];

  if sweep.busy & sweep.scrub then
    refuse := false;
    if FIX_SCRUB_WRITTEN & sweep.written then
      cover "the scrub drops a row written after its read" true;
      refuse := true;
    endif;
    -- A refused scrub waits for the next pass, even when the mover then writes the other row.
    if FIX_SCRUB_PENDING & row_fetched(sweep.target) then
      cover "the scrub drops a row read ahead by the mover" !refuse;
      refuse := true;
      for w: way_t do
        if sweep.target = way_place(w) then scrub_due[w] := false; endif;
      endfor;
    endif;
    if !refuse then
      cover "the sweep scrubs a corrupted row" true;
      assert !place[sweep.target].valid "scrub erases a valid entry";
      store(sweep.target, empty);
      if sweep.target = WAY0 then written[0] := true; else written[1] := true; endif;
    endif;
    sweep.busy := false;
  elsif sweep.busy then
    c := sweep.copy.context;
    refuse := !retire_mark[c];
    if FIX_R4 & sweep.written then
      cover "the sweep drops a place written after its read" !refuse;
      refuse := true;
    endif;
    if FIX_IN_FLIGHT & named_in_flight(c) then
      cover "the sweep drops a context named in flight" !refuse;
      refuse := true;
    endif;
    if FIX_PROBE_SWEEP & sweep.target = QUEUE0 & mover.busy then
      if mover.probe then
        refuse := true;
      endif;
    endif;
    if FIX_PREFETCH then
      if (sweep.target = WAY0 & mover.fetched[0]) | (sweep.target = WAY1 & mover.fetched[1]) then
        cover "the sweep drops a row read ahead by the mover" !refuse;
        refuse := true;
      endif;
    endif;

    if !refuse then
      cover "the sweep frees a table flow" sweep.target = WAY0 | sweep.target = WAY1;
      cover "the sweep frees a queued flow" sweep.target = QUEUE0 | sweep.target = QUEUE1;
      cover "the sweep frees a stashed flow" sweep.target = STASH;
      victim := place[sweep.target];
      if victim.valid then
        present[victim.key] := false;
      endif;
      if sweep.target = QUEUE0 | sweep.target = QUEUE1 then
        remove_from_queue(sweep.target);
      else
        store(sweep.target, empty);
      endif;
      if sweep.target = WAY0 | sweep.target = WAY1 then
        if sweep.target = WAY0 then written[0] := true; else written[1] := true; endif;
        budget := 1;
        for w: way_t do upset_free[w] := false; endfor;
        if FIX_REFILL & mover.busy then
          mover.retry := false;
        endif;
      endif;
      cover "the sweep frees the context of a corrupted entry" leaked[c];
      free_map[c] := true;
      leaked[c] := false;
      retire_mark[c] := false;
      undefine owner[c];
    endif;
    sweep.busy := false;
  endif;

  if read then
    if row_corrupt(target) then
      sweep.busy := true;
      sweep.target := target;
      sweep.scrub := true;
      clear_entry(sweep.copy);
      sweep.written := false;
      for w: way_t do
        if target = way_place(w) then scrub_due[w] := true; endif;
      endfor;
    elsif retire_mark[next.context] then
      sweep.busy := true;
      sweep.target := target;
      sweep.scrub := false;
      sweep.copy := next;
      sweep.written := false;
    endif;
  endif;

  if !sweep.busy then
    undefine sweep.target;
    clear_entry(sweep.copy);
    undefine sweep.written;
    undefine sweep.scrub;
  endif;
end;

procedure phase_b_cycle(read: boolean; target: place_t;
                        dequeue_valid: boolean; dequeue: context_t; search: context_t);
var written: array [way_t] of boolean;
    allocated: context_t;
    search_valid: boolean;
    learned: entry_t;
    queue_full: boolean;
begin
  search_valid := search_ok(search);
  queue_full := place[QUEUE1].valid;
  for x: way_t do written[x] := false; endfor;

  if frame = 1 then
    mover_cycle(written);
  else
    sweep_cycle(read, target, written);
  endif;

  -- C3 write forwarding
  c4 := c3;
  clear_stage(c3);
  if FIX_FORWARD & c4.valid then
    cover "a table write is forwarded into C3" written[0] | written[1];
    if written[0] then c4.data[0] := place[WAY0]; endif;
    if written[1] then c4.data[1] := place[WAY1]; endif;
  endif;

  -- C5 context allocation
  c6 := c5;
  clear_stage(c5);
  if c6.valid & c6.learn & queue_full then
    cover "a new flow is dropped with the insert queue full" true;
    if !FIX_DROP_CONTEXT & next_free_valid then
      free_map[next_free] := false;
    endif;
    clear_stage(c6);
  elsif c6.valid & c6.learn then
    if next_free_valid then
      allocated := next_free;
      cover "contexts are allocated in consecutive slots" stage_new(c7);
      assert free_map[allocated] "allocated context is not free";
      free_map[allocated] := false;
      cover "a lost flow is learned again"
        exists x: context_t do leaked_by(x, c6.key) endexists;
      owner[allocated] := c6.key;
      present[c6.key] := true;
      learned.valid := true;
      learned.key := c6.key;
      learned.context := allocated;
      if place[QUEUE0].valid then
        assert !place[QUEUE1].valid "insert queue overrun";
        store(QUEUE1, learned);
      else
        store(QUEUE0, learned);
      endif;
      c6.learn := false;
      c6.new := true;
      c6.context := allocated;
    else
      clear_stage(c6);
    endif;
  endif;
  if c6.valid then
    undefine c6.key;
    undefine c6.data;
  endif;

  -- C7 to C8
  c8 := c7;
  clear_stage(c7);

  -- DEQUEUE
  if dequeue_valid then
    length[dequeue] := length[dequeue] - 1;
    retire_mark[dequeue] := mark_value(dequeue);
  endif;

  -- NEXT FREE CONTEXT
  -- The search reads the free map as it stood during this cycle, and may return any
  -- free context, which keeps contexts symmetric.
  next_free_valid := search_valid;
  if search_valid then
    next_free := search;
  else
    undefine next_free;
  endif;

  settle_leaked();
  frame := (frame + 1) % 4;
end;

ruleset target: place_t; search: context_t do
  rule "phase B, sweep reads"
    frame != 0 & frame != 2 & sweep_read_allowed(target)
    & (search_ok(search) | search_none())
  ==>
  begin
    phase_b_cycle(true, target, false, search, search);
  end;
end;

ruleset target: place_t; dequeue: context_t; search: context_t do
  rule "phase B, sweep reads, dequeue"
    frame != 0 & frame != 2 & sweep_read_allowed(target)
    & (search_ok(search) | search_none()) & length[dequeue] > 0
  ==>
  begin
    phase_b_cycle(true, target, true, dequeue, search);
  end;
end;

ruleset search: context_t do
  rule "phase B"
    frame != 0 & frame != 2 & (search_ok(search) | search_none())
  ==>
  begin
    phase_b_cycle(false, WAY0, false, search, search);
  end;
end;

ruleset dequeue: context_t; search: context_t do
  rule "phase B, dequeue"
    frame != 0 & frame != 2 & (search_ok(search) | search_none()) & length[dequeue] > 0
  ==>
  begin
    phase_b_cycle(false, WAY0, true, dequeue, search);
  end;
end;

-- SOFT ERROR
-- The upset is not a write, so the sweep's and the mover's hazard tests do not see it.
ruleset w: way_t do
  rule "soft error in a table row"
    !upset & place[way_place(w)].valid & (!UPSET_OUTSIDE_MOVES | !mover.fetched[w])
  ==>
  var lost: entry_t;
  begin
    lost := place[way_place(w)];
    present[lost.key] := false;
    leaked[lost.context] := true;
    clear_entry(place[way_place(w)]);
    corrupt[w] := true;
    upset_free[w] := true;
    upset := true;
  end;
end;

-- RESET
startstate
var empty: entry_t;
begin
  frame := 0;
  clear_entry(empty);
  for p: place_t do place[p] := empty; endfor;

  mover.busy := false;
  undefine mover.way;
  undefine mover.retry;
  undefine mover.probe;
  clear_entry(mover.probed);
  budget := 0;
  mover.moves := 0;
  for x: way_t do
    mover.fetched[x] := false;
    clear_entry(mover.copy[x]);
  endfor;

  sweep.busy := false;
  undefine sweep.target;
  clear_entry(sweep.copy);
  undefine sweep.written;
  undefine sweep.scrub;

  for c: context_t do
    free_map[c] := true;
    length[c] := 0;
    open[c] := false;
    retire_mark[c] := false;
    undefine owner[c];
  endfor;
  next_free_valid := false;
  undefine next_free;

  clear_stage(c3);
  clear_stage(c4);
  clear_stage(c5);
  clear_stage(c6);
  clear_stage(c7);
  clear_stage(c8);

  for k: key_t do present[k] := false; endfor;

  upset := false;
  for c: context_t do leaked[c] := false; endfor;
  for x: way_t do
    corrupt[x] := false;
    upset_free[x] := false;
    scrub_due[x] := false;
  endfor;
end;

-- PROPERTIES
invariant "no key is held twice"
  forall k: key_t do copies(k) <= 1 endforall;

invariant "a present flow is held"
  forall k: key_t do present[k] -> copies(k) = 1 endforall;

invariant "a held flow names its own context"
  forall p: place_t do entry_owned(place[p]) endforall;

invariant "an allocated context belongs to a held flow"
  forall c: context_t do !free_map[c] -> (named_by_entry(c) | leaked[c]) endforall;

invariant "no context is free while in use"
  forall c: context_t do
    free_map[c] -> (length[c] = 0 & !open[c] & !named_in_flight(c) & !named_by_entry(c))
  endforall;

-- A row emptied by the upset reloads no retry budget, so the stash may wait for the next removal.
invariant "the mover never waits with work queued and a row free"
  ((!place[WAY0].valid | !place[WAY1].valid)
   -> (place[QUEUE0].valid -> (mover.busy | mover_can_start())))
  & ((exists w: way_t do !place[way_place(w)].valid & !upset_free[w] endexists)
     -> ((place[STASH].valid & !mover.busy) -> retry_allowed()));

invariant "a corrupted row is empty after the sweep's visit unless written or read ahead"
  forall w: way_t do
    scrub_due[w] -> (sweep.busy & sweep.target = way_place(w))
  endforall;

-- The drain liveness of the model without upsets is left out, because its second pass
-- takes longer than five minutes with an upset.
