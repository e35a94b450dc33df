Roller-FQM specification
========================

Roller-FQM is the per-flow queue manager of the fiber-node traffic manager. It
learns flows into a two-way cuckoo-hash table, gives each flow a queue context,
links 64-byte cells into one list per context and hands cell addresses to the
buffer writer and the scheduler. It is one flat block, ``roller_fqm``, in IHP
SG13G2 at 140 MHz (7.143 ns), with 14 SRAM macros and about 30,000 cells.
Release 1.4 is this 140 MHz grade. It adds the handling of soft errors and
stuck bits in the flow table (section Soft errors in the flow table) to release
1.3, which it replaces with the same ports, pins and outline. Release 1.3 is
the same design without that handling, and release 1.2.1 is release 1.3 laid
out for 120 MHz (8.333 ns).

What the block shows at its ports and registers, with every latency and every
case in which two requests meet, is given in the Roller-FQM interface. This
document gives the design behind it: the units, the pipeline, the memories, the
hazards and their rules, the resets and the BIST, and the floorplan, power grid
and clocking with the sizes and margins that they rest on.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - unit
     - function
     - memories
   * - lookup pipeline
     - descriptor intake, two seeded CRC bucket hashes, table read, one-cycle
       hit decision
     -
   * - flow table
     - two ways of two banks, 256 rows each, 1,024 entries
     - 4 x RM_IHPSG13_1P_256x64_c2_bm_bist
   * - relocation engine
     - insert queue, stash, cuckoo mover (at most 16 moves per path), table
       sweep
     -
   * - context manager
     - 512-bit free map with a two-level search, retire marks, packet state,
       head and tail tables
     - 2 x RM_IHPSG13_2P_512x32_c2_bm_bist
   * - cell list manager
     - links of 4,096 cells with end flag and parity, and the free list
       threaded through the same words
     - 8 x RM_IHPSG13_2P_512x16_c2_bm_bist
   * - register port
     - four-phase handshake on ``clk_reg``, register file and counters on
       ``clk_core``
     -
   * - memory BIST
     - March C- on all 14 macros in parallel through their BIST pins
     -

The lookup pipeline, flow table, relocation engine and free map form the
table side (``u_table``). The context manager's tables, the cell lists and the
buffer writer and scheduler ports form the queue side (``u_queue``). The table
side hands each descriptor to the queue side once, five edges after its
acceptance, with its context, a drop flag and a flag for a newly learned
context.

``STASH_DEPTH`` sets both the stash and the insert queue. The specification
allows 8 to 32 and asks for the depth whose synthesized cell count comes
nearest 30,000. The first full synthesis put depth 8 nearest. After the hash
and forwarding rework we took the count again before the RTL freeze: depth 10
gives 29,699 logic cells, depth 11 gives 30,206 and depth 12 gives 30,290
(buffers, ties and memories aside), so the depth is 11. Every stash and
insert-queue entry is compared with the key in the decision cycle, so the
depth also sets the hit path, and the chosen depth must meet that cycle's
timing and show no lost slot in the insert-storm run.

Pipeline
--------

The block works in two-cycle slots, and at most one descriptor and one dequeue
are accepted per slot. On the flow-table banks the first cycle of every slot
(phase A) belongs to the lookup and the second (phase B) to the relocation
engine and the sweep. Two slots form a four-cycle frame, in which the mover
owns the phase B of the first slot and the sweep that of the second. On every
two-port macro, port A belongs to the enqueue side and port B to the dequeue
side, and each port makes at most one read and one write per slot.

Descriptors reach the queue side in cycles of one parity, set by the table
side's frame counter, and dequeues are accepted in cycles of one parity, set by
``sch_deq_ready``. The two parities may be equal or opposite, and each port
keeps its reads and its writes on different cycles of its own slot in both
cases.

Cycle Cn below starts at edge n, edge 0 being the acceptance of the
descriptor.

.. list-table:: Lookup and enqueue
   :header-rows: 1
   :widths: 14 86

   * - cycle
     - work
   * - C0
     - descriptor registered at the acceptance edge, its key already rotated
       by each way's seed in front of the registers
   * - C1
     - CRC bucket of each way as one XOR tree per bucket bit, bank enables
       and rows loaded into the bank registers
   * - C2
     - one bank of each way read (phase A)
   * - C3
     - read data registered at the macro pins, key compared beside each bank
   * - C4
     - hit decision over both ways, the stash, the insert queue, the carried
       entry and forwarded table writes
   * - C5
     - context taken from the free map on a miss, key put into the insert
       queue, lookup result registered for the queue side at edge 5
   * - C6
     - port A reads the head and tail words of the context
   * - C7
     - read in flight, history compares for C8 made
   * - C8
     - newest tail word and dequeue count from the histories, packet and drop
       rules, cell taken from the free list, commit at edge 9
   * - C9
     - port A writes the tail word and either the head field (empty queue) or
       the old tail cell's link word
   * - edge 10
     - ``bw_valid``, ``bw_cell`` and ``bw_drop`` sampled

A descriptor that the table side drops goes down the same stages without a
context, so its ``bw_drop`` comes at the same latency. ``L_BW`` (Roller-FQM
interface) is one edge inside the specification's limit of 11.

.. list-table:: Dequeue, accepted at edge 0
   :header-rows: 1
   :widths: 14 86

   * - cycle
     - work
   * - D0
     - port B reads the head and tail words of the context
   * - D1
     - read in flight, history compares for D2 made
   * - D2
     - newest head, counts and packet state, emptiness, port B reads the head
       cell's link word in its link macro, commit at edge 3
   * - D3
     - port B writes the freed cell's link word (the old free top)
   * - D4
     - link data registered, new head and its flags known
   * - edge 4
     - ``sch_cell_valid``, ``sch_cell``, ``sch_cell_eop`` and
       ``sch_cell_err`` sampled
   * - D5
     - port B writes the head row: the new count, and the new head unless the
       queue became empty

A dequeue of an empty queue passes the same stages and writes nothing. The row
of the link read in D2 is the head found in that cycle, which for a second
dequeue of one context is the link word arriving in that cycle, so its bank is
known only in D2. The read enables of all eight link macros are therefore
registered in D1, and in D2 the head cell's bank bits take them away from the
seven macros that do not hold the row. Those seven keep their last output,
which D4 does not select. The registered enables are low while the functional
logic is held, so no macro enable rises next to a change of ``BIST_EN``.

Enqueues commit at edges a + 9 and dequeues at edges d + 3, and where both
commit at one edge the dequeue goes first. This single order decides every
queue length, drop, free-list pop, retire mark and event, and is the order that
the Roller-FQM interface gives with ``K_VIS``.

Every SRAM output goes into a flop at the macro pins with no logic in between,
and nothing uses read data in the cycle of the read. Each output of the link
and context macros also feeds a BIST capture flop, so it drives two flops.

Memory reads and the period
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A macro read must end in the macro's own cycle. Its budget is the slow
Liberty's clock-to-output with the 5% late derate, plus the capture flop's
setup (0.35 ns for ``sg13g2_sdfrbpq_1`` at the slews of a short stub), 0.05 ns
for the stub from the pin to that flop and the 0.25 ns setup uncertainty. What
exceeds the period is given to the macro as early clock against its capture
flops. The slow Liberty's range covers its output load and clock slew tables.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - macro
     - clock to output, ns
     - with derate, ns
     - early clock needed at 7.143 ns
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 5.04 to 5.46
     - 5.29 to 5.73
     - none (-1.20 to -0.76)
   * - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 6.25 to 6.67
     - 6.56 to 7.00
     - 0.07 to 0.51
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 6.45 to 6.86
     - 6.77 to 7.21
     - 0.28 to 0.71

The kit's datasheet gives 6.62 ns from clock to output for the 512x32 macro at
the slow corner. At 7.143 ns the two-port reads therefore fit their own cycle
only with their capture flops beside the pins and 0.25 to 0.5 ns of early
clock. At 150 MHz (6.667 ns) the 512x32 read would need up to 1.19 ns of early
clock, which its own inputs could not give up, so 140 MHz is the fastest grade
of this pipeline.

The early clock is taken from the time of the macro's inputs. The slow
Liberty's setup at the macro pins is:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - pins
     - setup, ns, over the slew tables
   * - ``ADDR``
     - -1.27 to -0.07
   * - ``DIN`` and ``BM``
     - -1.10 to -0.12
   * - ``MEN``, ``WEN``, ``REN``
     - -0.61 to +0.97, above 0.5 only for input slews over 0.35 ns

The clock script reads each macro's clock-to-output at its placed load from the
timer, derives the early clock from the budget above with 0.25 ns added,
because a padded memory's clock came out 0.2 ns later at sign-off than in the
estimate before routing (run record Speed 02), and aims the macro's clock that far ahead of the
earliest flop that captures its outputs (Clock distribution). The table banks,
whose reads fit, keep 0.3 ns of early clock, so that their address and data
meet the fast corner's hold (up to 0.64 ns in the fast Liberty) through the
launch registers' own delay. After the repairs the script reports the worst
setup slack at each macro's inputs.

Rate
~~~~

The required rate is one lookup, one enqueue and one dequeue per slot, which is
60 M operations per second each. The worst line case is 65-byte packets at
20 Gb/s. With 20 bytes of preamble and gap per packet that is 29.4 M packets
per second of two cells each, or 58.8 M cells per second. The margin is
therefore 2%, so no slot may be lost in ordinary operation.

Learning is slower than lookup. A new flow without a collision takes two mover
frames, or one when its start shares the previous path's last access, so new
flows that arrive in every slot fill the insert queue. The queue never stops
``cls_ready``. A new flow that finds it full is dropped with its packet and
counted, and the flows already learned keep the slot rate (section Insert,
move, stash and sweep).

The testbench's run ``workload`` measures the rate in three windows:

* a random-key window with the table lightly loaded,
* a design-load window with random keys and 480 to 512 live flows, in which
  flows retire and new ones are learned throughout, so that relocation runs
  in all four banks,
* a crowded window whose keys fall into six of every eight rows of both ways,
  which loads the 768 reachable entries past the two-way limit.

``FIGURE cycles_per_cell`` is the worse of the first two windows, counted in
cycles per enqueued cell, and neither window may drop a new flow for want of a
table place. The crowded window is an overload test: every cell of a learned
flow must be taken at the slot rate and queued, and the block must not
deadlock, while new flows may be dropped and counted. Its figures are
reported beside the target but do not count against it.

At main commit ec8a6fb the random-key and design-load windows gave 2.000
cycles per enqueued cell at seeds 1, 2 and 3, with no drop, 492 to 506 live
flows and 83 to 177 moves in the design-load window, and a latency of 10
cycles. The crowded window took a descriptor in every one of its 2,000 slots
at every seed, with 0, 14 and 1 learn drops and 858 moves at seed 1. The
figures of each window are in run record Rate 02.

Memory accesses
---------------

Each cell address c[11:0] selects link macro c[11:9] and row c[8:0]. A table
bucket b[8:0] selects bank b[8] and row b[7:0] of its way. During a BIST run
the controller owns every macro through its BIST pins.

