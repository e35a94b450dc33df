Rate 02: the overload rule and the age bit
==========================================

Run record Rate 01 left the crowded window at 2.278 cycles per cell, because
a full stash stopped every insert, the insert queue filled and ``cls_ready``
held every flow. Two changes after the RTL freeze address it:

- The overload rule (commits 881141e and eeeaf4d). ``cls_ready`` no longer
  waits for the insert queue. A new flow that finds the queue full is dropped
  whole and counted in ``LEARN_DROP_COUNT``. With the stash full the mover
  probes the queue's head and places it by a path of length zero if one of its
  own buckets has room, and otherwise rotates it to the tail.
- The age bit (commit 74eb1ed, design review F28). The review of the rule
  showed that, with a context freed at the first sweep visit that finds its
  queue empty, active flows at design load are freed between packets and
  learned again about once per pass, faster than the mover places flows.
  A context is now freed only at the second visit that finds it idle.

The testbench's run ``workload`` was rebuilt in three windows of 2,000 slots
(commit 661297c and after): a random-key window, a design-load window with
random keys and 480 to 512 live flows that retire and are learned throughout,
and the crowded window, whose keys fall into six of eight rows and which is
now an overload test. The figures below are from the merged RTL and
testbench at main commit ec8a6fb, in the two-state simulator.

==========  =====================  ==================================  ======================================
seed        random-key window      design-load window                  crowded window
==========  =====================  ==================================  ======================================
1           2.000, 3 learns        2.000, 494 to 502 live, 83 moves    2.000 per descriptor, 0 learn drops
2           2.000, 2 learns        2.000, 492 to 506 live, 147 moves   2.000 per descriptor, 14 learn drops
3           2.000, 1 learn         2.000, 492 to 504 live, 177 moves   2.000 per descriptor, 1 learn drop
==========  =====================  ==================================  ======================================

The first two columns are cycles per enqueued cell, with no drop of any kind.
In the crowded window every one of the 2,000 slots took a descriptor, every
drop was of a flow that was not learned, and 72 to 100% of new flows were
learned, 5.8 to 9.0 per 1,000 cycles. Before the change the same window lost
up to 14% of its slots (Rate 01, 2.169 to 2.278 cycles per cell).

The figure that the specification's limit reads, ``cycles_per_cell``, is the
worse of the first two windows, 2.000 at every seed, so the pending item
``heavy_relocation_rate`` is closed. The power run reads the crowded window,
which has the most relocation (about 860 moves and 50 stash puts).

Not checked: moves in each bank separately, which the ports do not show (the
design-load window prints its keys' candidate banks instead), and a learn
rate faster than the sweep frees contexts in the design-load window, which
the testbench paces.
