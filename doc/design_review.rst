Roller-FQM design review
========================

The plan was broken by working concrete cases through it against the
requirements: area and pins against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second reading of the plan found six more cases, and later work
found further faults. Each fault below is fixed in the Roller-FQM
specification or the Roller-FQM interface unless the table says otherwise.

The last column names the testbench case or run that must show each serious
fault cannot happen. No testbench case or layout run named here has been run
yet, and each entry says so until its run exists. Where the message model is
named, its result is the one recorded in the model-checking document.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 28 21

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Two dequeues of one context in consecutive slots. The second reads the
       head before the first has written it, so one cell goes out twice and
       later dequeues hand out free cells. A dequeue of an empty queue did
       the same.
     - serious
     - Dequeues compare contexts with the dequeues in flight and take the
       newest head and count. A dequeue reads both counts, and one of an empty
       queue returns no cell and changes nothing.
     - back-to-back dequeue case and empty-dequeue case, not yet run
   * - R2
     - An enqueue and a dequeue of a one-cell queue overlap. The dequeue reads
       a stale link word, reports empty and marks the context while a cell is
       queued, and the sweep frees a context that holds a cell.
     - serious
     - Contexts are compared across the two sides and head, tail, counts and
       link word forwarded. Emptiness is decided once from both counts, and
       the mark needs length zero after every decision.
     - same-slot enqueue and dequeue case, not yet run
   * - R3
     - Nothing leaves the stash. At half load stash entries are routine, and a
       stashed flow that ends is never freed, so after 16 such flows no insert
       can start.
     - serious
     - The mover retries the oldest stash entry when the insert queue is
       empty. The sweep checks the stash, insert queue and carried entry.
     - stash retirement case, not yet run, and the message model
   * - R4
     - The sweep reads a retiring entry, the mover writes a new key into that
       row, and the invalidation then removes the new flow and frees a context
       still in use.
     - serious
     - Every table write is compared with the sweep's pending place, and mark
       and length are checked again in the write cycle. On any change the
       invalidation and the free are both dropped.
     - sweep-against-move case, not yet run, and the message model
   * - R5
     - A register write is in flight when ``rst_core_n`` alone asserts. With
       toggle signalling the register side sees an answer and acknowledges a
       write that was never done. ``rst_reg_n`` alone made the core run an
       access that nobody issued.
     - serious
     - Four-phase level handshake. Each reset clears both ends, and the port
       stays closed until the first sweep after ``rst_core_n`` has ended.
     - register access across each reset, in each cycle of the handshake, not
       yet run
   * - R6
     - ``mbist_en`` rises in traffic. The macros are accessed around the
       ``BIST_EN`` change, which the datasheet forbids, and afterwards the free
       map and free list no longer match the memories.
     - serious
     - The datapath is held in reset while BIST runs. Every enable is low
       for two cycles before ``BIST_EN`` rises, one cycle after, and around
       its fall. The initialization sweep runs before the ports open again.
     - BIST entered in mid-traffic, and the BIST simulation on the final
       netlist, not yet run
   * - R7
     - The enqueue's tail read fell in the dequeue's phase, so the head table
       and link macros needed three accesses on two ports in one cycle.
     - serious
     - Port A of every two-port macro serves the enqueue side and port B the
       dequeue side, one read and one write per port per slot, given in the
       specification's table by macro, port and phase.
     - insert-storm run with the two-writes assertion on every two-port
       macro, not yet run
   * - R8
     - With alternating taps, the TopMetal2 strap along each edge is one net,
       so the other rail's taps on that edge are cut off.
     - serious
     - The edge strap is split into five segments of alternating nets, each
       joined to its own TopMetal1 straps.
     - sign-off power grid and static IR run, not yet run
   * - R9
     - The rate margin is 2%, not 2x: 58.8 M cells/s of 65-byte packets
       against 60 M slots/s.
     - minor
     - The figure is corrected, no stall is allowed in ordinary operation,
       and the workload includes 65-byte packets.
     - insert-storm run (cycles per cell), not yet run
   * - R10
     - ``STASH_DEPTH`` at 32 adds about 0.155 mm2 and doubles the decision
       compares only to approach a cell estimate.
     - minor
     - None to the rule, since the requirements set the depth from the cell
       count. The first full synthesis chose 8. That depth must also meet the
       decision cycle and lose no slot in the insert storm (see F7).
     - first synthesis and insert-storm run, not yet run
   * - R11
     - The register port pins sat over the street between LINK1 and LINK2,
       but its logic was placed about 500 um away.
     - minor
     - The register port logic sits in that street.
     - floorplan check of the placed design, not yet run
   * - R12
     - The plan quoted SRAM access times below the slow Liberty (5.5 ns for
       the 256x64 macro, 6.9 ns for the two-port macros).
     - minor
     - The Liberty maxima are quoted. A read still goes straight into a flop
       and fits the period with the macros' early clock.
     - slow-corner timing of the placed design, not yet run

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 28 21

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - The sweep frees a context in the cycles between a descriptor's hit on
       it and that cell's count update, because the mark, row and length are
       all unchanged, and the cell is queued on a free context.
     - serious
     - The invalidation is refused while any descriptor from C4 to its queue
       decision names the context. Fixed.
     - retire-during-hit case, not yet run, and the message model
   * - S2
     - A full stash and a non-empty insert queue block each other, the mover
       stops, and the classifier port stalls for every flow.
     - serious
     - The mover retries the stash while it is full, even with the insert
       queue not empty, one round of retries per table slot that the sweep
       empties. Fixed. A stash full of entries that cannot be placed still
       holds learning, and with it ``cls_ready``, until a flow retires.
     - full-stash insert-storm case, not yet run, and the message model
   * - S3
     - An enqueue's link write and the free-list push of the cell that a
       dequeue frees write one link word, and a late link write corrupts the
       free list.
     - serious
     - The dequeue commits first in the common order, so the enqueue finds the
       queue empty and writes the head instead of that link word. Only the
       push writes it. Fixed.
     - one-cell queue with enqueue and dequeue overlapped, and the two-writes
       assertion, not yet run
   * - S4
     - The mover carries a stale copy of a row that the sweep invalidated after
       the mover had read it, and puts back an entry whose context was freed.
     - serious
     - The invalidation is refused for a row that the mover has read as its
       next victim and not yet written. Fixed.
     - sweep-against-prefetch case, not yet run, and the message model
   * - S5
     - A context is retired and given to another flow in the middle of a
       packet, when the classifier pauses and the queue runs empty.
     - serious
     - The mark needs the packet closed as well as the queue empty, so no
       context is freed with a packet open. Fixed.
     - paused-packet case, not yet run
   * - S6
     - A cell dropped in the middle of a packet joins two packets in the queue,
       or leaves a hole that nothing flags.
     - serious
     - One cell is reserved per open packet. A later drop puts the packet in
       discard, and its last cell is queued with the error flag. Fixed.
     - mid-packet drop and cell-exhaustion cases, not yet run

