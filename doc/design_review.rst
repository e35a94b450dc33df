Roller-FQM design review
========================

The plan was broken by working concrete cases through it against the
requirements: area and pins against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second reading of the plan found six more cases, and the model
checking, the unit benches, trial synthesis and trial placement found further
faults. Each fault below is fixed in the Roller-FQM specification or the
Roller-FQM interface unless the table says otherwise.

The last column names the test or run that must show that each serious fault
cannot happen. Its status is given plainly:

* The top-level testbench runs its twelve runs on the whole RTL in the
  two-state simulator, and at commit 93b5ab8 all twelve pass, in the sign-off
  command's whole run as well as in our own. Its run ``model`` compares the
  17 directed cases generated from the reference model (``reg_reset`` to
  ``stash_full``), and its run ``mc_cases`` replays nine sequences
  (``tb_model_`` cases) built from the model checking's counterexamples.
* The unit benches ran on their units: the table unit bench at
  ``STASH_DEPTH`` = 8 and 16, the queue unit bench with the enqueue and
  dequeue slots in phase and out of phase, and the top unit bench, which runs
  the top with short stand-ins for the table and queue sides.
* The four-state runs of the testbench pass at commit 61816e8 (F21).
* Layout checks name the layout that they ran on. The whole sign-off run of
  the final layout is recorded in the run record of the first sign-off.
* Where the message or pipeline model is named, its result is the one given in
  the model-checking document.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 26 25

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
     - The second dequeue takes the newest head and count from the dequeue
       history. A dequeue reads both counts, and one of an empty queue
       returns no cell and changes nothing.
     - queue unit ``case_back_to_back``, passes. Cases ``back_to_back`` and
       ``dequeue_empty``, pass.
   * - R2
     - An enqueue and a dequeue of a one-cell queue overlap. The dequeue reads
       a stale link word, reports empty and marks the context while a cell is
       queued, and the sweep frees a context that holds a cell.
     - serious
     - One commit order for both sides, with head, tail, counts and the link
       word forwarded by history. Emptiness is decided once, and the mark is
       rewritten after every decision.
     - queue unit ``case_one_cell_offsets`` (offsets -8 to 8 cycles),
       passes. Case ``same_slot``, passes.
   * - R3
     - Nothing leaves the stash. At half load stash entries are routine, and a
       stashed flow that ends is never freed, so after a stash-full of such
       flows no insert can start.
     - serious
     - The mover retries the oldest stash entry when the insert queue is
       empty. The sweep checks the stash, insert queue and carried entry.
     - table unit ``stash``, passes. Case ``stash_three``,
       passes. ``tb_model_stash_retire``, passes. Both models.
   * - R4
     - The sweep reads a retiring entry, the mover writes a new key into that
       place, and the invalidation removes the new flow and frees a context
       still in use.
     - serious
     - Every write to the sweep's pending place, a move out of the insert
       queue or stash included, drops the invalidation, and the mark is
       checked again in the write cycle.
     - table unit ``churn``, passes. ``tb_model_sweep_vs_queue_move``,
       passes. Both models.
   * - R5
     - A register write is in flight when ``rst_core_n`` alone asserts. With
       toggle signalling the register side acknowledges a write that was never
       done. ``rst_reg_n`` alone made the core run an access that nobody
       issued.
     - serious
     - Four-phase level handshake. Each reset clears both ends, and the port
       opens only after the first sweep after ``rst_core_n``.
     - top unit ``regport`` and ``regport_fast`` (each reset at 150 offsets
       across an access, and an access in the first cycle after it), pass.
       Top-level runs ``resets`` and ``reset_sweep``, pass.
   * - R6
     - ``mbist_en`` rises in traffic. The macros are accessed around the
       ``BIST_EN`` change, which the datasheet forbids, and afterwards the free
       map and free list no longer match the memories.
     - serious
     - The datapath is held in reset, through a single release flop, from
       the edge after the synchronized ``mbist_en`` rises. Every enable is low around each ``BIST_EN``
       change, and the initialization sweep runs before the ports open again.
     - top unit ``bist`` and ``bist_fail``, pass. Top-level run ``mbist``
       (BIST entered in traffic), passes. The gate-level BIST check passes on
       the first routed netlist, done at edge 6,664, with every one of 24
       stuck-bit runs caught. The final netlist is not yet run.
   * - R7
     - The enqueue's tail read fell in the dequeue's phase, so the head table
       and link macros needed three accesses on two ports in one cycle.
     - serious
     - Port A of every two-port macro serves the enqueue side and port B the
       dequeue side, one read and one write per port per slot, given by
       macro, port and cycle in the specification.
     - queue unit assertions on the port schedule and on two writes of one
       word, pass. Top-level run ``workload``, passes.
   * - R8
     - With alternating taps, the TopMetal2 strap along each edge is one net,
       so the other rail's taps on that edge are cut off.
     - serious
     - The edge strap is cut into five segments of alternating nets, each
       joined to its own TopMetal1 straps.
     - sign-off static IR run, not yet run.
   * - R9
     - The rate margin is 2%, not 2x: 58.8 M cells/s of 65-byte packets
       against 60 M slots/s.
     - minor
     - The figure is corrected, no stall is allowed in ordinary operation,
       and the workload includes 65-byte packets.
     - top-level run ``workload``: 2.000 cycles per cell in its measured
       window. See F7 for heavier relocation.
   * - R10
     - ``STASH_DEPTH`` at 32 adds about 0.155 mm2 and doubles the decision
       compares only to approach a cell estimate.
     - minor
     - None to the rule, since the requirements set the depth from the cell
       count. The first full synthesis chose 8, which must also lose no slot
       in the insert storm (F7).
     - top-level run ``workload`` (F7), and the run record Synthesis 01: cell
       count and stash depth.
   * - R11
     - The register port pins sat over the street between LINK1 and LINK2,
       but its logic was placed about 500 um away.
     - minor
     - The register port logic and pins sit in a 240 um street between
       u_link1 and u_link2.
     - layout rules check (all eight rules), passes on the placement of the
       first netlist. The logic's position is not checked by a
       script.
   * - R12
     - The plan quoted SRAM access times below the slow Liberty (5.5 ns for
       the 256x64 macro, 6.9 ns for the two-port macros).
     - minor
     - The Liberty maxima are quoted. A read still goes straight into a flop
       and fits the period with the macros' early clock.
     - sign-off timing, not yet run. The placement of the first netlist meets
       with ideal clocks (+0.394 ns), and the first routed layout (commit
       38d8bd8) with +0.41 ns setup and +0.06 ns hold.

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 26 25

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
     - The invalidation is refused while any descriptor from C3 to its commit
       names the context. Fixed.
     - table unit ``inflight`` and queue unit ``case_sweep_in_flight``, pass.
       Case ``retire_race``, passes.
       ``tb_model_sweep_vs_hit_in_flight``, passes. Both models.
   * - S2
     - A full stash and a non-empty insert queue block each other, the mover
       stops, and the classifier port stalls for every flow.
     - serious
     - The mover retries the stash while it is full, one round per table
       entry that the sweep removes. At commit 5bdbc8f a stashed flow retired
       by the sweep left a hole that the full stash counted as used, and with
       the budget empty no retry ever moved it, so inserts stopped. Commit
       c513dc6 retries a full stash that holds a hole without the budget.
       Fixed. With the stash full a new flow whose own bucket is empty still
       waits until a stashed flow retires or a removal suits a stashed entry
       (F16).
     - ``tb_model_stash_full_free_row`` fails at commit 5bdbc8f on its first
       pick (``IQ_USED`` stays 1), and passes all three picks at commit
       c513dc6 (run ``mc_cases``, with run ``table``). Table unit
       ``full_stash`` and case ``stash_full``, pass. Both models.
   * - S3
     - An enqueue's link write and the free-list push of the cell that a
       dequeue frees write one link word, and a late link write corrupts the
       free list.
     - serious
     - The commit order makes it safe. A dequeue ordered first leaves the
       queue empty, so the enqueue writes the head instead. An enqueue ordered
       first writes the link word in its commit cycle, before the cell can be
       freed. Fixed.
     - queue unit ``case_one_cell_offsets`` with the two-writes assertion,
       passes. Case ``link_overlap``, passes.
   * - S4
     - The mover carries a stale copy of a row that the sweep invalidated after
       the mover had read it, and puts back an entry whose context was freed.
     - serious
     - The invalidation is refused for a row of which the mover holds a copy.
       Fixed.
     - table unit ``churn``, passes. ``tb_model_sweep_vs_mover_readahead``,
       passes. Both models.
   * - S5
     - A context is retired and given to another flow in the middle of a
       packet, when the classifier pauses and the queue runs empty.
     - serious
     - The mark needs the packet closed as well as the queue empty. Fixed.
     - queue unit ``case_open_packet``, passes. Case ``retire_reuse``,
       passes. ``tb_model_open_packet_retire``, passes. Message model.
   * - S6
     - A cell dropped in the middle of a packet joins two packets in the queue,
       or leaves a hole that nothing flags.
     - serious
     - One cell is reserved per open packet. A later drop puts the packet in
       discard, and its last cell is queued with the error flag. Fixed.
     - queue unit ``case_limits``, passes. Cases ``multi_cell``,
       ``queue_limit`` and ``cell_exhaust``, pass.

