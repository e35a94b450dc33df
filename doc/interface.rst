Roller-FQM interface
====================

``roller_fqm`` takes one descriptor per cell from the classifier, learns the
flow into its table, and gives the buffer writer an address to write the cell
to. The scheduler dequeues cells by context and is told when a queue becomes
non-empty or empty. A register port on its own clock holds the hash seeds, the
queue limit, the counters and the BIST status. This document says what is seen
at each port and register, to the cycle where the design fixes it, and what
happens wherever two requests meet on one address or resource. The design
behind it is in the Roller-FQM specification.

Conventions
-----------

* A transfer is *accepted at edge e* when its valid and ready are both 1 at
  rising edge e of ``clk_core``.
* An output *at latency L* is sampled high by the receiver at edge e+L for a
  transfer accepted at edge e. It is driven by a flop that changed at edge
  e+L-1.
* The core works in two-cycle *slots*. Each ready (``cls_ready``,
  ``sch_deq_ready``) is high in at most one cycle of every slot, so it is never
  high in two consecutive cycles. The phase of the slot is internal, and a
  testbench must not assume which cycles carry it.
* Every output is driven by a flop. No ready depends on a valid in the same
  cycle, and no output depends combinationally on any input.
* Bits not named in a register read 0, and writes to them are ignored.

Ports
-----

The budget column gives the specification's external delay. For an input it is
the time after the clock edge at which the input settles. For an output it is
the time that the receiver needs before the next edge, so the block has the rest
of the period. Every port budget assumes an ``sg13g2_buf_2`` driver and a 20 fF
load.

.. list-table::
   :header-rows: 1
   :widths: 18 5 8 9 12 48

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     -
     - core clock, 7.143 ns (140 MHz; 8.333 ns in release 1.2.1), 40 ns in scan
       shift and capture
   * - ``clk_reg``
     - in
     - 1
     -
     -
     - register clock, 33.333 ns (30 MHz), asynchronous to ``clk_core``,
       40 ns in scan shift and capture
   * - ``rst_core_n``
     - in
     - 1
     - async
     -
     - core reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     -
     - register-port reset, active low
   * - ``cls_valid``
     - in
     - 1
     - core
     - in 3.3 ns
     - descriptor valid
   * - ``cls_ready``
     - out
     - 1
     - core
     - out 4.6 ns
     - descriptor can be accepted
   * - ``cls_key``
     - in
     - 48
     - core
     - in 3.3 ns
     - flow key
   * - ``cls_sop``
     - in
     - 1
     - core
     - in 3.3 ns
     - first cell of a packet
   * - ``cls_eop``
     - in
     - 1
     - core
     - in 3.3 ns
     - last cell of a packet
   * - ``bw_valid``
     - out
     - 1
     - core
     - out 4.6 ns
     - result for one accepted descriptor
   * - ``bw_cell``
     - out
     - 12
     - core
     - out 4.6 ns
     - cell address to write the cell to, 0 when ``bw_drop`` is 1
   * - ``bw_drop``
     - out
     - 1
     - core
     - out 4.6 ns
     - the descriptor was dropped and has no cell
   * - ``sch_deq_valid``
     - in
     - 1
     - core
     - in 4.2 ns
     - dequeue request
   * - ``sch_deq_ready``
     - out
     - 1
     - core
     - out 4.6 ns
     - dequeue request can be accepted
   * - ``sch_deq_ctx``
     - in
     - 9
     - core
     - in 4.2 ns
     - context to dequeue from
   * - ``sch_cell_valid``
     - out
     - 1
     - core
     - out 4.6 ns
     - the dequeue accepted ``L_DQ`` cycles earlier returned a cell
   * - ``sch_cell``
     - out
     - 12
     - core
     - out 4.6 ns
     - address of that cell (the old head)
   * - ``sch_cell_eop``
     - out
     - 1
     - core
     - out 4.6 ns
     - that cell ends its packet
   * - ``sch_cell_err``
     - out
     - 1
     - core
     - out 4.6 ns
     - that cell ends a packet that lost cells
   * - ``sch_evt_valid``
     - out
     - 1
     - core
     - out 4.6 ns
     - queue event
   * - ``sch_evt_ctx``
     - out
     - 9
     - core
     - out 4.6 ns
     - context of the event
   * - ``sch_evt_nonempty``
     - out
     - 1
     - core
     - out 4.6 ns
     - 1 when the queue became non-empty, 0 when it became empty
   * - ``reg_req``
     - in
     - 1
     - reg
     - in 15 ns
     - four-phase request
   * - ``reg_ack``
     - out
     - 1
     - reg
     - out 15 ns
     - four-phase acknowledge
   * - ``reg_we``
     - in
     - 1
     - reg
     - in 15 ns
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - reg
     - in 15 ns
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - in 15 ns
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - out 15 ns
     - read data, valid while ``reg_ack`` is 1 after a read
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - test mode: clock-gate test enable, reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - test
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - test
     -
     - scan chain outputs
   * - ``mbist_en``
     - in
     - 1
     - async
     -
     - run the memory BIST
   * - ``mbist_done``
     - out
     - 1
     - core
     -
     - the BIST run finished (level)
   * - ``mbist_fail``
     - out
     - 1
     - core
     -
     - some macro failed in that run (level)

