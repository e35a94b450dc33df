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
     - copies each run of ``MODEL_RUNS`` into ``build/model/`` with the
       constants that the run sets, generates its verifier with ``rumur
       --threads 4 --deadlock-detection stuck``, compiles it with ``cc
       -std=c11 -O2 -mcx16 ... -lpthread``, and runs it under a 300 s limit.
       It fails on any error, on a cover statement that is never hit, and on
       a time-out.
   * - ``make model-faults``
     - copies each run of ``MODEL_FAULTS`` with its constants set and one fix
       (or a named pair) switched off, runs it on one thread under a limit
       of 15 minutes, and fails unless the verifier stops with an error
       trace. The trace is kept in ``build/model/<run>.log``, named after
       the model and the constants that the run changes.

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
       pipeline model, whichever the run meets first (hit on a retired flow
       in the pipeline model since release 1.4)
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
timing, so it is checked unchanged from that copy. Since release 1.1 was
folded into the sources, the pipeline model carries the scrub itself and
``make model`` runs it, so ``make eco-model`` no longer exists.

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

In the 1.1 model the upset never strikes a row that the mover has read and
not yet written (``UPSET_OUTSIDE_MOVES``), because that case breaks a
property of release 1.0.1 that the scrub does not touch (see Findings).
Release 1.4 fixes that case, and its model lets the upset strike any row at
any time (section Release 1.4).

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
  on the RTL. Releases 1.2 and 1.3 keep it too. Release 1.4 fixes it by
  comparing the evicted entry in C4, and its fault run
  ``FIX_EVICTED_COMPARE`` meets the same window (section Release 1.4).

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
  shown by its own fault run only. The 1.4 model takes it in.
* More than one upset, an upset of an empty row, and a stuck bit that
  returns after every write. An empty corrupted row behaves like the row
  that the upset leaves, without a lost flow. The 1.4 model takes in an
  upset of an empty row and a stuck bit, one fault in each run.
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

Release 1.4: upsets and stuck bits in the table
-----------------------------------------------

Release 1.4 keeps the table consistent through upsets and stuck bits
(Roller-FQM specification, section Soft errors in the flow table). Four
changes reach the table protocol:

* The mover treats a row with bad parity, or a disabled row, as blocked. It
  never places an entry into a blocked row and never evicts one from it. A
  path start that finds both rows blocked, and a later step whose row is
  blocked, put the carried entry into the stash.
* The entry that the mover has decided to evict is registered at edge 3 and
  compared in C4 like the carried entry, until it becomes the carried entry
  (F43).
* Each committed scrub enters the row-fault list, which watches a row at its
  first scrub and disables it at its second. The sweep neither scrubs nor
  counts a disabled row (F35, F36).
* The reclaim observes one candidate context for a whole sweep pass and frees
  it when nothing named it and two checks through the queue side agree (F5).

The message model has neither parity nor cycle timing and is unchanged. The
pipeline model takes the faults and all four changes, each change with its
own fix switch.

Release 1.3 reproduced
~~~~~~~~~~~~~~~~~~~~~~

Before changing the model we ran the 1.3 pipeline model with
``UPSET_OUTSIDE_MOVES`` set to false. It stopped with "no key is held twice"
after 639,838 states and 5,186,055 rules fired (27 s), and its trace is the
one given for this switch under the findings of release 1.1, cycle for cycle.
The mover takes K0 and reads both rows in cycle 21, the upset strikes W0, a
descriptor of K1 reads W0 in cycle 22 and misses, and in cycle 25 K1 is
learned again with c2 while the mover writes K0 into W0 and carries K1 with
c0.

The model
~~~~~~~~~

Faults:

* One upset may strike the row of one way (``UPSET_WAY``) between any two
  cycles, whether the row is empty or holds an entry, and whether or not the
  mover holds a copy of it. The row reads bad until its next write. The
  restriction of releases 1.1 to 1.3, no upset of a row that the mover has
  read and not yet written, is gone together with its switch.
* In the stuck-bit runs one bit sticks in the row of one way (``STUCK_WAY``)
  between any two cycles. Either the row reads bad after every write
  (``STUCK_ZEROS_GOOD`` false), or it reads good only when it is written with
  zeros, by a scrub or a removal, and bad after every write of an entry. A row
  that holds an entry when the bit sticks reads bad at once, and so does an
  empty row of the first kind.
