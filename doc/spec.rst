Roller-FQM specification
========================

Roller-FQM is the per-flow queue manager of the fiber-node traffic manager. It
learns flows into a two-way cuckoo-hash table, gives each flow a queue context,
links 64-byte cells into one list per context and hands cell addresses to the
buffer writer and the scheduler. It is one flat block, ``roller_fqm``, in IHP
SG13G2 at 120 MHz (8.333 ns), with 14 SRAM macros and about 30,000 cells.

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
nearest 30,000. The first full synthesis put depth 8 nearest, so the depth is
8. Every stash and insert-queue entry is compared with the key in the decision
cycle, so the depth also sets the hit path, and the chosen depth must meet that
cycle's timing and show no lost slot in the insert-storm run.

Pipeline
--------

The block works in two-cycle slots. On the flow-table banks the first cycle of
every slot (phase A) belongs to the lookup, and the second (phase B) to the
relocation engine and the sweep. Two slots form a four-cycle frame, in which
the sweep owns the phase B of the first slot and the mover that of the second. On every two-port macro, port A belongs to the
enqueue side and port B to the dequeue side, and each port makes at most one
read and one write per slot. At most one descriptor and one dequeue are
accepted per slot.

.. list-table:: Lookup and enqueue of a descriptor accepted at edge 0
   :header-rows: 1
   :widths: 12 88

   * - stage
     - work
   * - C0
     - descriptor registered
   * - C1
     - both CRC bucket hashes, bank select and row registered
   * - C2
     - one bank of each way read (phase A)
   * - C3
     - read data registered at the macro pins, key compared beside each bank
   * - C4
     - hit decision over both ways, the stash, the insert queue, the carried
       entry and forwarded table writes
   * - C5
     - context taken from the free map on a miss, key put into the insert
       queue, result registered for the queue side at edge 5
   * - C6 and C7
     - head and tail words of the context read on port A and registered
   * - C8
     - newest head, tail, counts and packet state taken from the enqueue and
       dequeue histories, packet and drop rules, cell popped from the free
       list, enqueue committed at edge 9
   * - C9
     - ``bw_`` outputs registered, tail word and link word written

The buffer writer samples the result at edge 10 (``L_BW`` in the Roller-FQM
interface), one edge inside the specification's limit of 11. A dequeue
accepted at edge d reads the head and tail words on port B, then the head
cell's link word on port B of all eight link macros, decides in its third
cycle and commits at edge d + 3, when the response flops load, so the
scheduler samples it at edge d + 4. The head update follows, and the old head
is pushed onto the free list and returned on ``sch_cell``.

Enqueues commit at edges a + 9 and dequeues at edges d + 3, and where both
commit at one edge the dequeue goes first. This single order decides every
queue length, drop, free-list pop and retire mark, and is the order that the
Roller-FQM interface gives with ``K_VIS``.

Every SRAM output goes straight into a flop beside the macro pins with no logic
in between, and nothing uses read data in the cycle of the read. The slow
Liberty gives up to 5.5 ns from clock to data for the single-port 256x64 macro
and up to 6.9 ns for the two-port macros, before the 5% derate and 0.25 ns of
uncertainty. The macros receive about 0.5 ns of early clock from the clock
tree to keep the two-port read inside the period.

Rate
~~~~

The required rate is one lookup, one enqueue and one dequeue per slot, which is
60 M operations per second each. The worst line case is 65-byte packets at
20 Gb/s. With 20 bytes of preamble and gap per packet that is 29.4 M packets
per second of two cells each, or 58.8 M cells per second. The margin is
therefore 2%, so no slot may be lost in ordinary operation. A slot lost to a
full insert queue counts against the rate, and the insert-storm run measures
cycles per cell against a limit of 2.0.

Learning is slower than lookup. A new flow needs at least two mover frames
(eight cycles), so new flows that arrive in every slot fill the insert queue,
and ``cls_ready`` then waits for it. Because ``cls_ready`` also keeps room
for every descriptor in the lookup stages, a count of cycles under that rule,
with no collisions, gives about 10 new flows in consecutive slots absorbed at
``STASH_DEPTH`` = 8 (about 20 at 16). A longer burst stalls every flow until
the mover catches up, at one new flow per four slots. The insert-storm run must
show how often that happens.

Memory accesses
---------------

Each cell address c[11:0] selects link macro c[11:9] and row c[8:0]. A table
bucket b[8:0] selects bank b[8] and row b[7:0] of its way.