The register port budgets hold in the functional and BIST modes. The
specification sets no budget for the test ports, and the constraints give each
a quarter of its clock's period. ``test_mode`` and ``scan_en`` are static in
each mode, ``mbist_en`` is synchronized, and ``mbist_done`` and ``mbist_fail``
are levels that change once per BIST run. Chains 0 to 6 are clocked by
``clk_core`` and chain 7 by ``clk_reg``. The scan outputs are tied low in the
RTL and carry the chains once they are stitched.

Fixed latencies and lengths
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - name
     - value
     - meaning
   * - ``L_BW``
     - 10
     - edges from a descriptor's acceptance to its ``bw_valid``, for queued
       and dropped descriptors alike
   * - ``L_DQ``
     - 4
     - edges from a dequeue's acceptance to its response cycle
   * - ``K_VIS``
     - 7
     - a dequeue accepted at edge d sees the enqueue of a descriptor accepted
       at edge a exactly when a <= d - 7
   * - ``INIT_CYCLES``
     - 512
     - ``clk_core`` edges of the initialization sweep, counted from the
       release of the datapath reset
   * - reset minimum
     - 4 ``clk_reg`` periods, 134 ns in the functional and BIST modes and
       160 ns in the test modes
     - shortest assertion of ``rst_core_n`` or ``rst_reg_n``

Classifier port
---------------

A descriptor is accepted at every edge at which ``cls_valid`` and
``cls_ready`` are both 1, and ``cls_key``, ``cls_sop`` and ``cls_eop`` are
taken at that edge. The block never requires valid to stay high, so the
classifier may change or withdraw a descriptor that has not been accepted.

``cls_ready`` is 1 in one cycle of every slot while all of the following hold:

* the core is out of reset and its initialization sweep has ended,
* the memory BIST is not running (synchronized ``mbist_en`` is 0),
* ``CONTROL.LOOKUP_EN`` is 1.

The flow table never stops ``cls_ready``. When the table cannot take a new
flow, the new flow is dropped (see the learning rules below), so the flows
already learned keep the slot rate under any load of the table. One
descriptor per slot is 60 M descriptors per second against the 58.8 M cells
per second of 65-byte packets at 20 Gb/s, so every lost slot loses line
rate.

Buffer writer port
------------------

Every accepted descriptor gets exactly one cycle with ``bw_valid`` = 1, at
latency ``L_BW``, in acceptance order. In that cycle either ``bw_drop`` = 0 and
``bw_cell`` is the address that the cell must be written to, or ``bw_drop`` = 1
and ``bw_cell`` = 0. There is no ready. The buffer writer must take every
result. The free list is last in, first out, and holds cells 0, 1, 2 up to
4095 in that order after the initialization sweep, so the first cell given
out is 0 and a freed cell is the next one given out.

A key is looked up in both ways of the table, the stash, the insert queue and
the entry that the mover carries. A key that is present always hits, also
while it is being moved. A miss learns the flow only when ``cls_sop`` = 1, a
context is free and the insert queue has a free entry at the learn. A miss with
``cls_sop`` = 1 that finds the insert queue full is dropped, takes no context
and is counted in ``LEARN_DROP_COUNT`` as well as ``DROP_COUNT``. The later
cells of its packet miss and are dropped as continuations without a start, so
the whole packet is dropped. The queue is full when its level, as
``IQ_USED`` counts it, is 11 (``STASH_DEPTH``) in the cycle of the learn. The
new context is the lowest-numbered free context, found one slot ahead by a
search that already leaves out every context given out before. A context freed by the sweep can be given out again from the
allocation after next. After reset, with no context freed yet, new flows are
given contexts 0, 1, 2 and so on in the order in which they are learned. The context of a flow is not shown at the classifier or buffer
writer port. It is seen first in the flow's non-empty event.

