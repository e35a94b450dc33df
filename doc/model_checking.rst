Model checking of the table protocol
====================================

The table side keeps its own protocol between the hit decision, the insert
queue, the mover, the stash, the retire marks, the sweep and the free map. A
flow must hit while it moves, a key must never be held twice, and a context
must never be freed while an entry names it or a cell is queued on it. We check
this protocol in two small Murphi models, written before the relocation RTL,
at the smallest size at which requests collide:

* ``model/murphi/table_messages.m`` is the message model. Each unit is a state
  machine and every step between units may interleave with any other.
* ``model/murphi/table_pipeline.m`` is the pipeline model. It steps the lookup,
  relocation and sweep pipeline one clock cycle at a time in the four-cycle
  frame of the Roller-FQM specification (section Pipeline), with all of its
  tables and only the forwarding that the specification states.

Both models carry one switch per fix (``FIX_*`` constants at the top of each
file). Each fix was removed once, and the model then produced a counterexample.
Those traces are the findings below, and each becomes a testbench case.

Running the models
------------------

The checker is the Debian package ``rumur`` (installed with
``apt-get install -y rumur``, version 2025.02.02 on this machine). The make
target is not part of CI.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - action
   * - ``make model``
     - generates each verifier with ``rumur --threads 4 --deadlock-detection
       stuck``, compiles it with ``cc -std=c11 -O2 -mcx16 ... -lpthread`` into
       ``build/model/``, and runs it under a 300 s limit. It fails on any
       error, on a cover statement that is never hit, and on a time-out.
   * - ``make model-faults``
     - copies each model with one fix (or a named pair) switched off, runs
       it the same way, and fails unless the verifier stops with an error
       trace. The trace is kept in ``build/model/<model>-<fix>.log``.

The verifiers keep idle fields undefined (an empty entry has no key or
context, a stage without a descriptor has no fields, the mover and sweep drop
their copies when idle), because every defined idle value would multiply the
states.

Sizes
-----

In the pipeline model every key hashes to the same bucket in each way, so
every pair of keys collides and a third key must move or go to the stash. A
failed path needs two live flows in the table and one carried, so three keys
and three contexts are the least that exercise the stash. A fourth flow
reaches a full stash with an insert waiting behind it, and with the insert
queue full (two entries) a fourth key is also the least that can be dropped.

The probe of the overload rule only helps a flow whose own bucket pair has a
free row while the stash is full, which needs two bucket pairs. The message
model therefore has two disjoint pairs, each one row in either way, and a new
flow picks its pair when it is learned. A full stash (three keys in one pair)
with a new flow behind it needs four keys and four contexts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - message model
     - pipeline model
   * - keys (scalarset)
     - 4
     - 4
   * - contexts
     - 4 (scalarset)
     - 4 (scalarset, see the free map below)
   * - table
     - 2 bucket pairs (scalarset), 4 entries
     - 1 bucket per way, 2 entries
   * - stash, insert queue
     - 1, 1
     - 1, 2
   * - move limit
     - 2
     - 2
   * - descriptors between decision and commit
     - 2
     - C5 to C8, up to 2
   * - queue length limit
     - 1 (length 0 to 2)
     - 1 (length 0 to 1)
   * - packets
     - one cell (two in the ``FIX_OPEN`` run)
     - one cell
   * - retry budget
     - 0 or 1
     - 0 or 1

The insert queue of the pipeline model holds two entries so that new flows can
arrive in consecutive slots, which is where the free map and the insert-queue
compare meet. The stash and the insert queue therefore differ in size here,
although ``STASH_DEPTH`` sets both in the RTL.

Results
-------

The figures are from ``make model MODEL_THREADS=3`` on this machine, with no
other model running but other jobs sharing the machine, so the times vary by
a factor of two between runs. The time includes the second pass for the
liveness property.

.. list-table::
   :header-rows: 1
   :widths: 22 16 18 14 30

   * - model
     - states
     - rules fired
     - time
     - result
   * - message model
     - 1,596,471
     - 10,064,793
     - 103 s
     - no error, all 12 covers hit
   * - pipeline model
     - 820,993
     - 11,475,578
     - 77 s to 206 s
     - no error, all 16 covers hit