.. list-table:: Flow-table banks (single port, one access per cycle)
   :header-rows: 1
   :widths: 19 27 27 27

   * - cycle of the frame
     - 0 and 2 (phase A)
     - 1 (phase B, sweep)
     - 3 (phase B, mover)
   * - user
     - lookup read of one bank in each way (C2)
     - sweep read of the next row, and the invalidation write of the row
       checked, in another bank
     - mover write of the carried entry in one way, and read of the next
       bucket in the other way
   * - during the initialization sweep
     - write of row zero in all four banks
     - the same
     - the same

Each phase B access touches at most two banks, and the two are always
different, so every bank makes at most one access per cycle. A lookup reads
the bank of its bucket in each way and leaves the other bank of each way idle.

.. list-table:: Two-port macros (one read and one write per port per slot)
   :header-rows: 1
   :widths: 16 8 38 38

   * - macro
     - port
     - read
     - write
   * - head table
     - A
     - head word of the enqueue's context (C5), for its dequeue count
     - head field [14:0] of an enqueue into an empty queue, under the bit
       mask
   * - head table
     - B
     - head word of the dequeue's context, at acceptance
     - new head and dequeue count, or the count alone when the dequeue
       empties the queue
   * - tail table
     - A
     - tail word of the enqueue's context (C5)
     - new tail word after the enqueue commit
   * - tail table
     - B
     - tail word of the dequeue's context, at acceptance, for the enqueue
       count and packet state
     - none
   * - link macros
     - A
     - free-list refill, one word per slot, in all eight macros because the
       row is known a cycle before the macro
     - enqueue link write into the old tail's word, in the macro of that cell
   * - link macros
     - B
     - head cell's link word for the dequeue, in all eight macros
     - free-list push into the freed cell's word, in the macro of that cell

The two ports of a macro have no conflict handling. A read and a write of one
word on the two ports in one cycle return the old word, and the design never
relies on it, because every such pair is covered by a forwarding rule below.
Two writes of one word in one cycle must never be issued, and the testbench is
to hold an assertion on it at every two-port macro.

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
empty queue writes [14:0] alone under the bit mask. The queue length is the
enqueue count minus the dequeue count modulo 8,192.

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

An entry with bad parity is treated as absent and counted in
``PARITY_COUNT``. The context and valid bits sit next to the key so that the
per-bank compare and context lie together beside the read register.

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
  different contexts. ``cls_ready`` is given only while the insert queue has
  room for every descriptor between acceptance and C5, so a miss never finds
  it full.

Move
  The mover takes the oldest insert-queue entry as its carried entry and
  reads both of its buckets. In its next frame it writes the entry into a
  bucket that is empty (way 0 first), or else evicts the way 0 entry and
  carries that. Each eviction writes the carried entry into one way and, in
  the same cycle, reads the evicted entry's bucket in the other way, one move
  per frame. A path ends when that bucket is empty or invalid, or after 16
  moves, when the last carried entry goes into the stash. A path starts only
  while the stash has a free entry, so a path that fails always has a place.
  A new flow without a collision therefore takes two frames (eight cycles) to
  enter the table, and the insert queue absorbs a burst of new flows that
  arrive faster than that.

Stash
  At 512 flows the table is at half load, the limit of two-way cuckoo
  hashing, so stash entries are routine. The mover retries the oldest stash
  entry whenever the insert queue is empty, and also whenever the stash is
  full, even if the insert queue is not empty. A retry takes the entry out of
  the stash as its carried entry, so a path that fails again has a free stash
  entry to return to. Once a path has failed, a retry seldom succeeds before
  the sweep empties a table slot, so each emptied slot allows one round of
  ``STASH_DEPTH`` retries. A stash full of entries that cannot be placed thus
  holds the mover only until a flow retires.

Sweep
  The sweep visits one place per frame: the 1,024 table entries by row and
  bank, then the stash entries, the insert-queue entries and the carried
  entry. It reads a table entry in its phase B, checks it in the next frame
  and, if it names a marked context, invalidates it and frees the context in
  the same cycle, under the rules of the next section. A pass visits
  1,024 + 2 x ``STASH_DEPTH`` + 1 places, which at four cycles each is 4,164
  cycles (34.7 us) at ``STASH_DEPTH`` = 8. A marked context is normally freed
  within one pass, and an invalidation that is refused is tried again on the
  next pass.