.. list-table:: Flow-table banks (single port, one access per cycle)
   :header-rows: 1
   :widths: 19 27 27 27

   * - macro edge of the frame
     - 0 and 2 (phase A)
     - 1 (phase B, mover)
     - 3 (phase B, sweep)
   * - access
     - lookup read of one bank in each way (C2)
     - write of the carried entry into one bank, and read of one bank in the
       other way (of both ways when a path starts)
     - invalidation write of one bank, and read of the next bank in sweep
       order
   * - during the initialization sweep
     - write of row zero in all four banks
     - the same
     - the same

Every bank access is set up in a register at one edge and made by the macro at
the next, so the owner of each access is fixed by the frame edge at which the
macro clocks it. Every write falls on a phase B edge, one bank per edge, and
exactly one table write, that of edge 3, falls between a lookup's read at edge
2 and its decision.

A phase B access touches at most three banks, when a path's last write
carries the next path's start, and it never touches one bank twice, so every
bank makes at most one access per cycle. A lookup reads
the bank of its bucket in each way and leaves the other bank of each way idle.

The four banks take their write data from one register, which is loaded in
every cycle. Each bank's data pins are held low except when that bank writes
(``A_MEN`` and ``A_WEN`` both high), since a data pin that toggles costs power
at every edge whether the macro is enabled or not.

.. list-table:: Two-port macros
   :header-rows: 1
   :widths: 14 7 57 22

   * - macro
     - port
     - access
     - cycle
   * - head table
     - A
     - read, row of the enqueue's context
     - C6
   * - head table
     - A
     - write of [14:0] under the bit mask, enqueue into an empty queue
     - C9
   * - head table
     - B
     - read, row of the dequeue's context
     - D0
   * - head table
     - B
     - write of the count [28:15], or of every bit when a head follows
     - D5
   * - tail table
     - A
     - read, row of the enqueue's context
     - C6
   * - tail table
     - A
     - write, for every enqueue or drop that names a context
     - C9
   * - tail table
     - B
     - read, row of the dequeue's context
     - D0
   * - link 0 to 7
     - A
     - write of the old tail cell's link word, in one macro
     - C9
   * - link 0 to 7
     - A
     - free-list refill read, in all macros
     - the cycle after a pop, then every second cycle
   * - link 0 to 7
     - B
     - read of the head cell's link word, in its macro
     - D2
   * - link 0 to 7
     - B
     - write of the freed cell's link word, in one macro
     - D3
   * - all ten
     - A
     - initialization writes, one row per cycle
     - the first 512 cycles after the datapath reset releases

