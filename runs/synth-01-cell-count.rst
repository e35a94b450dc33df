Synthesis 01: cell count and stash depth
========================================

The first synthesis of the whole design (commit c809203, slow corner, the
synthesis script in tools/) was run at every stash depth that we considered.
``STASH_DEPTH`` sets both the stash and the insert queue, and each entry is a
48-bit key compared in the decision cycle, so it is the one knob that moves
the cell count. Logic cells are all cells less buffers, ties and the 14
memories.

==========  ===========  ===========  ==========  ========================
depth       all cells    logic cells  registers   synthesis slack estimate
==========  ===========  ===========  ==========  ========================
8           35,577       33,853       5,834       -0.47 ns
12          38,906       36,541       6,298       -1.31 ns
16          42,681       40,408       6,762       -0.75 ns
24          48,863       45,527       7,690       -1.07 ns
32          55,985       52,419       8,618       -0.73 ns
==========  ===========  ===========  ==========  ========================

At every depth the worst path ran from the seed rotation through both CRC
trees and the bank address select into the flow-table address flops, a single
cycle of about 60 cells. That was fixed in the RTL: the key is now rotated
before the C0 registers and the hashes are balanced XOR trees of precomputed
CRC columns (commits af4e13e and bfab8eb). Depth 8 came nearest 30,000 and
was set (commit 20ea7cd).

Second count
------------

The hash rework and forwarding trims removed about 5,000 cells, so the count
was taken again at commit 20ea7cd. The synthesis estimate met 8.333 ns at every
depth.

==========  ===========  ===========  ==========  ========================
depth       all cells    logic cells  registers   synthesis slack estimate
==========  ===========  ===========  ==========  ========================
8           29,449       28,147       5,968       +0.03 ns
9           30,262       28,680       6,086       +0.20 ns
10          31,144       29,525       6,204       +0.24 ns
11          31,666       30,030       6,322       +0.09 ns
12          32,620       31,019       6,440       +0.17 ns
16          35,259       33,264       6,912       +0.13 ns
==========  ===========  ===========  ==========  ========================

Depth 11 now comes nearest 30,000. The flow-table unit bench passes at 8, 11,
12, 16 and 32. The sign-off size check read 28,020 logic cells for depth 8 on
the placed netlist of commit 4394a41 (a note of the check, not a limit: the
ceiling is 60,000).

Third count
-----------

At commit 6ddd626, after the free-map and retry fixes, the count was taken once
more (slow corner, estimate met at every depth).

==========  ===========  ===========  ==========
depth       all cells    logic cells  registers
==========  ===========  ===========  ==========
8           29,666       28,231       5,970
10          31,038       29,496       6,206
11          31,863       30,144       6,324
12          32,178       30,417       6,442
==========  ===========  ===========  ==========

Depth 11 comes nearest 30,000. A trial at depth 11 (the RTL default, the case
generator and the testbench changed together, not committed) failed two of
the twelve testbench runs: the reset run ("descriptor waiting over the core
reset not taken in the first open slot") and the full-stash case of the
model-checking run (the insert queue stays at one entry after a table
release). The depth therefore stays 8, 1,769 logic cells under the estimate,
and the two failures at depth 11 are open.