Context life
------------

Each context has a queue length (enqueue count minus dequeue count), a packet
state (open, and within open, discard) and a retire mark.

* After every enqueue, drop and dequeue decision that names context c, the
  mark is set to (length = 0 and packet closed). A first cell that is dropped
  on a newly learned context therefore leaves it marked, and the sweep frees
  it.
* The sweep invalidates an entry whose context is marked and frees the context
  in the same cycle, but only if all of these still hold in its write cycle:

  - the place was not written since the sweep read it, where taking an entry
    out of the insert queue or the stash into the carry counts as a write,
  - the mover has not read that row as its next victim without writing it yet,
  - the mark is still set,
  - no descriptor between the hit decision (C4) and its enqueue or drop
    decision names that context.

  Otherwise the invalidation is dropped and retried on a later pass.
* The table side refuses the invalidation if its own C4 or C5 names the
  context. The queue side answers, in the same cycle, whether the mark is set
  and whether any of its stages up to the enqueue decision names it. Only when
  both agree is the context freed, and the queue side clears the mark.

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

Hazards and forwarding
----------------------

Every case below is an ordinary event in traffic, not an error.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - hazard
     - rule
   * - a table write lands in a row that a lookup read between C2 and C4
     - Every table write is compared by bank and row with the lookups between
       C2 and C4, and its data replaces their read data.
   * - a lookup meets the entry that the mover carries
     - The carried entry is compared with the key like a stash entry.
   * - two descriptors of one new flow in consecutive slots
     - The first's insert-queue entry is compared in the second's C4, so the
       second hits the same context.
   * - the sweep reads a row and the row is written before the invalidation
     - The invalidation is dropped (see Context life).
   * - the sweep invalidates a row that the mover has read as its next
       victim
     - The invalidation is dropped while the mover's copy is outstanding.
   * - a descriptor that hit context c is between C4 and its enqueue while the
       sweep would free c
     - The invalidation is refused.
   * - full stash and non-empty insert queue
     - The mover retries the stash while it is full.
   * - two dequeues of one context in consecutive slots
     - Each dequeue compares its context with the dequeues in flight and takes
       the newest head and dequeue count.
   * - back-to-back enqueues of one context
     - Each enqueue compares its context with the enqueues in flight and takes
       the newest tail, enqueue count and packet state.
   * - an enqueue and a dequeue of one context in flight together
     - Contexts are compared across the two sides, and head, tail, counts and
       the link word are forwarded. Emptiness is decided once from both counts,
       in the order given by ``K_VIS``. A dequeue that follows an enqueue of
       the only cell takes the new cell as its next pointer.
   * - a dequeue frees the cell whose link an enqueue in flight would write
     - The dequeue commits first in the common order, so the enqueue finds the
       queue empty and writes the head field instead of that link word. Only
       the free-list push writes the freed cell's word.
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
   * - a counter is written while it counts
     - The write wins and the counter reads 0 afterwards.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asserted asynchronously and released
through a two-flop synchronizer in their own domain. Each is also synchronized
into the other domain, where it clears that end of the register handshake. In
``test_mode`` the synchronizers pass the raw reset, so that scan controls
reset.

The datapath reset is the synchronized ``rst_core_n`` and the BIST
controller's hold together, so the datapath is in reset while either is
active. The register file and the BIST controller are reset by the
synchronized ``rst_core_n`` only, so seeds, limits and counters survive
``rst_reg_n`` and every BIST run.

The minimum length of either reset is four ``clk_reg`` periods (Roller-FQM
interface). Every flop that a reset clears is cleared asynchronously, and every
release passes through a two-flop synchronizer. The logic itself needs a
little more than one ``clk_core`` period, because a register write strobed in
the cycle of the assertion lands in the next cycle. The four periods cover the two
synchronizer stages of the slower clock in both domains with margin, so every
reset, however it falls against either clock, ends in one full release
sequence in each domain.

``rst_core_n`` alone
  The table, queues, free map, free list, registers and BIST status are
  cleared. Descriptors and dequeues in flight are lost. Both ends of the
  register handshake are cleared, and a request still held is done after the
  first initialization sweep. The SRAM contents are not reset but rewritten by
  the sweep.

``rst_reg_n`` alone
  Only the register handshake is cleared. The core end acts on a full-cycle
  access strobe, so a write that has reached the core is done whole even when
  ``rst_reg_n`` asserts during it, and one that has not is not done. Traffic
  and the register file are unaffected.