The two ports of a macro have no conflict handling. A read and a write of one
word on the two ports in one cycle return the old word, and the design never
relies on it, because every such pair is covered by a forwarding rule below.
Two writes of one word in one cycle must never be issued, and the queue unit's
testbench holds an assertion on it at the head table and every link macro (the
tail table's port B never writes).

The initialization sweep writes, through port A, the head and tail tables to
zero and every link word to the initial free list (link[c] = c + 1 modulo
4,096), 512 rows per macro in parallel, and the table banks to zero in 256
cycles. It lasts ``INIT_CYCLES`` (Roller-FQM interface).

.. list-table:: Queue-side words
   :header-rows: 1
   :widths: 16 84

   * - word
     - bits
   * - link (16)
     - [11:0] next cell, [12] end flag of the next cell, [13] error flag of
       the next cell, [14] parity of [13:0], [15] zero. A free cell holds the
       next free cell and no flags.
   * - head (32)
     - [11:0] head cell, [12] its end flag, [13] its error flag, [14] parity
       of [13:0], [27:15] dequeue count modulo 8,192, [28] parity
       of [27:15], [31:29] zero
   * - tail (32)
     - [11:0] tail cell, [24:12] enqueue count modulo 8,192, [25] packet
       open, [26] discard, [27] parity of [26:0], [31:28] zero

The flags of a cell travel in the link word of the cell before it, or in the
head word for the head cell, so the dequeue learns a cell's flags with the
pointer to it. The head word has two parity fields because an enqueue into an
empty queue writes [14:0] alone under the bit mask while the dequeue side owns
the count. The queue length is the enqueue count minus the dequeue count modulo
8,192, and it never exceeds 4,096, so the difference is exact.

Hash and table entry
--------------------

Each way hashes the 48-bit key with its own seed (``SEED0``, ``SEED1``) and
polynomial. Way 0 uses 0x04C11DB7 (CRC-32) and way 1 uses 0x1EDC6F41
(CRC-32C).

1. Rotate the key left by ``SEEDw[5:0] mod 48`` bits.
2. Load a 32-bit register with ``SEEDw``.
3. For each bit d of the rotated key, bit 47 first: shift the register left by
   one and, if the bit shifted out differed from d, XOR the polynomial into
   it. There is no reflection and no final XOR.
4. The bucket is bits 8:0 of the register, so the bank is bit 8 and the row
   bits 7:0.

A CRC is linear over GF(2). For a fixed key length the register's start value
adds only a constant to the result, so a seed used only as the start value
would XOR every bucket with the same constant. That permutes the buckets but
never changes which keys share one, and a set of keys that overloads a bucket
would do so under every seed. Rotating the key by the seed changes the linear
map itself, so a new seed changes the sets of keys that collide. Only 48
rotations exist, so each way has 48 distinct collision patterns, and the rest
of the seed only permutes buckets within one pattern. The RTL may add the
start value's constant after a CRC from zero, which gives the same bucket.

.. list-table:: Buckets at the reset seeds (0xFFFFFFFF and 0x0000FFFF), computed from the steps above
   :header-rows: 1
   :widths: 34 33 33

   * - key
     - way 0 bucket
     - way 1 bucket
   * - 0x000000000000
     - 0x072
     - 0x09D
   * - 0x000000000001
     - 0x0EA
     - 0x155
   * - 0x0123456789AB
     - 0x157
     - 0x152
   * - 0xFFFFFFFFFFFF
     - 0x07D
     - 0x0F8

A table entry is one 64-bit word:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - content
   * - [47:0]
     - key
   * - [56:48]
     - context
   * - [57]
     - valid
   * - [58]
     - parity, the XOR of bits [57:0]
   * - [63:59]
     - zero

The context and valid bits sit next to the key, so that the per-bank compare
and the context lie together beside the read register.

An entry with bad parity is treated as absent and counted in
``PARITY_COUNT``, once per lookup even when both ways show it. Its key,
context and valid bits are never used. How release 1.4 keeps the table
consistent through soft errors and stuck bits, and what release 1.3 did, is
given in section Soft errors in the flow table.

Insert, move, stash and sweep
-----------------------------

A key is present if it is valid in either way's bucket, in the stash, in the
insert queue, or is the entry that the mover carries. A key is held in exactly
one of these places while it is live. Every place is compared with the key in
C4, so a present key always hits, also while it moves.

Insert
  A miss with ``cls_sop`` = 1 takes the lowest free context from the free
  map and puts the key with that context into the insert queue in C5. The free
  map searches its next state, so two allocations in consecutive slots get
  different contexts. A miss that finds the insert queue full in C5 is
  dropped instead, takes no context and counts in ``LEARN_DROP_COUNT``. The
  later cells of its packet miss and are dropped as continuations, so the
  packet is dropped whole. ``cls_ready`` does not depend on the insert queue,
  so an overloaded table costs new flows and never the slots of learned
  flows.

  Full means that the queue's level in C5 is ``STASH_DEPTH``, holes left by
  the sweep included. A dropped miss is never written into the queue,
  so the next descriptor of its key, whose C4 compare would have seen the
  new entry, misses as well. A miss that finds both no free context and a
  full queue counts in ``LEARN_DROP_COUNT`` too.

Move
  The mover works one step per frame. It takes the insert-queue head as its
  carried entry and reads both of its buckets. In its next frame it
  writes the entry into a bucket that is empty (way 0 first), or else evicts
  the way 0 entry and carries that. Each eviction writes the carried entry
  into one way and, in the same access, reads the evicted entry's bucket in
  the other way. A path ends when that bucket is empty, or after 16
  evictions, when the last carried entry goes into the stash. A row with bad
  parity or a disabled row is neither empty nor evicted, and section Soft
  errors in the flow table gives the mover's rule for it. A path starts only while the stash has a free entry, so a
  path that fails always has a place. When a path ends with a write and the
  next start reads no bank that the write uses, the start shares that
  access. A probe (see Stash) never shares an access with a path's write.

Stash
  At 512 flows the table is at half load, the limit of two-way cuckoo
  hashing, so stash entries are routine. The mover retries the oldest stash
  entry whenever the insert queue is empty, and also whenever the stash is
  full, even if the insert queue is not empty. A retry takes the entry out of
  the stash as its carried entry, so a path that fails again has a free stash
  entry to return to. Once a path has failed, a retry seldom succeeds before
  the sweep empties a table slot, so retries are limited by a budget. Each
  table entry that the sweep removes reloads it to ``STASH_DEPTH``, and each
  failed retry takes one. The budget is empty after reset, so no stash entry
  is retried before the first removal. The sweep removes a stashed entry by
  clearing its slot, and the stash counts that hole as used until its head
  passes it. A full stash that holds such a hole is therefore retried without
  the budget, at most ``STASH_DEPTH`` - 1 times, until the hole reaches the
  head and frees a slot for inserts.

  While the stash is full no path that evicts can start, because a failed
  path would have nowhere to go. The mover then probes the insert-queue
  head instead: it reads the head's two buckets without taking the entry out
  of the queue, and in its next frame writes the entry into a bucket that is
  empty (way 0 first), taking it out of the queue at the
  same edge. This is a path of length zero, which can never fail. If both
  buckets are taken, nothing is written and the head entry moves to the tail
  of the queue, so that the next probe tries the next new flow. A new flow
  whose own bucket has room is therefore placed even while the stash is full,
  and the others wait in the insert queue until the stash drains, while
  further new flows are dropped when the queue is full. A retry already under
  way when a removal reloads the budget may have passed the freed slot, so
  its failure is not charged to the new round.

  A retry goes first whenever one is allowed, that is within the budget or
  to pass a hole, and the probe runs only when no retry is allowed. Probes
  and rotations neither use nor reload the budget. The probe read is the
  mover's phase B access, loaded at edge 0 like a path's start. The decision
  follows in the next frame, and the write, or the rotation, is loaded at
  the next edge 0, so one probe takes two frames. In the decision cycle the
  mover checks that the queue head is still valid. The sweep removes held
  entries only at edge 2, the edge before that cycle, so a probed head that
  it removed is seen there, and the probe then writes and rotates nothing.
  Learns enter the queue at edges 1 and 3 and the mover takes or rotates
  only at edge 0, so a rotation never meets a learn. In a full queue the
  head slot is also the tail slot, and a rotation only moves the pointers.
  The probed entry stays in the queue, where C4 and the sweep see it, until
  the edge that loads its write. The mover holds a copy only for that write
  and does not count it as a carried entry.

Sweep
  The sweep visits one place per frame: the 1,024 table entries by row and
  bank, then the stash entries, the insert-queue entries and the carried
  entry. It reads a table entry at edge 3, takes it as its candidate at edge
  1, asks the queue side in the cycle after edge 1 and, if the entry names a
  marked context and every rule of the next section holds, commits at edge 2.
  The row is written with zeros at edge 3, or the held entry is removed at
  edge 2, and the context is freed. Because the carried entry changes at every
  mover step while a path runs, the check one frame after its read always
  finds it written, so the sweep never frees a carried flow. Such a flow is
  freed once it lands in a row or the stash. A pass visits
  1,024 + 2 x ``STASH_DEPTH`` + 1 places, which at four cycles each is 4,188
  cycles (29.9 us) at ``STASH_DEPTH`` = 11. A marked context is normally aged
  at the first visit and freed at the next. An invalidation that is refused
  is tried again on the next pass.

  A table row whose 59 bits have odd parity is a scrub candidate instead
  (since release 1.1). The flag is set at edge 1 from the row read at edge 3,
  its valid, key and context bits are not used, and the queue side is not
  asked. The scrub commits at edge 2 unless the row was written since the
  sweep read it, is held by the mover for a move not yet written, or is
  disabled, and the row is written with zeros at edge 3 by the removal's own
  write. The write enters the write history, so a lookup that read that bank
  and row at the edge before gets the empty entry. A scrub frees no context,
  counts no retirement, touches no retire mark or age bit, and does not
  reload the stash retry budget. Each committed scrub counts once in
  ``SCRUB_COUNT`` and enters the row-fault list (section Soft errors in the
  flow table). A refused scrub is tried again on the next pass, with no bound
  while the mover happens to read the row at that moment in every pass.
  Stash, insert-queue and carried entries are registers and have no parity.

  An entry that the mover moves across the
  sweep's position, from a row not yet visited to one already visited, is
  missed for that pass, so the time from the mark alone has no bound.

  The bound is counted from the later of two events: the last enqueue or drop
  decision or dequeue of a cell that names the context, which sets its mark, and the
  last mover access to the place that holds its entry (a write, a read at
  the start of a path or as the next victim, a shift of the insert queue, or
  a stash retry, a probe read or a rotation of the insert queue). After that time the entry stays in one place and no lookup
  names the context. A mover copy of the row taken at that time is dropped
  at the next mover step, so only a sweep read made within one frame after
  that time can still be refused. The sweep reads every place once in each
  pass, so its next read comes at most one pass after the refused one. That
  read sets the age bit if it is not set yet, and the read one pass later
  frees the context three cycles after it. The release reaches ``FREE_CTX``
  and ``RETIRE_COUNT`` within five more cycles. A marked context is therefore
  freed at most 2 x 4 x (1,024 + 2 x ``STASH_DEPTH`` + 1) + 12 cycles after
  the later of the two events, 8,388 cycles at depth 11. The testbench holds
  this bound in run ``table``, with a flow carried across the sweep and after
  its random traffic.

  Every move that puts an entry into another place clears the age bit of its
  context (section Context life gives the bits): taking it into the carry (a
  path start or an eviction) and pushing the carried entry into the stash (a
  path that failed, or a stash retry put back at the tail) clear it at the
  next edge, a rotation that writes the insert-queue head into another slot
  at the next edge too, and a mover write into a table row (a placement, the
  write of an eviction, a probe's placement) one edge later. Each clear lands
  before the sweep can check the entry at its new place. A rotation in a full
  insert queue leaves the entry in its slot and clears nothing. So an aged
  context is freed only at the next visit of the same place, one pass later.

  Moves cannot hold a context for ever. An entry that the mover keeps moving
  more often than once a pass, one in the stash whose retries the table
  releases keep reloading, the entries of its cuckoo path, or one that
  rotates in an insert queue that is not full, is freed by its pass bit
  instead: at the first visit of its place after the second pass start since
  its last decision, at most 3 x 4 x (1,024 + 2 x ``STASH_DEPTH`` + 1) + 12
  cycles (12,576 at depth 11) after that decision if no move carries it
  across the sweep's position in that pass. No bound is given while moves
  keep carrying it across. A stash retry often places its entry into a row
  that the sweep has already passed, and rotations in an insert queue that is
  not full can carry it across for many passes in a row at depths such as 32.

  Either way the visit that frees a context comes at least one pass (4,188
  cycles at depth 11) after its last decision, and a flow whose packets come
  closer than one pass keeps its context however the mover moves its entry.

Context life
------------

Each context has a queue length (enqueue count minus dequeue count), a packet
state (open, and within open, discard), a retire mark and an age bit.

* After every enqueue or drop decision that names context c, and every
  dequeue of c that returns a cell, the mark is set to (length = 0 and packet
  closed) and the age bit is cleared. A first cell that is dropped on a newly
  learned context therefore leaves it marked, and the sweep frees it. A
  dequeue of an empty queue writes neither, so a free context is never
  marked. Releases 1.0.1 to 1.3 also wrote the mark at such a dequeue, which
  marked a free context that the scheduler asked for and let an idle flow's
  empty dequeues hold off its retirement. Release 1.4 keeps to the rule that
  an empty dequeue changes no state, because the reclaim relies on free
  contexts being unmarked.
* A sweep visit that finds the context marked and its age bit clear only sets
  the age bit. The context is freed at a later visit that finds it marked and
  aged, so it must stay idle, with no decision naming it, from one visit to
  the next. A move of its entry into another place clears the age bit too
  (section Sweep), so both visits are of the place where the entry stays, one
  pass apart.
* Each context also has a pass bit, which the first pass start after its
  last decision sets while it is marked. At the second pass start a marked
  context with the pass bit set becomes mark 0, age 1 and pass 1. That state
  counts as marked and aged for every rule below, no move clears it, and a
  decision or release clears all three bits. Two pass starts lie more than one
  pass apart, so this frees no context earlier than the age bit does.
* A flow whose packets come closer than one sweep pass (29.9 us) therefore
  keeps its context and its table entry between packets. Without
  the age bit, a flow that sends one two-cell packet every 17.4 us (512 flows
  at 29.4 M packets per second) has an empty queue at most sweep visits, and
  nearly every active flow would be freed and learned again once per pass,
  about one learn every 8.2 cycles, which is faster than the mover places new
  flows (Roller-FQM design review, F28).
* The sweep invalidates an entry whose context is marked and frees the context
  in the same cycle, but only if all of these still hold in its write cycle:

  - the place was not written since the sweep read it, counting the edge of
    the read itself, and taking an entry out of the insert queue or the stash
    into the carry counts as a write,
  - the mover does not change the place in the write cycle itself,
  - the mover holds no copy of that row, read at the start of a path or as
    the next victim, that it has not yet written back,
  - the mark and the age bit are still set,
  - no descriptor between the hit decision (C4) and its enqueue or drop
    decision names that context.

  Otherwise the invalidation is dropped and retried on a later pass.
* The table side refuses the invalidation if a lookup in C3 carries the
  entry's key, or one in C4 or C5 names the context. The queue side answers,
  in the same cycle, whether the mark is set and whether any of its stages
  from the lookup result to the enqueue commit names the context. Only when
  both agree is the context freed. The queue side clears the mark, and that
  clear wins over a mark written at the same edge.
* A lookup that read the row before the invalidation and decides after it
  sees the invalidation by forwarding, so the stages above are the complete
  set.

A context whose entry was lost to bad parity is freed by the reclaim instead
(section Soft errors in the flow table).

A context is never free while an entry names it, a cell is queued on it or a
packet is open on it. A packet therefore stays in one context up to its last
cell, even if the classifier pauses in its middle and the queue runs empty.

Cells and packets
-----------------

The free list is last in, first out. A pop takes the free head, and a freed cell
is pushed at the head. After the initialization sweep it holds 0, 1, 2, up to
4095. One cell is kept in reserve for every open packet, so the last cell of a
packet is always queued. The queue and drop rules for each packet state are
given in the Roller-FQM interface. A drop in the middle of a packet puts it in
discard. The following cells are dropped, and its last cell is queued with the
error flag, so two packets are never joined and a packet with a hole is always
flagged.

Parity is checked on every head, tail and link word that a decision uses and
formed again on every write, so one stored error counts once in
``PARITY_COUNT``. An error in a pointer is counted but not corrected, and the
queue goes on with the word as read.

Soft errors in the flow table
-----------------------------

The block serves 20 years at 125 C in a street cabinet, so the table banks
will see upsets, bits that flip once and are good again after the next write,
and may develop stuck bits, which read one value whatever is written. Each
entry has one parity bit, so both show as a row with bad parity, as long as
one bit of a word is wrong at a time, which is the fault model of this
section. The queue
side's head, tail and link words have their own parity and are not covered
here (section Cells and packets).

Release 1.4 gives the outcomes below, each visible at the ports and registers.
Release 1.3 had none of them (Roller-FQM design review, F43, F35, F36 and F5).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - case
     - release 1.3
     - release 1.4
   * - upset of a row that the mover has read and not yet written, with a
       lookup of that row's flow in the same frame
     - the flow is learned again while the mover carries the old entry, so
       the key is held twice with two contexts
     - the lookup hits the mover's copy, and the key stays in one place with
       its context
   * - a bit stuck in a row
     - the row counts as free, so the mover keeps placing new flows there,
       and each packet start of such a key loses one context and its open
       packet
     - the row is disabled at its second scrub, and it costs at most two
       contexts over any length of time
   * - one upset against a fault that stays
     - ``PARITY_COUNT`` counts lookups, so one upset may count about 2,000
       times and an upset in a row that no lookup reads counts 0
     - ``SCRUB_COUNT`` counts every scrubbed row once, and ``ROW_FAULT0`` to
       ``ROW_FAULT3`` show a row that was scrubbed again
   * - context of an entry lost to bad parity
     - allocated until the next reset
     - freed by the reclaim within 1,027 sweep passes (30.7 ms) once its
       queue is empty and its packet closed

A key is held in one place whatever row an upset strikes and whenever. A
row with bad parity is never read as an entry, so an upset can lose a flow's
entry but never create one. The flow's next descriptor then misses and, with
``cls_sop`` = 1, learns the flow again with a new context, and the old context
is left to the reclaim. A lost entry never returns, because the sweep writes
the row back empty and the mover never writes into a row with bad parity.

Rows that the mover holds
~~~~~~~~~~~~~~~~~~~~~~~~~

The mover reads a row at edge 1 of a frame, at the start of a path, as the
next victim or for a probe, and writes it at edge 1 of the next frame. A
lookup that reads that row at edge 0 of the next frame gets the mover's write
by forwarding and meets the evicted entry as the carried entry. A lookup that
reads it at edge 2, between the two, sees the row as the memory holds it. If
an upset struck the row after the mover's read, that lookup sees bad parity
and misses, while the mover, whose copy is good, evicts the entry and carries
it on. In release 1.3 a start of packet then learned the key a second time.

The entry that the mover has decided to evict is therefore a place of its
own. Its copy is registered at the decision edge (edge 3) and compared with
the key in C4 like the carried entry, until edge 0, at which it becomes the
carried entry. The edges here are those at which the macro clocks an access,
as in section Memory accesses. A lookup whose read the macro clocks at edge 2
(the end of its C2) has its data registered at edge 3 (C3) and decides from
edge 3 to edge 0 (C4), so it hits the copy and gets the flow's own context.
Lookups decide only from edge 3 to edge 0 and from edge 1 to edge 2. In the
second of these, the mover's write of edge 1 is forwarded and the evicted
entry is the carried entry, so every entry that the mover takes stays in a
compared place up to the write that places it. While
the row still holds the entry, the row and the copy both match with the same
context, and the decision takes that context.

Dropping the descriptor instead would not do, because a dropped continuation
cell would leave a hole in an open packet that the discard rule never flags.
An upset of a row that the mover reads but does not evict (the other bucket
of a path start, or a probe) loses that entry only, and the flow is learned
once more.

Blocked rows and the row-fault list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A row is empty when its valid bit is 0 and its parity good, taken when its
valid bit is 1 and its parity good, and blocked when its parity is bad or it
is disabled. The mover never places an entry into a blocked row and never
evicts from one:

* At the start of a path the carried entry goes into way 0 if that row is
  empty, else into way 1 if empty. Otherwise it evicts the way 0 entry, or
  the way 1 entry when way 0 is blocked, and reads the victim's bucket in the
  other way. With both rows blocked it goes into the stash, which has a free
  entry because a path starts only then. The key to hash next is chosen in
  the decision cycle from the valid bits and the list alone, because the
  parity of a row comes too late for it. Where bad parity makes that choice
  wrong, the eviction is written and carried as the rule says, and the
  victim's other bucket is read one frame later, so only the time of that
  path changes.
* At a later step the carried entry goes into the victim's other bucket if it
  is empty, evicts its entry if it is taken (up to the 16th eviction), and
  goes into the stash if it is blocked.
* A probe places the insert-queue head only into an empty row, way 0 first,
  and otherwise rotates the queue.

In release 1.3 a row with bad parity counted as empty. That scrubbed an upset
at once, but a stuck bit made the row a sink: every flow placed there read
bad at its next lookup and lost its context.

The sweep scrubs a row with bad parity as before, and each committed scrub
enters the row-fault list of four entries. Each entry holds a way, bank and
row and a state, free, watched or disabled, and a watched entry holds an age
of 0 to 2, the number of pass ends since its row was scrubbed:

* A scrubbed row that is watched becomes disabled.
* A scrubbed row that is not in the list takes a free entry and is watched,
  with age 0. Without a free entry it replaces a watched entry of age 2,
  chosen by a round-robin pointer over the four entries. Without either it
  is not recorded, and ``ROW_FAULT_FULL`` is set. A row that is not recorded is scrubbed again at the sweep's next visit
  if it still reads bad, and tries again then.
* A new row takes the lowest-numbered free entry. The pointer picks the
  first entry of age 2 at or after it and then moves to the entry after the
  one chosen. The ages count the edges at which the sweep loads its read of
  way 0, bank 0, row 0, and stop at 2.
* A disabled row is blocked for the mover, and the sweep neither scrubs nor
  counts it.
* A write of any value to ``ROW_FAULTn`` frees entry n if it is disabled, and
  its row returns to service. A write to a free or watched entry changes
  nothing, so software that clears what it reads never removes a watched
  row. Any write to a ``ROW_FAULT`` register also clears ``ROW_FAULT_FULL``,
  and a scrub that sets it at the same edge wins. A scrub never updates a
  disabled entry, so it never meets a write on one entry.

A row with a stuck bit is therefore disabled at its second scrub. If zeros
read bad in that row, the second scrub comes one pass after the first, while
the entry is still at age 0 or 1, and no entry is placed in the row in
between, because it reads bad. If zeros read good, the mover may place one
flow there after the first scrub, and that flow is lost when its own data
reads bad, which brings the second scrub. A stuck row thus costs at most two
contexts, the entry that it held when the bit stuck and that one flow, and
each is freed by the reclaim unless its packet was open. The model checking
found a second way to the same count in a row whose zeros read good. Where
the sweep retires the entry that the row held in the pass in which the bit
sticks, before any read shows the row bad, the removal writes zeros and the
row reads good again without a scrub. One flow may then be lost in the row
before its first scrub and one after it, while the retired entry costs
nothing, so the count stays two. For a row whose zeros read good the bound holds while its watched entry stays, which is
certain for two pass ends and later for as long as no other scrubbed row
finds the list full. Up to four stuck rows are disabled in this way, however
many rows are scrubbed in the same passes, because a young entry is never
replaced. With four rows disabled a fifth stuck row is not recorded and sets
``ROW_FAULT_FULL``, as does any scrubbed row that finds no free entry and no
watched entry of age 2. If zeros read bad there it costs no further context, and
if they read good it costs one context for each flow lost in it. A failed bit
line, which strikes a whole bank, is of that kind, and the memory BIST names
the macro.

Upsets are rare, so two upsets of one row within two passes, or later while
its entry is still watched, are taken as a stuck bit, and that row is
disabled until software clears it. A disabled row costs one of the 1,024
places.

Counting upsets
~~~~~~~~~~~~~~~

``SCRUB_COUNT`` counts every committed scrub once, whether a lookup read the
row or not. One upset adds 1 and leaves a watched entry. A fault that stays
adds 2 within a pass or two and leaves a disabled entry. ``PARITY_COUNT``
keeps its meaning, one count per lookup or mover read that finds bad parity,
and so still counts one upset as often as lookups read its row before the
scrub, about 2,000 times in one pass for a busy flow's other bucket. A scrub that is refused because the mover
holds the row is counted when it commits on a later pass.

Context reclaim
~~~~~~~~~~~~~~~

A context whose entry was lost to bad parity is named by no entry, so the
sweep never finds it. Its context field cannot be trusted, so no context is
ever freed by that field. The reclaim instead looks at one candidate context
at a time and frees it when nothing has named it for a whole sweep pass.

* The candidate is context 0 after reset and after the initialization sweep
  that follows a BIST run, and then 1, 2 and so on to 511 and again 0. Each
  candidate takes two passes, so candidate c is observed in pass 2c + 1 and
  checked in pass 2c + 2, modulo 1,024. Pass 1 is the first that the sweep
  starts after the table's initialization sweep, which ends about 255 cycles
  before that of the link memories and so before the ports open.
* The observation runs from the sweep's read of its first place (way 0,
  bank 0, row 0) to its read of the carried entry. The sweep reads the stash
  and insert-queue slots by slot number, 0 first, and both are ring buffers
  whose entries stay in their slots. A flag is set whenever the candidate is
  named by a valid entry with good parity that the sweep reads, by the
  carried entry or the entry that the mover is about to evict, by an entry
  written into an insert-queue slot (a learn or a rotation), by a table
  write, or by a lookup result. These cover every way in which an entry
  moves, since an entry leaves a queue slot only when it is taken into the
  carry, rotated or removed, a stash entry enters only from the carry, and
  only the mover and the sweep write the table. A probed head stays in its
  slot until the edge that loads its write, and that write names it.
* Only if the flag is clear at the end of the observation, the reclaim uses
  two check cycles of the next pass in which the sweep has neither a
  candidate nor a scrub. It asks the queue side twice, as a sweep visit
  does. The first check sets the age bit of a marked context and the
  second finds it marked and aged with no stage naming it. The flag keeps
  collecting until the second check, and the context is freed at the second
  check only if the flag is still clear and nothing names it in that cycle.
  A pass starts at the edge at which the sweep loads its read of way 0,
  bank 0, row 0, and the flag is cleared there. The row-fault list, like the
  registers, is reset by ``rst_core_n`` alone and keeps its entries through
  a BIST run. The freed context reaches the free
  map like a retired one, counts in ``RECLAIM_COUNT`` and not in
  ``RETIRE_COUNT``, and does not reload the stash retry budget.

A pass is 4,188 cycles at depth 11 and has 1,047 check cycles. At most 512
places hold a valid entry and a scrub is rare, so two free check cycles come
early in every pass. A
context whose entry is lost is observed again within 1,024 passes, and the
observation needs a whole pass after the loss, so it is freed within 1,027
passes, 4,301,076 cycles or 30.7 ms, counted from the later of the loss and the
last decision that left its queue empty and its packet closed.

A live flow's context is never freed, and never checked. A live entry is
either read by the sweep during the observation or moves, and every move
names it, so the flag is set before any check. The first check sets the age
bit only of a context that no entry named for a whole pass, and so cannot
age a live flow for the sweep. A context
with a queued cell or an open packet is not marked, and the queue side
refuses it.

A context whose packet was open when its entry was lost is never freed by
the reclaim and keeps its reserved cell until the next reset. The packet
could only close with its last cell, queued with the error flag, and no such
cell can arrive once the flow has lost its entry. Each upset or stuck bit
that strikes a live flow's entry in the middle of a packet costs one context
in this way.

Cost
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - part
     - size
     - cells, estimate
   * - evicted-entry compare
     - one 48-bit compare and a 9-bit context lane in C4, and a valid flag
     - 90
   * - mover rules
     - blocked flags and the way 1 victim at a path start
     - 60
   * - row-fault list
     - 4 x (10 address bits, 2 state bits and 2 age bits) = 56 flops, a
       2-bit pointer, one compare per entry with the scrubbed row and two
       with the mover's rows
     - 420
   * - ``SCRUB_COUNT`` and ``RECLAIM_COUNT``
     - 2 x 32-bit counters in the register file
     - 250
   * - reclaim
     - 9-bit candidate, flag, pass state and five 9-bit compares
     - 150

Four entries take 0.4% of the table's places at most, and the age keeps a
row watched for the pass that a stuck row needs to show itself again. The
counters are 32 bits like every other counter. Synthesis of release 1.4
gives 34,334 cells and 7,048 flops against 32,724 cells and 6,873 flops for
the release 1.3 RTL in the same synthesis, 1,610 cells more than release 1.3
where the table above estimated about 970 (run record Release 03). A select
of one bit of the free map for the reclaim, tried first, cost about 1,500
cells on its own and was replaced by the rule that an empty dequeue writes
no mark (section Context life).

``STASH_DEPTH`` stays 11. The depth was fixed at the RTL freeze by the cell
count of that time, and release 1.4 must drop in for release 1.3 with the
same behaviour without errors, which the depth sets (the insert-queue limit
of ``IQ_USED``, the pass of 4,188 cycles and the retirement bound).

Hazards and forwarding
----------------------

Every case below is an ordinary event in traffic, not an error.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - hazard
     - rule
   * - a table write lands in a row that a lookup read between C2 and C4
     - Every table write, the sweep's invalidations and the last write of a
       path included, is compared by bank and row with the lookup in C3, and
       its data replaces that lookup's read data. No other cycle writes the
       table between a lookup's read and its decision.
   * - a lookup meets the entry that the mover carries
     - The carried entry is compared with the key like a stash entry.
   * - two descriptors of one new flow in consecutive slots
     - The first's insert-queue entry is written at the end of its C5 and
       compared in the second's C4, so the second hits the same context.
   * - two new flows in consecutive slots
     - The free map searches its next state, which excludes the context
       allocated at that edge, so the two flows get different contexts.
   * - the sweep reads a place and the place is written, or its entry taken
       into the carry, before or in the invalidation's cycle
     - The invalidation is dropped (see Context life).
   * - the sweep invalidates a row of which the mover holds a copy
     - The invalidation is dropped while the mover's copy is outstanding.
   * - a lookup reads a row between the mover's read and write of it
     - The entry that the mover evicts is compared in C4 from its decision to
       its carry, so the lookup finds it even if an upset struck the row
       after the mover's read (section Soft errors in the flow table).
   * - the sweep scrubs a row that software clears from the row-fault list at
       the same edge
     - The clear wins, and the scrub is counted.
   * - a descriptor that hit context c is between C4 and its enqueue while the
       sweep would free c
     - The invalidation is refused.
   * - full stash and non-empty insert queue
     - The mover retries the stash while it is full, within its retry budget,
       and otherwise probes the insert-queue head for a path of length zero.
   * - the sweep removes a probed insert-queue head before its write
     - The removal lands at edge 2, before the probe's decision, which then
       finds the head invalid and writes and rotates nothing.
   * - a learn and a rotation of the insert queue
     - They never meet. Learns enter at edges 1 and 3, rotations at edge 0.
   * - a miss in C5 with the insert queue full
     - The descriptor is dropped with no context taken, and
       ``LEARN_DROP_COUNT`` counts 1. ``cls_ready`` is not lowered.
   * - two dequeues of one context in consecutive slots
     - The second takes the count and head from the dequeue history at age 1.
       That head is the link word that the first receives in the same cycle,
       and it goes straight into the second's link read row.
   * - back-to-back enqueues of one context
     - The second takes the first's tail word from the enqueue history at age
       1, because its C6 read misses the first's C9 write.
   * - an enqueue after a dequeue of its context
     - The enqueue takes the dequeue count from the dequeue history (ages 0 to
       4) and from a dequeue committing at the same edge, which comes first.
       The packet and drop rules are evaluated for both outcomes of that
       dequeue, and its decision picks one late in the cycle.
   * - a dequeue after an enqueue of its context
     - The dequeue takes the enqueue count, the packet state and, for an
       enqueue into an empty queue, the head from the enqueue history (ages 0
       to 2). Emptiness is decided once, in D2, from the newest counts. A
       dequeue that follows an enqueue into an empty queue takes the new cell
       as its head.
   * - a dequeue frees the cell whose link an enqueue in flight would write
     - Either order is safe. A dequeue ordered first leaves the queue empty,
       and the enqueue writes the head field instead of that link word. An
       enqueue ordered first writes the link word in its own commit cycle,
       before any dequeue can free that cell, so the push writes later. No
       write is cancelled.
   * - an enqueue link write is issued in the cycle in which a dequeue reads
       that link word
     - The read returns the old word, so the dequeue keeps the written word
       for its head update.
   * - an enqueue into an empty queue writes the head field on port A in the
       cycle in which the dequeue side writes that row on port B
     - The head field goes with the dequeue's write on port B instead, so the
       row takes one write.
   * - a dequeue empties the queue while an enqueue into the empty queue
       follows
     - The emptying dequeue writes only the dequeue count, so the head written
       by the enqueue is kept.
   * - a free-list push and pop at one edge
     - The top six free cells are held in registers. The push goes first and
       the pop takes the pushed cell, and the register stack is refilled from
       the link memory at one cell per slot.
   * - a dequeue's retire mark and an enqueue at one edge
     - The dequeue's mark is written one edge later. That edge has no commit,
       and the late mark can only be a set, which delays the sweep by a cycle.
   * - a counter is written while it counts
     - Event pulses are registered before they count and the clear lands one
       cycle after the access, and a clear wins over an increment in the same
       cycle.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asserted asynchronously and released
through a two-flop reset synchronizer in their own domain. Each is also
synchronized into the other domain, and each end of the register handshake is
reset by both resets as seen in its domain. In ``test_mode`` the synchronizers
pass the pins through, so that scan controls every reset.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - reset
     - domain
     - clears
   * - ``rst_core_sync_n``
     - ``clk_core``
     - register file, counters, BIST controller and status, ``mbist_en``
       synchronizer, core end of the register handshake
   * - ``rst_reg_core_n``
     - ``clk_core``
     - core end of the register handshake
   * - ``rst_reg_sync_n``
     - ``clk_reg``
     - register end of the handshake and ``reg_rdata``
   * - ``rst_core_reg_n``
     - ``clk_reg``
     - register end of the handshake
   * - ``rst_func_n``
     - ``clk_core``
     - table side and queue side

``rst_func_n`` is ``rst_core_sync_n`` AND one release flop, which loads the
BIST controller's run flag AND NOT the synchronized ``mbist_en`` at every
edge. The flop is needed because the run flag and the synchronized request can
both change at one edge, when a request arrives just as the controller leaves
its start-up wait, and their plain AND could then glitch. The register file is reset by ``rst_core_sync_n`` only,
so seeds, limits and counters survive ``rst_reg_n`` and every BIST run. The
captured request on the ``clk_reg`` side and the core's read data register have
no reset, because the other domain may be sampling them when a reset asserts,
and clearing them then could tear a write or a read.

The minimum length of either reset is four ``clk_reg`` periods (Roller-FQM
interface). Every flop that a reset clears is cleared by the assertion without
a clock, and every release passes through a synchronizer, so a reset of any
length gives each domain at least two cycles of reset after it ends. The only
clocked event that a reset has to outlast is a register access already strobed
in the core when it asserts, which lands one ``clk_core`` edge later. The logic
therefore needs a little more than one ``clk_core`` period, and the four
``clk_reg`` periods hold that with a wide margin in every mode.

The synchronized ``rst_func_n`` and ``rst_core_sync_n`` reach most of the
block's flops, so the flow builds each as a balanced buffer tree of up to eight loads
a buffer from the placed loads, before repair. Their timing budget is the
recovery check at the reset pins in one ``clk_core`` cycle, less the setup
uncertainty. At 140 MHz the worst recovery slack is +1.27 ns at the slow corner
(release 1.3, run record Speed 02), and release 1.2.1's layout gave +1.64 ns
at the same period.

``rst_core_n`` alone
  The table, queues, free map, free list, registers, counters and BIST status
  are cleared, and descriptors and dequeues in flight are lost. Both ends of
  the register handshake are cleared, and ``reg_ack`` falls at once. The core
  ready flag is cleared, and the ``clk_reg`` end takes no request until that
  flag has been set again and has crossed. A request still held is then done
  on the reset values. The SRAM contents are not reset but rewritten by the
  initialization sweep.

``rst_reg_n`` alone
  The ``clk_reg`` end is cleared and ``reg_rdata`` goes to 0. The core end
  clears its request synchronizer and acknowledge, but not its access strobe,
  so an access strobed in the cycle of the assertion is done whole at the
  next edge and no other access starts. The register file, traffic and the
  BIST are not touched.

First cycle after the release
  ``rst_core_sync_n`` rises at the second ``clk_core`` edge after the pin. The
  BIST controller then waits for its first real sample of ``mbist_en`` and,
  if it is 0, sets its run flag three edges later, and the release flop
  releases ``rst_func_n`` one edge after that, six edges after the pin. The initialization
  sweep runs, and no port accepts anything before it ends. The register port
  opens when both sides have finished the sweep, or at once when a BIST run
  holds the datapath straight out of reset. After ``rst_reg_n`` the
  ``clk_reg`` end leaves reset at the second ``clk_reg`` edge after the pin.
  Its acknowledge synchronizer resets to 1 and its ready synchronizer to 0, so
  a request raised in the first cycle after the release is taken once both
  have crossed, at the fifth ``clk_reg`` edge after the pin, and is then done
  normally.

The level handshake cannot take a reset for an answer or a request. After
either reset both ends hold 0. The ``clk_reg`` end raises a request only while
its synchronized acknowledge is 0 and the core is ready, and answers only when
the synchronized acknowledge is 1 while its own request is 1. The core starts
an access only on a synchronized request with its acknowledge low, and either
reset clears its request synchronizer.

Memory BIST
-----------

``mbist_en`` is synchronized into ``clk_core``. The controller drives all 14
macros at once through the wrappers' BIST pins, with one 9-bit address and one
data bit replicated over the word. The table banks share the port A write and
read enables with the two-port macros and have their own memory enable. Edges
are counted from the one at which the second synchronizer stage first shows
``mbist_en`` = 1.

1. Edge 1: ``rst_func_n`` falls, which clears every functional macro enable
   and closes ``cls_ready`` and ``sch_deq_ready``. The run starts at the same
   edge. The fail bits, ``mbist_done`` and ``mbist_fail`` are cleared and
   ``BIST_STATUS`` shows the run.
2. Edge 3: ``BIST_EN`` rises on every macro. The macros see no access at
   edges 2 to 4, which gives the idle cycle that the macro datasheet requires
   on each side of a ``BIST_EN`` change.
3. Edges 5 to 6,660: the March operations reach the macros. The elements are
   up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and up r0 on port A of
   every macro, then up r0 on port B with w1 on port A, and up r1 on port B,
   on the two-port macros. The table banks take part only while address bit 8
   is 0, so each element covers their 256 rows once. The march takes 6,656
   cycles.
4. Read data goes straight into a capture flop and is compared one cycle
   later. A mismatch sets the macro's fail bit.
5. Edge 6,662: ``BIST_EN`` falls, after two edges with every enable low and the
   last compare done.
6. Edge 6,663: ``mbist_done`` rises, with ``mbist_fail`` if a fail bit is set.
7. When the synchronized ``mbist_en`` falls, ``rst_func_n`` releases two
   edges later and the initialization sweep runs, because the March test leaves
   the macros full of test data. ``cls_ready`` and ``sch_deq_ready`` open
   again after it.

If ``mbist_en`` falls before the end, the run is abandoned through the same
drain and ``BIST_EN`` fall. ``mbist_done`` and ``mbist_fail`` stay 0 and the
fail bits keep what they collected. If ``mbist_en`` is high when
``rst_core_n`` releases, the run starts straight out of reset and the datapath
is not released until it ends and ``mbist_en`` falls. A ``rst_core_n`` during
a run drops ``BIST_EN`` and the BIST enables at once, so a macro may see an
access at the edge before ``BIST_EN`` falls. Its contents are rewritten by the
sweep after the reset, so nothing depends on them.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - mode
     - case analysis
     - clocks
   * - func
     - ``test_mode`` = 0, ``scan_en`` = 0, ``mbist_en`` = 0
     - ``clk_core`` 7.143 ns, ``clk_reg`` 33.333 ns, asynchronous
   * - shift
     - ``test_mode`` = 1, ``scan_en`` = 1
     - both 40 ns
   * - capture
     - ``test_mode`` = 1, ``scan_en`` = 0
     - both 40 ns
   * - mbist
     - ``test_mode`` = 0, ``mbist_en`` = 1
     - as func

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns in every mode, with
5% OCV at the slow and fast corners. The register request and acknowledge
levels cross through two-flop synchronizers. The captured address, write data
and read data are held stable until the synchronized level arrives, so each of
those paths is bounded by a ``set_max_delay`` of 8 ns, ignoring clock latency,
with its hold check removed. The resets and ``mbist_en`` enter each domain
through synchronizers under the same bound.

Clock gates are ``sg13g2_slgcp_1`` behind a wrapper. The two gates of the 640
BIST capture flops open in the cycle after a BIST read and take ``test_mode``
on the test enable. The 73 gates of the functional registers take
``scan_en`` (see Clock gating).

The register port crossing carries these signals:

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - path
     - kind
     - held or used
   * - ``clk_reg`` request level to the core
     - two-flop synchronizer
     - request
   * - core acknowledge level to ``clk_reg``
     - two-flop synchronizer, reset value 1
     - acknowledge
   * - core ready flag to ``clk_reg``
     - two-flop synchronizer
     - core out of reset and past its first sweep
   * - captured write flag, address and write data to the core
     - qualified hold
     - loaded at the edge at which the request rises, stable until the
       acknowledge has fallen
   * - core read data to ``clk_reg``
     - qualified hold
     - loaded at the edge at which the acknowledge rises, held until the next
       read

A held bus is loaded at the same edge as the level that qualifies it, and it
is used no earlier than two edges of the receiving clock after that level
arrives, so the core uses it at least 21.4 ns after it was launched and the
register side at least 66.7 ns after. The 8 ns bound leaves 13.4 ns of margin
at 140 MHz. The round trip at the rated clocks is given in the Roller-FQM
interface, section Register port.

Floorplan
---------

The macro areas come from the kit's datasheets:

.. list-table::
   :header-rows: 1
   :widths: 40 22 10 28

   * - macro
     - width x height (um)
     - count
     - area (mm2)
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 4
     - 0.373
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 2
     - 0.301
   * - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 402.61 x 219.77
     - 8
     - 0.708
   * - total
     -
     - 14
     - 1.382

The specification's utilization is 56% of the core, counting cells and
macros, with a 1.6:1 outline. The core area is therefore (cell area + 1.382
mm2) / 0.56, its width the square root of 1.6 times that area, rounded to the
0.48 um site, and its height the area over the width, rounded to the 3.78 um
row. Flops are counted at the area of their scan twin (63.5 um2 for
``sg13g2_sdfrbpq_1`` against 49.0 um2 for ``sg13g2_dfrbpq_1``), because they
are swapped before placement. The floorplan script computes the outline from
the netlist at every run. With the plan's estimate of 0.70 mm2 of cells the
core would be 3.72 mm2, about 2,439 x 1,524 um. The first netlist of the
project's synthesis flow (commit 4394a41, 29,477 cells, 5,970 registers,
``STASH_DEPTH`` = 8)
has 0.603 mm2 of cells with scan flops counted, so the core is
(0.603 + 1.382) / 0.56 = 3.544 mm2, 2,381.28 um wide and 1,489.32 um (394
rows) high. Detailed placement, with port buffers, ties, the ``scan_en`` tree
and setup repair, brings the utilization to 59.1%. The outline is fixed at
RTL freeze from the netlist of the frozen RTL.