Faults found since
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 26 25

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
     - cases ``queue_limit`` and ``context_exhaust``, pass.
   * - F2
     - A seed used only as the CRC start value adds a constant to every
       bucket, so it permutes buckets and never changes which keys collide.
     - serious
     - The key is rotated by the seed before the CRC, which gives 48 collision
       patterns per way.
     - the specification's hash vectors, which the RTL's rotation and hash
       units at commit 9743d06 reproduce. Cases ``hash_check`` and
       ``seed_change``, pass.
   * - F3
     - The sweep reads an insert-queue or stash entry, the mover takes it into
       the carry, and the sweep frees its context while it is carried.
     - serious
     - Taking an entry out of a place counts as a write to that place, so the
       invalidation is dropped.
     - ``tb_model_sweep_vs_queue_move``, passes. Both models.
   * - F4
     - A seed write lands while a descriptor hashed with the old seed is still
       in the lookup stages, so its flow is learned under the old hash and
       later held twice.
     - serious
     - A seed write is ignored unless the table is empty and lookups have been
       off for 15 cycles.
     - top unit ``regport`` (seed rule), passes. Cases ``reg_write`` and
       ``seed_change``, pass.
   * - F5
     - A table entry with a parity error is treated as absent. Its context is
       never named again by an entry, so the sweep cannot free it, and the
       flow's next packet learns a second context while cells may still wait
       in the first.
     - minor
     - None until release 1.3. Release 1.4 frees such a context by the
       reclaim within 1,027 sweep passes once its queue is empty and its
       packet closed, and never one whose packet was open (specification,
       Soft errors in the flow table).
     - table unit ``parity`` shows the entry treated as absent, passes.
       Release 1.4: run ``table``, reclaim phase (a lost context freed in the
       predicted pass, a live flow carried across the sweep kept, an open
       packet kept), passes; it fails on the 1.3 RTL.
   * - F6
     - An enqueue into an empty queue writes the head on port A in the cycle
       in which a dequeue writes the same row on port B.
     - serious
     - The enqueue's head field goes with the dequeue's write on port B, so
       the row takes one write. Fixed.
     - queue unit ``case_one_cell_offsets`` with the two-writes assertion,
       passes. Case ``link_overlap``, passes.
   * - F7
     - The rate falls under heavy relocation. The mover places a new flow in
       one or two frames and moves one entry per frame, so when inserts need
       many moves the insert queue fills and ``cls_ready`` stalls every flow,
       hits included. In run ``workload``, a window with keys confined to six
       of eight rows (280 learned, 518 moves, 22 stash puts in 4,000 edges)
       took 2.323 cycles per cell, above the specification's 2.0. The measured
       window (243 learned, 21 moves) took 2.000.
     - serious
     - Open. The crowded window loads the table past the two-way limit, so
       the stash fills and inserts wait. A second mover lane (2.259 at depth
       8) and depths up to 16 (2.000 to 2.222 over three seeds) did not hold
       2.0 there; at the frozen depth of 11 the window gives 2.169 to 2.278
       (run record Rate 01). The figure that sign-off reads comes from the
       random-key window, 2.000 at every seed tried. 100 single-cell new
       flows sent back to back take 575 cycles instead of 200 (table unit
       ``storm``).
     - top-level run ``workload`` prints both figures. Table unit ``storm``,
       passes.
   * - F8
     - The free-map search read one slot earlier gives the same context to two
       new flows in consecutive slots.
     - serious
     - The search runs on the map's next state, which excludes the context
       allocated at that edge.
     - table unit ``learn``, passes. Case ``back_to_back``,
       passes. ``tb_model_learn_consecutive_slots``, passes. Pipeline model.
   * - F9
     - The last write of a path (carried entry into an empty row) lands while
       a lookup of that key is in C3. Its read shows the row empty and the
       carry is gone, so the flow is learned twice.
     - serious
     - Every table write of a phase B cycle, the last write of a path and the
       sweep's invalidations included, replaces the read data of the lookup
       in C3.
     - table unit ``moves``, passes. Case ``back_to_back``,
       passes. ``tb_model_learn_back_to_back``, passes. Pipeline model.
   * - F10
     - The sweep invalidates the carried entry in the very cycle in which the
       path's last write moves it into a row, so the context is freed while
       the flow lives in the row.
     - serious
     - The invalidation is dropped when the mover changes the place in the
       write cycle itself.
     - ``tb_model_sweep_vs_path_end``, passes. Both models.
   * - F11
     - Trial synthesis put the seed rotation, both CRC trees and the bank
       select in one cycle, 0.47 to 0.95 ns short of the period.
     - serious
     - The hash is built as balanced XOR trees of precomputed CRC columns,
       with the seed's share computed once, and the key is rotated in front of
       the C0 registers. The placement of the first netlist meets setup with
       +0.394 ns (ideal clocks), and no hash path is among its worst.
     - run record Placement 01: hash path and first placed timing. Sign-off
       timing, not yet run.
   * - F12
     - Each output of the link and context macros drives a functional capture
       flop and a BIST capture flop, which placement pulls apart. These paths
       set the clock in the placement of the first netlist (+0.394 ns with
       ideal clocks, up to 35% of it wire).
     - minor
     - None yet. The macros' early clock should cover it, and one capture flop
       per output bit shared with the BIST compare would keep the flop at the
       pins. Open.
     - sign-off timing after the clock tree, not yet run.
   * - F13
     - The supply straps fill 7.5% of TopMetal1 and TopMetal2, against the
       technology LEF's minimum density of 25%.
     - serious
     - None yet. Metal fill is the first choice, since wider TopMetal1 straps
       widen via stacks that block Metal2 to Metal5. Open.
     - sign-off DRC, not yet run.
   * - F14
     - A ``rst_core_n`` during a BIST run drops ``BIST_EN`` and the BIST
       enables together, so a macro may see an access at the edge before
       ``BIST_EN`` falls.
     - minor
     - None. The memories are rewritten by the sweep after the reset.
     - none.
   * - F15
     - The queue side places its port A reads and writes by the parity of the
       cycles in which descriptors arrive. A descriptor arriving in the other
       parity would put a read and a write on one port in one cycle.
     - minor
     - None. The table side's frame counter, reset with the queue side, gives
       one parity. The unit does not check its input.
     - queue unit port-schedule assertion, passes.
   * - F16
     - With the stash full no insert can start, and a stash retry helps only
       if a freed row lies on a stashed entry's path. A new flow whose own
       bucket is empty waits, with ``cls_ready`` low for every flow, until a
       stashed flow retires or a removal suits a stashed entry.
     - minor
     - The overload rule. With the stash full the mover probes the
       insert-queue head and writes it into an empty bucket of its own, and
       ``cls_ready`` no longer waits for the insert queue.
     - message model with two bucket pairs (``FIX_PROBE``),
       ``tb_model_probe_free_bucket``, run ``table`` (new flows behind a full
       stash placed with no move or stash put; fails on the RTL before the
       probe), and the crowded window of run ``workload`` (Rate 02), all
       passing at commit ec8a6fb.
   * - F17
     - A table entry removed during a failing stash retry refills the retry
       budget, and the retry's failure then uses the refill, so the round
       after that removal is one retry short and the freed row may stay unused
       with the stash full.
     - minor
     - A retry under way when the budget is reloaded is not charged to the
       new round. Fixed.
     - message model, and ``tb_model_retry_refill_in_flight`` in the
       testbench.
   * - F18
     - The retry budget is empty after reset, so no stash entry is retried
       before the first table entry is removed, even with the insert queue
       empty.
     - minor
     - None. Retries start after the first removal, and both models hold
       their properties with that rule.
     - both models.
   * - F19
     - The memory BIST mode left ``test_mode`` free, so timing saw the reset
       bypass path into every reset pin at the functional clock, 1.77 ns short
       of recovery in the trial placement.
     - minor
     - The BIST mode holds ``test_mode`` at 0, as in the functional mode. The
       same placement then meets with +0.228 ns.
     - run record Placement 02: test_mode in the memory BIST mode. Sign-off
       timing in the BIST mode, not yet run.
   * - F20
     - A parity error in a link, head or tail word is counted, but the queue
       goes on with the pointer as read, so a soft error in the queue memories
       can lose cells or hand one cell to two queues.
     - minor
     - None. The error is counted in ``PARITY_COUNT`` for software to act on,
       and a reset clears it. Open.
     - queue unit ``case_parity`` (errors in head and link words counted
       once), passes.
   * - F21
     - A new flow that misses while no context is free. In the four-state
       simulator ``bw_drop`` and ``bw_cell`` are unknown in its result cycle,
       the descriptor is taken as queued on cell 0, and a control output turns
       unknown a cycle later. The two-state runs hide it.
     - serious
     - The free map built its release mask by shifting a one by the sweep's
       candidate context, which is unwritten for an empty stash slot, so an
       unknown amount made the whole mask unknown with the strobe low. Each
       mask bit is now its strobe and an index compare (commit 61816e8). In
       silicon the old form gave a zero mask with the strobe low, so only the
       simulation was affected. Fixed.
     - four-state runs ``limits`` and ``model``, pass at commit 61816e8.
   * - F22
     - The sweep wrote its bank request with a variable-base part-select on
       the left side. The open synthesis front end writes that as a select at
       a negative offset, which the two-state simulator reads as offset zero,
       so on the netlist that the mutant check builds the sweep never reached
       banks 1 to 3 and contexts were never freed. The RTL itself was right.
     - serious
     - Each bank is selected by compare with constant part-selects (commit
       8bd17d6); an equivalence proof of the old against the new sweep
       passed. Fixed. A future variable-base left-side part-select would
       meet the same fault.
     - the testbench on the front end's netlist, all runs pass; the sign-off
       mutant check runs past its unmutated runs.
   * - F23
     - At ``STASH_DEPTH`` = 11, the depth that now comes nearest 30,000 logic
       cells, the testbench's reset run and the full-stash case of run
       ``mc_cases`` fail (a trial with the RTL default, the case generator
       and the testbench changed together).
     - serious
     - Both failures were testbench faults that also fail at depth 8 with
       other seeds: a random transfer offered over the reset, colliding groups
       that shared a bucket, and a context balance read while the sweep
       retired (commit 2406223). The depth is now 11. Fixed.
     - every run at depth 11, seeds 1 to 8, passes in both simulators.
   * - F24
     - Mutants that survive the testbench. At the default seed seven survive
       at commit 8e63eae: a free-list cache refill bit (cell_free_list), the
       BIST running flag in the quiesce state, a register-side reset
       synchronizer stage without reset, the carried entry's load enable
       stuck at 1 in the probe's code, the parity counter's high half, the
       sweep candidate's valid flag held at 1 outside its prefilter edge, and
       the BIST issue term stuck at 0.
     - minor
     - Earlier rounds caught five survivors with the checks of commit 93b5ab8
       (counter bounds, 65,600 drops, all 512 contexts retired), a retire-map
       group bit with the even and odd halves of run ``limits`` (commit
       702dd9c), an
       inverted way-1 bucket bit with the carried-flow case of run ``table``
       (commit 935be22) and the BIST hold term with a run started out of
       ``rst_core_n`` (commit 5a33212). The seven of commit 8e63eae:

       * Running flag (fqm_mbist.v:321, ``QUIESCE`` read as ``MARCH``):
         caught. Run ``mbist`` now starts runs after a finished one against a
         ``BIST_STATUS`` read, moving ``mbist_en`` one core edge per run
         until one read still finds done and the next does not, and fails a
         read that finds done cleared while the run is not shown running
         (commit 529a577). The mutant fails it at the fifth run, in the
         sign-off's mutant bench rebuilt with this testbench and in the run
         below.
       * Carried entry's load enable stuck at 1 (fqm_reloc.v:401): open. By
         reading, the carried copy then differs only while no path or probe
         is under way (mover idle, ``carry_valid`` low), where
         neither the hit decision, the sweep, the stash push nor the rotation
         reads it, so no port shows it. It does reach the table banks'
         ``A_DIN`` pins, because the mover's bank data register takes the
         carried entry at every mover edge. A first comparison of the two
         designs from reset found them apart at ``A_DIN[58]`` of way 0 bank 0
         in frame 1,088, in a cycle in which by reading that bank is not
         written. ``make equiv-mutant MUTANT=carry_load`` therefore takes
         each bank's ``A_DIN`` through its ``A_MEN`` and ``A_WEN`` in both
         designs, which the macro ignores outside a write, and compares them
         from reset with ``scan_en``, ``test_mode`` and ``mbist_en`` at 0. On
         commit 6b99bfd it found no run that parts the designs at a port, but
         ended undecided (exit 2) when its search for a relation had used its
         2,048 s. That is not a proof. The relation needs an invariant that
         ties the two carried copies only while a path or probe is under
         way, which the checker did not find.
       * Sweep candidate's flag held at 1 (fqm_sweep.v:158): open. The flag
         is read only at the check edge, which always follows a prefilter
         edge that loads it, except for the first check edge after the table
         initialization. There the candidate's unreset fields are checked,
         but every retire mark is still clear, so nothing is freed. It is
         therefore invisible from reset and not from any state, and no test
         can catch it. ``make equiv-mutant MUTANT=cand_valid`` compares
         the designs from reset with the same constants. On commit 6b99bfd
         it found no run that parts them at a port, but ended undecided
         (exit 2) when its search for a relation had used its 1,621 s, so
         the mutant is not proved.
       * Refill bit (fqm_cell_free_list.v:56, ``top`` with an empty cache):
         open. The bit is used only for a pop from an empty cache while a
         refill word arrives. A state model of the refill found that case
         unreachable in legal traffic, since pops come at most every second
         edge and the refill keeps that pace from a level of three, but it
         is not proved.
       * Reset synchronizer stage (``u_reg_reset_core_sync.stage2`` without
         reset): open. It delays the core end's reset by one core edge, so an
         access that the core would finish at that edge is done whole rather
         than not at all. The interface allows both outcomes, so no test
         from the interface can catch it, and since the designs do differ
         there no equivalence proof can be made.
       * BIST issue term stuck at 0 (fqm_mbist.v:183): open. With
         fault-free memories the March reads find no mismatch. A BIST run
         that held bit 5 of ``A_DOUT`` of link macro 3 at 0, by a checker
         bound into the link memory models, caught it (commit 9529bc7: the
         run must end with ``mbist_fail`` high and ``BIST_STATUS`` naming
         macro 9 alone; the mutant failed it and the unmutated design passed
         it). The sign-off's design check fails a bench that reaches inside
         the design (``bench/inside`` at the ``bind``), so the run was taken
         out again (commit 8cd2170) and no port can inject the fault in the
         1.0.1 bench. Caught in the release 1.1 bench: its own model of the
         table memory holds a read bit stuck by a setting that the bench
         makes in a package, without reaching inside the design, and run
         ``mbist`` must end with ``mbist_fail`` high and ``BIST_STATUS``
         naming that table macro alone.
       * Parity counter's high half (bit 14 of the increment stuck at 1):
         open in 1.0.1. The high half first counts at the 65,536th parity
         error. The 1.0.1 testbench raises no parity error, because the
         memory models are fault-free and the initialization sweep rewrites
         every word after each reset and BIST run. Caught in the release 1.1
         bench: run ``registers`` holds one row of every table bank stuck
         through its 65,600 continuation lookups, and the high half must
         read 1.
     - sign-off mutant check at the default seed, ``signoff run
       signoff/roller_fqm.toml --only bench,mutants -j 4``: 27 of 30 over all
       modules and 16 of 20 in control logic on commit 8e63eae (the same
       figures as on commits 5a33212 and 62afc1e, run record Sign-off 03).
       The same command on commit 6b99bfd (the testbench of commit
       529a577) gives 28 of 30 and 16 of 20, with the running-flag mutant
       caught by run ``mbist``, every run passing with no mutant on, and the
       twelve runs taking 15.9 s together. ``signoff run
       signoff/roller_fqm.toml --only bench,mutants -j 4`` on commit 9529bc7
       (the stuck-bit BIST run) gives 28 of 30 over all modules and 17 of 20
       in control logic, with the issue term caught by run ``mbist``, every
       run passing with no mutant on, and the twelve runs taking 15.6 s
       together. The release 1.1 configuration, ``signoff run
       signoff/roller_fqm_eco.toml --only coverage,mutants,gatesim,macros,power,ir
       -j 6`` on commit 2447d87, gives 28 of 30 over all modules and 18 of 20
       in control logic on the patched RTL, with the issue term caught by
       run ``mbist`` and the high half by run ``registers``; the refill bit,
       the synchronizer stage, the carried entry's load enable and the
       candidate flag survive.
   * - F25
     - A second mover lane, tried for F7, lets the sweep free the flow that
       lane A carries in mid-path, and its sweep credit caps lane B at half
       of its accesses, so relocation peaks at 1.5 steps per frame and not
       one per slot.
     - serious
     - Not taken. The lane design gained 3% in the crowded window and lost
       contexts at depth 11, so the single-lane mover stays.
     - review of the lane schedule by reading; lane model of the pipeline
       (did not finish in five minutes); run record Rate 01.
   * - F26
     - The specification said that a phase B access touches at most two
       banks, but a path's last write carrying the next start touches three,
       and that a marked context is freed within one sweep pass, but an entry
       that the mover carries across the sweep's position is missed for that
       pass.
     - minor
     - Text corrected. No bank is accessed twice, so the hardware is
       unchanged. The reclaim time is now bounded from the later of the mark
       and the last mover access to the entry, at one pass and three frames
       (4,200 cycles at depth 11), and derived in the specification's Sweep
       paragraph (commit 935be22). With the age bit of F28 a context needs
       a second visit, and the bound is two passes and three frames (8,388
       cycles).
     - run ``table`` (commit 935be22): a marked flow is carried across the
       sweep's position, must stay allocated for that pass and be freed
       within the bound after the move, and every context must be freed
       within the bound after the churn traffic. Passes at commit 935be22,
       before the age bit; with the bound set to 3,800 cycles the run fails. Not checked in runs ``random`` and
       ``workload``, where the time of each entry's last move is not seen.