A state takes 187 bits in the message model and 355 bits in the
pipeline model. Earlier pipeline models with two-cell packets did not finish
within five minutes: 59 million states were explored with contexts as a range
type and 6 million with symmetric contexts. Packets are therefore single cells
in the pipeline model. The message model with four keys, two bucket pairs and
two-cell packets had explored 22 million states when it reached the five-minute
limit, so its passing run also keeps to single cells, and only the ``FIX_OPEN``
run turns two-cell packets on (``SINGLE_CELL_PACKETS``). The open-packet rule
is therefore shown to be needed but no longer checked to be sufficient. The
last passing run with two-cell packets was the three-key model with one
bucket pair, before the overload rule.

Properties
----------

Both models check the same properties.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - kind
     - property
   * - ownership
     - No key is held twice among both ways, the stash, the insert queue and
       the carried entry. A flow that is present (learned and not yet
       retired) is held exactly once.
   * - data
     - Every held entry names a context that is allocated to that key. A hit
       returns the flow's own context, never a free one, and never hits a
       retired flow. A present flow never misses.
   * - context life
     - No context is free while an entry names it, a descriptor between the
       hit decision and its commit names it, a cell is queued on it or a
       packet is open on it. Every allocation takes a free context, and every
       enqueue commit names an allocated one.
   * - deadlock
     - No state is without a successor. The mover never stays idle while the
       insert-queue head has a free row in its own bucket pair, and never
       stays idle without a stash retry allowed while the stash entry has
       one. From every state the table can drain until every context is free
       (liveness).
   * - overload
     - Acceptance never depends on the table, so a lookup of a learned flow
       is never held back by it. A new flow that finds the insert queue full
       takes no context: every allocated context is named by a held entry.

Cover statements show that the interesting steps happen in the passing runs:
hits on the stash, the insert queue and the carried entry, failed paths,
stash retries with an insert queued, every reason for a dropped invalidation,
the sweep freeing table, queued and stashed flows, forwarded table writes, and
allocations in consecutive slots.

The message model
-----------------

Each step is one message or one unit's action, and any enabled step may come
next. The hit decision is one step that compares both ways, the stash, the
insert queue and the carried entry. The pipeline model shows that the
forwarding of the specification makes the decision behave so.

* Classifier: a lookup of a present key (first, last or only cell) enters
  the list of descriptors in flight with its context. A miss with a first
  cell takes any free context and puts the key into the insert queue, or is
  dropped without a context when the queue is full. Lookups never wait for
  the table.
* Queue side: the oldest descriptor in flight commits (enqueue or drop by the
  packet rules), and a dequeue of a non-empty queue may happen at any time.
  Both set the retire mark to length zero and packet closed.
* Mover: it starts from the insert queue while the stash has room, or
  retries the stash. Each move reads its victim in one step and writes in a
  later step, so any other unit may act between the read and the write. A
  path stays within the bucket pair of the entry that it started with. With
  the stash full and no retry allowed it probes the insert-queue head: one
  step reads both rows of the head's pair and keeps a copy of the head, and
  a later step writes that copy into a row that it read empty (way 0 first)
  and takes the head out of the queue. With both rows taken the head stays,
  which is the rotation of a queue of one entry.
* Sweep: it reads a place whose context is marked (either row, the stash,
  the insert queue, the carried entry) and later invalidates it and frees the
  context, or drops the invalidation.
* Retry budget: it is empty after reset, refilled to the stash depth by every
  table entry that the sweep frees, and reduced by every failed retry, as in
  the relocation engine.

An unexpected message is an error, written as an assertion: a commit on a
free context, a failed path that finds the stash full, a key found twice by
the decision, or a hit on a retired flow.

The pipeline model
------------------

Each rule is one clock cycle, and its updates take effect at the edge that
ends it. The frame is the specification's: cycles 0 and 2 are phase A
(lookup bank reads and hit decision), the mover owns cycle 1 and the sweep
cycle 3. Stages C0 and C1 are merged into the acceptance, so a
descriptor accepted in a phase A cycle reads both rows at once (C2).

* C3 registers the read data. Every table write of that phase B cycle, by
  the mover or the sweep, replaces the read data of its row.
* C4 decides from the read data, the stash, both insert-queue entries and
  the carried entry.
* C5 allocates a context for a miss with a first cell, takes it from the
  next-free register, and writes the insert queue at its end. The search
  loads the register at every phase B edge from the free map as it stood in
  that cycle, and leaves out the context allocated at the same edge. It may
  return any free context, which keeps contexts symmetric in place of the
  lowest-numbered rule.
