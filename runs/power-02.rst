Power 02: clock gating of release 1.2
======================================

Release 1.2 cuts the sign-off power of the workload window from 87.8 mW
(release 1.1.1, run record Power 01) to 66.1 mW, against the goal of
74.6 mW in the sign-off configuration. The cut is the clock gating of the
Roller-FQM specification, section Clock gating: 71 gates on 3,364 functional
registers that load rarely, each enabled by the registers' own load
condition of release 1.1.1. The function at the ports and registers is that
of 1.1.1, as the equivalence proof below shows.

Figures marked "clean" come from the sign-off run of ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit a370f72 on
2026-12-24. Figures of the trial layouts come from ``signoff run`` on a copy
of the configuration that names the trial's DEF (``--only`` where the table
says so), in the working build. All power figures are the sign-off's own power
check: typical corner, func mode, zero-delay gate-level activity of the
workload on the final netlist, extracted parasitics, memories from their
Liberty. They are estimates in that sense, and glitch power is left out.

Before and after
----------------

``make power-breakdown POWER_RUN=DIR`` gives these tables for both runs.

======================  ==========  =========  =======
figure, mW              1.1.1       1.2 clean  change
======================  ==========  =========  =======
power_mw                87.766      66.105        -21.661
clock_power_mw          18.920      11.502        -7.418
sequential_power_mw     34.848      21.034        -13.814
combinational_power_mw  8.728       8.297        -0.431
macro_power_mw          25.270      25.272        +0.002
leakage_power_mw        0.014       0.014
======================  ==========  =========  =======

Registers by unit, mW (flops):

============  ==============  ==============
unit          1.1.1           1.2 clean
============  ==============  ==============
u_table       17.062 (3,130)  10.251 (3,131)
u_queue       13.342 (2,333)  9.051 (2,333)
u_reg_core    3.177 (613)     0.464 (613)
u_mbist       0.819 (704)     0.833 (704)
============  ==============  ==============

The gated groups fell as Power 01 expected: the free map from 2.669 to
0.011 mW, the retire map's marks and ages from 4.590 to 0.338 mW, the stash
keys from 2.237 to 0.322 mW, the insert-queue keys from 2.369 to 0.986 mW
(its entries are written on every learn and rotation of the crowded window),
and the register file from 3.177 to 0.464 mW. The clock network fell from
18.9 to 11.5 mW, mostly because 3,364 registers no longer need a running leaf
buffer for every eight of them. The memories did not change, as none of their
inputs was touched.

Cuts and their cost
-------------------

==========================================  =======  ======================================
part of the change                          mW       source
==========================================  =======  ======================================
registers                                   -13.814  clean run against 1.1.1
clock network, with the gates, their taps   -7.418   clean run against 1.1.1; the gates,
and leaves                                           taps and leaves draw 0.472 of it
other logic                                 -0.431   clean run against 1.1.1; hold buffers
                                                     +0.076 (1,138 against 906)
memories                                    +0.002   clean run against 1.1.1
==========================================  =======  ======================================

The hold buffers come from the gated registers seeing the clock one gate
delay late (design review F45): short paths from free to gated registers,
most of them scan paths into the queue entries, need delay. The worst hold
path of the clean run is one of them (see Timing below).

Cuts that were not made
-----------------------

* Leaf buffers of the tree builder as ``sg13g2_buf_4``. Trial g4 measured
  63.65 mW with them, 2.5 mW below the buf_8 trees of the clean run. The tree builder
  then stacked up to six buffer levels under some taps, and the trial g8 put
  ``u_reg_core.event_q[11]`` 0.546 ns after the mean clock arrival in the BIST
  mode, past the sign-off's port skew limit of 0.5 ns. The leaves stay
  ``sg13g2_buf_8``.