Review of the overload rule
---------------------------

The overload rule (run record Rate 01, F16) changes the architecture, so the
changed specification was reviewed again by working cases against the
requirements, without the RTL. Its cases that held: a learned flow is never
stopped by the table, a drop in C5 is never forwarded to the next lookup,
later cells of a dropped first cell are dropped as continuations, probes and
rotations keep a key in one compared place, the phase B schedule touches a
bank at most once per access, probes never starve the sweep, and the counter
sums (``LEARN_DROP_COUNT`` within ``DROP_COUNT``) hold.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 26 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - F27
     - A probe leaves the head in the insert queue. The sweep reads the head,
       the probe reads its buckets, the sweep removes the head and frees its
       context, and the probe then writes the entry into the table with a
       free context, so two flows can share one queue.
     - serious
     - The sweep removes a held entry only at edge 2, before the probe's
       decision cycle, and the decision writes or rotates nothing if the head
       is no longer valid. Probe reads set the mover's pending rows, so the
       refusal rules cover the buckets. Fixed.
     - table unit bench run ``probe`` (sweep removes probed heads in 4 to 5
       of 8 rounds; fails with the head check removed); both models with
       ``FIX_PROBE_SWEEP``; ``tb_model_probe_vs_sweep`` in run ``mc_cases``
       (the exact race not shown to occur there).
   * - F28
     - A context is freed at the first sweep visit that finds its queue empty
       and its packet closed. At design load each of 512 flows sends a packet
       every 17.4 us, so nearly every active flow is freed and learned again
       once per 34.9 us pass, about one learn every 8.2 cycles, faster than
       the mover places new flows. The insert queue fills and first cells of
       flows that were just active are dropped.
     - serious
     - An age bit per context. A visit that finds the mark only sets it, and
       the context is freed at the next visit if no decision named it in
       between. Fixed (commit 74eb1ed, 512 flops).
     - run ``workload``, random-key and design-load windows without learn
       drops; run ``table`` with the two-pass reclaim bound.
   * - F29
     - Every table removal reloads the retry budget, and retries go before
       probes, so under churn with a full stash the probe may seldom run.
     - minor
     - None. With the age bit removals are rare, and a retry can also place
       an entry. Probes take every frame in which no retry is due.
     - crowded window of run ``workload``, its learn drops reported.
   * - F30
     - A miss while no context is free and the insert queue is full: which
       counter counts it was not stated.
     - minor
     - ``LEARN_DROP_COUNT`` counts every miss with ``cls_sop`` = 1 that finds
       the queue full, also where no context was free. Text fixed.
     - reference model masks the counter where both reasons hold.
   * - F31
     - The interface did not state when the queue is full, so a testbench
       could not tell an allowed learn drop from a fault.
     - minor
     - The full level is stated by ``IQ_USED``. Beyond it the outcome is free
       and every drop is counted, and the testbench checks consistency
       instead of predicting drops. Text fixed.
     - scoreboard of every top-level run.
   * - F32
     - Three sentences contradicted the rule: contexts given in the order of
       first miss, two descriptors of one new flow always sharing a context,
       and the mover taking the oldest insert-queue entry.
     - minor
     - Text fixed.
     - reading of the specification.
   * - F33
     - Cycles per enqueued cell counts a drop against the rate although no
       slot was lost.
     - minor
     - None. The figure is counted over enqueued cells, and the windows that
       give it must drop nothing, so a drop fails the run instead.
     - run ``workload``.
   * - F34
     - A learn dropped in C5 just before a BIST entry resets the datapath
       gets no ``bw_valid`` cycle, and its count was not defined.
     - minor
     - The interface states that descriptors cut off by a BIST entry get no
       result and count no event, as for the other counters. Text fixed.
     - none.