The die adds a margin of 22.68 um (six rows) at the north and south edges and
36.48 um at the east and west edges, so that it keeps the core's 1.6:1 and the
core origin lies on the 0.48 x 0.42 um track grid. The die is then 2,454.24 x
1,534.68 um. The TopMetal2 tap segments
of the supply sit in the north and south margins.

Data flows from west to east. The memories have their pins on the bottom edge
of their views, so R0 faces the pins south and MX north. The macros stay in R0
or MX, because their supply pins run upright on Metal4 and are crossed by
Metal5 straps, and each macro's pin edge faces a logic channel.

.. list-table::
   :header-rows: 1
   :widths: 28 8 36 28

   * - row, north to south
     - orient
     - macros, west to east
     - pins face
   * - north row
     - R0
     - u_link0, u_link1, u_link2, u_ctx_head
     - north link channel
   * - upper table row
     - R0
     - u_ft_w0b0, u_ft_w0b1, u_link6
     - lookup band
   * - lower table row
     - MX
     - u_ft_w1b0, u_ft_w1b1, u_link7
     - lookup band
   * - south row
     - MX
     - u_link3, u_link4, u_link5, u_ctx_tail
     - south link channel

Between the rows lie three logic bands:

* the north link channel, with the link registers, the free list and the
  context logic,