* C6 to C8 carry the context to the queue side, which commits at the end of
  C8. A dequeue may happen in any phase B cycle.
* The mover starts in cycle 1 by taking the insert-queue head or a stash
  entry and reading both rows. At each later cycle 1 it writes the carried
  entry into a row and reads the other row for the next move.
* The sweep, in cycle 3, checks and then invalidates or drops the place it
  read one frame earlier, and may read any valid place for the next frame.
  Any order of places is allowed, which covers the row-by-row walk.

* With the stash full and no retry allowed, the mover probes in cycle 1: it
  keeps a copy of the insert-queue head and reads both rows. At the next
  cycle 1 it takes the head out of the queue and writes the copy into a row
  that it read empty, way 0 first, or else puts the copy back at the tail.
  The write is forwarded into C3 like every other table write.
* C5 drops a new flow when the insert queue held two entries at the start of
  the cycle, before the mover's change at the same edge, and takes no
  context for it.

Acceptance no longer depends on the insert queue. A descriptor may be
accepted in every phase A cycle.

What the models leave out
-------------------------

* One bucket per way in the pipeline model. Paths alternate between the same
  two rows, and with one pair a stash retry always takes a freed row before a
  probe can, so the pipeline model never reaches a probe that places its
  entry, nor a rotation with two entries queued (a fifth key). The probe's
  write and its forwarding into C3 are therefore checked for timing only by
  the ``FIX_PROBE_FREE`` fault run, which writes on every probe. The message
  model has two disjoint bucket pairs but no cycle timing. Pairs that share
  one bucket are not modelled.
* A move limit of 2 instead of 16, and a stash of one entry.
* C0 and C1, the hashes, the bank select and parity. Seeds never change.
* The queue side beyond counts, packet state and retire marks: no cell
  lists, free list, link words, drops for lack of cells or discard state.
  The forwarding between enqueue and dequeue is checked by the queue-side
  testbench, not here.
* Multi-cell packets in the pipeline model. Open packets are checked in the
  message model only.
* Initialization, resets, BIST and the register port.
* The order in which the sweep walks places. Both models let it pick any
  place, which is a superset of the walk.
* The split of the sweep's work in the relocation engine, which commits the
  free at the phase A edge before the sweep's cycle and writes the row with
  zeros one cycle later. The model decides and writes at one edge. In the
  cycle between, no decision is taken and the mover does not act, and the
  only lookup that reads the row is the one that reads at that phase A edge,
  which the forwarding of the zero write covers. This is argued, not checked.
* A path start that shares the last write of the previous path. It needs
  the two paths to use different banks, which never happens with one bucket
  per way.

Decisions the writer had to make
--------------------------------

* What counts as a write to a place that the sweep has read. The models count
  every change, including an entry taken out of the insert queue or the
  stash into the carry and the shift of the insert queue.
* When the mover's read-ahead copy of a row is live: from the read at the
  start of a path or of a move until the write of that row.
* The free-map search of one slot ahead must not offer the context allocated
  at the same edge. The models search the free map of the current cycle and
  mask that allocation.
* Where the hit decision sees a newly learned flow: the insert queue is
  written at the end of C5, so the same key in the next slot finds it at C4.
* What an empty dequeue does: nothing, also to the retire mark.
* How the probed head is kept from the sweep. The models refuse the sweep's
  invalidation of the insert-queue head while a probe holds its copy, as for
  a row that the mover has read ahead. Checking at the write that the head is
  unchanged would serve as well.
* Which queue count the learn drop reads. The pipeline model takes the count
  at the start of the C5 cycle, so a removal by the mover at the same edge
  does not save the new flow. Counting the removal would also be safe.
* What the rotation writes. The models put the probe's copy back at the
  tail, which is what a register holding the head would do, and which is
  why the sweep must not remove the head during the probe.
* Priority under a full stash: a stash retry within the budget goes first,
  and the probe only runs when no retry is allowed.
* How the retry budget meets a path in flight. The relocation engine counts
  every failed retry against the current budget, also one that started
  before the refill. The models exempt such a path (``FIX_REFILL``), because
  otherwise the round after a release is one retry short.

Findings
--------