Every descriptor that hits or learns context c is queued or dropped by the
packet rules below. Here ``len`` is the queue length of c, ``free`` the number
of free cells, ``reserved`` the number of contexts with an open packet, and
``L`` the value of ``QUEUE_LIMIT``. Each open packet keeps one cell in reserve
for its last cell.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - packet state of c and flags
     - queued when
     - otherwise
   * - closed, sop=1, eop=1
     - ``free`` >= ``reserved`` + 1 and ``len`` + 1 <= ``L``
     - dropped
   * - closed, sop=1, eop=0
     - ``free`` >= ``reserved`` + 2 and ``len`` + 2 <= ``L``, and the packet
       opens
     - dropped, and the packet stays closed
   * - closed, sop=0
     - never
     - dropped (continuation without a start)
   * - open, eop=0
     - ``free`` >= ``reserved`` + 2 and ``len`` + 2 <= ``L``
     - dropped, and the packet enters discard
   * - open and in discard, eop=0
     - never
     - dropped
   * - open, eop=1
     - always, using the reserved cell
     - not possible

A cell with ``cls_sop`` = 1 on an open packet is treated as a continuation and
counted in ``FRAMING_COUNT``. A last cell queued on a packet in discard carries
the error flag, which the scheduler sees as ``sch_cell_err``, and is counted in
``ERROR_COUNT``. The last cell closes the packet and ends the discard.

A descriptor is also dropped when it misses with ``cls_sop`` = 0, or misses
with ``cls_sop`` = 1 while no context is free or the insert queue is full. Cells are never dropped in the
middle of a packet without the discard rule above, so the scheduler never sees
two packets joined or a packet with a hole that is not flagged.

Scheduler port
--------------

A dequeue is accepted at every edge at which ``sch_deq_valid`` and
``sch_deq_ready`` are both 1. ``sch_deq_ready`` is 1 in every second cycle,
from the cycle after the initialization sweep ends, while the core is out of
reset and the memory BIST is not running. ``CONTROL.LOOKUP_EN`` does not stop dequeues.
The scheduler may change or withdraw a dequeue request that has not been
accepted, as the classifier may a descriptor.

Every accepted dequeue of context c has exactly one response cycle, at latency
``L_DQ``. If the queue holds a cell, ``sch_cell_valid`` = 1 and ``sch_cell``,
``sch_cell_eop`` and ``sch_cell_err`` give the oldest queued cell, which is
removed and returned to the free list. If the queue is empty,
``sch_cell_valid`` = 0 in that cycle and nothing changes. ``sch_cell``,
``sch_cell_eop`` and ``sch_cell_err`` carry meaning only while
``sch_cell_valid`` = 1.

The enqueues and dequeues of the block fall into one order, which the queue
lengths, the drop decisions, the free list, the retire marks and the events all
follow. The enqueue of a descriptor accepted at edge a commits at edge a + 9,
and a dequeue accepted at edge d commits at edge d + 3. Where both commit at
one edge, the dequeue goes first. So a dequeue sees that enqueue when
a <= d - 7, and that descriptor's drop decision and free-cell count see the
dequeue when d <= a + 6.

An event is given for every change of a queue's length from 0 to 1
(``sch_evt_nonempty`` = 1) and from 1 to 0 (``sch_evt_nonempty`` = 0), in that
order. For each context the events alternate and start with a non-empty event.
At most one event is given per cycle. An event is sampled at the second or
third ``clk_core`` edge after the commit that causes it, that is at edge d + 5
or d + 6 for a dequeue accepted at edge d and at edge a + 11 or a + 12 for an
enqueue accepted at edge a. A dequeue that finds the queue empty costs only
its slot, so the scheduler may act on an event at once.

A context whose queue is empty and whose packet is closed can be retired by the
table sweep and then given to a new flow. After a context's empty event the
scheduler must therefore treat the next non-empty event of that context as
possibly a new flow. A context is never retired while a packet is open on it,
so a packet is always dequeued whole from one context, even when the classifier
pauses in its middle and the queue runs empty.