* A fault strikes only a row that reads good, because the specification's
  fault model has at most one wrong bit in a word.

The mover reads at edge 1 as before and now decides at edge 3, in the
sweep's cycle, from its copies and from a blocked flag that it takes for each
row at the read. The rules are the specification's for a path start, a later
step and a probe. The write, and the read for the next step, follow at the
next edge 1. A path that goes into the stash at a blocked row is a failed
path, so it takes one retry from the budget if it started from the stash.

At a path start the design picks the key to hash next from the valid bits
and the row-fault list alone. Where bad parity turns the eviction to the
other way, the victim's other bucket is read one frame later, at the next
edge 1, and the decision follows at the edge 3 after. The model does so
whenever W0 read bad and the mover evicts from W1, and, as a free choice that
stands for a valid bit reading 0, when W1 read bad and the mover evicts from
W0. The row that the path start read stays held for the sweep in that frame,
as it is read and not yet written.

Losses:

* A row that goes bad while the mover holds a good copy of its entry does not
  lose the flow at once, because the mover may still evict the entry. At the
  decision the copy of the row that the mover evicts lives on as the evicted
  entry, and from the write on as the carried entry. Every other copy is
  dropped, and its flow is lost at that edge. The checker counts such a copy
  as a place that holds the flow.
* A write into a stuck row is forwarded into C3 with the data written, so a
  lookup in C3 at that edge hits the entry although the row already reads
  bad. The checker allows this hit as it allows one from read data taken
  before an upset.

The row-fault list holds one state per row: in service, watched or disabled.
With two rows its four entries never run out, so the round-robin replacement
and ``ROW_FAULT_FULL`` are not reached, and a register write that frees an
entry is not modelled. In the runs with one upset no row can be scrubbed
twice, so those runs leave the list out.

The reclaim:

* A candidate may be taken in any sweep cycle, and it may be any context,
  which covers the round robin. The observation then runs over one pass in
  which the sweep reads the six places in the specification's order (W0, W1,
  the stash, both insert-queue slots, the carried entry), empty ones too, at
  most one in each sweep cycle.
* The candidate is named by a sweep read of a valid entry with good parity, a
  lookup result, a table write of a valid entry, an entry that enters the
  insert queue, and the carried or evicted entry at the end of every cycle.
  The first such event ends the observation, which has the same outcome as a
  flag that is tested at the second check.
* After the pass the reclaim checks in the next sweep cycles in which the
  sweep has no candidate of its own. The first check goes on only if the
  context is marked. An enqueue, drop or dequeue decision on the context
  clears its age bit and ends the wait, and the second check frees the
  context if it is still marked and no stage from C5 to C8 names it.
* The model shifts its insert queue where the design keeps entries in their
  slots, so the shift names its entry in every run, in place of the sweep's
  read of that slot.
* An empty dequeue changes no state (Roller-FQM specification, section
  Context life), so a free context is never marked, and the second check
  asserts that it does not free a free context.

Properties:

* The new invariant "a stuck row costs at most two contexts" counts the
  contexts lost to bad parity in a run whose only fault is a stuck bit. A
  context that the sweep frees after its entry was lost is not counted.
* "The mover never waits with work queued and a row free" takes a row as free
  when it is empty, reads good and is not disabled. A row emptied by a fault
  stays exempt from the stash part until an entry is written into it, or
  until a removal reloads the budget while the row reads good (see Findings
  of release 1.4).
* The reclaim needs no invariant of its own. A context that it frees while
  an entry, the mover's copy, a stage, a queued cell or an open packet names
  it breaks "a held flow names its own context" or "no context is free while
  in use", and a context that is free already breaks the assertion "the
  reclaim frees a free context". A cover shows that it frees a lost context.

Runs
~~~~

The pipeline model checks one fault case per run, because together they take
far longer than five minutes. Constants at the top of the model select the
case, and ``make model`` sets them from its list ``MODEL_RUNS``. A cover that
needs a fault case, three keys, a spare context or a fourth flow counts as
hit in the runs without it. Every run below ended with no error and every
cover hit (12 in the message model, 34 in the pipeline model). The figures
are from one ``make model`` with four threads on this machine while other
jobs shared it (load average 1 to 15 on 15 cores during our runs), so the
times can vary by a factor of two.