First cycle after the release
  After ``rst_core_n`` the synchronizer releases at the second ``clk_core``
  edge and the BIST controller lets the datapath run after three more cycles,
  once it has a real sample of ``mbist_en``. The initialization sweep then
  starts. No port accepts anything before the sweep ends, and the register
  port opens with it. After ``rst_reg_n`` the register side releases at the
  second ``clk_reg`` edge and takes a request held from the first cycle on.

Memory BIST
-----------

``mbist_en`` is synchronized into ``clk_core``. When the controller sees it
high it runs this sequence:

1. The datapath is held in reset, which closes ``cls_ready`` and
   ``sch_deq_ready`` and drives every functional macro enable low.
2. After two cycles with every enable low, ``BIST_EN`` rises on all 14 macros,
   and one idle cycle follows, as the macro datasheet requires around a
   ``BIST_EN`` change.
3. March C- runs on all macros in parallel at the core clock: up w0, up r0 w1,
   up r1 w0, down r0 w1, down r1 w0, up r0 through port A, then on the
   two-port macros up rB0 wA1 and up rB1, which test port B. The table banks
   take part only at their 256 rows.
4. The enables stay low while the last compare lands, then ``BIST_EN`` falls,
   and ``mbist_done``, ``mbist_fail`` and the per-macro fail bits of
   ``BIST_STATUS`` are set.
5. When ``mbist_en`` falls the datapath leaves reset and runs the
   initialization sweep, because the March test leaves the macros full of test
   data.

If ``mbist_en`` falls during steps 1 to 3, the run is abandoned through the
same drain and ``BIST_EN`` fall, and ``mbist_done`` stays 0. A run takes
6,664 core cycles from the first sample of ``mbist_en``: one synchronizer
stage, one start cycle, two quiet cycles, 6,656 March steps, three drain cycles
and one to set the result. ``BIST_EN`` is high for 6,659 of them.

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
     - ``clk_core`` 8.333 ns, ``clk_reg`` 33.333 ns, asynchronous
   * - shift
     - ``test_mode`` = 1, ``scan_en`` = 1
     - both 40 ns
   * - capture
     - ``test_mode`` = 1, ``scan_en`` = 0
     - both 40 ns
   * - mbist
     - ``mbist_en`` = 1
     - as func

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns in every mode, with
5% OCV at the slow and fast corners. The register request and acknowledge
levels cross through two-flop synchronizers. The captured address, write data
and read data are held stable until the synchronized level arrives, so each of
those paths is bounded by a ``set_max_delay`` of 8 ns, ignoring clock latency,
with its hold check removed. The resets and ``mbist_en`` enter each domain
through synchronizers under the same bound.

Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, with ``test_mode`` on the
test enable. Scan flops are swapped in after the floorplan and stitched by
location after global placement, seven chains on ``clk_core`` and one on
``clk_reg``, and no chain ends on a synchronizer's first stage.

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
macros, with a 1.6:1 outline. With the plan's 0.70 mm2 of cells the core is
(1.382 + 0.70) / 0.56 = 3.72 mm2, which at 1.6:1 is 2,439 x 1,524 um. We round
it to 2,450 x 1,530 um (3.75 mm2, 55.5%). That outline holds up to 0.717 mm2 of
cells at 56%. The measured cell area after the first synthesis replaces the
estimate, and the outline is fixed at RTL freeze.

Data flows from west to east. The macros stay in R0 or MX, because their
supply pins run upright on Metal4 and are crossed by Metal5 straps, and each
macro's pin edge faces a logic channel.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - band, north to south
     - west part
     - east part
   * - north row (R0, pins down)
     - LINK0 to LINK2
     - CTX head
   * - north link channel
     - link registers, free list, register port in the street between LINK1
       and LINK2
     - context logic
   * - upper table row (R0, pins down)
     - table way 0, banks 0 and 1
     - LINK6
   * - lookup band
     - hashes, per-bank compare, stash, insert queue, hit decision
     - enqueue and dequeue control, ``bw_`` and ``sch_`` ports
   * - lower table row (MX, pins up)
     - table way 1, banks 0 and 1
     - LINK7
   * - south link channel
     - link registers, BIST controller
     - context logic
   * - south row (MX, pins up)
     - LINK3 to LINK5
     - CTX tail