Register port
-------------

The port uses a four-phase level handshake on ``clk_reg``.

1. The master sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req`` at the same edge, and holds the three stable until it lowers
   ``reg_req``.
2. The block captures the request at the first ``clk_reg`` edge at which it
   sees ``reg_req`` = 1 with the port open, does the access in the core domain
   and raises ``reg_ack``. After a read, ``reg_rdata`` holds the data from the
   first edge at which ``reg_ack`` is 1 until the next read is answered. After
   a write it keeps the data of the last read.
3. The master lowers ``reg_req`` at any edge after it has seen ``reg_ack`` = 1.
4. The block lowers ``reg_ack``. The master may raise the next request only
   after it has seen ``reg_ack`` = 0.

The time from ``reg_req`` to ``reg_ack`` covers two synchronizer stages in
each direction and the access. At 140 MHz and 30 MHz, with the port open,
``reg_ack`` rises at the fourth ``clk_reg`` edge after the block first samples
``reg_req`` = 1 and falls at the fourth after it first samples 0, one edge
later where a level meets a synchronizer's sampling edge. A master that
answers each change at its next edge therefore completes one access in ten to
twelve ``clk_reg`` cycles (333 to 400 ns). After ``rst_core_n`` the port stays
closed until the first initialization sweep has ended, and a request waits for
that, so a master must wait with no time-out shorter than the reset minimum
plus ``INIT_CYCLES`` core cycles. Every access is done whole or not at all. A
request withdrawn before the block has taken it, against the protocol, is
never done.

Register map
------------

All registers are 32 bits and live in the core domain. Addresses are byte
addresses. Reads of unmapped addresses return 0, and writes to them or to a
read-only register are ignored and acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 8 18 7 13 54

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x46514D31
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x00000001
     - [0] ``LOOKUP_EN``, 1 lets descriptors in
   * - 0x008
     - ``STATUS``
     - RO
     - see text
     - [0] ``INIT_BUSY``, [1] ``TABLE_EMPTY``: 512 contexts free, the
       stash, insert queue and mover empty, and no descriptor in the lookup
       stages; [2] ``ROW_DISABLED``: a ``ROW_FAULT`` entry is disabled;
       [3] ``ROW_FAULT_FULL``: a scrubbed row was not recorded because no
       entry was free or old enough to replace, cleared by a write to a
       ``ROW_FAULT`` register; [31:24] ``REVISION``: 0x00 in release 1.0.1, 0x01 in
       releases 1.1 to 1.3, 0x02 in release 1.4
   * - 0x010
     - ``SEED0``
     - RW
     - 0xFFFFFFFF
     - way-0 hash seed
   * - 0x014
     - ``SEED1``
     - RW
     - 0x0000FFFF
     - way-1 hash seed
   * - 0x020
     - ``QUEUE_LIMIT``
     - RW
     - 0x00000400
     - [12:0] most cells in one queue
   * - 0x100
     - ``DESC_COUNT``
     - RW0
     - 0
     - descriptors accepted, each counted at its hit decision (edge a + 5
       for a descriptor accepted at edge a)
   * - 0x104
     - ``HIT_COUNT``
     - RW0
     - 0
     - lookups that found the flow
   * - 0x108
     - ``LEARN_COUNT``
     - RW0
     - 0
     - flows learned
   * - 0x10C
     - ``ENQ_COUNT``
     - RW0
     - 0
     - cells queued
   * - 0x110
     - ``DROP_COUNT``
     - RW0
     - 0
     - descriptors dropped, by the table side or the queue side
   * - 0x114
     - ``DEQ_COUNT``
     - RW0
     - 0
     - dequeues that returned a cell
   * - 0x118
     - ``DEQ_EMPTY_COUNT``
     - RW0
     - 0
     - dequeues of an empty queue
   * - 0x11C
     - ``MOVE_COUNT``
     - RW0
     - 0
     - cuckoo moves (table writes that evicted an entry)
   * - 0x120
     - ``STASH_PUT_COUNT``
     - RW0
     - 0
     - entries put into the stash by a failed path
   * - 0x124
     - ``RETIRE_COUNT``
     - RW0
     - 0
     - contexts freed by the sweep
   * - 0x128
     - ``ERROR_COUNT``
     - RW0
     - 0
     - packets ended with the error flag
   * - 0x12C
     - ``PARITY_COUNT``
     - RW0
     - 0
     - parity errors seen, at most one per cycle from the table (a lookup
       that finds bad parity in both ways counts 1) and one from the queue
       side; see the note on release 1.1 below
   * - 0x130
     - ``FRAMING_COUNT``
     - RW0
     - 0
     - cells with ``cls_sop`` = 1 on an open packet
   * - 0x134
     - ``LEARN_DROP_COUNT``
     - RW0
     - 0
     - misses with ``cls_sop`` = 1 dropped because the insert queue was
       full, also where no context was free
   * - 0x138
     - ``SCRUB_COUNT``
     - RW0
     - 0
     - table rows that the sweep wrote back empty because of bad parity,
       one count per scrub (release 1.4)
   * - 0x13C
     - ``RECLAIM_COUNT``
     - RW0
     - 0
     - contexts freed by the reclaim after their entry was lost (release
       1.4)
   * - 0x200
     - ``FREE_CTX``
     - RO
     - 512 after the sweep
     - free contexts
   * - 0x204
     - ``FREE_CELLS``
     - RO
     - 4096 after the sweep
     - free cells
   * - 0x208
     - ``STASH_USED``
     - RO
     - 0 after the sweep
     - stash entries in use, counting the entry that a stash retry carries
   * - 0x20C
     - ``IQ_USED``
     - RO
     - 0 after the sweep
     - insert-queue entries in use, not counting the insert being placed
   * - 0x210
     - ``OPEN_PACKETS``
     - RO
     - 0 after the sweep
     - contexts with an open packet
   * - 0x220 to 0x22C
     - ``ROW_FAULT0`` to ``ROW_FAULT3``
     - RWC
     - 0
     - one entry of the row-fault list each (release 1.4): [7:0] row,
       [8] bank, [9] way, [16] ``WATCHED``, [17] ``DISABLED``; at most one
       state bit is 1, and a free entry reads 0
   * - 0x300
     - ``BIST_STATUS``
     - RO
     - 0
     - [13:0] fail per macro, [16] done, [17] running