* the lookup band, with the hashes, the per-bank compares, the stash, the
  insert queue and the hit decision in the west, and the enqueue and dequeue
  control and the ``bw_`` and ``sch_`` ports in the east,
* the south link channel, with the link registers, the BIST controller and
  the context logic.

Sizes:

* The north and south rows sit flush with the core edge, and the outer macros
  of each row flush with the west and east edges. Every position is rounded to
  the site and the row.
* Each macro keeps a 40 um halo, set on the instance and enforced by a
  placement blockage of the same size.
* The link channels are 200 um high, 120 um of rows between two halos. The
  lookup band takes the rest, 1,489.32 - 2 x (219.77 + 200 + 118.78) = 412 um.
* In the north and south rows the street between the second and third macro is
  240 um wide. The north one holds the register port logic and its pins, and
  the south one the clock, reset and test pins. The two other gaps share the
  rest, (2,381.28 - 3 x 402.61 - 685.49 - 240) / 2 = 124 um, which leaves
  44 um of rows between the halos.
* The table rows leave two gaps of (2,381.28 - 2 x 784.48 - 402.61) / 2 =
  205 um, which carry the vertical routes between the lookup band and the link
  channels, since only horizontal Metal5 crosses a macro.
* ``u_link6`` and ``u_link7`` are twice as tall as the table banks and aligned
  on their pin edge, so the link channel beside them is only about 100 um high
  (21 um of rows). The context logic there must sit beside them.

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - ports
     - edge
     - span
   * - ``cls_``
     - west
     - lookup band, 40 um inside each table row
   * - ``bw_``, ``sch_``
     - east
     - lookup band, as ``cls_``
   * - ``reg_``
     - north
     - register street, 20 um inside each macro
   * - clocks, resets, ``test_mode``, ``scan_``, ``mbist_``
     - south
     - street between u_link4 and u_link5

