-- SIZES
-- Three keys keep each run with a fault within five minutes. The run without faults
-- takes a fourth flow, which a rotation behind a full stash needs.
const
  KEYS: 3;
  CONTEXTS: 4;
  MOVE_LIMIT: 2;
  QUEUE_LIMIT: 1;
  MULTI_CELL_PACKETS: false;  -- open packets are checked in the message model

-- FAULTS
-- The make target runs the model once for each fault case.
const
  UPSETS: 1;          -- upsets of a table row, empty or not, at any time
  UPSET_WAY: 0;       -- way of the row that the upsets strike
  STUCK_BIT: false;   -- the row of one way gets a stuck bit
  STUCK_WAY: 0;
  STUCK_ZEROS_GOOD: true;  -- the row reads good when written with zeros, else bad after every write
  RECLAIM: false;     -- contexts lost to bad parity are reclaimed

-- A cover that needs a fault case, three keys or a spare context counts as hit in the
-- runs without it.
const
  FAULTS: UPSETS > 0 | STUCK_BIT;
  EMPTY_GOES_BAD: UPSETS > 0 | (STUCK_BIT & !STUCK_ZEROS_GOOD);
  ROW_RETURNS: UPSETS > 0 | (STUCK_BIT & STUCK_ZEROS_GOOD);  -- a row emptied by a fault reads good again
  SCRUBBED_TWICE: UPSETS > 1 | STUCK_BIT;
  FULL_SIZE: KEYS >= 3;
  SPARE_CONTEXT: FULL_SIZE & CONTEXTS > KEYS;
  ROTATION: KEYS >= 4;  -- a rotation behind a full stash needs a fourth flow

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
  FIX_EVICTED_COMPARE: true; -- C4 compares the entry that the mover has decided to evict
  FIX_BLOCKED: true;     -- the mover never places into or evicts from a row with bad parity or disabled
  FIX_ROW_FAULT: true;   -- a row scrubbed again while watched is disabled
  FIX_NAMED_MOVES: true; -- table writes, learns, rotations, the carried and the evicted entry name the candidate
  FIX_RECLAIM_QUEUE: true; -- the reclaim frees only after two checks through the queue side
  FIX_EMPTY_DEQUEUE: true; -- a dequeue of an empty queue writes no retire mark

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
  action_t: enum { PLACE, EVICT, TO_STASH, ROTATE };
  row_fault_t: enum { IN_SERVICE, WATCHED, DISABLED };
  stuck_t: enum { HEALTHY, BAD_ALWAYS, GOOD_WITH_ZEROS };
  reclaim_t: enum { IDLE, OBSERVE, CHECK_AGE, CHECK_FREE };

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
  corrupt: array [way_t] of boolean;  -- row with bad parity, read as blocked
  row_fault: array [way_t] of row_fault_t;  -- row-fault list, one entry per row
  stuck: array [way_t] of stuck_t;

  mover: record
    busy: boolean;
    moves: 0..MOVE_LIMIT;
    way: way_t;                       -- row read for the next step after the first
    fetched: array [way_t] of boolean;
    copy: array [way_t] of entry_t;   -- rows read ahead of their write
    blocked: array [way_t] of boolean;  -- row read with bad parity or disabled
    retry: boolean;                   -- path started from the stash
    probe: boolean;                   -- path of length zero for the insert-queue head
    probed: entry_t;                  -- head as the probe read it
    decided: boolean;                 -- action taken at edge 3 from the rows read at edge 1
    action: action_t;
    target: way_t;
    late: boolean;                    -- the eviction's next row is read one frame later
    reading: boolean;                 -- this frame only reads that row
    zero_valid: boolean;              -- a way 1 row with bad parity reads valid 0
  end;

  budget: 0..1;                       -- failed retries left

  sweep: record
    busy: boolean;
    target: place_t;
    copy: entry_t;
    written: boolean;
    scrub: boolean;                   -- candidate read with bad parity
  end;

  reclaim: record
    state: reclaim_t;
    candidate: context_t;
    next: place_t;                    -- next place of the observed pass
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
  upsets: 0..UPSETS;
  leaked: array [context_t] of boolean;     -- entry lost to bad parity
  upset_free: array [way_t] of boolean;     -- emptied by a fault, no budget reload since it reads good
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