Access types:

* RO: read only.
* RW: read and write. A read returns the last value written, or the reset
  value.
* RW0: a 32-bit counter that wraps. A write of any value clears it.
* RWC: a write of any value frees the entry if it is disabled, and is
  otherwise ignored.

Every register is reset by ``rst_core_n`` and by nothing else, so seeds,
limits and counters keep their values through a ``rst_reg_n`` and through a
BIST run. A BIST run frees every context without a retirement, so after a run,
as after a counter clear, ``LEARN_COUNT`` minus ``RETIRE_COUNT`` no longer
gives the number of live flows. The macro numbers of ``BIST_STATUS`` are 0 to 3 for the table banks
(way 0 bank 0, way 0 bank 1, way 1 bank 0, way 1 bank 1), 4 for the head
table, 5 for the tail table and 6 to 13 for the link macros 0 to 7.

After ``rst_core_n`` the register port opens when the first initialization
sweep has ended, or at once if ``mbist_en`` is 1 when the reset ends and a
BIST run holds the datapath. When no descriptor has been accepted since the
reset, the first ``STATUS`` read after the sweep returns 0x02000002 in release
1.4 (0x00000002 in release 1.0.1, 0x01000002 in releases 1.1 to 1.3).
``TABLE_EMPTY`` reads 0 while a descriptor is in the lookup stages, so a
descriptor accepted at the first ready can make that read 0x02000000.
The port then stays open through every BIST run and the sweep that follows it,
during which ``INIT_BUSY`` reads 1. Address bits 11:2 are decoded in full, so
no register has an alias.

Software tells the releases apart by ``STATUS`` [31:24] and must mask
``STATUS`` to the bits that it reads.