Every macro keeps a 40 um halo. The rows fit the 2,450 um width with room for
streets:

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - row
     - macro width (um)
     - with halos (um)
     - left for streets (um)
   * - north and south
     - 1,893
     - 2,213
     - 237
   * - upper and lower table
     - 1,972
     - 2,212
     - 238

In height the four rows take 677 um of macros, or 997 um with their halos, so
533 um are left for the two link channels and the lookup band, about 178 um
each. Classifier pins sit on the west edge at the lookup band, buffer writer and
scheduler pins on the east edge, register port pins on the north edge over the
street between LINK1 and LINK2, and clock, reset and test pins on the south
edge. Only horizontal Metal5 crosses a macro, so vertical routes use the
streets.

Power grid
----------

* Metal1 rails follow the rows. TopMetal1 carries vertical straps and
  TopMetal2 horizontal straps over the whole core, and TopMetal2 carries
  nothing else.
* Each macro gets Metal5 straps across its Metal4 supply pins, with enough vias
  for its current at the derated limit. These straps take Metal5 tracks over
  the macros, so their pitch is set by the current and no wider.
* The supply enters at five taps per rail on TopMetal2 along the north and
  south edges: VDD, VSS, VDD, VSS, VDD on the north edge and VSS, VDD, VSS,
  VDD, VSS on the south edge. A full-length edge strap would belong to one net
  and cut off the other rail's taps, so the strap along each edge is split into
  five segments of alternating nets, each joined to its own TopMetal1 straps by
  TopVia2 arrays and sized for its tap's current.

The specification allows a static drop of 2% per rail at 1.25 times the power
of the insert-storm workload. Static drop is linear in current, so this is
2% / 1.25 = 1.6% at the workload's own power, which is the limit that sign-off
holds. The block is one level, so it takes this whole share.

Every supply wire and via must stay under 70% of the technology LEF's DC limit
derated by 0.6, at 1.25 times the workload power. At the workload's own power
that is 0.6 x 0.7 / 1.25 = 0.336 of the LEF value.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - layer
     - LEF limit (mA/um)
     - derated, x 0.6
     - at workload power, x 0.336
   * - Metal1
     - 1
     - 0.6
     - 0.336
   * - Metal2 to Metal5
     - 2
     - 1.2
     - 0.672
   * - TopMetal1
     - 15
     - 9.0
     - 5.04
   * - TopMetal2
     - 16
     - 9.6
     - 5.38

Via layers take the same factor on their own LEF values. The strap widths and
pitches follow from the workload current, which comes from the insert-storm
run, and are to be fixed at RTL freeze.

Clock distribution
------------------

The ``clk_core`` trunk runs from the root buffer up a TopMetal1 spine and along
Metal5 branches to the last buffer level, under a non-default rule of twice the
minimum width and spacing. Leaf nets use the normal rules.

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

The widths are read back from the routed database by a project script.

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
   * - OR of the matches and AND-OR of the contexts over 19 sources at
       ``STASH_DEPTH`` = 8
     - 1.0
   * - 5% late derate on the above
     - 0.18
   * - setup of the capturing flop
     - 0.3
   * - total
     - 4.1
   * - period less setup uncertainty
     - 8.08

The stash and insert-queue compares start from registers beside the decision
logic and arrive before the bank matches. At ``STASH_DEPTH`` = 32 the select
would span 67 sources and gain one gate level.

Model checking
--------------

The table protocol (lookups, inserts, moves, the stash and the sweep against
the retire marks) is model-checked in a message model before the relocation
RTL is written, and a cycle-level model of the lookup and relocation pipeline
follows it. The message model fails when any one of these rules is removed:

* the sweep's invalidation is dropped when its place was written since the
  read, including an entry taken from the insert queue or stash into the carry,
* the invalidation is refused while a descriptor between C4 and its queue
  decision names the context, also when it hit the carried entry,
* the invalidation is refused for a row that the mover has read as its next
  victim,
* the retire mark needs the packet closed as well as the queue empty,
* the mover retries the stash when the insert queue is empty, and the sweep
  checks the stash, insert queue and carried entry,
* the mover retries the stash while the stash is full.

What the models cover and leave out, their sizes and their results are given
in the model-checking document.

Open values
-----------

These are fixed at RTL freeze and published then: the measured cell area and
with it the outline, and the power grid's strap widths and pitches.