Pins are spread evenly over their span, on Metal3 at the west and east edges
and on Metal2 at the north and south edges.

The streets carry the vertical traffic. A first global route of an earlier
trial layout (commit af4e13e) found 1,459 of its 1,617 congested gcells on
Metal2 in the streets between macros, and left an overflow of 158 on 4 nets
after repair. Routing has not been judged further. The placement of the first netlist
leaves the west and east ends of both link channels almost empty and packs the
lookup band and the central streets.

Power grid
----------

The grid is sized for the insert-storm workload, whose power is estimated
until the sign-off power run measures it. The memories, with each port
accessed in every cycle at the typical Liberty energies, take 95 mW, and the
logic and clock 35 to 45 mW (placer's power report of a trial netlist at a
switching activity of 0.15, without a clock tree). The total of about 135 mW is
112 mA from 1.2 V, or 141 mA at 1.25 times that power, and every supply wire is
sized for 150 mA on each rail.

The specification allows a static drop of 2% per rail at 1.25 times the
workload's power. Static drop is linear in current, so this is
2% / 1.25 = 1.6% at the workload's own power, which is the limit that sign-off
holds. The block is one level, so it takes this whole share.

Every supply wire and via must stay under 70% of the technology LEF's DC limit
derated by 0.6, at 1.25 times the workload's power. At the workload's own power
that is 0.6 x 0.7 / 1.25 = 0.336 of the LEF value.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - layer
     - LEF limit
     - at 1.25x power, x 0.42
     - at workload power, x 0.336
   * - Metal1
     - 1 mA/um
     - 0.42 mA/um
     - 0.336 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 0.84 mA/um
     - 0.672 mA/um
   * - Via1 to Via4
     - 0.4 mA per cut
     - 0.168 mA
     - 0.134 mA
   * - TopVia1
     - 1.4 mA per cut
     - 0.588 mA
     - 0.470 mA
   * - TopMetal1
     - 15 mA/um
     - 6.3 mA/um
     - 5.04 mA/um
   * - TopVia2
     - 10 mA per cut
     - 4.2 mA
     - 3.36 mA
   * - TopMetal2
     - 16 mA/um
     - 6.72 mA/um
     - 5.38 mA/um

Taps and edge segments
  Each rail enters at five taps on TopMetal2: VDD, VSS, VDD, VSS, VDD along
  the north edge and VSS, VDD, VSS, VDD, VSS along the south edge. A
  full-length edge strap would belong to one net and cut off the other rail's
  taps, so the strap along each edge is cut into five segments of alternating
  nets, 16 um wide with 6 um between them, in the die margin. Each tap sits at
  the centre of its segment. If one tap carries 40% of its rail, 60 mA, each
  half of its segment carries 30 mA, which needs 30 / 6.72 = 4.5 um of
  TopMetal2. A segment crosses about three TopMetal1 straps of its net, and
  each crossing holds 3 x 8 TopVia2 cuts, or 100 mA. The ten taps are the
  only supply pins and the sign-off run's power sources.

Core straps
  TopMetal1 runs vertical straps 6 um wide, a VDD and VSS pair every 160 um
  (15 straps per rail), through the die margin to the edge segments. One
  strap carries 6 x 6.3 = 37.8 mA. TopMetal2 runs horizontal straps of the
  same width and pitch, power only, joined to TopMetal1 at every crossing by
  3 x 3 TopVia2 cuts. Metal1 rails of 0.44 um follow the rows and reach
  TopMetal1 by via stacks at each crossing. A row carries at most 0.15 mA of
  logic current, far under the Via1 limit.

Memory straps
  Metal5 straps cross the upright Metal4 supply pins of every memory. VDD
  reaches only the periphery band at the pin edge, VDDARRAY the array above
  it, and VSS runs the full height, so the pitch and offset put a VDD and a
  VSS strap into the periphery band at either end of the macro, and R0 and MX
  both connect.

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 14 14 14 12

   * - memory
     - current at 1.25x
     - Metal5 width
     - pitch (pair)
     - straps per net
     - worst per strap
     - limit
   * - 1P 256x64
     - 7.9 mA
     - 3.0 um
     - 28 um
     - 4
     - 2.0 mA
     - 2.5 mA
   * - 2P 512x32
     - 10.6 mA
     - 3.0 um
     - 44 um
     - 5
     - 2.1 mA
     - 2.5 mA
   * - 2P 512x16
     - 5.9 mA
     - 2.0 um
     - 44 um
     - 5
     - 1.2 mA
     - 1.7 mA

The worst strap current assumes that each strap is fed from one end, and every
strap crosses at least two TopMetal1 straps of its net, so the real figure is
lower. The straps take 15% to 26% of the Metal5 tracks over the memories.

The static drop in the TopMetal1 straps, fed from both edges, is
I R H / (8 N w) = 0.141 A x 0.021 ohm x 1,489 um / (8 x 15 x 6 um) = 6.1 mV
at 1.25 times the power, or 0.51% of 1.2 V, against the 2% limit. The spread
along the edge segments and the TopMetal2 mesh adds a few millivolts. These are
estimates. The first whole sign-off run (run record of the first sign-off)
measured 0.643% (7.7 mV) at the workload's power of 73.0 mW, against the
specification's 1.6%, and the electromigration check on its currents found
the worst wire at 62.3% of 0.6 x 0.7 of the LEF limit (a Metal5 strap).

The straps fill 7.5% of TopMetal1 and TopMetal2, against a minimum density of
25% in the technology LEF. Fill shapes on the two top metals bring them to
about 42% and 45%. Metal1 to Metal5 and Activ are filled in the merged GDS
by a script of our own, in tiles cut from the free space, 1 um off every
drawn shape, off the memories below Metal5 and 2 um off the clock trunk. This
brings them from 9 to 28% to 38 to 48% against the kit's 35% minimum (run
record Fill 01). The fill is in the GDS only, so the extracted timing does
not include its capacitance. Taken as grounded metal it cost the worst func
setup path 75 ps and the scan modes 212 ps at 1.0 um from signal wires, and
27 ps and 128 ps at the 1.5 um that the fill now keeps from them (run record
Fill 02).