In release 1.4 the table sweep writes a row with bad parity back empty when
it reaches it, within one sweep pass (4,188 core cycles, 29.9 us) unless the
mover holds the row at that moment, and counts it once in ``SCRUB_COUNT``.
The first scrub of a row leaves it in a ``ROW_FAULT`` entry with ``WATCHED``
= 1, and a second scrub of the same row while it is watched sets ``DISABLED``
and ``STATUS`` [2]. A disabled row takes no new flow until software writes
its ``ROW_FAULT`` register. A write to a watched or free entry is ignored,
so software may write back every entry that it reads. One upset therefore shows as one scrub and a
watched row, and a stuck bit as a disabled row, normally one pass after its
first scrub, or after one more flow was lost in the row when zeros read good
there. The memory BIST names the macro as before. ``PARITY_COUNT`` still
counts every lookup that finds bad parity, so it says that errors are present
and not how many. The context of an entry lost to bad parity is freed within
1,027 sweep passes (30.7 ms) once its queue is empty and its packet closed,
and counted in ``RECLAIM_COUNT``. A context whose packet was open when its
entry was lost stays allocated until the next reset, and ``OPEN_PACKETS``
keeps counting it. ``LEARN_COUNT`` minus ``RETIRE_COUNT`` minus
``RECLAIM_COUNT`` is the number of allocated contexts, as long as no counter
was cleared and no BIST run has freed every context: live flows, contexts
whose entry was lost and that the reclaim has not freed yet, and contexts
lost with an open packet. Each such context holds ``TABLE_EMPTY`` at 0, so
seed writes are ignored until it is reclaimed, or, with an open packet,
until the next reset or BIST run. Up to four stuck rows are disabled. A
fifth is not recorded and sets ``STATUS`` [3] ``ROW_FAULT_FULL``, which
stays set until a ``ROW_FAULT`` register is written. The same happens to any
scrubbed row that finds every entry disabled or watched for less than two
passes. A row that is not
recorded, or whose watched entry was replaced after two passes by another
scrubbed row, starts again at its next scrub.

Releases 1.1 to 1.3 scrubbed the row in the same way but did not count the
scrub, so one upset was counted by every lookup of its bucket until the
scrub, and an error in a row that no lookup read was not counted at all. They
kept placing flows into a row with a stuck bit, and the context of a corrupted
entry stayed allocated until the next reset. Release 1.0.1 did not scrub.

Several units may count one event each in the same cycle, and each counts 1
(``DROP_COUNT`` takes drops from both sides, ``PARITY_COUNT`` parity errors
from both). A seed write takes effect only when ``TABLE_EMPTY`` = 1 and
``LOOKUP_EN`` has been 0 for at least 15 core cycles, and is otherwise ignored.
The hash that the seeds feed is defined in the Roller-FQM specification,
section Hash and table entry.

Memory BIST
-----------

The memory BIST is started by raising ``mbist_en``, which is synchronized into
``clk_core``. While the synchronized ``mbist_en`` is 1 the datapath is held in
reset, so ``cls_ready`` and ``sch_deq_ready`` are 0 and every flow, queue and
cell is lost. Counted from the first ``clk_core`` edge that samples
``mbist_en`` = 1, descriptors accepted at the seventh edge before it or later
get no ``bw_valid``. Those accepted from the seventh to the fourth edge before
it have counted ``DESC_COUNT`` and their table-side event (``HIT_COUNT``,
``LEARN_COUNT``, ``DROP_COUNT`` or ``LEARN_DROP_COUNT``), which are counted at
the hit decision, and later ones count in no counter. The controller then tests all 14 macros in parallel at the core
clock, sets ``BIST_STATUS``, raises ``mbist_done`` and, if a macro failed,
``mbist_fail``. ``mbist_done`` rises at the 6,664th ``clk_core`` edge after the
first edge that samples ``mbist_en`` = 1, about 47.6 us. ``mbist_en`` must
stay 1 until ``mbist_done`` is seen. It must stay 1 for at least two
``clk_core`` periods to be seen at all, and a shorter pulse may be missed or
start a run that is abandoned at once.

When ``mbist_en`` falls after a run has ended, the datapath leaves reset four
edges after the pin and runs the initialization sweep, and ``cls_ready`` and
``sch_deq_ready`` are first sampled at 1 at the 518th ``clk_core`` edge after
the pin (``INIT_CYCLES`` + 2 edges after the datapath release). After an
abandoned run the controller first drains the macros, so the datapath leaves
reset nine edges after the pin and the readies come at the 523rd. Each is one
edge later where the pin meets a synchronizer's sampling edge.
``mbist_done`` and ``mbist_fail`` keep their values until the next run starts
or ``rst_core_n`` clears them. The register port keeps working during the run,
and ``BIST_STATUS`` [17] shows it running.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. In ``test_mode`` the synchronizers are bypassed,
so scan controls reset directly. With ``test_mode`` = 1 the datapath reset
follows ``rst_core_n`` without synchronizer or start-up wait, so the readies
first rise at the 514th edge after the pin. Both resets may be asserted in any order and
overlap in any way. Each must stay low for at least the reset minimum above.