Every run below is a ``make model-faults`` run with one fix switched off. The
trace is the one that our run printed. The search runs on four threads and
does not promise the shortest trace, so another run may print a different one. K0 to K3 are keys, c0 to c3 contexts, and W0 and W1 the rows of way 0
and way 1. Pipeline cycles count from reset, and cycle 0 is the first of a
frame.

.. list-table::
   :header-rows: 1
   :widths: 24 12 34 30

   * - fix switched off
     - model
     - property that failed
     - testbench case
   * - ``FIX_FORWARD``
     - pipeline
     - present flow missed
     - tb_model_learn_back_to_back
   * - ``FIX_ALLOC_MASK``
     - pipeline
     - allocated context is not free
     - tb_model_learn_consecutive_slots
   * - ``FIX_R4``
     - both
     - a held flow names its own context
     - tb_model_sweep_vs_queue_move
   * - ``FIX_IN_FLIGHT``
     - both
     - no context is free while in use
     - tb_model_sweep_vs_hit_in_flight
   * - ``FIX_PREFETCH``
     - both
     - a held flow names its own context, or no key is held twice in the
       pipeline model, whichever the run meets first
     - tb_model_sweep_vs_mover_readahead
   * - ``FIX_OPEN``
     - message
     - no context is free while in use
     - tb_model_open_packet_retire
   * - ``FIX_R3`` with ``FIX_STASH_FULL``
     - both
     - the mover never waits with work queued and a row free
     - tb_model_stash_retire
   * - ``FIX_STASH_FULL``
     - both
     - the mover never waits with work queued and a row free
     - tb_model_stash_full_free_row
   * - ``FIX_REFILL``
     - message
     - the mover never waits with work queued and a row free
     - tb_model_retry_refill_in_flight
   * - ``FIX_PROBE``
     - message
     - the mover never waits with work queued and a row free
     - tb_model_probe_free_bucket
   * - ``FIX_PROBE_FREE``
     - both
     - a present flow is held
     - tb_model_probe_one_bucket_taken
   * - ``FIX_PROBE_SWEEP``
     - both
     - a held flow names its own context
     - tb_model_probe_vs_sweep
   * - ``FIX_DROP_CONTEXT``
     - both
     - an allocated context belongs to a held flow
     - tb_model_learn_drop_full_queue

The R3 run switches the stash-full retry off as well, because with a stash
of one entry that retry alone would empty the stash. The ``FIX_OPEN`` run
turns on packets of two cells. Every fault run reached its counterexample
within a few seconds.

Lookup during the last write of a path (``FIX_FORWARD``)
  K2 is a new flow, accepted in cycles 0, 2, 6, 8 and 10. The first descriptor
  learns c0 in cycle 3, and the mover takes K2 into the carry in cycle 5. The
  descriptor accepted in cycle 8 reads both rows empty. In cycle 9 the mover
  writes K2 into W0 and empties the carry, while that descriptor is in C3. At
  C4 in cycle 10 its read data still shows W0 empty and the carry is gone, so
  K2 misses and would be learned a second time. This is the final write of a
  path into an empty row, not an eviction, so any new flow sent back to back
  can meet it.

Two allocations in consecutive slots (``FIX_ALLOC_MASK``)
  K2 and K1 are new flows accepted in cycles 0 and 2. K2 takes c0 in cycle 3.
  The register for the next slot was loaded at that edge from the free map
  that still showed c0 free, so K1 also takes c0 in cycle 5.

Sweep against a move out of its place (``FIX_R4``)
  In the message model K1 learns c1 and the mover takes it into the carry.
  Its cell is dequeued, so c1 is marked. The sweep reads the carried K1, the
  mover writes K1 into W0, and the sweep frees c1 while K1 lives in W0. In the
  pipeline model K1 learns c3 and waits in the insert queue, and its queue
  runs empty in cycle 13. The sweep reads K1 in the insert queue in cycle 11,
  the mover takes K1 into the carry in cycle 13, and in cycle 15 the sweep
  frees c3 while K1 is carried. A new key written into a row that the sweep
  has read, as in the design review's item R4, fails in the same way.

Sweep against a hit in flight (``FIX_IN_FLIGHT``)
  K2 holds W0 with c0, and the sweep reads W0 in cycle 11. Cells of K2
  accepted in cycles 10 and 12 hit c0, and the queue runs empty again in
  cycle 13, so c0 is marked. In cycle 15 the sweep frees c0 while those two
  cells are in C7 and C5, before their commit. In the message model the hit
  is on the carried entry.