Clock distribution
------------------

The ``clk_core`` trunk runs from the root buffer up a TopMetal1 spine and along
Metal5 branches to the last buffer level, under a non-default rule of twice the
minimum width and spacing. The ``clk_reg`` tree is left to the tree builder,
and its nets from the root to the last buffer level take the same rule once
the tree is built, in place of the builder's own rule, which doubles only the
spacing. Leaf nets of both clocks use the normal rules, and the trunk check
judges both clocks.

The trunk is built by the flow before the tree builder runs. The root buffer
sits at the ``clk_core`` pin on the south edge. Four spine columns stand at the
middles of four slices of equal sink count, each with a column driver and a
lower and an upper spine. Metal5 branch rows, placed by sink count in the
cell bands, carry branch buffers that drive taps at groups of about 48
registers, and the tree builder builds only the leaf trees below the taps.
Each memory hangs on its own buffer two levels above the taps, on its column's
feed run, and the head and tail memories one level higher, on the root net,
because their reads need about 0.5 ns of early clock against their capture
flops. Buffers beside a memory pad its clock up to its aim (Memory reads and
the period). Root, column, spine and gated nets are
drawn on TopMetal1 with Metal5 spurs before detailed routing, because the
detailed router does not keep to the guide layers. Branch and tap nets are
left to the router.

The trunk is a fishbone. TopMetal1 is a vertical layer that the power grid
shares, so it carries the spines, and the horizontal Metal5 rows carry the
branches. A drop from a branch row to a tap buffer in the cell rows must pass
the lower layers, and the router lays those drops mostly on Metal4, under the
same doubled rule. This meets the specification's layer targets: signals on
Metal1 to Metal5, TopMetal1 for the grid and the clock trunks, and twice the
minimum width and spacing from the root to the last buffer level. The trunk
wire of the frozen design's sign-off run (commit 818643e) by layer, read by
the trunk check:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - layer
     - trunk wire (mm)
     - use
   * - TopMetal1
     - 14.7
     - root, columns, spines
   * - Metal5
     - 46.1
     - branch rows, spurs
   * - Metal4
     - 13.2
     - drops to the taps
   * - Metal2 and Metal3
     - 2.4
     - pin access of buffers

The same check finds every trunk net at the doubled width and spacing (0
faults over 254 trunk nets), and 929 leaf nets at the normal rules.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - layer
     - minimum width / spacing (um)
     - trunk width (um)
     - trunk spacing (um)
   * - TopMetal1
     - 1.64 / 1.64
     - 3.28
     - 3.28
   * - Metal5
     - 0.20 / 0.21
     - 0.40
     - 0.42

The widths are read back from the routed database by a project script. The
router can end a trunk wire with a piece of a few tenths of a micron at the
default width on Metal5, next to a via that it placed at the default rule: it
does so where a net jogs from Metal4 onto a Metal5 track just past the end of
a supply shape on that track, the pad of a via stack from TopMetal1 to
Metal4, and sets the via at the layer's own spacing, where the doubled
spacing does not fit. Before detailed routing the flow therefore blocks Via4
for 0.9 um beyond each end of every Metal5 supply shape, on its track, and
takes the blockages down after it (release 1.3; run record Speed 02). A
Metal5 blockage there does not serve, since the router keeps its jog at the
layer's spacing to the blockage as it did to the pad. The early clock of each macro is derived under
Memory reads and the period.

Clock gating
------------

Release 1.2 gates the ``clk_core`` clock of register groups that load
rarely. The function at the ports and registers stays that of release 1.1.1,
cycle for cycle, so a gate only takes the place of a load enable that the
register already has. Release 1.2.1 also holds idle memory pins (Memory
accesses and Pipeline above), after which the link read register keeps the
old words of the seven link macros that a head read leaves idle. No port and no
register of the register file sees the difference.

Each gate is an ``fqm_clock_gate`` (``sg13g2_slgcp_1``)
in the unit that owns its registers. Its enable is the OR of the load
conditions of its registers at the coming edge. ``scan_en`` on its test
enable opens it in scan shift, so every chain shifts through every flop. In
scan capture the gate works from its enable as in the functional mode, so the
capture patterns reach the enable logic and the clock-gating checks of the
capture mode time it. A register behind a gate keeps its own enable term
where the gate's enable is wider than that register's load condition.

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 52

   * - unit and registers
     - flops
     - gates
     - gate enable, for the coming edge
   * - context free map, ``free_map`` in 16 groups of 32 contexts
     - 512
     - 16
     - ``alloc`` with ``free_index`` [8:5] on the group, or ``release_valid``
       with ``release_ctx`` [8:5] on the group
   * - retire map, ``marks``, ``aged`` and ``passed`` in 16 groups of 32
       contexts
     - 1,536
     - 16
     - a mark write (every enqueue-side commit that names a context, drops
       included, every dequeue-side commit, or the late dequeue write), a
       clear, a sweep check or an age restart, whose context lies in the
       group, and the start of a sweep pass
   * - insert queue, one entry's key and context
     - 11 x 57
     - 11
     - ``push`` or ``rotate`` with the tail on the entry
   * - stash, one entry's key and context
     - 11 x 57
     - 11
     - as the insert queue
   * - event counters, low half and its carry flags, one gate per counter
     - 16 x 18
     - 16
     - the counter's clear, or a nonzero amount
   * - event counters, all 16 high halves
     - 256
     - 1
     - any counter's clear, or any counter's nonzero amount with its carry.
       The carry is known at that edge, because two flags beside the low
       half say that it reads 0xFFFF or 0xFFFE
   * - configuration registers (``CONTROL``, ``SEED0``, ``SEED1``,
       ``QUEUE_LIMIT``)
     - 78
     - 1
     - a register write from the port handshake
   * - register read data ``rdata_q``
     - 32
     - 1
     - a register read

This gates about 3,400 of the 7,048 flops of release 1.4 with 73 gates. The
56 flops of the row-fault list and the reclaim's 25 are not gated, since
they are few. The lookup pipeline,
the memory read registers, the link and head registers and the forwarding
history load on most edges of the workload and stay on the free clock. The
free map's two-level search registers (``group_any``, ``group_low``) are
computed from the next state of the whole map and stay ungated too.

A gate's enable is the load condition that the registers had in release
1.1.1, so it comes from the same logic and arrives in the same cycle. The
clock-gating setup and hold checks at each gate's ``GATE`` pin are timed in
every mode like any other endpoint. The gate is clocked at the branch level,
two levels before the registers, so a late enable loses those two levels of
the period.

Every gate whose registers have a reset is also open while that reset is
asserted. A reset that is low from the start of a simulation has no falling
edge, so the registers take their reset value at a clock edge, as the ungated
registers of release 1.1.1 did. In the memory BIST mode the datapath is held
in reset, so its gates are open and its registers hold their reset value,
while queue entries, which have no reset, keep their contents behind closed
gates. The register file keeps working during BIST, since ``BIST_STATUS`` is
read then, so the configuration, counter and read-data gates open at register
accesses and counter events as in the functional mode.

In the clock tree each gate takes the place of a tap on the branch row of its
registers. Beside it stand one ``sg13g2_buf_8`` tap buffer for every eight
leaves, so that the gate's own cell, which has the kit's smallest drive, sees
only a short wire. The trunk script splits the gated registers into compact
groups of up to eight within 100 um, each on a ``sg13g2_buf_8`` leaf. The tree
builder is not used below a gate, since it put two more levels under a gate
whose registers are spread over its unit. Gated registers therefore see the
clock one gate delay later than free ones (about 0.2 ns at the slow corner),
which costs paths from gated to free registers that much of their setup slack
and is repaired for hold. The memories' early clock is aimed from the
earliest arrival among each memory's own capture flops.

The two BIST capture gates take 640 flops, which stand in lines in front of the
two-port memories' output pins, 21 to 24 um apart. Each gated run gets at
most four taps, because each tap's spur needs a row stretch of its own and the
link channels have about 30 rows between their halos. A run is split into
groups of up to eight flops within 200 um until it has four. A group that is
still larger or wider gets a leaf tree from the tree builder below its tap,
so its flops see the clock one or two levels later than the others, which
the sign-off's timing of the capture and compare paths covers.

A trial with ``sg13g2_buf_4`` leaves under the taps saved about 2 mW but let
the tree builder stack up to six levels under a tap, which put registers
0.55 ns after the mean, past the sign-off's 0.5 ns port skew in the memory
BIST mode. The leaves are ``sg13g2_buf_8``, as in release 1.1.1.

Scan
----

Every flop is replaced by its scan twin after the floorplan, with its scan
enable on ``scan_en``. After global placement the flops of each clock are
walked in 60 um bands, alternately east and west, and the walk is cut into
chains of equal length, seven on ``clk_core`` and one on ``clk_reg``. A chain
never ends on a synchronizer's first stage, and such a flop is moved one place
up its chain. Each scan output is driven by a buffer from the last flop of its
chain. The first netlist gives 840 or 841 flops on each ``clk_core`` chain and
85 on the ``clk_reg`` chain. ``scan_en`` gets a balanced tree of
``sg13g2_buf_4`` before repair, which would otherwise string its loads on
chains of buffers, 878 buffers for the first netlist's 5,970 loads.

The spare flops are stitched with the others, so every scan flop stays on a
chain and the chain counts do not change. In the layout with spare cells
(commit c2ea280) the seven ``clk_core`` chains hold 898 or 899 flops and the
``clk_reg`` chain 85. The layout rules pass on its placed DEF, and the scan
shift simulation of its final netlist passes through all eight chains.

The worst setup item of the shift and capture modes (+1.210 ns in the frozen
sign-off run, slow corner) is not a clocked path. It is the recovery check
from ``rst_core_n`` to the reset pin of ``u_reg_core.seed1_q[24]``, through the
input buffer, 7 buffers, a test-mode multiplexer that passes the pin around
the synchronizer, and 24 more buffers of the reset net, 6.50 ns in all. With
``test_mode`` high the pin reaches the reset pins directly, so the path keeps
the 8 ns bound of the asynchronous inputs, which does not grow with the 40 ns
test period while every clocked path gains 32 ns. It is bounded by that
8 ns less 0.29 ns of recovery time, and its length comes from the run across
the core from the south pin to the register street in the north and from the
buffers that repair strung on the reset net.

Spare cells
-----------

Spare cells let a late logic fix be made in the metal layers alone. About 1%
of the logic cells are spares, in groups of six, with inputs tied off and
outputs open. The flow adds them after global placement and before the scan
stitch. The group count is 1% of the logic cells (buffers, ties and memories
aside) divided by six, which for the frozen netlist's 30,564 placed logic
cells gives 51 groups and 306 spares.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - cell
     - count
     - use
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 51 each
     - any small gate function
   * - ``sg13g2_inv_2``, ``sg13g2_buf_4``
     - 26, 25
     - polarity, and driving a longer or heavier net
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 26, 25
     - an added enable or clear on a term in one level
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 26, 25
     - a select or bypass, and a parity or hash bit
   * - ``sg13g2_sdfrbpq_1``
     - 51
     - a missed pipeline stage or a new status bit