Review of release 1.1
---------------------

Release 1.1 is a metal-only change on the spare cells of the frozen 1.0.1
layout: the sweep writes a table row with bad parity back as an empty entry
(a scrub), and ``STATUS`` [31:24] gives the revision. The change was reviewed
as a written proposal, before its RTL, against the requirements, the
specification and the interface of 1.0.1 only. The review worked the scrub
against a mover write to the same row in every order of edges, a carried
entry, a stash retry, a probe, a lookup in flight, a BIST entry, a reset and a
stuck bit, and found no case in which the scrub erases a live entry or frees a
context. It found the two serious cases and six minor ones below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 26 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F35
     - A bit stuck in a table row makes the row a sink for new flows. With
       key 0x000000000000 at the reset seeds and key bit 0 of way 0 bank 0
       row 0x72 stuck at 1, the key misses, is learned with a new context
       and is placed by the mover into that row, because a bad-parity row
       counts as a free place. The entry reads bad at once, so each packet
       start of the key leaks one context and its open packet. The proposal
       said that a stuck bit has no effect beyond the count. 1.0.1 behaves
       the same.
     - serious
     - None in 1.1. A row-disable register that the mover honours does not
       fit the spare cells. The specification now states that a stuck bit is
       a hard fault, visible as a ``PARITY_COUNT`` that rises again after
       every sweep pass, and that software then runs the memory BIST, which
       names the macro.
     - ECO bench, run ``table``: a stuck bit in an empty row is counted at
       each lookup for two passes with no learn, retirement or move; the
       scrub of the stuck row shows only as about one uncounted lookup per
       pass. The sink loop itself is not run. Release 1.4 fixes it with
       blocked rows and the row-fault list: run ``table``, stuck-bit phase
       under full-rate traffic (one context lost where zeros read bad, two
       where they read good, both rows disabled), passes; on the 1.3 RTL 73
       contexts were lost in each row.
   * - F36
     - ``PARITY_COUNT`` still cannot tell one upset from many in every case.
       An upset in a bucket that a busy flow reads in its other way is
       counted at every lookup until the sweep arrives, up to about 2,000
       counts in one pass, and an upset in a row that no lookup reads before
       the sweep is scrubbed without being counted at all.
     - serious
     - Partly. The interface states what the count means in 1.1: after one
       upset it stops rising within one pass, or later if the mover holds
       the row at the sweep's visit, and only a fault that stays, a stuck bit or repeated upsets,
       keeps it rising pass after pass. An upset in a row that is not read
       before the sweep is not counted. A count of scrubs (8 flops and about
       30 gates in at least 8 spare groups) was not added to this ECO.
     - ECO bench, run ``table``: after an upset in a live flow's row that a
       busy flow reads in its other way, ``PARITY_COUNT`` stops rising one
       pass later and holds for 2,048 more cycles; an upset in an empty row
       reads clean two passes later. The same checks fail on the 1.0.1 RTL.
       Release 1.4 adds ``SCRUB_COUNT`` and the row-fault list: run
       ``table``, row-fault phase (one upset, a repeated upset, an upset in
       a row that no lookup reads), passes; it fails on the 1.3 RTL.
   * - F37
     - The proposal put the scrub flag on ``rst_core_n``, while the table
       side is held by the datapath reset during BIST. A flag set at the BIST
       entry edge would outlive the entry.
     - minor
     - The flag is on the sweep's own reset (the datapath reset) and is set
       only from the sweep's pre-filter cycle, which needs the table's
       initialization to have ended.
     - none beyond the reset and BIST runs of the ECO bench, which pass.
   * - F38
     - "At most one pass" does not hold: a path start that reads the row in
       the check cycle refuses the scrub, and this can repeat at every pass.
     - minor
     - Text fixed: a refused scrub is tried again at the next pass, with no
       bound while the mover keeps reading the row at that moment.
     - none.
   * - F39
     - The specification's "the sweep does not scrub the row", the first
       ``STATUS`` read of 0x00000002 and the meaning of ``PARITY_COUNT``
       change, and software that compares ``STATUS`` with 0x2 breaks.
     - minor
     - Text fixed for both releases side by side. Software must mask
       ``STATUS`` to the bits it reads.
     - ECO bench, revision read.
   * - F40
     - The proposal's cost rested on nets that synthesis may not have kept:
       the ``STATUS`` address decode and a parity of the sweep's row.
     - minor
     - Both were found in the routed 1.0.1 netlist and checked by random
       evaluation of their cones: the decode exists, and the parity exists
       over 58 bits without the valid bit, so one spare XOR adds the valid
       bit. The change takes 9 spare cells.
     - run record ECO 01.
   * - F41
     - A probe's write can meet a scrub of the same row for the first time
       (probe read, sweep read, probe write in three successive frames). The
       scrub is refused only if the written-since-read test sees the probe's
       write.
     - minor
     - None needed: every bank write enters the write history that the test
       reads, the probe's included.
     - ECO bench, run ``table``, under full-rate traffic. The sweep is
       found from the reads of the testbench's own table model, and 36 timed
       trials upset a free row and have the mover write it or read it in the
       window, the edge after the sweep's read of the row and before the edge
       that takes the sweep's write for that read. New flows are written by a
       path start (6) and by a probe behind a full stash (4), an evicting
       flow is written into a row upset after the mover read it (6), the
       mover reads a row that it does not write (6 at a start, 2 at a probe),
       and new flows are written one frame early or late (6 each). The model
       counted 16 writes and 14 mover copies in the window and no sweep write
       after either. Every entry written stayed in its row with its flow and
       context, every row read and not written was scrubbed one pass later,
       and the rate held at 2.000 cycles per cell. ``make eco-mutants``:
       without the written-since-read term the run loses all 16 entries, and
       without the mover-held term it scrubs the 8 held rows at once, which
       the model and ``PARITY_COUNT`` show. That mutant loses no flow,
       because the mover writes its entry after the scrub.
   * - F42
     - Wording: "frame 0" and "frame 1" name cycles of one frame, the
       forwarding is by bank and row, and the context leak also keeps
       ``TABLE_EMPTY`` at 0, which blocks seed writes until the next reset.
     - minor
     - Text fixed.
     - none.
   * - F43
     - An upset of a row that the mover has read and not yet written, with
       a lookup of the flow in that row in the same frame: the lookup
       misses and learns the flow again, while the mover, whose copy showed
       the row taken, carries the old entry with its old context, so the
       key is held twice with two contexts. Found by the 1.1 pipeline model
       with the upset allowed in that window; release 1.0.1 has it too,
       since its mover takes the victim from the same read data.
     - serious
     - None in 1.1: it needs the mover to check parity on its own copy,
       which the spare cells near the mover cannot hold. It needs an upset
       within the one frame between the mover's read and write of that row.
     - model-checking fault run ``UPSET_OUTSIDE_MOVES`` (counterexample);
       not run on the RTL. Release 1.4 compares the evicted entry's copy in
       C4: run ``mc_cases`` replays the trace with the upset armed right
       after the mover's read (``f43_window`` 4 hits), passes; on the 1.3
       RTL the flow is learned twice.
   * - F44
     - A stash entry can wait for a row that an upset emptied, because
       neither the upset nor the scrub reloads the retry budget; it waits
       until a removal elsewhere reloads it. A flow learned again is still
       placed, by the probe when the stash is full.
     - minor
     - None. It costs a stash entry and no flow. Reloading the budget at a
       scrub passed the model, but it would let a stuck bit reload the
       budget on every pass.
     - 1.1 pipeline model, run by hand with the reload (no error).

