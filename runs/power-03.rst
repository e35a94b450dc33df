Power 03: idle memory pins of release 1.2.1
===========================================

Release 1.2.1 takes the two memory cuts that run record Power 01 planned and
Power 02 left open. The sign-off power of the workload window falls from
66.1 mW (release 1.2) to 60.5 mW, and the power without traffic from 32.2 to
30.6 mW. The ports, the register file and the outline are those of release
1.2 and 1.1.1.

* A head read on link port B enabled all eight link macros, because the bank
  of its row is known only in the cycle of the read. The registered enables
  now stay as they were, and in the read cycle the head cell's bank bits take
  them away from the seven macros that do not hold the row.
* The four flow-table banks share one data register, which loads in every
  cycle. Each bank's ``A_DIN`` is now held low except at its own writes.

Figures come from the sign-off run of ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout of commit 78640a8, unless marked "working build" (the
whole ``signoff run`` on the layout of the same RTL in the working build,
before the clean run). All power figures are the sign-off's own power check
(typical corner, func mode, zero-delay activity of the workload on the final
netlist, memories from their Liberty), so glitch power is left out.

Before and after
----------------

``make power-breakdown`` on both runs:

======================  =========  =========  =======
figure, mW              1.2 clean  1.2.1      change
======================  =========  =========  =======
power_mw                66.105     60.530     -5.575
clock_power_mw          11.502     11.279     -0.223
sequential_power_mw     21.034     20.847     -0.187
combinational_power_mw  8.297      8.291      -0.006
macro_power_mw          25.272     20.113     -5.159
leakage_power_mw        0.014      0.014
======================  =========  =========  =======

=================================  =====  =========  =======  =======
macro type                         count  1.2 mW     1.2.1    change
=================================  =====  =========  =======  =======
RM_IHPSG13_2P_512x16 (links)       8      6.557      2.344    -4.213
RM_IHPSG13_1P_256x64 (table)       4      5.789      4.845    -0.944
RM_IHPSG13_2P_512x32 (head, tail)  2      12.927     12.925   -0.002
=================================  =====  =========  =======  =======

Power 01 expected up to 4.1 mW from the link reads and 0.9 to 1.3 mW from the
table data pins, and the run gives 4.2 and 0.9 mW. The link read register
``u_queue.link_b_q`` falls from 0.677 to 0.630 mW, since the words of idle
banks no longer change. The clock network's 0.2 mW comes from a tree built
again for the new placement, not from either cut.

Without traffic (``make power-idle``, the window from 386,000 to 477,000 ns):

=========  ======  ======  =========  =====  ========
release    total   clock   registers  logic  memories
=========  ======  ======  =========  =====  ========
1.1.1      54.939  18.919  31.387     3.110  1.523
1.2        32.236  11.186  16.600     2.928  1.523
1.2.1      30.577  10.959  16.578     2.736  0.304
=========  ======  ======  =========  =====  ========

Without traffic no link read is made, and the table banks' 1.2 mW of data
pin power was the sweep's writes and the shared data register toggling
between them.

Cost and timing
---------------

* Cells: 32,623 synthesized (1.2: 32,317), 256 two-input ANDs on the table
  data pins and the link bank decode among them.
* Setup, func and mbist, slow corner: +0.456 ns (1.2: +0.216 ns). The worst
  path runs from the core reset synchronizer (``u_core_reset_sync.stage2``)
  to ``u_table.u_free_map.group_low[30]``, and the sweep's item compare, the
  worst path of 1.2, is no longer the worst after the new placement. Hold,
  fast corner: +0.079 ns (1.2: +0.059 ns, 1.1.1: +0.076 ns), from the
  register-side reset synchronizer to ``u_reg_if.rdata_q[7]``.
* The new enable path (design review F51) was read on the routed layout of
  the working build with the sign-off's slow-corner parasitics: ``B_MEN``
  +1.036 ns, ``B_REN`` +1.553 ns, ``B_ADDR`` +1.064 ns.
* The global route exceeds its derated capacity on 93 gcell edges by 126
  tracks (1.2: 25 edges, 26 tracks), all with free tracks, and the detailed
  route is clean. The edges lie where they lay in 1.2, in the channel at the
  table banks' pin edges (x 800 to 1,200 um, y 400 to 600 um), which now
  also carries the four bank write enables of fanout 64 to the data-pin
  ANDs. We did not try to move them.
* IR drop 0.741% (1.2: 0.645%), electromigration 0 segments over.

Function and equivalence
------------------------

* The locked testbench passes its 16 items on the 1.2.1 RTL.
* ``make equiv-release`` proves the synthesized netlist, clock gates read
  as enables, equal to the 1.1.1 RTL with equiv/idle_pins.patch
  applied (EQUIVALENT, certificate accepted). The patch holds the two cuts
  and nothing else, and must apply to the RTL of 745c74b without offset or
  fuzz. Against the plain 1.1.1 RTL the same netlist ends NOT-EQUIVALENT,
  with 287 differing points, the first at ``u_ft_w0b0.u_macro.A_DIN[57]``
  (working build, one-off run), so the proof says nothing about the cuts
  themselves. That they change no function rests on the macro model, which
  reads ``A_DIN`` only when ``A_MEN`` and ``A_WEN`` are high and keeps its
  output when not read, on the reading of design review F51 to F54, and on
  the testbench.
* A copy that enables the bank beside the addressed one ends NOT-EQUIVALENT,
  and the copy without the retire map's late mark write ends INCONCLUSIVE,
  as before.
* Mutants: 28 of 30 over all modules and 17 of 20 in control logic, as in
  1.2. 25 draws were set aside by the sign-off's rule for idle memory pins,
  unused reads and scan mode and drawn again. The survivors are those of
  1.2: 10, 26, 100, 106 and 110.
* Scan shift through all 8 chains, memory BIST and the four-state check on
  the RTL and the final netlist pass.

Runs
----

* Whole ``signoff run`` in the working build: every check passed but
  ``record``, whose power and setup figures had moved (66.105 and 0.216
  recorded). The project's own checks and the hand-off views passed on the
  same build.
* ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 78640a8,
  empty build folder: SIGNOFF PASS (29 checks; ``record`` wrote the new
  figures), then the clock trunk, electromigration, scan shift, memory BIST,
  four-state, ``equiv-release``, power breakdown with its four bad copies,
  no-traffic power and the hand-off views with their LEF, pin, SDC and model
  checks, all passing; 55 minutes. Every figure equals that of the working
  build.
* ``signoff run signoff/roller_fqm.toml --release`` on that build: SIGNOFF
  PASS (30 checks, ``record`` among them), 19 minutes. It notes that the
  kit's extra DRC rules were not run at a release of this size, so the
  release rests on the whole deck of the clean run's ``drc``.
* ``.ci/run`` with no ``HOME`` on a fresh clone of 78640a8, ``CI_JOBS=4``
  while the clean run ran: 7 passed, 0 failed, 19 minutes 33 seconds.

What was not run
----------------

* The link port A refill reads still take all eight banks. They ran in under
  0.3% of the window's cycles, and were left.
* The lookup key registers still load without a valid descriptor (about
  1 mW, Power 01). Holding them would change the table address pins in
  cycles without a lookup. It was not tried.
* Repair buffers on paths with slack (at most 0.5 mW) were not tried.
* No test was added for the new ANDs, since the testbench is locked. A
  mutant that drops one changes only idle memory pins, which the sign-off's
  mutant check sets aside.