``rst_core_n`` alone

* ``cls_ready`` and ``sch_deq_ready`` fall with the assertion, and
  ``bw_valid``, ``sch_cell_valid``, ``sch_evt_valid`` and ``reg_ack`` are 0
  while it lasts. Descriptors and dequeues accepted before the assertion that
  have not had their response get none.
* Every register, the table, the queues and the BIST status are cleared, and
  ``mbist_done`` and ``mbist_fail`` fall.
* The core end of the register handshake is cleared, and so is the
  ``clk_reg`` end, through a copy of the reset synchronized into ``clk_reg``.
* The datapath reset releases six ``clk_core`` edges after the pin, and the
  initialization sweep then runs for ``INIT_CYCLES``. ``cls_ready`` and
  ``sch_deq_ready`` are first sampled at 1 at the 520th ``clk_core`` edge after
  ``rst_core_n`` rises, one edge later where the pin meets a synchronizer's
  sampling edge. In the first cycle after
  the reset ends no port accepts anything. A descriptor or dequeue held valid
  from that cycle on is accepted at the first edge at which its ready rises,
  after the sweep. A register request held from that cycle on is done after
  the sweep.
* ``reg_rdata`` keeps its value.

``rst_reg_n`` alone

* The access in progress is abandoned on both ends of the handshake, and
  ``reg_ack`` is 0 while the reset lasts. A write that was in progress has
  either taken effect whole or not at all. ``reg_rdata`` is cleared to 0.