Review of the clock gating of release 1.2
-----------------------------------------

Release 1.2 adds 71 clock gates to the functional registers (Clock gating in
the specification). The plan was reviewed before its RTL, from the
requirements, the specification and the interface alone. The review worked
every reset alone and together, BIST entry and exit, the register clock and
its crossing, same-edge cases of each enable and four-state start-up. It
found no glitch on a gated clock, no unknown enable, no enable open during
the initialization sweep, and no same-edge case that the OR of the load
conditions misses. It found the two serious cases and four minor ones below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 26 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F45
     - A gate in place of a tap, driving a leaf tree of about 65 fF, takes
       0.47 ns at the slow corner where a ``sg13g2_buf_8`` tap takes 0.20 ns,
       so gated registers would be clocked about 0.4 ns late. Paths from
       gated to free registers (the free-map search) lose that much setup,
       and short paths from free to gated registers (scan shift, event
       pulses) lose it in hold. The 224 high-half flops alone are more than
       the gate's 0.3 pF load limit. An enable that arrives late in the cycle
       also ends at a ``GATE`` pin clocked two levels early.
     - serious
     - Each gate drives one ``sg13g2_buf_8`` beside it, which drives the leaf
       tree, so the gate sees one pin and the gated registers are one gate
       delay late. Enables are the 1.1.1 load conditions and are timed at
       the ``GATE`` pins.
     - Clean sign-off of a370f72: setup and hold met in every mode and
       corner, port skew within 0.5 ns, worst hold +0.059 ns on a gated
       register (run record Power 02).
   * - F46
     - The plan's retire-map enable named enqueues and dequeues only. A cell
       dropped at the queue limit also writes its context's mark and clears
       its age, so with ``QUEUE_LIMIT`` = 1 a dropped first cell would leave
       the mark at 0 and the context would never be freed.
     - serious
     - The enable is the mark write of the RTL, every enqueue-side commit
       that names a context, drops included. Text fixed.
     - ``make equiv-release``: EQUIVALENT to the 1.1.1 RTL; testbench run
       ``limits`` passes.
   * - F47
     - The high-half enable is right only if the carry is known at the edge
       of the increment. A carry registered one edge later would be lost by
       a counter that never counts on two edges in a row.
     - minor
     - The text says that the carry comes from two look-ahead flags beside
       the low half, as in 1.1.1.
     - ``make equiv-release``: EQUIVALENT to the 1.1.1 RTL.
   * - F48
     - The plan said every enable is low during BIST. The register file is
       not held in BIST: ``BIST_STATUS`` is read then, so ``rdata_q`` must
       load.
     - minor
     - Text fixed: the register file's gates work during BIST. The
       datapath's gates are open in BIST, since every gate whose registers
       have a reset is open while that reset is asserted.
     - Testbench run ``mbist`` (reads ``BIST_STATUS`` during a run) passes.
   * - F49
     - With ``test_mode`` on the test enable, every gate is open in scan
       capture, so capture patterns cannot reach the 71 enables. A stuck
       enable of the configuration gate would pass scan test.
     - minor
     - The 71 gates take ``scan_en`` on the test enable. They open in shift
       and work from their enables in capture, where their checks are timed.
     - Capture mode met at +1.258 ns setup in the clean sign-off. No fault
       simulation was run.
   * - F50
     - A register-by-register proof that 1.2 equals 1.1.1 needs the checker
       to read a gate as the enable of its registers.
     - minor
     - The checker's reading of library clock gates as enables is used,
       and the claim is stated with it.
     - ``make equiv-release`` states the claim with the clock gates read as
       enables; the sign-off's equiv ties the final netlist to that
       synthesized netlist.