-- sweep order: rows, stash, insert queue, carried entry
function next_place(p: place_t): place_t;
begin
  switch p
  case WAY0: return WAY1;
  case WAY1: return STASH;
  case STASH: return QUEUE0;
  case QUEUE0: return QUEUE1;
  else return CARRY;
  endswitch;
end;

function way_place(w: way_t): place_t;
begin
  if w = 0 then return WAY0; else return WAY1; endif;
end;

-- A copy taken before a fault struck its row is the only good copy of that entry.
function shadow(w: way_t): boolean;
begin
  if !mover.fetched[w] | !corrupt[w] then return false; endif;
  return mover.copy[w].valid;
end;

-- the entry that the mover has decided to evict, held in its copy of the row
function evicting(): boolean;
begin
  if !mover.busy then return false; endif;
  if !mover.decided then return false; endif;
  return mover.action = EVICT;
end;

function evicted_names(c: context_t): boolean;
begin
  if !evicting() then return false; endif;
  return names(mover.copy[mover.target], c);
end;

function copies(k: key_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for p: place_t do
    if holds(place[p], k) then n := n + 1; endif;
  endfor;
  for w: way_t do
    if shadow(w) then
      if holds(mover.copy[w], k) then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function named_by_entry(c: context_t): boolean;
begin
  for p: place_t do
    if names(place[p], c) then return true; endif;
  endfor;
  for w: way_t do
    if shadow(w) then
      if names(mover.copy[w], c) then return true; endif;
    endif;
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

function disabled(w: way_t): boolean;
begin
  return row_fault[w] = DISABLED;
end;

-- empty: valid 0 and good parity, not disabled
function row_empty(w: way_t): boolean;
begin
  return !place[way_place(w)].valid & !corrupt[w] & !disabled(w);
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

-- RECLAIM
-- The candidate is dropped at the first event that names it, which ends its observation
-- with the same outcome as keeping a flag until the check.
procedure reclaim_idle();
begin
  reclaim.state := IDLE;
  undefine reclaim.candidate;
  undefine reclaim.next;
end;

procedure reclaim_named(c: context_t);
begin
  if RECLAIM & reclaim.state != IDLE then
    if reclaim.candidate = c then
      reclaim_idle();
    endif;
  endif;
end;

procedure reclaim_named_entry(e: entry_t);
begin
  if e.valid then
    reclaim_named(e.context);
  endif;
end;

-- carried entry and the entry the mover will evict, in every cycle
procedure reclaim_watch();
begin
  if FIX_NAMED_MOVES then
    reclaim_named_entry(place[CARRY]);
    if evicting() then
      reclaim_named_entry(mover.copy[mover.target]);
    endif;
  endif;
end;

-- A decision that names the candidate clears its age bit.
procedure reclaim_decision(c: context_t);
begin
  if RECLAIM & reclaim.state = CHECK_FREE then
    if reclaim.candidate = c then
      reclaim_idle();
    endif;
  endif;
end;

-- WRITES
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
  if FIX_NAMED_MOVES & (p = QUEUE0 | p = QUEUE1) then
    reclaim_named_entry(e);
  endif;
end;

-- An entry is lost when its row reads bad and no good copy of it is kept.
procedure lose(e: entry_t);
begin
  present[e.key] := false;
  leaked[e.context] := true;
end;

-- The write data goes to the lookup in C3 whatever the row reads back.
procedure write_row(w: way_t; e: entry_t;
                    var written: array [way_t] of boolean;
                    var written_data: array [way_t] of entry_t);
var empty: entry_t;
begin
  clear_entry(empty);
  store(way_place(w), e);
  written[w] := true;
  written_data[w] := e;
  corrupt[w] := false;
  scrub_due[w] := false;
  if e.valid then
    upset_free[w] := false;
    if FIX_NAMED_MOVES then
      reclaim_named(e.context);
    endif;
  endif;

  if stuck[w] = BAD_ALWAYS | (stuck[w] = GOOD_WITH_ZEROS & e.valid) then
    if e.valid then
      lose(e);
    endif;
    place[way_place(w)] := empty;
    corrupt[w] := true;
    upset_free[w] := true;
  endif;
end;

procedure remove_from_queue(p: place_t);
var empty: entry_t;
begin
  clear_entry(empty);
  -- The design keeps queue entries in their slots, where the sweep reads them. The model
  -- shifts the entry instead, so the shift names it whatever the switches.
  if p = QUEUE0 then
    place[QUEUE0] := place[QUEUE1];
    touch(QUEUE0);
    reclaim_named_entry(place[QUEUE1]);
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
    copy: entry_t;
    evicted_only: boolean;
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
    reclaim_decision(c);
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
        -- Read data taken before the fault still names the lost flow's context.
        if !present[k] & leaked[hit_context] & corrupt[w] then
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
    -- While the row still holds the entry, the row and the copy match with one context.
    clear_entry(copy);
    if evicting() then
      copy := mover.copy[mover.target];
    endif;
    evicted_only := false;
    if FIX_EVICTED_COMPARE & holds(copy, k) then
      assert !hit | hit_context = copy.context "key found twice at the hit decision";
      evicted_only := !hit;
      hit := true;
      hit_context := copy.context;
    endif;

    if hit then
      assert present[k] | lost_hit "hit on a retired flow";
      assert !free_map[hit_context] "hit returned a free context";
      assert owner[hit_context] = k "hit returned another flow's context";
      c5.valid := true;
      c5.learn := false;
      c5.context := hit_context;
      c5.sop := c4.sop;
      c5.eop := c4.eop;
      reclaim_named(hit_context);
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
    cover "a lookup read before the fault hits the lost flow" !FAULTS | lost_hit;
    cover "a lookup hits the evicted entry only" !(FAULTS & FULL_SIZE) | evicted_only;
  endif;
  clear_stage(c4);

  -- C2 bank read
  c3 := input;
  if c3.valid then
    c3.data[0] := place[WAY0];
    c3.data[1] := place[WAY1];
  endif;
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

-- A leaked context that nothing can name any more keeps no owner, so that the states
-- after the loss do not differ by the lost flow's key. Its retire mark stays set.
procedure settle_leaked();
begin
  for c: context_t do
    if leaked[c] & length[c] = 0 & !open[c] & !named_in_flight(c) & !named_by_entry(c)
       & !data_names(c3, c) & !data_names(c4, c)
       & !names(mover.copy[0], c) & !names(mover.copy[1], c)
       & !(sweep.busy & names(sweep.copy, c)) then
      undefine owner[c];
    endif;
  endfor;
end;

function leaked_count(): 0..CONTEXTS;
var n: 0..CONTEXTS;
begin
  n := 0;
  for c: context_t do
    if leaked[c] then n := n + 1; endif;
  endfor;
  return n;
end;

procedure end_of_cycle();
begin
  reclaim_watch();
  settle_leaked();
  cover "a stuck row costs two contexts" !STUCK_BIT | !STUCK_ZEROS_GOOD | leaked_count() = 2;
  cover "a fault strikes a row that the mover holds" !FAULTS | exists w: way_t do shadow(w) endexists;
  cover "a stuck row is disabled"
    !STUCK_BIT | exists w: way_t do stuck[w] != HEALTHY & disabled(w) endexists;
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
    end_of_cycle();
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
  end_of_cycle();
  frame := frame + 1;
end;

-- PHASE B: sweep or mover, allocation, dequeue
-- The frame is four cycles: 0 and 2 are phase A, the mover owns cycle 1 and the sweep
-- cycle 3. The mover decides at the sweep's edge from the rows it read at its own.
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
  if !FIX_R3 & target != WAY0 & target != WAY1 then return false; endif;
  if sweep.busy & sweep.target = target then return false; endif;
  -- While the reclaim observes, the sweep reads every place in order, empty ones too.
  if RECLAIM & reclaim.state = OBSERVE then
    return target = reclaim.next;
  endif;
  return place[target].valid | row_corrupt(target);
end;

procedure read_row(w: way_t; fetch: boolean);
begin
  mover.copy[w] := place[way_place(w)];
  mover.blocked[w] := corrupt[w] | disabled(w);
  mover.fetched[w] := fetch;
end;

function copy_empty(w: way_t): boolean;
begin
  if mover.copy[w].valid then return false; endif;
  return !FIX_BLOCKED | !mover.blocked[w];
end;

-- At a path start the design picks the key to hash next from the valid bits and the
-- row-fault list, before parity is known, and an eviction that the pick got wrong reads
-- its next row one frame late. A way 0 row with bad parity always misleads the pick. A
-- way 1 row with bad parity misleads it, when way 0 is evicted, only if its valid bit
-- reads 0.
function pick_depends_on_valid(): boolean;
begin
  if !FIX_BLOCKED | !mover.busy | mover.probe | mover.moves != 0 then return false; endif;
  if mover.decided | mover.reading then return false; endif;
  if copy_empty(0) | copy_empty(1) | !mover.copy[0].valid then return false; endif;
  return mover.blocked[1] & !disabled(1);
end;

procedure decide(action: action_t; w: way_t);
begin
  mover.decided := true;
  mover.action := action;
  if action = ROTATE | action = TO_STASH then
    undefine mover.target;
  else
    mover.target := w;
  endif;
end;

-- Edge 3: the mover's decision. Copies that it does not evict are no longer needed, and
-- an entry whose row went bad after the read is lost with its copy.
procedure mover_decide();
var w: way_t;
    keep: boolean;
    late: boolean;
begin
  if mover.busy & !mover.decided & !mover.reading then
    late := false;
    if pick_depends_on_valid() then
      late := mover.zero_valid;
    elsif FIX_BLOCKED & !mover.probe & mover.moves = 0 then
      late := mover.blocked[0] & !disabled(0);
    endif;
    if mover.probe then
      if !FIX_PROBE_FREE | copy_empty(0) then decide(PLACE, 0);
      elsif copy_empty(1) then decide(PLACE, 1);
      else decide(ROTATE, 0);
      endif;
    elsif mover.moves = 0 then
      if copy_empty(0) then decide(PLACE, 0);
      elsif copy_empty(1) then decide(PLACE, 1);
      elsif mover.copy[0].valid | !FIX_BLOCKED then decide(EVICT, 0);
      elsif mover.copy[1].valid then decide(EVICT, 1);
      else decide(TO_STASH, 0);
      endif;
    else
      w := mover.way;
      if copy_empty(w) then decide(PLACE, w);
      elsif mover.copy[w].valid | !FIX_BLOCKED then decide(EVICT, w);
      else decide(TO_STASH, 0);
      endif;
    endif;

    if mover.action = EVICT then
      mover.late := late;
    endif;
    mover.zero_valid := false;
    for x: way_t do
      keep := false;
      if mover.action = EVICT then
        keep := mover.target = x;
      endif;
      if !keep then
        cover "the mover drops the only copy of an entry" !FAULTS | shadow(x);
        if shadow(x) then
          lose(mover.copy[x]);
        endif;
        clear_entry(mover.copy[x]);
      endif;
      undefine mover.blocked[x];
    endfor;
  endif;
end;

procedure mover_idle();
var empty: entry_t;
begin
  clear_entry(empty);
  mover.busy := false;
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
  undefine mover.blocked;
  undefine mover.decided;
  undefine mover.action;
  undefine mover.target;
  undefine mover.late;
  undefine mover.reading;
  mover.zero_valid := false;
end;

procedure path_failed();
begin
  assert !place[STASH].valid "failed path found the stash full";
  cover "a failed path puts its entry in the stash" true;
  store(STASH, place[CARRY]);
  if mover.retry & budget > 0 then
    budget := budget - 1;
  endif;
end;

-- Edge 1: the mover's write, and its read for the next step or a new start.
procedure mover_cycle(var written: array [way_t] of boolean;
                      var written_data: array [way_t] of entry_t);
var w: way_t;
    victim: entry_t;
    started: boolean;
    empty: entry_t;
    probe_placed: boolean;
    to_stash: boolean;
    into_bad_empty: boolean;
    into_bad_victim: boolean;
    retry_with_insert: boolean;
    rotated: boolean;
    deferred: boolean;
begin
  clear_entry(empty);
  started := false;
  probe_placed := false;
  to_stash := false;
  into_bad_empty := false;
  into_bad_victim := false;
  retry_with_insert := false;
  rotated := false;
  deferred := false;

  if mover.busy & mover.reading then
    read_row(mover.way, true);
    mover.reading := false;
  elsif mover.busy then
    assert mover.decided "mover writes before its decision";
    if mover.probe then
      remove_from_queue(QUEUE0);
      if mover.action = PLACE then
        probe_placed := true;
        write_row(mover.target, mover.probed, written, written_data);
      elsif place[QUEUE0].valid then
        rotated := true;
        store(QUEUE1, mover.probed);
      else
        rotated := true;
        store(QUEUE0, mover.probed);
      endif;
      mover_idle();
    elsif mover.action = PLACE then
      w := mover.target;
      assert mover.fetched[w] "mover writes a row it has not read";
      into_bad_empty := corrupt[w];
      write_row(w, place[CARRY], written, written_data);
      mover_idle();
    elsif mover.action = TO_STASH then
      to_stash := true;
      path_failed();
      mover_idle();
    else
      w := mover.target;
      assert mover.fetched[w] "mover writes a row it has not read";
      victim := mover.copy[w];
      into_bad_victim := corrupt[w];
      write_row(w, place[CARRY], written, written_data);
      mover.fetched[w] := false;
      clear_entry(mover.copy[w]);
      mover.moves := mover.moves + 1;
      store(CARRY, victim);
      if mover.moves = MOVE_LIMIT then
        path_failed();
        mover_idle();
      else
        mover.way := 1 - w;
        if mover.late then
          deferred := true;
          mover.reading := true;
        else
          read_row(1 - w, true);
        endif;
        mover.decided := false;
        undefine mover.action;
        undefine mover.target;
        undefine mover.late;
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
    retry_with_insert := place[QUEUE0].valid;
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
    mover.decided := false;
    mover.reading := false;
    for x: way_t do
      read_row(x, false);
    endfor;
  endif;

  -- a new path reads both rows of its key
  if started then
    mover.moves := 0;
    mover.decided := false;
    mover.reading := false;
    for x: way_t do
      read_row(x, true);
    endfor;
  endif;

  -- With one bucket pair a stash retry always takes a row freed by the sweep first, so
  -- only a row emptied by a fault lets a probe place its entry here.
  cover "a probe places its entry" !(ROW_RETURNS & SPARE_CONTEXT) | probe_placed;
  cover "a path goes to the stash at a blocked row" !FAULTS | to_stash;
  cover "a path writes into an empty row that went bad after its read" !EMPTY_GOES_BAD | into_bad_empty;
  cover "an eviction writes into a row that went bad after its read" !(FAULTS & FULL_SIZE) | into_bad_victim;
  cover "the mover retries the stash with an insert queued" !(FAULTS & SPARE_CONTEXT) | retry_with_insert;
  cover "a probe leaves the head queued" !ROTATION | rotated;
  cover "an eviction reads its next row one frame late" !(FAULTS & FULL_SIZE) | deferred;
end;

-- Row-fault list update at a committed scrub. With one upset and no stuck bit no row is
-- scrubbed twice, so the list is left out of that run.
procedure record_scrub(w: way_t);
begin
  if FIX_ROW_FAULT & SCRUBBED_TWICE then
    if row_fault[w] = WATCHED then
      row_fault[w] := DISABLED;
    else
      row_fault[w] := WATCHED;
    endif;
  endif;
end;

-- The sweep checks the place it read one frame earlier, invalidates it or drops it, and
-- reads its next place in the same cycle.
procedure sweep_cycle(read: boolean; target: place_t;
                      var written: array [way_t] of boolean;
                      var written_data: array [way_t] of entry_t);
var c: context_t;
    refuse: boolean;
    victim: entry_t;
    empty: entry_t;
    next: entry_t;
    check_free: boolean;
    reclaimed: boolean;
    scrubbed: boolean;
    scrub_written: boolean;
    scrub_pending: boolean;
    disabled_now: boolean;
    probed_refused: boolean;
begin
  clear_entry(empty);
  check_free := !sweep.busy;
  scrubbed := false;
  scrub_written := false;
  scrub_pending := false;
  disabled_now := false;
  probed_refused := false;

  if sweep.busy & sweep.scrub then
    refuse := false;
    scrub_written := sweep.written;
    if FIX_SCRUB_WRITTEN & sweep.written then
      refuse := true;
    endif;
    -- A refused scrub waits for the next pass, even when the mover then writes the other row.
    if FIX_SCRUB_PENDING & row_fetched(sweep.target) then
      scrub_pending := !refuse;
      refuse := true;
      for w: way_t do
        if sweep.target = way_place(w) then scrub_due[w] := false; endif;
      endfor;
    endif;
    if !refuse then
      scrubbed := true;
      assert !place[sweep.target].valid "scrub erases a valid entry";
      for w: way_t do
        if sweep.target = way_place(w) then
          write_row(w, empty, written, written_data);
          record_scrub(w);
          disabled_now := disabled(w);
        endif;
      endfor;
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
        probed_refused := !refuse;
        refuse := true;
      endif;
    endif;
    if FIX_PREFETCH & row_fetched(sweep.target) then
      cover "the sweep drops a row read ahead by the mover" !refuse;
      refuse := true;
    endif;

    if !refuse then
      cover "the sweep frees a table flow" sweep.target = WAY0 | sweep.target = WAY1;
      cover "the sweep frees a queued flow" !FULL_SIZE | sweep.target = QUEUE0 | sweep.target = QUEUE1;
      cover "the sweep frees a stashed flow" sweep.target = STASH;
      victim := place[sweep.target];
      if victim.valid then
        present[victim.key] := false;
      endif;
      if sweep.target = QUEUE0 | sweep.target = QUEUE1 then
        remove_from_queue(sweep.target);
      elsif sweep.target = STASH | sweep.target = CARRY then
        store(sweep.target, empty);
      else
        for w: way_t do
          if sweep.target = way_place(w) then
            write_row(w, empty, written, written_data);
          endif;
        endfor;
        budget := 1;
        for w: way_t do
          if !corrupt[w] then upset_free[w] := false; endif;
        endfor;
        if FIX_REFILL & mover.busy then
          mover.retry := false;
        endif;
      endif;
      cover "the sweep frees the context of a corrupted entry" !FAULTS | leaked[c];
      free_map[c] := true;
      leaked[c] := false;
      retire_mark[c] := false;
      undefine owner[c];
    endif;
    sweep.busy := false;
  endif;

  -- reclaim checks in a cycle in which the sweep had no candidate
  reclaimed := false;
  if RECLAIM & check_free & (reclaim.state = CHECK_AGE | reclaim.state = CHECK_FREE) then
    c := reclaim.candidate;
    if reclaim.state = CHECK_AGE then
      if !FIX_RECLAIM_QUEUE | retire_mark[c] then
        reclaim.state := CHECK_FREE;
      else
        reclaim_idle();
      endif;
    elsif reclaim.state = CHECK_FREE then
      if !FIX_RECLAIM_QUEUE | (retire_mark[c] & !named_in_flight(c)) then
        assert !free_map[c] "the reclaim frees a free context";
        reclaimed := leaked[c];
        free_map[c] := true;
        leaked[c] := false;
        retire_mark[c] := false;
        undefine owner[c];
      endif;
      reclaim_idle();
    endif;
  endif;
  cover "the reclaim frees a lost context" !(RECLAIM & FAULTS) | reclaimed;
  cover "the sweep scrubs a corrupted row" !FAULTS | scrubbed;
  cover "the scrub drops a row written after its read" !FAULTS | scrub_written;
  cover "the scrub drops a row read ahead by the mover" !FAULTS | scrub_pending;
  cover "a row is disabled at its second scrub" !SCRUBBED_TWICE | disabled_now;
  cover "the sweep drops a probed insert-queue head" !ROTATION | probed_refused;

  -- The read sees this cycle's removal, which the design commits at the edge before it.
  if read then
    next := place[target];
    if row_corrupt(target) then
      for w: way_t do
        if target = way_place(w) & !disabled(w) then
          sweep.busy := true;
          sweep.target := target;
          sweep.scrub := true;
          clear_entry(sweep.copy);
          sweep.written := false;
          scrub_due[w] := true;
        endif;
      endfor;
    elsif next.valid then
      reclaim_named(next.context);
      if retire_mark[next.context] then
        sweep.busy := true;
        sweep.target := target;
        sweep.scrub := false;
        sweep.copy := next;
        sweep.written := false;
      endif;
    endif;

    if RECLAIM & reclaim.state = OBSERVE then
      if target = CARRY then
        reclaim.state := CHECK_AGE;
        undefine reclaim.next;
      else
        reclaim.next := next_place(target);
      endif;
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
    written_data: array [way_t] of entry_t;
    allocated: context_t;
    search_valid: boolean;
    learned: entry_t;
    queue_full: boolean;
begin
  search_valid := search_ok(search);
  queue_full := place[QUEUE1].valid;
  for x: way_t do
    written[x] := false;
    clear_entry(written_data[x]);
  endfor;

  if frame = 1 then
    mover_cycle(written, written_data);
  else
    mover_decide();
    sweep_cycle(read, target, written, written_data);
  endif;

  -- C3 write forwarding
  c4 := c3;
  clear_stage(c3);
  if FIX_FORWARD & c4.valid then
    cover "a table write is forwarded into C3" written[0] | written[1];
    for x: way_t do
      if written[x] then c4.data[x] := written_data[x]; endif;
    endfor;
  endif;

  -- C5 context allocation
  c6 := c5;
  clear_stage(c5);
  cover "a new flow is dropped with the insert queue full"
    !FULL_SIZE | (c6.valid & c6.learn & queue_full);
  if c6.valid & c6.learn & queue_full then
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
        !FAULTS | exists x: context_t do leaked_by(x, c6.key) endexists;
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
  if dequeue_valid & length[dequeue] > 0 then
    length[dequeue] := length[dequeue] - 1;
    retire_mark[dequeue] := mark_value(dequeue);
    reclaim_decision(dequeue);
  elsif dequeue_valid then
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

  end_of_cycle();
  frame := (frame + 1) % 4;
end;

-- An empty dequeue changes no state, so only the fault run with the mark of release 1.3
-- fires it.
function dequeue_allowed(c: context_t): boolean;
begin
  return length[c] > 0 | !FIX_EMPTY_DEQUEUE;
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
    & (search_ok(search) | search_none()) & dequeue_allowed(dequeue)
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
    frame != 0 & frame != 2 & (search_ok(search) | search_none()) & dequeue_allowed(dequeue)
  ==>
  begin
    phase_b_cycle(false, WAY0, true, dequeue, search);
  end;
end;

-- The valid bit of a row with bad parity may read either value.
rule "a bad row's valid bit reads 0"
  frame = 3 & pick_depends_on_valid() & !mover.zero_valid
==>
begin
  mover.zero_valid := true;
end;

-- FAULTS
-- A fault is not a write, so the sweep's and the mover's hazard tests do not see it. A
-- row holds one wrong bit at most, so a fault strikes only a row that reads good.
procedure row_goes_bad(w: way_t);
var e: entry_t;
begin
  e := place[way_place(w)];
  if e.valid then
    -- The mover's copy may still carry the entry on, if the mover evicts it.
    if !(mover.fetched[w] & holds(mover.copy[w], e.key)) then
      lose(e);
    endif;
  endif;
  clear_entry(place[way_place(w)]);
  corrupt[w] := true;
  upset_free[w] := true;
end;

ruleset w: way_t do
  rule "upset of a table row"
    upsets < UPSETS & w = UPSET_WAY & !corrupt[w] & stuck[w] = HEALTHY
  ==>
  begin
    upsets := upsets + 1;
    row_goes_bad(w);
  end;
end;

ruleset w: way_t do
  rule "bit stuck in a table row"
    STUCK_BIT & w = STUCK_WAY & stuck[w] = HEALTHY & !corrupt[w]
  ==>
  begin
    if STUCK_ZEROS_GOOD then
      stuck[w] := GOOD_WITH_ZEROS;
    else
      stuck[w] := BAD_ALWAYS;
    endif;
    if place[way_place(w)].valid | !STUCK_ZEROS_GOOD then
      row_goes_bad(w);
    endif;
  end;
end;

-- The candidate's observation begins at a sweep cycle, in place of the pass start.
ruleset c: context_t do
  rule "reclaim takes a candidate"
    RECLAIM & reclaim.state = IDLE & frame = 3
    & !names(place[CARRY], c) & !evicted_names(c)
  ==>
  begin
    reclaim.state := OBSERVE;
    reclaim.candidate := c;
    reclaim.next := WAY0;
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
  undefine mover.blocked;
  undefine mover.decided;
  undefine mover.action;
  undefine mover.target;
  undefine mover.late;
  undefine mover.reading;
  mover.zero_valid := false;

  sweep.busy := false;
  undefine sweep.target;
  clear_entry(sweep.copy);
  undefine sweep.written;
  undefine sweep.scrub;

  reclaim.state := IDLE;
  undefine reclaim.candidate;
  undefine reclaim.next;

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

  upsets := 0;
  for c: context_t do leaked[c] := false; endfor;
  for x: way_t do
    corrupt[x] := false;
    row_fault[x] := IN_SERVICE;
    stuck[x] := HEALTHY;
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
  forall p: place_t do entry_owned(place[p]) endforall
  & forall w: way_t do shadow(w) -> entry_owned(mover.copy[w]) endforall;

invariant "an allocated context belongs to a held flow"
  forall c: context_t do !free_map[c] -> (named_by_entry(c) | leaked[c]) endforall;

invariant "no context is free while in use"
  forall c: context_t do
    free_map[c] -> (length[c] = 0 & !open[c] & !named_in_flight(c) & !named_by_entry(c))
  endforall;

-- A row emptied by a fault reloads no retry budget, so the stash may wait for the next removal.
invariant "the mover never waits with work queued and a row free"
  ((row_empty(0) | row_empty(1))
   -> (place[QUEUE0].valid -> (mover.busy | mover_can_start())))
  & ((exists w: way_t do row_empty(w) & !upset_free[w] endexists)
     -> ((place[STASH].valid & !mover.busy) -> retry_allowed()));

invariant "a corrupted row is empty after the sweep's visit unless written or read ahead"
  forall w: way_t do
    scrub_due[w] -> (sweep.busy & sweep.target = way_place(w))
  endforall;

-- Every context lost in a run with a stuck bit alone is lost in the stuck row.
invariant "a stuck row costs at most two contexts"
  UPSETS > 0 | leaked_count() <= 2;

-- The drain liveness of the model without faults is left out, because its second pass
-- takes longer than five minutes with an upset.
