Rate 01: throughput under heavy relocation
==========================================

The testbench's run ``workload`` measures cycles per accepted descriptor in
two windows of 4,000 edges. The first, with random keys, gives the figure that
sign-off reads. The second confines the keys to six of every eight rows in
both ways, so that the workload's 500 keys meet 768 reachable table entries
instead of 1,024. With up to 512 contexts live, that is a load of about 60 to
67%, past the 50% at which a two-way cuckoo table with one entry per bucket
stops placing keys on short paths. In that window the stash fills, no insert
can start, the insert queue fills and ``cls_ready`` stalls every flow.

Every figure below is from the run ``workload`` on the RTL in the simulator,
with the testbench and RTL depth set alike. Seeds are the ``+seed`` plusarg.

Attempts
--------

- **Two mover lanes.** A second mover lane on the other phase B access of each
  frame, with cross-lane forwarding and a sweep that reads whole rows in the
  accesses the lanes leave (branch ``mover``, commits 74f8b23 to 9ec323c,
  not merged). Learning of new flows back to back went from 575 to 387 cycles
  per 100 flows, but the heavy window only went from 2.323 to 2.259 at depth 8,
  seed 1, with 825 moves instead of 518. The faster learning kept more flows
  live, which drove more moves. At depth 11 it gave 2.107 but dropped 19
  descriptors for want of a free context, and three runs failed in the
  four-state simulator. A review of the lane schedule found two serious faults
  (a carried flow freed by the sweep in mid-path, and a lane B share capped at
  half of its accesses), and the lane model did not finish inside the
  five-minute limit of model checking. Not taken.
- **Deeper stash and insert queue.** ``STASH_DEPTH`` from 8 to 16, present
  single-lane mover (scratch builds, not committed):

  ================  ========  ========  ========
  depth             seed 1    seed 2    seed 3
  ================  ========  ========  ========
  8                 2.323     2.230     2.265
  11 (committed)    2.278     2.169     2.211
  12                2.055     2.099     2.161
  13                2.077     2.013     2.029
  14                2.079     2.031     2.038
  15                2.078     2.051     2.018
  16                2.000     2.098     2.222
  ================  ========  ========  ========

  A deeper stash takes more failed paths before the inserts stop, but no depth
  holds 2.0 at every seed. The depth is set by the cell count (11, see the
  specification's section on units), not by this window.

The first window gave 2.000 at every depth and seed above, with 2 to 26 moves
and no stash put.

Result
------

The specification's rate is met at the table's design load and missed by up
to 14% when the keys crowd 75% of the rows. The cause is the table's capacity
at that load, not the mover's speed: a faster mover only changed which flows
waited. The miss stays on the pending list as ``heavy_relocation_rate``
with the figure of the committed depth (2.278, seed 1). Not tried: a second
entry per bucket, which the single-port 64-bit rows of the flow-table
memories do not hold.