Review of the idle memory pins of release 1.2.1
-----------------------------------------------

Release 1.2.1 holds each flow-table bank's data pins low outside its writes
and lets a head read on link port B enable only the bank of the head cell
(Memory accesses in the specification). The RTL change was read against the
specification, the dequeue pipeline, the BIST controller, the memory wrappers
and the kit's memory model and Liberty while its first layout ran, and before
the clean run of the release. The reading found
no consumer of an unread bank's output: the link word is selected by the bank
bits that D2 registers from the same head cell that drives the enables, and
the history, parity and forwarding paths use it only under the flags of that
dequeue. It found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 26 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F51
     - The read enables now follow the head lookup and its forwarding
       muxes. The slow Liberty asks about 1 ns more setup at ``B_MEN`` than
       at ``B_ADDR``, whose path had about 1 ns of slack, so two dequeues of
       one context in consecutive slots could miss setup at ``B_MEN``.
     - serious
     - None needed if timing closes. Otherwise the bank would be decoded
       from the registered sources of the head, with all eight banks
       enabled only when the head comes from the arriving link word.
     - Routed layout of the change: worst ``B_MEN`` slack +1.036 ns,
       ``B_REN`` +1.553 ns, ``B_ADDR`` +1.064 ns at the slow corner, func
       mode (run record Power 03).
   * - F52
     - The proof against 1.1.1 compares the memories at their pins in every
       cycle, so it fails on the held data pins and the dropped enables.
       The link read register also holds the old words of unread banks.
     - serious
     - The reference of ``make equiv-release`` is the 1.1.1 RTL with the two
       changes applied as a patch that must apply exactly. The claim is
       stated for the ports and memory pins, and the specification says
       which register differs.
     - ``make equiv-release``: EQUIVALENT to the patched 1.1.1 RTL;
       NOT-EQUIVALENT against the plain 1.1.1 RTL (287 pins, table data
       and link enables); a copy that enables the wrong link bank ends
       NOT-EQUIVALENT.
   * - F53
     - Banks 1 to 7 are read later after reset than before, so their
       outputs and the link read register's words stay unknown longer in a
       four-state simulation.
     - minor
     - None: the select of the link word is known whenever a dequeue uses
       it.
     - ``make x-check`` on the RTL and the final netlist.
   * - F54
     - A mutant that drops either new AND changes only memory pins in idle
       cycles, and the locked testbench cannot see it.
     - minor
     - None in the design. The sign-off's mutant check sets such a mutant
       aside as a change of idle memory pins, and one that stays is listed.
     - Sign-off ``mutants`` of release 1.2.1 (run record Power 03).

Review of the 140 MHz grade of release 1.3
------------------------------------------

Release 1.3 keeps the RTL and the cycle behaviour of release 1.2.1 and closes
7.143 ns in the layout (run record Speed 01). The plan and the specification
were read against the requirements, the RTL, the locked testbench, the kit's
memory Liberty and LEF, and the sign-off reports of the 1.2.1 layout timed at
7.143 ns, before the layout changes were final. The reading recomputed the
memory input hold at the fast corner with the new early clocks (table banks,
links, head and tail), the memory output hold, the root net's load count, the
crossings and reset lengths at the new clock ratio, and the BIST sequence, and
found them without fault. It found no RTL or testbench figure that depends on
the period. It did not check the hit decision, hold after repair, scan timing,
power, IR drop or DRC, which the layout runs cover.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 26 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F55
     - The memory read budget had no margin. The clock script reads late
       arrivals where the setup check takes the capture flop's early one
       (about 0.1 ns), and its padding stops up to 0.1 ns past the aim, so a
       head, tail or link read could end about 0.2 ns short with no logic for
       repair to work on.
     - serious
     - The aim takes 0.25 ns more than the budget. A layout with 0.1 ns more
       showed the padded ``u_link3`` clock 0.2 ns later at sign-off than in
       the estimate (-0.116 ns, 19 endpoints).
     - Sign-off ``slack``, func and mbist at the slow corner, on the memory
       to read register and BIST capture endpoints (run record Speed 02).
   * - F56
     - Four taps per gated run cannot hold the BIST capture flops in groups
       of eight within 200 um: the head memory's outputs alone span 622 um
       of its column.
     - minor
     - None in the layout. The specification now says that a larger or
       wider group gets a leaf tree below its tap and its flops a later
       clock.
     - Sign-off ``slack`` and ``clocks`` on the capture and compare paths.
   * - F57
     - The memories' ``BIST_EN`` pins have no timing arc, so the one-cycle
       settling that the datasheet's idle cycle needs is never timed.
     - minor
     - Not constrained in release 1.3, where the latest arrival was read
       from the layout instead. Release 1.4 constrains the 24 ``BIST_EN``
       pins by a maximum delay of one period less the setup uncertainty
       (6.893 ns) in the func and mbist modes and in the layout.
     - Release 1.3: unconstrained arrival at the farthest pin (``u_link3``)
       4.11 ns after the clock edge at the slow corner (run record Speed
       02). Release 1.4: sign-off ``slack`` times the pins; on the 1.3 layout
       the constraint left +2.778 ns, and a 3.0 ns bound failed there.
   * - F58
     - The specification's crossing margin ("more than one period") and
       the launch edges of the held buses were stale at 140 MHz.
     - minor
     - Restated with the real edges: the core uses a held bus at least
       21.4 ns after launch and the register side 66.7 ns after, against
       the 8 ns bound.
     - The register and reset runs of the testbench at 7.143 ns.
   * - F59
     - The BIST compare from ``stage2_expect_q`` to ``fail_bits_q`` failed
       by 0.448 ns in Speed 01, and moving the capture flops to the memory
       pins lengthens it.
     - minor
     - None needed once repaired at 7.143 ns.
     - Worst ``fail_bits_q`` setup slack +0.585 ns in the first layout with
       the capture flops at the pins, +0.794 ns in release 1.3 (run record
       Speed 02).
   * - F60
     - Times that are cycle counts were given at 120 MHz: the sweep pass
       (34.9 us) and the BIST run (55.5 us), and the interface gave the core
       clock as 8.333 ns.
     - minor
     - Restated at 140 MHz: 29.9 us and 47.6 us.
     - None needed: the testbench counts cycles.

Review of the soft-error handling of release 1.4
------------------------------------------------

Release 1.4 compares the entry that the mover is about to evict in C4, blocks
rows with bad parity and rows on a row-fault list of four entries, counts
scrubs in ``SCRUB_COUNT`` and frees the contexts of lost entries by a reclaim
(Soft errors in the flow table, in the specification). The plan of commit
d852aa6, that is the specification and the interface as that commit leaves
them, was read in full against the requirements, with the release 1.1 part of
Model checking of the table protocol for the pipeline's cycles. The RTL, the
testbench, the models, the run records and the layout were not read, and
nothing was run. The cases were worked by frame edge where the plan gives the
edges. These held:

* the figures: the 4,188-cycle pass and its 1,047 check cycles, two free
  check cycles in every pass with at most 512 valid places, the bound of
  1,027 passes (the worst case comes to 1,026 passes and a few cycles),
  4,301,076 cycles, 30.7 ms, 29.9 us, 0.4% of the places and the list's 48
  flops,
* one stuck row costs at most two contexts in either polarity while its
  watched entry stays, and a row is never disabled while the mover holds a
  copy of it or is about to write it,
* the sweep's removal and scrub are refused in every order of the mover's
  read, decision and write against the evicted-entry copy,
* the path-start rules with one or both rows blocked write no blocked row,
  evict from none and touch no bank twice, and a probe writes only an empty
  row,
* the reclaim never frees a free context, never releases in the cycle of a
  sweep release, and never frees by the context field of a bad-parity row,
* a BIST run or reset during an observation restarts the reclaim at context
  0, and the list and the counters survive a BIST run as registers,