Sweep against the mover's read-ahead (``FIX_PREFETCH``)
  K2 holds W0 with c0 and K3 holds W1. c0 is marked in cycle 17, and the
  sweep reads W0 in cycle 19. The mover starts the insert of K0 in cycle 21
  and reads both rows. In cycle 23 the sweep invalidates W0 and frees c0. In
  cycle 25 the mover writes K0 into W0 and carries its stale copy of K2, which
  names the free c0. A cell of K2 would then hit that context, and the next
  flow to learn c0 would share its queue.

Retirement in the middle of a packet (``FIX_OPEN``)
  K1 sends a first cell without the last-cell flag. The cell is committed and
  dequeued, the length is zero and the mark is set. The sweep frees c1 with
  the packet open.

Nothing leaves the stash (``FIX_R3`` with ``FIX_STASH_FULL``)
  Three flows collide and the third path fails into the stash. One table flow
  retires and leaves a row free, but no rule moves the stashed entry back, and
  the sweep no longer visits the stash, so a stashed flow that ends would
  never be freed either.

Full stash against a waiting insert (``FIX_STASH_FULL``)
  In the pipeline model K2 holds W0 and K3 holds W1. K0 is inserted from
  cycle 21, and its queue runs empty in cycle 25. In cycle 25 K0 goes into W0
  and evicts K2, and in cycle 29 K2 goes into W1 and evicts K3, which goes
  into the stash as the path fails. The sweep, which read W0 in cycle 27,
  frees it and K0's context in cycle 31, and in the same cycle the new flow
  K1 enters the insert queue. A row is now free, the stash is full and the
  insert queue is not empty, so neither an insert nor a retry may start, and
  ``cls_ready`` stays low for every flow.