* The registers, the datapath and all traffic are unaffected.
* A request raised in the first ``clk_reg`` cycle after the reset ends, or
  later, is taken at the fifth ``clk_reg`` edge after the pin rises at the
  earliest, and is then done normally.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - enqueue and dequeue of one context in one slot
     - They follow the order given under Scheduler port. A dequeue that does
       not yet see the enqueue returns the old head, or an empty response if
       the queue was empty. Events follow the same order, so a queue holding
       one cell can give an empty event followed by a non-empty event.
   * - two dequeues of one context back to back
     - The second sees the first. They return the two oldest cells in order.
       If only one cell was queued, the second response is empty.
   * - dequeue of an empty queue
     - ``sch_cell_valid`` = 0 at ``L_DQ``, no event, no state change,
       ``DEQ_EMPTY_COUNT`` counts 1.
   * - dequeue of a context that is free or was never used
     - The same as a dequeue of an empty queue.
   * - dequeue in the middle of a packet
     - Allowed. The cell comes with ``sch_cell_eop`` = 0, and the context stays
       the flow's until its last cell has been queued and dequeued.
   * - descriptors of one new flow back to back
     - The second finds the first in the insert queue or the table. Both go to
       the same context and the flow is learned once. If the first was
       dropped at a full insert queue, the second misses and is treated as
       a descriptor of a flow not yet learned.
   * - cell for a context that the sweep is retiring
     - The sweep frees the context only if no descriptor from the hit decision
       to its queue decision names it. A descriptor that hits the entry before
       the invalidation is queued or dropped on the old context. One that
       looks up after the invalidation misses, and is learned anew if it has
       ``cls_sop`` = 1 (on any free context) or dropped if not.
   * - lookup of a flow that is being moved or sits in the stash
     - Hits, with its context.
   * - drop of a middle cell of a packet
     - That cell and the following cells are dropped up to the last cell,
       which is queued with ``sch_cell_err`` = 1.
   * - cell after a dropped first cell
     - The packet was not opened, so later cells of that packet, the last one
       included, are dropped as continuations without a start. A context that
       was learned for that first cell holds no cell and no open packet, and is
       retired by the sweep.
   * - ``cls_sop`` = 1 on an open packet
     - Taken as a continuation of the open packet and counted in
       ``FRAMING_COUNT``.
   * - lookup of a flow whose table row was struck by an upset
     - Misses in that row. If the mover had read the row before the upset and
       is about to evict the entry, the lookup hits the mover's copy with the
       flow's own context. Otherwise the cell is treated as a descriptor of a
       flow not yet learned, and the old context is left to the reclaim.
   * - ``ROW_FAULT`` write and a scrub at one edge
     - A scrub never updates a disabled entry, and a write changes only a
       disabled one, so they never meet on one entry. A scrub that sets
       ``ROW_FAULT_FULL`` at the edge of a write that clears it wins, and the
       bit stays set.
   * - ``ROW_FAULT`` or ``STATUS`` read at the edge at which a scrub changes
       an entry
     - Returns the state before or after the scrub. The order is free, as
       for a counter that counts at the edge of its read.
   * - a row's entry is freed by a write while the mover uses the row
     - The mover judges the row by the list one cycle after it reads the
       row. A row freed at or before that cycle counts as in service for that
       step. Either outcome is allowed, and the row is in service from the
       next step on.
   * - reclaim of a context while a descriptor names it
     - Not possible. A descriptor names a context only through an entry or a
       learn, either of which the reclaim sees, and the queue side refuses a
       context that any stage names.
   * - counter read while it counts
     - Returns the value before or after each event that falls within a few
       cycles of the read. The order is free, because events are counted one
       cycle after they occur.
   * - counter write while it counts
     - The counter is cleared. Each event is counted either before the clear,
       and so cleared with it, or after it. For an event within a few cycles
       of the write the order is free, and no event is counted twice.
   * - seed write while lookups run or flows are held
     - Acknowledged and ignored. The seed reads back unchanged. A seed write
       is also ignored in the first 15 core cycles after ``LOOKUP_EN`` fell,
       so no descriptor hashed with the old seed is still in the lookup
       stages when the seed changes.
   * - ``QUEUE_LIMIT`` write while cells are queued
     - Applies to the decisions after the write, and a decision in the cycle
       in which the write lands may use either value. Cells already queued
       stay, even above the new limit, and a last cell is still queued above
       it.
   * - gauge read (``FREE_CTX`` to ``OPEN_PACKETS``) in traffic
     - Returns the value at the core edge of the access. Against the ports
       the order is free, because the crossing delay is not fixed.
   * - ``LOOKUP_EN`` cleared in traffic
     - No descriptor is accepted after ``reg_ack`` of that write has risen.
       Descriptors already accepted all get their ``bw_valid``. Dequeues,
       moves and the sweep go on.
   * - register access across ``rst_core_n``
     - Both ends of the handshake are cleared and ``reg_ack`` falls, also
       while ``reg_req`` is still 1. If ``reg_req`` is still 1 when the first
       sweep after the reset has ended, the access is done again then, on the
       reset values, and ``reg_ack`` rises again. A write that was answered
       before the reset was undone by it.
   * - register access across ``rst_reg_n``
     - Abandoned, as under Resets. The master starts it again. A master that
       is not reset and keeps ``reg_req`` at 1 through the reset has the
       access done a second time after it.
   * - register access while BIST is entered or running, or in the sweep
       after it
     - Done normally. The datapath gauges (``FREE_CTX`` to ``OPEN_PACKETS``)
       and ``TABLE_EMPTY`` have no defined value while the datapath is held in
       reset or sweeps.
   * - ``mbist_en`` raised in traffic
     - As for ``rst_core_n`` on the datapath: transfers without a response
       get none, and all flows and queues are lost. Registers are kept.
   * - ``mbist_en`` lowered before ``mbist_done``
     - Counted from the first edge that samples ``mbist_en`` = 1, a run
       whose ``mbist_en`` is first sampled 0 at edge 6,658 or earlier is
       abandoned: ``mbist_done`` and ``mbist_fail`` stay 0, ``BIST_STATUS``
       [13:0] keeps the fails found so far, and the datapath runs its sweep
       and opens again (Memory BIST gives the edges). A run whose
       ``mbist_en`` is first sampled 0 at edge 6,659 or later has issued
       every March operation and ends normally, with ``mbist_done`` at edge
       6,664, and the readies come 518 to 522 edges after the pin.
   * - ``mbist_en`` at 1 when ``rst_core_n`` ends
     - The run starts straight out of reset, the register port opens, and the
       datapath stays in reset until the run has ended and ``mbist_en`` has
       fallen.
   * - ``rst_core_n`` during a BIST run
     - The run stops at once and its status is cleared. The datapath sweeps
       after the reset as after any ``rst_core_n``.