* without errors the mover and the probe decide as in release 1.3, with no
  added stage, stall or latency. The decision gains one source (F68).

The review found the three serious cases and five minor ones below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 26 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F61
     - The evicted-entry copy is compared from edge 3 to edge 0, the cycle in
       which, by the new section, the lookup that read the row at edge 2
       decides. The Pipeline and Memory accesses sections give another
       cycle. A lookup reads its bank in C2 at edge 0 or 2, has its data
       registered in C3 and decides in C4, so the lookup that reads at edge
       2 decides from edge 0 to edge 1, and no lookup decides from edge 3 to
       edge 0. Case: the mover reads row R, holding V with context c, at edge
       1. An upset strikes R before edge 2, and a descriptor of V with
       ``cls_sop`` = 1 reads R at edge 2 and finds bad parity. The copy ends
       at edge 0. In the decision cycle, edge 0 to edge 1, the carry must
       still hold X, which the mover writes into R at edge 1, because that
       lookup's C3 has passed and the write is forwarded only to the lookup
       that read at edge 0. The pipeline model, in which F43 was found,
       has the same order. V is then in no compared place. The lookup misses
       and learns V with a new context, and at edge 1 V becomes the carried
       entry with c, so V is held twice with two contexts, as in F43. If V
       instead becomes the carried entry at edge 0 as the text says, X is the
       entry that no place holds in that cycle, and so is a probed head,
       which leaves the insert queue at edge 0.
     - serious
     - The text was unclear, not the timing. The edges are those at which
       the macro clocks an access (section Memory accesses): a lookup read
       at edge 2 ends its C2 there, is registered at edge 3 and decides from
       edge 3 to edge 0, the cycle of the copy. The new section now gives
       the decision cycles of both lookups of a frame and says that every
       entry the mover takes stays compared up to the write that places it.
     - Run ``mc_cases``: the table memory model flips a bit of the
       victim's row right after the mover's read, at a path start and at a
       later step, with a lookup of the flow at the next edge; the lookup
       hits with the flow's own context and the flow is learned once
       (``f43_window`` 4), and through a probe (``f43_probe_read``,
       ``f43_probe_write``). Passes; the path cases fail on the 1.3 RTL.
       Lookups deciding in other cycles of the frame were not driven one
       by one.
   * - F62
     - The reclaim's list of naming events leaves out a rotation of the
       insert queue, which the plan itself counts among the ways an entry
       moves. Behind a full stash with no retry allowed the mover probes the
       head every second frame, and in a queue that is not full a failed
       probe writes the head into the slot after the tail. Case: A (context
       7), B and D wait in slots 6, 7 and 8, head A, with all their buckets
       taken, and pass 15 observes context 7. The sweep reads slots 0 to 10
       in 11 frames, and rotations land in the frames of slots 0, 2, 4, 6, 8
       and 10. A moves to slot 9, B to 10, D to 0, A to 1, B to 2 and D to 3,
       so every slot that the sweep reads is empty and none of the three is
       read. A's flow sent one single-cell packet, which was dequeued, so
       context 7 is marked and no lookup names it. The probe's copy is not
       the carried entry, so probes do not name it either. In pass 16 the
       two checks find context 7 marked, aged and named by no stage, and
       free it while A holds it. The next learn takes context 7, and once A
       is placed its cells join the new flow's queue.
     - serious
     - Every write of an insert-queue slot names the candidate, a rotation's
       included. The text states that the sweep reads the stash and
       insert-queue slots by slot number and that both are ring buffers
       whose entries stay in their slots. The probe's copy needs no compare
       of its own: the probed head stays in its slot until the edge that
       loads its table write, and that write names it.
     - Run ``table``, rotation phase: three idle flows rotate behind a
       blocked head through their contexts' observation passes;
       ``RECLAIM_COUNT`` stays 0 and each flow keeps its context
       (``rotation_context_kept`` 2). Passes; on a copy of the RTL whose
       rotations do not name the candidate it frees contexts 6 and 7.
   * - F63
     - Rows that are scrubbed in every pass evict each other from the list.
       Case: the list is free, its pointer at entry 0, and a bit sticks at 1
       in five rows S1 to S5, so zeros read bad and each row is scrubbed once
       per pass, in sweep order. In pass 1, S1 to S4 take entries 0 to 3 and
       S5 replaces entry 0. In pass 2, S1 replaces entry 1, S2 entry 2, S3
       entry 3, S4 entry 0 and S5 entry 1, and every later pass repeats this,
       so each row finds its entry replaced by the fourth scrub after its
       own. No row is ever disabled, ``ROW_FAULT_FULL`` stays 0, and
       ``ROW_FAULT0`` to ``ROW_FAULT3`` show only watched entries, as after
       upsets. Over every start pointer and every order of the five rows, at
       most three are ever disabled. With the bits stuck at 0 instead (zeros
       read good), each of the five rows loses a flow at every placement
       after its scrub, without bound, and each flow lost with an open
       packet keeps its context and a cell until reset. A failed bit line,
       one wrong bit in every word of a bank and so within the fault model,
       does the same over 256 rows. The plan bounds the cost for up to four
       disabled rows and lets only a fifth row cost a context per loss.
     - serious
     - A watched entry holds an age, the pass ends since its scrub, and is
       replaced only at age 2, so a row whose zeros read bad is always
       disabled at its second scrub one pass later. A scrubbed row that
       finds no free or old entry is not recorded and sets
       ``ROW_FAULT_FULL``. The specification states the cost of a fifth
       stuck row and of a failed bit line. (A flag set by a good read of
       the row, as first proposed, frees the entry of a row whose zeros read
       good at once, which the age does not.)
     - Run ``table``, stuck-rows phase: five rows of one bank stuck in
       each polarity under traffic; four end disabled, the fifth is not
       recorded and sets ``ROW_FAULT_FULL``; one context lost per row where
       zeros read bad, two per disabled row and three in the fifth row where
       they read good. Passes; on the 1.3 RTL 34 to 117 contexts are lost
       per row.
   * - F64
     - The reclaim's first check sets the age bit that the sweep uses, so it
       ages live flows in error-free traffic. Case: flow K holds context 5
       and an entry in way 0, bank 0, row 100, and sends one single-cell
       packet every 20 us (2,800 cycles), closer than one pass. Context 5 is
       checked in pass 12. K's last cell is dequeued 10 cycles before that
       pass, which marks context 5 and clears its age bit. The first check,
       at the empty row 0, sets the age bit, and the second frees nothing
       because K's lookup in pass 11 set the flag. At frame 100 the sweep
       finds context 5 marked and aged and retires K, and K's next packet,
       about 2,790 cycles into the pass, misses and is learned again. In
       release 1.3 that visit only set the age bit. The specification's
       rule that a flow whose packets come closer than one pass keeps its
       context no longer holds, once per context in every 1,024 passes.
     - minor
     - The reclaim checks a context only if the flag is clear at the end
       of its observation pass. A live flow's entry is read by the sweep or
       moves in that pass, so the flag is set and its age bit is never
       touched. (Reading the mark alone, as first proposed, needs a second
       512-way select of the marks.)
     - Run ``table``, reclaim phase: a flow with a packet every 2,790
       cycles across its context's check pass keeps its context. Passes.
   * - F65
     - A clear of a ``ROW_FAULT`` entry can forget a stuck row's first
       scrub, and the bound of two contexts then fails. Where a write and a
       scrub meet on entry n the write wins, also when the scrub records
       another row. Case: entry 3 is free, and software clearing all four
       entries writes ``ROW_FAULT3`` at the edge at which the first scrub
       of a stuck row S, with zeros reading good, takes entry 3. S is not
       recorded. It has lost the entry that it held, it loses one flow
       before its next scrub makes it watched and one more before it is
       disabled, three contexts in all. The interface also gives a write to
       every entry the same meaning, and the plan speaks of clears of the
       list. Software that clears each entry it reads, the usual handling
       of a log register, removes a stuck row's watched entry at every
       poll, so a row whose second scrub comes after the poll is never
       disabled and loses a flow at every placement.
     - minor
     - A write frees only a disabled entry, and a watched entry leaves the
       list only by replacement. A scrub then never meets a write on one
       entry, because the sweep does not scrub a disabled row and a new row
       does not take a disabled entry. The interface says which entries
       software clears.
     - Run ``table``, row-fault phase: a write to a watched entry is
       ignored and a disabled entry is freed by a write. Passes. A write at
       the very edge of a scrub and a polling loop were not run.
   * - F66
     - Three register outcomes cannot be checked from the interface, which
       the requirements ask for wherever requests meet on one resource. The
       read value of ``ROW_FAULTn`` [16] in a disabled entry is not given,
       since a second scrub sets ``DISABLED`` and nothing says whether
       ``WATCHED`` stays 1. ``ROW_FAULT_FULL`` is not given when a scrub
       that finds four disabled entries meets a ``ROW_FAULT`` write at one
       edge, which sets and clears it together. A ``ROW_FAULT`` or
       ``STATUS`` read, and a ``ROW_FAULT`` write, at the edge at which the
       sweep or the mover uses that row's state have no row in Requests that
       meet.
     - minor
     - State the read value of each state, which of the set and the clear
       of ``ROW_FAULT_FULL`` wins, and add the meeting cases with a free
       order for reads and for the use of a row whose entry is written.
     - Run ``table``, row-fault phase, reads every entry state. The
       meetings at one edge were not run.
   * - F67
     - The interface says that ``LEARN_COUNT`` minus ``RETIRE_COUNT`` minus
       ``RECLAIM_COUNT`` counts the live flows and the contexts lost with an
       open packet. A context whose entry was lost with its queue empty and
       its packet closed is neither until the reclaim frees it, up to 1,027
       passes later, and one whose queue still holds cells stays outside
       both until they are dequeued. Case: an upset loses the idle flow K
       (context 3), and K's next packet learns context 4. For up to 30.7 ms
       the difference is one more than the live flows, with
       ``OPEN_PACKETS`` unchanged. Such a context also holds ``TABLE_EMPTY``
       at 0, so seed writes are ignored until it is reclaimed, or until the
       next reset or BIST run when its packet was open. The release 1.3
       text said so (F42), and the release 1.4 text dropped it.
     - minor
     - The difference is the number of allocated contexts: live flows,
       contexts whose entry was lost and that the reclaim has not yet freed,
       and contexts lost with an open packet. The effect on ``TABLE_EMPTY``
       and on seed writes is stated again.
     - The testbench's context balance (``FREE_CTX`` plus ``LEARN_COUNT``
       equals 512 plus ``RETIRE_COUNT`` plus ``RECLAIM_COUNT``) holds in the
       1.4 phases of ``table`` and ``mc_cases``.
   * - F68
     - Figures of release 1.3 stand beside the new logic. Clock gating gives
       14 event counters with one gate each, 71 gates and 6,873 flops, and
       Clocks and crossings says that the 71 gates take ``scan_en``, while
       release 1.4 adds two counters and 48 list flops and does not say
       whether they are gated. The decision estimate counts 25 sources, and
       the copy makes 26. With the 950 cells of the cost table, depth 11
       gives about 31,150 logic cells and depth 10 about 30,650, nearer the
       30,000 by which the depth paragraph chooses ``STASH_DEPTH``. The cost
       paragraph cites run record Soft 01, which the repository does not
       hold.
     - minor
     - The depth stays 11: it was fixed at the RTL freeze, and release 1.4
       must behave as 1.3 without errors, which the depth sets. The counts
       of gates, counters and decision sources are corrected from the
       synthesis of release 1.4, and the cost table is marked as an
       estimate with the measured count in the run record.
     - Synthesis of release 1.4: 34,334 cells and 7,048 flops (run record
       Release 03).
   * - F69
     - Found while the RTL was written, not by the review, which took it
       that a free context is never marked. Releases up to 1.3 write the
       retire mark at every dequeue, an empty one included, so a scheduler
       dequeue of a free context marks it. If that context is the reclaim's
       candidate, no entry names it, the two checks pass, and it is freed a
       second time: ``FREE_CTX`` would read 513.
     - serious
     - A dequeue writes the mark only when it returns a cell, as the
       interface's rule that an empty dequeue changes no state already
       said. A select of the candidate's free-map bit, tried first, cost
       about 1,500 cells.
     - With the release 1.3 testbench, the ten runs without injected faults
       print the same lines on the 1.4 RTL as on the 1.3 RTL. No run
       dequeues the reclaim's candidate while it is free; that case was not
       run.