.. list-table::
   :header-rows: 1
   :widths: 34 30 12 13 11

   * - run (constants set)
     - case
     - states
     - rules fired
     - time
   * - message model
     - no parity
     - 1,596,471
     - 10,064,793
     - 103 s
   * - ``KEYS=4``, ``UPSETS=0``
     - no fault, four keys
     - 817,557
     - 11,450,142
     - 78 s
   * - (none)
     - one upset of W0
     - 2,685,016
     - 31,438,696
     - 209 s
   * - ``UPSET_WAY=1``
     - one upset of W1
     - 2,666,463
     - 32,419,405
     - 208 s
   * - ``UPSETS=0``, ``STUCK_BIT=true``, ``CONTEXTS=3``
     - W0 stuck, reads good with zeros
     - 686,182
     - 7,071,391
     - 41 s
   * - the same and ``STUCK_WAY=1``
     - W1 stuck, reads good with zeros
     - 665,785
     - 7,145,817
     - 43 s
   * - the same as W0 and ``STUCK_ZEROS_GOOD=false``
     - W0 stuck, reads bad after every write
     - 1,411,220
     - 14,724,336
     - 89 s
   * - the same and ``STUCK_WAY=1``
     - W1 stuck, reads bad after every write
     - 1,468,335
     - 15,973,619
     - 89 s
   * - ``RECLAIM=true``, ``UPSETS=0``
     - reclaim, no fault
     - 870,321
     - 3,917,474
     - 28 s
   * - ``RECLAIM=true``, ``KEYS=2``
     - reclaim, two keys, one upset of W0
     - 2,172,043
     - 9,422,387
     - 65 s

A state takes 379 bits with three keys and four contexts. The whole target
took 19 minutes. The two upset runs needed 209 s each here, so a busier
machine can push them past the limit of five minutes. Before the split, one
upset in either way took 3,883,056 states and 275 s in one run, and a stuck
bit of either kind in W0 took 4,979,793 states and 413 s (both before the
late read below was added).

We cut the sizes as follows:

* The upset runs have three keys and four contexts, as in release 1.1. The
  run without faults keeps the fourth key of release 1.0.1, which a rotation
  behind a full stash needs.
* The stuck-bit runs have three contexts. With four, the runs whose row reads
  good with zeros passed by hand (2,659,058 states and 261 s for W0,
  2,713,457 states and 284 s for W1), too close to the limit for the target.
  The bound is broken only by a third lost context, which three contexts can
  still show, but with two contexts lost the third flow has no spare context,
  so a probe that places its entry and a retry with an insert queued are
  not reached in these runs.
* The reclaim runs with three keys only without faults, and with an upset
  only with two keys. Three keys with an upset had explored 19.9 million
  states when we stopped it after 15 minutes. The two-key run has no eviction
  of a live flow except at a blocked row, no full insert queue and no probe.

Fault runs
~~~~~~~~~~

The fault runs of ``make model-faults`` now search on one thread, so that each
prints its shortest trace, and the same one at every run. They get a limit of
15 minutes, because one thread needs up to seven minutes for some of them. The
stuck-bit fault runs keep four contexts. The pipeline runs for the fixes of
release 1.0.1 run again with four keys and no fault, as they were written, and
``FIX_PROBE_SWEEP`` of the pipeline model ends in a counterexample again (with
three keys it had found none since release 1.1). The traces given above for
release 1.0.1 were printed by four threads and may differ in detail from what
a run prints now. All 29 fault runs stopped with an error trace. The new and
changed ones are:

.. list-table::
   :header-rows: 1
   :widths: 26 24 22 11 17

   * - switched off
     - run
     - property that failed
     - states, time
     - testbench case
   * - ``FIX_SCRUB_WRITTEN``
     - one upset of W0
     - scrub erases a valid entry
     - 10,949, 1 s
     - tb_model_scrub_after_path_write
   * - ``FIX_EVICTED_COMPARE``
     - one upset of W0
     - present flow missed
     - 391,853, 82 s
     - tb_model_upset_evicted_entry
   * - ``FIX_BLOCKED``
     - W0 stuck, reads good with zeros
     - a stuck row costs at most two contexts
     - 344,823, 81 s
     - tb_model_stuck_row_blocked
   * - ``FIX_ROW_FAULT``
     - W0 stuck, reads good with zeros
     - a stuck row costs at most two contexts
     - 830,268, 228 s
     - tb_model_stuck_row_disabled
   * - ``FIX_NAMED_MOVES``
     - reclaim, no fault
     - a held flow names its own context
     - 854,472, 105 s
     - tb_model_reclaim_learn_behind_sweep
   * - ``FIX_RECLAIM_QUEUE``
     - reclaim, two keys, one upset of W0
     - the reclaim frees a free context
     - 1,027,318, 114 s
     - tb_model_reclaim_queued_cell
   * - ``FIX_EMPTY_DEQUEUE``
     - reclaim, no fault
     - the reclaim frees a free context
     - 1,810,853, 381 s
     - tb_model_reclaim_empty_dequeue
   * - ``FIX_PROBE_SWEEP``
     - no fault, four keys
     - a held flow names its own context
     - 517,149, 176 s
     - tb_model_probe_vs_sweep