The mix follows the fixes that are likely here: small control changes, which
NAND2, NOR2 and the AOI and OAI cover, and datapath changes to the hash and
parity, which need XOR and mux. Every group has one flop, because a fix that
moves a decision by a cycle needs a register near the logic.

Placement:

* The core is cut into tiles of about 300 um (8 by 5). Each tile takes groups
  in proportion to its logic cells, by largest remainder, so the spares
  follow the logic. 29 groups fall in the lookup band and 11 in each link
  channel.
* A tile's cells are split by x into as many parts as it has groups, and each
  group is placed at the logic cell nearest the centroid of its part, which
  keeps it out of the memory halos. Detailed placement then legalizes it.

Tie-offs and connections:

* The gates of a group share tie-low cells of at most eight loads, the
  library's fanout limit. Each flop has its own tie-low on D and tie-high on
  ``RESET_B``.
* The flop takes ``clk_core`` and ``scan_en`` like every register and is
  stitched into a chain. Its clock pin is therefore on the tree, so a flop
  taken into use needs no new clock wire.
* Gates and ties are dont_touch, so that repair does not remove them. The
  flops are not, because the tree builder stops on a dont_touch register. The
  ECO stage clears the mark on every instance that an edit names.

The sign-off help asks for no allowance for spare cells, and none is listed.
In the layout with spare cells the flow's own figures after routing were
+0.419 ns of setup and +0.068 ns of hold, against +0.498 ns and +0.061 ns
for the same netlist without spares at the same thread count, with no router
violation. The spare cells lie on no timing path, so the change comes from
the placement around them. That layout has not been through a sign-off run.

Release 1.1
-----------

Release 1.1 is the 1.0.1 layout with a metal change on its spare cells. The
1.0.1 RTL, testbench, constraints and flow stay as they are, and make still
builds and signs off 1.0.1 from them. The RTL change is a patch
(``eco/rtl.patch``) that make applies to a copy, and so are the testbench and
model changes. The change itself is the scrub of the sweep (see Sweep) and the
revision field of ``STATUS``.

The spares were chosen by the netlist of 1.0.1. The scrub needs the parity of
the sweep's row, its valid bit, the pre-filter cycle, the still-held test and
the removal's table write, and each of these is one net in the routed 1.0.1
netlist. The parity there covers 58 bits without the valid bit, because
synthesis folded the valid bit into the removal test, so one spare XOR adds
it. The revision needs the decode of the ``STATUS`` address, which the read
mux already has.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - group
     - cells taken
     - function
   * - 23, lookup band
     - XOR2
     - parity of the sweep's row, all 59 bits
   * - 26, beside the sweep
     - NAND2, NOR2, MUX2, flop
     - scrub flag: pre-filter cycle, valid item, table item, bad parity
   * - 26
     - AOI21, inverter
     - table write of a removal or a scrub, into the four bank decodes
   * - 29, register read path
     - NOR2, NAND2
     - ``STATUS`` bit 24, the read value of bit 24 or the ``STATUS`` decode

Nine spares are taken, and the flop keeps its scan connections, so it stays
in its chain. ``table_released`` keeps the removal's write alone. The edit
list is ``eco/edits_1_1.txt``, and the ECO stage reconnects the pins, routes
only the nets whose pins changed and stops instead of repairing, so no cell is
added, moved or resized. The stage and its figures are in run record ECO 01.

Decision cycle
--------------

The hit decision must finish in C4, because the relocation engine and the
allocation act on it in C5. Each bank's read register and a local 48-bit
compare sit beside its pins, and only the match, parity and context bits
travel to the decision logic, which sits beside the stash and insert queue.
The estimate below uses the slow Liberty at about 0.17 ns input slew and 23 fF
load, and a wire estimate for the longest bank-to-logic run. It is not a
timing result, and the first placed timing run replaces it.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - ns
   * - clock to output of the read register (``sg13g2_dfrbp_1``)
     - 0.46
   * - 48-bit compare: XNOR and three levels of 4-input gates
     - 1.2
   * - wire from the farthest bank, about 1 mm with repeaters
     - 1.0
   * - OR of the matches and AND-OR of the contexts over 26 sources at
       ``STASH_DEPTH`` = 11 (25 before release 1.4 added the evicted entry)
     - 1.1
   * - 5% late derate on the above
     - 0.18
   * - setup of the capturing flop
     - 0.3
   * - total
     - 4.2
   * - period less setup uncertainty
     - 8.08

The stash and insert-queue compares start from registers beside the decision
logic and arrive before the bank matches. At ``STASH_DEPTH`` = 32 the select
would span 67 sources and gain one gate level.

The placement of the first netlist (slow corner, scan flops in, ideal clocks,
setup repaired after detailed placement) met setup with a worst slack of
+0.394 ns, and no decision path was among its worst. Its worst paths run from
the link and context macro outputs into their capture flops, one to four cells
with 12% to 35% of the delay in wire, after about 7.3 ns of the slow Liberty's
clock-to-output with the derate. The halo and the second capture flop take
most of what is left. The worst hold before the clock tree was -0.618 ns at
the fast corner, which the tree and hold repair must mend. The first routed
layout (commit 38d8bd8), with the doubled trunk rule and early memory clocks,
met setup with +0.41 ns and hold with +0.06 ns, before sign-off's own
extraction and checks. The macros' early clock comes with the clock tree,
which that run did not build, so these figures are estimates.

At 140 MHz the decision has 6.89 ns, the period less the setup uncertainty,
against the 4.2 ns of the estimate above, and still fits one cycle. In release
1.2.1's layout timed at 7.143 ns the C3 key register's path to the decision
register missed by 0.660 ns, through 1.4 ns of fan-out buffers and compare
gates of the smallest drive that repair had never sized at 8.333 ns (run
record Speed 01). Laid out and repaired at 7.143 ns, the worst decision path
took 5.54 ns from its launch clock to the decision register, with +0.72 ns
of setup slack at sign-off, on the layout of trial a5; on the release layout
the worst, ``c3_key`` to ``c4_ctx``, has +0.684 ns, with about 5.0 ns of cell and
wire delay (release 1.3, run record Speed 02). The decision therefore stays
in C4, and no pipeline stage is added.

Model checking
--------------

The table protocol (lookups, inserts, moves, the stash, the retire marks, the
sweep and the free map) is model-checked in two Murphi models, one of the
messages with any timing and one of the lookup and relocation pipeline cycle
by cycle. Their sizes, runs, results and counterexamples are given in Model
checking of the table protocol. The models fail when any one of these rules is
removed:

* every table write of a phase B edge, the last write of a path and the
  sweep's invalidation included, replaces the read data of the lookup whose
  decision follows,
* the free-map search excludes the context allocated at the same edge,
* C4 compares both ways, the stash, every insert-queue entry and the carried
  entry, and a new flow's insert-queue entry is written by the end of its C5,
* the sweep's invalidation is dropped when its place was written since the
  read, the read's own edge included, or its entry taken into the carry,
* the invalidation is refused for a row of which the mover holds a copy,
* the invalidation is refused while a descriptor between C4 and its commit
  names the context, also when it hit the carried entry,
* the retire mark needs the packet closed as well as the queue empty,
* the mover retries the stash when the insert queue is empty, and the sweep
  checks the stash, insert queue and carried entry,
* the mover retries the stash while the stash is full, and a retry within
  the budget goes before a probe,
* with the stash full the mover probes the insert-queue head, and the probe
  writes only into a row that its read found empty,
* the sweep's invalidation is refused for the insert-queue head while a
  probe holds a copy of it,
* a new flow dropped for a full insert queue takes no context,
* (release 1.4) C4 compares the entry that the mover has decided to evict,
  the mover never places into or evicts from a blocked row, a row scrubbed
  again while watched is disabled, table writes, learns, rotations and the
  carried and evicted entries name the reclaim's candidate, the reclaim frees
  only after two checks through the queue side, and an empty dequeue writes
  no retire mark.

In release 1.4 the pipeline model takes upsets of a row at any time, the
window of the mover's read included, and stuck bits of both kinds, in runs of
one fault case each. Its runs, what it leaves out and its traces are in Model
checking of the table protocol.

The models settle these points, which the plan left open:

* Every change of a place counts as a write for the sweep, including an entry
  taken out of the insert queue or stash into the carry and the shift of the
  insert queue.
* The mover's copy of a row is live from its read, at the start of a path or
  of a move, until the write of that row.
* An empty dequeue changes nothing, the retire mark included.
* A failed retry that started before the budget was reloaded is not charged
  to the new round. The message model shows that charging it leaves that
  round one retry short.
* A rotation puts the probe's copy of the head back at the tail, so the
  head must not be removed while it is probed.
* The learn drop reads the insert-queue count at the start of C5, before the
  mover's change at the same edge.

The models leave out the hashes, seeds, the cell lists and free list, parity
outside the fault runs of release 1.4,
multi-cell packets outside the open-packet fault run, resets, BIST and the
register port, and they use a move limit of 2 and a stash of one entry. The
message model has two disjoint bucket pairs and shows the full stash holding
back a new flow with an empty bucket (design review F16) when the probe is
removed. The pipeline model has one bucket per way, so it never reaches a
probe that places its entry, and the probe's write and its forwarding into
C3 rest on a fault run and the testbench. Two details of the RTL are argued and not checked: the sweep
frees the context at edge 2 and zeroes the row at edge 3, where the model does
both at one edge, and a path start may share the previous path's last write,
which needs two banks that one bucket per way never gives. Because the frame
gives the mover and the sweep different cycles, a write in the sweep's own
cycle and a bank conflict between them cannot occur. If the frame changes,
the rule that the place was not written since the read must also cover the
write cycle itself.

RTL freeze and outline
----------------------

The RTL is frozen at commit 969ffc1, which sets ``STASH_DEPTH`` to 11. From
then on an RTL change needs a reason from a report, a review or a failing
test, written in its commit. Two changes followed, both for the table's
overload (run record Rate 02):

* the overload rule, for run record Rate 01 and review F16 (commits 881141e
  and eeeaf4d, 238 more logic cells),
* the age bit, for review F28 (commit 74eb1ed, 512 flops).

The frozen netlist fixed the outline. Its cells took 0.648 mm2 with scan
flops counted, which with the memories' 1.382 mm2 at 56% and 1.6:1 gives the
outline below. The flow settings hold the core at this size, so a later
netlist moves the utilization and never the die, the pins or the supply
taps. The netlist with both changes takes 0.707 mm2, which is 57.6% of the
core at the floorplan, and the layout rules report it against 56% at every
run.

.. list-table::
   :header-rows: 1

   * - item
     - width x height (um)
     - origin (um)
   * - die
     - 2,482.08 x 1,549.80
     - 0, 0
   * - core
     - 2,409.12 x 1,504.44
     - 36.48, 22.68

Release 1.4.1 adds the age restart on moves and the pass bit, for review F70
to F72 (commits c44b4b8, e532503 and d6c3f82, 512 flops and about 4,000
cells in all).

The workload's power comes from the sign-off power run and replaces the
grid's estimate.