Retry budget refilled during a failing retry (``FIX_REFILL``)
  A retry of the stashed K0 writes K0 into W0 and carries K2. The sweep then
  frees W0 (K0's queue is empty) and refills the budget. The path goes on,
  K2 goes into W1, K1 is evicted and the path fails into the stash, which
  uses up the refilled budget. W0 is free, the stash is full and no retry may
  start until the next release. With a stash of eight entries the round after
  a release is one retry short, so the one entry that fits the freed row may
  be the one that is not retried. The pipeline model cannot reach this trace,
  because with one bucket per way every row that a path wrote is read again
  one frame later, just when the sweep's write would come. In the full table
  any release anywhere refills the budget, so the message model's trace
  stands.

Full stash against a new flow with a free bucket (``FIX_PROBE``)
  This is review item F16. K2, K3 and K1 are learned into one bucket pair,
  and the path of K1 fails, so the stash is full. K0 is learned into the
  other pair, whose rows are both empty. No insert may start with the stash
  full, the retry budget is empty because nothing has been removed, and the
  mover waits. In the block ``cls_ready`` would have stayed low for every
  flow until a stashed flow retired.

Probe write without the read (``FIX_PROBE_FREE``)
  With the stash full, the new flow K0 falls into the full pair. The probe
  reads both rows taken but writes K0 into way 0 all the same, and the flow
  held there is lost. In the pipeline model the same write lands in cycle 1
  of the frame after the probe's read.

Sweep against a probed head (``FIX_PROBE_SWEEP``)
  K0 waits at the insert-queue head with the stash full, its only cell is
  committed and dequeued, so its context is marked. The mover probes K0 and
  keeps its copy, the sweep reads the head and frees K0's context, and one
  step later the probe writes its copy of K0 into the free row of its pair.
  The table now names a free context. In the pipeline model the sweep's
  write falls in cycle 3 between the probe's two cycles, and the rotation
  puts the stale copy back into the queue instead.

Context taken by a dropped learn (``FIX_DROP_CONTEXT``)
  K2 is learned and waits in the insert queue, which is then full. K3 misses
  with a first cell and is dropped, but its allocation still takes c0. No
  entry names c0, so the sweep can never free it, and each such drop loses a
  context for good.

A masked fault (``FIX_STASH_FULL``)
  With the probe in place, the first run of the stash-full fault found no
  counterexample: the old property only asked that the mover may start
  something, and the probe always may. The stash entry could then wait
  behind an insert-queue head that never fits. The property now also asks
  that a stash retry is allowed whenever the mover is idle and the stash
  entry has a free row in its own pair, and the fault run fails again.

Weaknesses not shown by a model
-------------------------------

These were found by reasoning about the models' limits. No model at the
sizes above can show them.

* Rotation is not checked for fairness. Neither model can state that every
  queued flow with a free row is placed in the end, because a probe that
  keeps finding its head's rows taken is still progress to the checker. A
  fault that never rotated the head would pass both models. The testbench
  sequence tb_model_probe_free_bucket covers it instead.
* Under a full stash the probes alternate with stash retries only while the
  retry budget lasts. How much of a frame's mover time the probes take from
  retries is not modelled.
* The retry budget is empty after reset, so no stash entry is retried before
  the first release, even with the insert queue empty. This is safe in both
  models but differs from a plain reading of the stash rule.
* The sweep never frees the carried entry. Under the frame the carry changes
  at every mover cycle while a path runs, so the check one frame after the
  read always finds it written. The pipeline model confirms that no
  invalidation of the carry ever succeeds (the message model, with any
  timing, frees carried flows). We checked this with a copy of the pipeline
  model that adds a cover statement for it, which is never hit. The visit
  costs one frame per pass.
* Because the sweep and the mover own different cycles of the frame, the
  mover never changes a place in the sweep's write cycle, and the two never
  use one bank together. An earlier pipeline model that let them share a
  phase B cycle found a counterexample for exactly that case. If the frame
  ever changes, the check for a written place must include the write cycle
  itself.

Release 1.1: scrub of table rows with bad parity
------------------------------------------------

In release 1.1 the sweep writes a table row with bad parity back to empty
when it visits the row. The row is read in the sweep's access and taken as a
scrub candidate at the next edge 1. The scrub commits at edge 2 and writes the
row with zeros at edge 3, unless the row was written since the read or the
mover holds it for a move not yet written.
A scrub frees no context, touches no retire mark or age bit and does not
reload the stash retry budget. Everything else in the sweep is as in release
1.0.1.

The frozen model stays as it is. The 1.1 pipeline model is the patch
``eco/model.patch``, which ``make eco-model`` applies to a copy of ``model/``
under ``build/eco/model_src``. The message model has no parity and no cycle
timing, so it is checked unchanged from that copy.

The model
~~~~~~~~~

* Each table row has a flag for bad parity. A corrupted row reads as empty to
  lookups, to the mover and to the probe, and it keeps no key or context,
  because the design trusts none of its bits.
* One soft error may strike a row that holds an entry, between any two
  cycles. It is not a write, so neither the sweep's nor the mover's hazard
  tests see it.
* The sweep may read a corrupted row, like any other place. In its next
  cycle, one frame later, it writes the row empty, unless the row was written
  since the read (``FIX_SCRUB_WRITTEN``) or the mover holds a copy of it that
  it has not yet written (``FIX_SCRUB_PENDING``). The scrub is not refused
  for a lookup in flight, and its write is forwarded into C3 like every other
  table write.
* Every write of a row, the scrub's included, leaves the row with good
  parity.

A row with good parity that the sweep read is handled as in release 1.0.1,
also when the soft error strikes it between the read and the commit. The
removal then goes ahead and frees the lost flow's context, as a cover of the
model shows.

How the invariants allow the lost flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A soft error loses the flow whose entry it corrupts. The flow misses at its
next lookup and is learned again with a new context, and its old context
stays allocated. The checker allows this in the following ways and no others:

* At the upset the flow is taken off the present set and its context is
  marked as leaked. "A present flow is held" and "no key is held twice" then
  hold for the flow learned again as for any other flow.
* A hit on a flow that is not present is accepted only from a way's read
  data that names that flow's leaked context while the row is still
  corrupted. That is data read before the upset, because a later write of the
  row would have been forwarded. A hit on a lost flow in the stash, the
  insert queue or the carried entry still fails.
* "An allocated context belongs to a held flow" exempts the leaked context.
  "No context is free while in use" applies to it unchanged, so its queued
  cells and in-flight descriptors are still protected.
* A row emptied by the upset does not call for a stash retry in "the mover
  never waits with work queued and a row free", until the next budget reload
  or until a valid entry is written into the row. The reason is given under
  Findings. The insert-queue part of that invariant is not relaxed.

Once nothing can name the leaked context any more (no entry, stage, read
data, sweep or mover copy, queued cell or open packet), the model drops its
retire mark and its owner to keep the states down. It stays allocated.

Two properties are new:

* A committed scrub never finds a valid entry in the row (assertion "scrub
  erases a valid entry").
* After the sweep's commit cycle, a corrupted row that it read is empty,
  unless the row was written in between or the scrub was refused for a mover
  copy (invariant "a corrupted row is empty after the sweep's visit unless
  written or read ahead").

Sizes
~~~~~

With four keys and the upset, the pipeline model has 6,070,440 states. A run
by hand without the liveness passed in 518 s, and with the liveness its
second pass had not ended after 15 minutes. We therefore cut the 1.1 model to
three keys and keep four contexts, so that the lost flow can be learned again
while its old context leaks. This cut leaves out a fourth flow, which a
rotation of the insert queue behind a full stash needs. The two covers of
that case ("a probe leaves the head queued" and "the sweep drops a probed
insert-queue head") are taken out of the 1.1 model, and the
``FIX_PROBE_SWEEP`` fault run of the pipeline model is left to ``make
model-faults``. With three keys that fault run finds no counterexample
(1,778,032 states, 105 s), because a probe then runs only while the row
emptied by the upset is free, and it places its head at once.

The drain liveness ("the table can always drain", with the leaked context
exempt) is also left out of the 1.1 model. Its second pass alone takes about
400 s at three keys. One run with it, by hand, passed in 518 s (1,778,032
states, 20,064,633 rules fired).

The upset never strikes a row that the mover has read and not yet written
(``UPSET_OUTSIDE_MOVES``), because that case breaks a property of release
1.0.1 that the scrub does not touch (see Findings).

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - action
   * - ``make eco-model``
     - copies ``model/`` to ``build/eco/model_src``, applies
       ``eco/model.patch`` with ``patch -p1``, and runs both models of the
       copy with the commands and the 300 s limit of ``make model``. The
       logs are kept in ``build/eco/model/``.
   * - ``make eco-model-faults``
     - runs the fault runs of ``make model-faults`` on the copy, except the
       pipeline's ``FIX_PROBE_SWEEP``, and then the two runs of release 1.1
       below. Each must stop with an error trace.

The figures are from ``make eco-model`` and ``make eco-model-faults`` with
four threads, on a machine shared with other jobs.

.. list-table::
   :header-rows: 1
   :widths: 28 16 18 12 26

   * - model
     - states
     - rules fired
     - time
     - result
   * - message model (unchanged)
     - 1,596,471
     - 10,064,793
     - 100 s
     - no error, all 12 covers hit
   * - pipeline model of 1.1
     - 1,778,032
     - 20,064,633
     - 114 s
     - no error, all 22 covers hit

A state of the 1.1 pipeline model takes 345 bits. All 22 fault runs of
``make eco-model-faults`` stopped with an error trace.

.. list-table::
   :header-rows: 1
   :widths: 30 34 14 22

   * - switched off
     - property that failed
     - states
     - time
   * - ``FIX_SCRUB_WRITTEN``
     - scrub erases a valid entry
     - 69,630
     - 2 s
   * - ``UPSET_OUTSIDE_MOVES``
     - no key is held twice
     - 577,929
     - 23 s

We also ran copies of the 1.1 model by hand, each with one change. They are
not part of a make target.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - change
     - result
     - states, time
   * - ``FIX_SCRUB_PENDING`` off
     - no error, only the cover of a refused scrub is not hit
     - 1,785,744, 107 s
   * - a scrub refused for a mover copy must still be followed by the
       mover's write of that row
     - the invariant fails
     - 435,894, 20 s
   * - no exemption for a row emptied by the upset
     - "the mover never waits with work queued and a row free" fails
     - 513,890, 21 s
   * - a committed scrub reloads the retry budget, and the exemption ends at
       the scrub
     - no error
     - 1,621,324, 97 s
   * - the drain liveness kept
     - no error
     - 1,778,032, 518 s
   * - four keys, without the liveness
     - no error
     - 6,070,440, 518 s

Findings
~~~~~~~~

K0 to K2 are keys, c0 to c3 contexts, and W0 and W1 the rows of way 0 and
way 1. Cycles count from reset as in the findings above.

Scrub of a row written after its read (``FIX_SCRUB_WRITTEN``)
  K1 holds W0 from cycle 9. The upset strikes W0 after cycle 12, so K1 is
  lost. In cycle 13 the mover takes K2 from the insert queue and reads both
  rows, and W0 reads as empty. The sweep reads the corrupted W0 in cycle 15,
  and in cycle 17 the mover writes K2 into W0. In cycle 19 the scrub would
  write W0 with zeros and erase K2, a present flow. The mover's copy was
  written back before the commit, so only the test for a written row catches
  this. Any insert into a corrupted row can meet it.

Scrub refused for a mover copy (``FIX_SCRUB_PENDING``)
  With this test switched off the model finds no error, and the stronger form
  of the new invariant holds, in which every corrupted row read by the sweep
  is empty after the commit unless written. A copy that the mover took before
  the sweep's read is written back or dropped before the commit. A copy taken
  after the read shows the corrupted row, which the mover treats as empty,
  and the scrub leaves the row empty too. The test therefore only delays
  scrubs. In the trace
  of the stronger invariant the upset strikes W1 after cycle 18, the sweep
  reads W1 in cycle 19, and the mover reads both rows for a new path in cycle
  21. The scrub is refused in cycle 23, and in cycle 25 the mover writes into
  the empty W0 and ends the path. W1 keeps its bad parity until a later pass,
  so one upset can be counted by lookups for more than one pass. The 1.1
  model keeps the test, which guards a removal in the same way, and the
  specification allows the later pass (Roller-FQM design review, F38).

Upset of a row that the mover has read (``UPSET_OUTSIDE_MOVES``)
  K1 holds W0 with c0 and K2 holds W1. In cycle 21 the mover takes K0 from
  the insert queue and reads both rows, and the upset strikes W0 right
  after. A descriptor of K1 accepted in cycle 22 reads W0 as empty and
  misses, and in cycle 25 K1 is learned again with c2. At the same edge the
  mover writes K0 into W0, because its copy showed both rows taken, and
  carries its copy of K1 with c0. K1 is then held twice with two contexts,
  and its next lookup hits both. This does not depend on the scrub, which is
  refused here because the row was written. It needs the upset within the
  one frame between the mover's read of a row and its write, and a lookup of
  that flow in the same frame. The mover of release 1.0.1 takes its victim
  from the same read data, so release 1.0.1 has this weakness too and
  release 1.1 keeps it. It was found in the model only and has not been run
  on the RTL.

Stash entry kept waiting by a row emptied by the upset
  K0, K1 and K2 collide, the path of K0 fails in cycle 29 and K2 goes into the
  stash. No removal has happened yet, so the retry budget is empty. The upset
  then strikes W0. W0 is free for the mover, the stash is full and the insert
  queue is empty, but no retry may start until a removal somewhere in the
  table reloads the budget. Neither the upset nor the scrub reloads it. A
  flow that is learned again is still placed, by the probe if the stash is
  full, so this costs a stash entry and no flow. In the run by hand in which
  a committed scrub reloads the budget, the wait ends at the scrub.

None of these traces is a testbench run yet. The table unit bench, which
already corrupts an entry in its parity run, can replay the first three.

What the 1.1 model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A fourth key, and with it the rotation behind a full stash and the sweep
  against a probed head, with an upset. One run by hand at four keys passed,
  but it takes longer than five minutes and is not part of the target.
* The drain liveness with an upset.
* An upset of a row that the mover has read and not yet written, which is
  shown by its own fault run only.
* More than one upset, an upset of an empty row, and a stuck bit that
  returns after every write. An empty corrupted row behaves like the row
  that the upset leaves, without a lost flow.
* Upsets of the stash, the insert queue and the carried entry, which are
  registers without parity.
* ``PARITY_COUNT`` and what it counts.
* The order of the sweep's walk and therefore the length of a pass. The
  claim that an upset is scrubbed within one pass cannot be checked here,
  only that the visit after a read scrubs it unless refused.
* The split of the scrub over edges 2 and 3. The model decides and writes in
  one cycle, as for a removal, and the same argument applies.

Decisions the writer had to make
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A corrupted row keeps no key or context in the model, so no unit can act
  on its bits.
* The upset is not a write, so it does not set the sweep's written flag. A
  removal whose row is corrupted after the read therefore still commits.
* The mover holds a row, for the scrub as for a removal, from its read at the
  start of a path or of a move until its write. The probe's read does not
  count, because the probe writes only into a row that it read empty.
* The leaked context of a flow that is learned again keeps its old owner
  until nothing names it, so that a late hit from old read data is checked
  against the right flow.