The testbench cases named here for release 1.4 are proposals. None of the 1.4
traces below has been run on the RTL here.

Traces
~~~~~~

K0 to K2 are keys, c0 to c3 contexts, and W0 and W1 the rows of way 0 and
way 1. Cycles count from reset, and cycle 0 is the first of a frame, so the
mover acts in cycles 1, 5, 9 and so on and the sweep in cycles 3, 7, 11 and so
on. A descriptor accepted in cycle n reads both rows in that cycle, is decided
at the end of cycle n + 2 and learns a new context in cycle n + 3. Each trace
ends with what a testbench that replays it must see at the ports and
registers with the fix in place.

Upset between the mover's read and its eviction (``FIX_EVICTED_COMPARE``)
  K1 learns c0 in cycle 3 and is written into W0 in cycle 9. K2 learns c3 in
  cycle 11 and, with W0 taken, goes into W1 in cycle 17. K0 learns c1 in
  cycle 19, and in cycle 21 the mover takes K0 and reads both rows. The upset
  strikes W0 right after. A descriptor of K1 accepted in cycle 22 reads W0
  with bad parity. In cycle 23 the mover decides from its good copy to evict
  K1 from W0. In cycle 24 the descriptor finds K1 in no place and misses,
  although the mover still holds K1 (assertion "present flow missed"). A
  first cell would then learn K1 again in cycle 25, at the edge at which the
  mover writes K0 into W0 and carries K1 with c0, so K1 would be held twice
  with two contexts, as in release 1.3. With the fix the descriptor hits the
  evicted entry and gets c0.

  Testbench: upset the row that holds flow F right after the mover's read of
  it at the start of a path that evicts F, and send a descriptor of F whose
  lookup reads the row at the next phase A edge. That cell must go to F's own
  context and be dequeued from it with F's other cells, ``LEARN_COUNT`` and
  ``FREE_CTX`` must not change, ``PARITY_COUNT`` counts that lookup, and
  every later cell of F goes to the same context.