Faults found since
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 28 21

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - F1
     - The first cell of a new flow is dropped for lack of cells. The context
       was allocated but no enqueue ever names it, so it was never marked and
       never freed.
     - serious
     - The mark is set after every enqueue, drop and dequeue decision, so the
       drop marks the new context and the sweep frees it.
     - dropped-first-cell case, not yet run
   * - F2
     - A seed used only as the CRC start value adds a constant to every
       bucket, so it permutes buckets and never changes which keys collide.
     - serious
     - The key is rotated by the seed before the CRC. The rotation gives 48
       collision patterns per way.
     - hash vectors of the specification in the reference model and the
       testbench, not yet run
   * - F3
     - The sweep reads an insert-queue entry, the mover takes it into the
       carry, and the sweep frees its context while it is carried.
     - serious
     - Taking an entry out of the insert queue or stash counts as a write to
       that place, so the invalidation is dropped.
     - sweep-against-insert case, not yet run, and the message model
   * - F4
     - A seed write lands while a descriptor hashed with the old seed is still
       in the lookup stages, so its flow is learned under the old hash and
       later held twice.
     - serious
     - A seed write is ignored unless lookups have been off for 15 cycles and
       the table is empty.
     - seed-change case, not yet run
   * - F5
     - A table entry with a parity error is treated as absent. Its context is
       never named again by an entry, so the sweep cannot free it, and the
       flow's next packet learns a second context while cells may still wait
       in the first.
     - minor
     - None yet. It needs a soft error in the table and loses one context
       per error. Open.
     - none
   * - F6
     - An enqueue into an empty queue writes the head on port A while a
       dequeue that takes that very cell writes the head on port B, two writes
       of one word.
     - serious
     - The head field goes with the dequeue's write on port B, so the row
       takes one write. Fixed.
     - one-cell queue with enqueue and dequeue overlapped, and the two-writes
       assertion, not yet run
   * - F7
     - New flows in consecutive slots. The mover places at most one new flow
       per two frames, so a burst of more than about 10 new flows at
       ``STASH_DEPTH`` = 8 fills the insert queue and ``cls_ready`` stalls
       every flow, hits included.
     - minor
     - None yet. The learning rate is the mover's, and the burst length is
       set by ``STASH_DEPTH``. Open until the insert-storm run measures it.
     - insert-storm run (cycles per cell), not yet run