* Memory inputs that toggle while the macro is idle (Power 01 estimated 0.9
  to 1.3 mW, mostly the table banks' data pins fed by ``write_data``), lookup
  key registers that load with no valid descriptor (about 1 mW), and link
  reads of all eight banks on a dequeue (up to 4.1 mW). Each changes what
  the memories or the registers see in cycles whose value is not used, so
  the 1.2 registers and memory pins would no longer match those of 1.1.1 in
  the equivalence proof. With the goal met by 8.5 mW they were left for a
  later release.
* Repair buffers on paths with slack: Power 01 bounds them at 0.5 mW. Not
  tried.

Trials
------

=====  ==============================================  ========  ===================================
trial  change                                          power mW  result
=====  ==============================================  ========  ===================================
g4     gates, tree-builder trees under the gates,      63.65     power check only
       buf_4 leaves
g5     whole sign-off                                  63.72     antenna (a link memory address pin,
                                                                 ratio 219 on Metal4) and port skew
                                                                 (0.61 ns func, 0.77 ns BIST) fail
g7     own leaf groups under the gates                 n/a       port skew 0.58 / 0.75 ns: a gate's
                                                                 GCLK had 0.12 pF and 0.65 ns, its
                                                                 taps stood 680 um away
g8     taps beside the gate                            n/a       BIST port skew 0.546 ns, a free
                                                                 register under six buf_4 levels
g9     buf_8 leaves                                    n/a       clocks, slack and antenna pass;
                                                                 setup +0.209, hold +0.048
g10    memory aim from the free registers' mean        66.11     whole sign-off: every check passes
                                                                 but the record of the copy's name
g11    g10 with a setup repair margin of 0.6 ns        66.06     setup +0.700, hold +0.029, BIST port
                                                                 skew 0.518 ns fails (--only slack,
                                                                 clocks, power)
=====  ==============================================  ========  ===================================

The taps of g7 were put at the position of the loop variable ``sink``, which
a nested ``lmap`` over the gated registers had reused, so every gate drove
0.12 pF of trunk wire. The antenna fault of g5 is a pin whose Metal4 wire
reaches its net's diode only through Metal5. The router's own check counts
that diode for every pin of the net and passed it. The ECO stage now runs
OpenROAD's check on the routed DEF and gives each such pin a diode of its own.

No traffic
----------

``make power-idle`` runs the same power check on the window from 386,000 to
477,000 ns of the workload run, after its last transfer (Power 01).

==========  ======  ======  =========  =====  ========
release     total   clock   registers  logic  memories
==========  ======  ======  =========  =====  ========
1.1.1       54.939  18.919  31.387     3.110  1.523
1.2 clean   32.236  11.186  16.600     2.928  1.523
==========  ======  ======  =========  =====  ========

Timing
------

Release 1.1.1 signed off at +0.683 ns of setup and +0.076 ns of hold. The
clean run of 1.2 gives +0.216 ns and +0.059 ns, both met. The reports show
where the margin went:

* Setup, func and mbist modes, slow corner: the worst path runs from
  ``u_table.u_sweep.read_item[1]`` through the sweep's item select and key
  compare to ``u_table.u_sweep.cand_valid``. Both registers hang on the same
  tap, so the clock takes nothing from it. It is 7.5 ns of logic, among it an
  ``sg13g2_xor2_1`` that drives 91 fF (1.04 ns). The placement of the table
  unit moved with the new netlist and clock tree, and the flow's setup repair
  stops at its margin of 0.2 ns, which this path now meets with 0.016 ns to
  spare. Trial g11 repaired to 0.6 ns and reached +0.700 ns, but then missed
  the BIST port skew (0.518 ns) and left +0.029 ns of hold, so the 0.2 ns
  margin stays.
* Hold, fast corner: the worst path runs from ``u_table.read_data[140]`` to
  ``u_table.u_insert_queue.g_slot[7].key_q[43]``, a free register into a gated
  one, whose clock comes one gate delay later (design review F45).

Shift and capture keep +1.258 ns of setup.

Function and equivalence
------------------------

* ``make equiv-release`` (clean run): eqcheck proves the synthesized netlist
  equal to the release 1.1.1 RTL from any power-up of the netlist, with
  registers free, ``scan_en`` held low and the clock gates read as the
  enables of their registers (verdict EQUIVALENT, exit 0, the checker's
  certificate accepted). A copy of the RTL whose retire-map gates miss the
  late mark write ends INCONCLUSIVE: the search finds no trace from a free
  power-up to that write, so the check fails it but does not show the
  difference.
* The sign-off's equiv check proves the final netlist equal to the 1.2
  synthesized netlist, so the two proofs together tie the layout to the
  1.1.1 RTL.
* The locked testbench passes its 16 items on the 1.2 RTL. Mutants (clean
  run): 28 of 30 over all modules and 17 of 20 in control logic, two proved
  equivalent and one set aside. An earlier draw, before the queue entries
  were written as registers of their own, failed at 25 of 30: the entries
  read as a memory, which the proofs of power-only mutants cannot model.
* A new survivor, 110, holds ``write_high[6]`` at 1 in the write decode of
  retire mark 401. It writes that mark at a write to any context with the same
  six low bits, but only while the gate of marks 384 to 415 is open for a
  write, clear or check of its own, so it needs two accesses to coincide.
  The testbench is locked for this release, so no test was added, and it
  stays a listed survivor.

Runs of the release
-------------------

* ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of a370f72,
  empty build folder: SIGNOFF PASS (29 checks), then the clock trunk,
  electromigration, scan shift, memory BIST, four-state, ``equiv-release``,
  power breakdown with its four bad copies, no-traffic power and the
  hand-off views with their LEF, pin, SDC and model checks, all passing;
  53 minutes.
* ``signoff run signoff/roller_fqm.toml --release`` on that build: SIGNOFF
  PASS (30 checks, ``record`` among them), 20 minutes.
* ``.ci/run`` with no ``HOME`` on a fresh clone of a370f72, ``CI_JOBS=4``
  while the release run ran: 7 passed, 0 failed, 17 minutes 59 seconds.

What was not run
----------------

* No fault simulation of the capture mode, so no figure shows that scan
  capture reaches the 71 gate enables (F49).
* The no-traffic window was measured on the layouts, not on a run with both
  clocks and no traffic from reset, since the locked testbench has none.
* The power of the scan and BIST modes was not measured.