Scrub after an upset of a row that the mover read empty (``FIX_SCRUB_WRITTEN``)
  K1 learns c0 in cycle 3, and in cycle 5 the mover takes K1 and reads both
  rows empty. The upset strikes the empty W0 after cycle 6. In cycle 7 the
  sweep reads W0 with bad parity, and the mover decides from its copy to
  place K1 into W0, which it writes in cycle 9 with good parity. In cycle 11
  the scrub would write W0 with zeros and erase K1 (assertion "scrub erases a
  valid entry"). With the fix the scrub is dropped because the row was
  written after the sweep read it. Release 1.1 met this fault when the mover
  placed an entry into a row that it read bad. In release 1.4 the mover never
  does, and only a row that goes bad after the mover's read leads here.

  Testbench: upset an empty row right after the mover read it for a new
  flow's path start, in the frame in which the sweep reads that row. The new
  flow must keep its entry, so its next cells go to its context with no new
  learn, and ``SCRUB_COUNT`` must not count that visit.

Stuck row taken as free (``FIX_BLOCKED``)
  K1 learns c0 in cycle 3 and is written into W0 in cycle 9. K2 learns c3 in
  cycle 11. A bit then sticks in W0 so that only zeros read good, K1's entry
  reads bad and c0 is lost. In cycle 13 the mover takes K2 and reads W0 bad
  and W1 empty. Without the fix it places K2 into W0, way 0 first, as release
  1.3 did, and writes it in cycle 17, where K2 reads bad and c3 is lost. A
  descriptor of K1 accepted in cycle 16 misses and learns c1 in cycle 19, and
  the mover writes K1 into W0 in cycle 25, where c1 is lost. Three contexts
  are lost to one row (invariant "a stuck row costs at most two contexts"),
  and each later flow of that bucket pair loses one more. With the fix the
  mover places K2 into W1.

  Testbench: stick a bit of the key field in the row of a live flow F, so
  that zeros read good, and send new flows of F's bucket pair. They must be
  placed into the other way and keep their contexts. The row must show in a
  ``ROW_FAULT`` register as watched after its first scrub and as disabled
  after its second, with ``STATUS`` [2] set and ``SCRUB_COUNT`` up by two,
  and ``FREE_CTX`` must fall by two at most, before the reclaim frees them.

Stuck row never disabled (``FIX_ROW_FAULT``)
  K1 learns c0 and is written into W0 in cycle 9. A bit then sticks in W0 so
  that only zeros read good, and c0 is lost. The sweep reads W0 in cycle 11
  and scrubs it in cycle 15, when a descriptor of K1 accepted in cycle 12
  learns c3. Without the row-fault list W0 is back in service, K1 is written
  into it in cycle 21 and reads bad, and c3 is lost. The scrub of cycle 27
  puts W0 back in service again, and K1, learned with c2 in cycle 25, is lost
  in W0 in cycle 33. Every pass of the sweep costs one more context. With the
  fix the scrub of cycle 15 watches W0 and that of cycle 27 disables it, so
  K1 goes into W1 and the row has cost two contexts, c0 and c3.

  Testbench: stick a bit of the key field in the row of a live flow F, so
  that zeros read good, and keep sending F's packets. F must be learned twice
  more and then keep its context, ``FREE_CTX`` must fall by two, and the row
  must show as watched after the first scrub and as disabled after the
  second, with ``SCRUB_COUNT`` up by two.

Reclaim of a flow learned behind the sweep (``FIX_NAMED_MOVES``)
  The reclaim takes the free context c3 as its candidate before cycle 3, and
  the sweep reads W0, W1, the stash and both insert-queue slots in cycles 3,
  7, 11, 15 and 19. A first cell of K0 accepted in cycle 18 misses and learns
  c3 in cycle 21, into the insert-queue slot that the sweep read in cycle 15.
  The sweep reads the empty carried entry in cycle 23, which ends the pass
  with nothing named. In cycle 25 the mover takes K0 and K0's cell is
  dequeued, so c3 is marked. The first check in cycle 27 finds c3 marked, the
  mover writes K0 into W1 in cycle 29, and the second check in cycle 31 frees
  c3 while K0 holds it (invariant "a held flow names its own context"). With
  the fix the learn in cycle 21 names c3 and ends the observation, and so
  would the carried entry in cycles 25 to 29 and the table write in cycle 29.

  Testbench: learn a new flow on the reclaim's candidate in the last frames
  of its observation pass, after the sweep has read the insert-queue slots
  and before it reads the carried entry, with the mover busy so that the
  entry is still queued then. Send one packet and let it be dequeued.
  ``RECLAIM_COUNT`` must stay 0, and the flow's next packet must go to the
  same context with no new learn.

Reclaim without the queue side (``FIX_RECLAIM_QUEUE``)
  Without the two checks the reclaim frees every context that nothing names,
  a free one too. This run has two keys. The reclaim takes the free context
  c3 as its candidate before cycle 3, and while K1 learns c0 and is written
  into W0, the sweep reads the six places in cycles 3 to 23 and nothing names
  c3. The reclaim frees c3 a second time in cycle 31 (assertion "the reclaim
  frees a free context"), and ``FREE_CTX`` would read 513. A run on four
  threads, made before the model had that assertion, stopped on the other
  case that the checks keep out. K1's cell is queued in cycle 6 and not
  dequeued, the upset strikes W0 after cycle 10 and c0 is lost with the
  cell, the reclaim observes c0 in cycles 11 to 31, and it frees c0 in cycle
  39 with the cell still queued (invariant "no context is free while in
  use"). With the fix the first check finds both contexts unmarked.

  Testbench: upset the row of a flow with cells queued and no dequeue, and
  let the reclaim's candidate reach its context. ``RECLAIM_COUNT`` must not
  rise while cells are queued, the scheduler must get the flow's cells in
  order, and the context is freed at its next turn after the last dequeue,
  which ``RECLAIM_COUNT`` and ``FREE_CTX`` show. ``FREE_CTX`` must never
  exceed 512.

Empty dequeue of a free candidate (``FIX_EMPTY_DEQUEUE``, F69)
  The fault run gives the dequeue of an empty queue the retire mark of
  release 1.3. The reclaim takes the free context c3 as its candidate before
  cycle 3, and the sweep reads the six places in cycles 3 to 23 with nothing
  naming c3. In cycle 25 the scheduler dequeues c3, whose queue is empty, and
  the dequeue marks it. The first check in cycle 27 finds c3 marked, and the
  second in cycle 31 frees it a second time (assertion "the reclaim frees a
  free context"). With the fix the dequeue changes nothing and the first
  check finds c3 unmarked.

  Testbench: dequeue the reclaim's candidate while it is free, between the
  end of its observation pass and its second check. ``RECLAIM_COUNT`` must
  not rise, ``FREE_CTX`` must stay at or below 512, and the dequeue must
  return no cell.

With the evicted entry compared in C4, the pipeline model's ``FIX_PREFETCH``
run now stops one cycle earlier than the trace given for release 1.0.1. The
sweep removes K2 from W0 in cycle 23 while the mover decides to evict its
stale copy of K2, and a lookup of K2 hits that copy in cycle 24 (assertion
"hit on a retired flow").

Findings of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

No passing run found a fault in the design of release 1.4. The model and the
runs by hand show the following.

Two flows lost in a row that reads good with zeros
  The bound of two contexts held in every run, but not by the count that the
  specification gives, which is the entry that the row held and one flow
  placed after the first scrub. The first stuck-bit run, whose counter then
  counted lost entries rather than contexts, found this. K1 holds W0 with c0,
  its queue is empty, and the sweep reads W0 in cycle 11. The bit sticks in
  W0 after cycle 14, and K1's entry reads bad. The removal of cycle 15 goes
  ahead, since the row read good, writes W0 with zeros and frees c0. W0 then
  reads good without a scrub, so the row-fault list does not see it. The
  mover writes K2 into W0 in cycle 21, where c3 is lost, the first scrub in
  cycle 27 watches the row, and K2, learned again with c1, is written into W0
  in cycle 33 and lost. A second scrub would then disable the row. The row
  cost two contexts, c3 and c1, but through two flows placed into it, one
  before its first scrub and one after, while the entry that it held was
  retiring and its context was freed. A testbench that counts lost flows or
  learns must allow for this case.

Stash entry kept waiting by a row that a fault blocked
  In release 1.4 a blocked row makes paths fail into the stash, and a failed
  retry takes one from the budget. In a run by hand with the exemption of
  release 1.1, the upset strikes the empty W0 before cycle 3. The sweep reads
  W0 in cycles 3, 15, 23, 31, 43 and 51, and each scrub is dropped because a
  path start had read W0 since. A removal in cycle 15 reloads the budget
  while W0 is still blocked. The retry that starts in cycle 41 evicts the
  entry in W1, and that victim, K1, goes into the stash at the blocked W0 in
  cycle 53, which empties the budget. The scrub in cycle 55 then frees W0
  with K1 in the stash and no retry allowed (invariant "the mover never waits
  with work queued and a row free", 541,866 states, 22 s). A probe will place
  the queued K2 into W0, and K1 waits in the stash for the next removal
  anywhere in the table. This is F44 again, made more likely now that a
  blocked row fails paths. K1 still hits in the stash and no context is
  lost. The model now exempts the row until a removal reloads the budget
  while the row reads good.

The lookup-result event and the second check are not shown to be needed
  Two runs by hand took out, one at a time, the naming by a lookup result and
  the second check through the queue side, so that the reclaim freed at its
  first check a context that was marked and named by no stage. Both passed
  both reclaim runs: 900,107 and 2,222,811 states without the lookup event,
  870,321 and 2,125,128 states with one check. A lookup can name a lost
  context only from read data taken before the loss. The sweep's read of that
  row in the observed pass comes after the loss, or else it names the
  context, and the check comes at least one frame after that read, so by then
  the lookup is in a stage that the queue side sees, or its cell is queued.
  The model cannot show either part to be needed at these sizes. A mutant of
  the RTL that removes one of them is therefore likely to survive the
  testbench.

Scrubs dropped at a blocked row
  The trace of the waiting stash entry also shows that a blocked row in way 0
  is read by every path start of its bucket pair, so its scrub is dropped
  whenever a path start falls between the sweep's read and its check (F38).
  Until the scrub commits, every insert into that bucket pair that finds way
  1 taken ends in the stash. The model cannot bound how long this lasts.

Scrub dropped for a mover copy (``FIX_SCRUB_PENDING``), again
  As in release 1.1, two runs by hand with this test switched off found no
  error, and only the cover of a scrub dropped for a mover copy went unhit
  (3,302,160 states and 259 s with the upset in W0, 3,337,963 states and
  266 s in W1). A row that went bad after the mover read it is either
  evicted, and so written, or its copy is dropped at the decision, and a row
  that the mover read bad is never written by it. The test still only delays
  scrubs.

The review of the release 1.4 RTL
  The design review's findings F61 to F69 came after the model and change
  it as follows. The model decides at the edges that F61 settles, so the
  lookup that reads at edge 2 meets the evicted entry. The rotation that F62
  adds to the naming events names the candidate in the model too, but the
  reclaim runs have at most three keys and so never rotate the insert queue
  behind a blocked head, and could not have found F62. The ages of F63, the
  register writes of F65 and F66 and the age bit that F64 is about are not in
  the model (see below). F69 needs an empty dequeue that writes the mark, and
  the model has taken an empty dequeue as a step that changes nothing since
  release 1.0.1, which hid it. The fault run ``FIX_EMPTY_DEQUEUE`` now gives
  the dequeue of an empty queue the mark of release 1.3 and shows F69.

What the 1.4 model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* More than one fault in a run: two upsets, an upset and a stuck bit, stuck
  bits in both rows, or faults in both ways. So the list's replacement of a
  watched entry and the ages that guard it, ``ROW_FAULT_FULL``, a row that
  is already watched when its bit sticks, and the condition of the bound on
  the watched entry are not checked.
* Register writes that free a row-fault entry, and every counter and status
  bit (``SCRUB_COUNT``, ``RECLAIM_COUNT``, ``PARITY_COUNT``, ``STATUS``).
* The sweep's age bit, which the models leave out since release 1.0.1, and
  with it the effect of the reclaim's first check on a live flow (F64), and
  the age restart on moves and the pass bit of release 1.4.1 (F70 to F72),
  which rest on the testbench alone. The message model lets the sweep free a
  marked context at any visit, which includes every release that those bits
  allow. The models were not changed or run again for release 1.4.1.
* A rotation of the insert queue in the reclaim runs, which needs a fourth
  key.
* The reclaim's schedule: the candidate's round robin, the pass count, the
  bound of 1,027 passes and the number of free check cycles in a real pass.
  The model lets any context be the candidate at any time and checks only
  that the reclaim frees no context in use and can free a lost one.
* Open packets in the pipeline model, so the rule that a context whose packet
  was open is never freed by the reclaim is not checked.
* The reclaim with three keys and an upset, and the reclaim with a stuck bit.
* A stuck value that matches an entry's bit, with which the row serves that
  entry like a good row.
* Upsets of the stash, the insert queue, the carried entry and the mover's
  copies, which are registers without parity.
* The drain liveness, left out since release 1.1.

Decisions the writer had to make
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* When a flow whose row went bad after the mover's read is lost: at the
  mover's decision, if the mover does not evict it, and not at the upset.
  Taken at the upset, the checker would also accept a learn while the mover
  still holds the entry, which is the fault of release 1.3.
* Which data a write into a stuck row forwards: the data written, as the
  design forwards from its write register and not from the row.
* Whether a path that goes into the stash at a blocked row takes from the
  retry budget. We count it as a failed path.
* What the sweep's read sees in the cycle of its own removal. The design
  removes at edge 2 and reads at edge 3, so the model now reads after its
  removal. The earlier order let the sweep read an insert-queue entry in one
  slot while its own removal shifted it to the other, and a model with a
  blocked row reached that as a false counterexample.
* Where the observed pass starts. Any sweep cycle may start it, and during it
  the sweep reads the places in order, one or none per sweep cycle, which
  covers any number of rows between the two table rows of the model.
* The retire mark of a lost context. The model used to clear it once nothing
  could name the context, to save states, and now keeps it, because the
  reclaim's checks read it.
* The valid bit of a row with bad parity. The model erases the row's bits
  and leaves the valid bit's value open where the mover's pick of the next
  key depends on it.
* The row that a path start read and that a late read will read again. It
  stays held for the sweep until the path ends or writes it, as the
  specification's rule for a copy read at the start of a path says.