Review of the idle age of release 1.4.1
---------------------------------------

Release 1.4.1 changes when the sweep may free an idle context (Sweep and
Context life, in the specification): a move of the entry clears its age bit,
and a pass bit frees a context that the mover keeps moving. The change of
commit f599efe was read against the requirements, the plan, the
specification, the interface and this table, with the RTL of the retire map,
the table unit, the mover, the sweep and the entry queue for the edges.
Nothing was run. These held: a landing in a row or slot that the sweep checks
in the same frame is refused or finds the age bit cleared, a rotation in a
full queue moves no entry, a probe's head stays in its slot until its write,
the reclaim's first check cannot age a live flow because every move sets its
flag, and the clears fall only at mover accesses that the 8,388-cycle bound
already counts. F70 and F73 were found after release 1.4, F71 and F72 by the
review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 26 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F70
     - A move leaves the age bit set. Flow A (one cell) sits in way 0 at
       row 7 and is aged by the sweep after its cell is dequeued. 655 cycles
       after the dequeue a new flow's path evicts A into its way-1 row 150,
       which the sweep reaches later in the same pass and frees A. A's next
       packet, 3,254 cycles (0.78 pass) after the dequeue, is learned again.
       Rotations into another insert-queue slot and stash retries put back at
       the tail do the same.
     - serious
     - Every move of an entry into another place clears its context's age
       bit, so the two visits that free it are of one place, a pass apart.
     - Run ``table``, phase age: on the release 1.4 RTL 3 of 3 evictions,
       3 of 14 packets of a rotating flow and 3 of 42 packets of stashed
       flows found their flow retired and learned again; on release 1.4.1
       none did.
   * - F71
     - With F70's fix alone, dead flows that the mover keeps moving are never
       freed. Three dead flows share buckets A and B, one in each and one in
       the stash. Any retirement elsewhere reloads the retry budget, so the
       stashed flow is retried at least once a pass, and each failed path
       moves all three and clears their age bits. Under steady churn the
       contexts and the stash slot stay taken, and eleven such groups fill
       the stash (review R3 again).
     - serious
     - A pass bit per context: at the second pass start after its last
       decision a marked context turns to a state that every visit frees and
       no move clears. It is freed at most 12,576 cycles after that decision
       if no move carries its entry across the sweep's position. 512 flops.
     - Run ``table``, phase age_liveness: three dead flows whose rows took
       464 writes are freed 6,824 to 11,033 cycles after their last
       decision. With the restart alone (commit c44b4b8) none is freed
       within 12,627 cycles, and the release 1.4 RTL frees one after 3,210
       cycles, under one pass. The mutants of the pass bit's own release
       (111 and 112 of the clean run of 6bed335) survive: the phase's moves
       come in bursts, and its flows are freed through the age bit between
       them, so no test yet shows a release by the pass bit.
   * - F72
     - The sweep can free a carried entry. Idle flow V, aged at its row, is
       taken into the carry by an eviction at the edge that starts the frame
       in which the sweep visits the carried entry; the check finds V marked
       and aged and frees it about 100 cycles after its ageing. The
       specification's sentence that the sweep never frees a carried flow
       was wrong.
     - minor
     - Taking an entry into the carry (a path start or an eviction) also
       clears its age bit, one edge after the take. Row landings clear one
       edge later, so one restart port serves both.
     - Run ``table``, phase age_liveness: four aged victims taken into the
       carry in the frame of the sweep's visit there; none is retired. On
       the release 1.4 RTL and on commit c44b4b8 all four are retired and
       learned again.
   * - F73
     - The trunk rule of the requirements names no clock, and the plan gave
       it to ``clk_core`` alone. The ``clk_reg`` tree's upper levels kept the
       tree builder's rule, which doubles only the spacing, and the trunk
       check walked ``clk_core`` only. Read again on the release 1.4 layout,
       the check finds 37 faults on 21 ``clk_reg`` trunk nets.
     - minor
     - The tree hook gives the doubled rule to every net of both clocks from
       the root to the last buffer level, and the check judges both clocks.
     - The trunk check on the release 1.4.1 layout: 0 faults on both clocks
       (run record Release 04). Its test spoils a ``clk_reg`` trunk net.
