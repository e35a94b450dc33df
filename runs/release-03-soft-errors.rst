Release 03: soft errors of the flow table (release 1.4)
=======================================================

Release 1.4 adds the handling of upsets and stuck bits in the four table
memories to release 1.3 (design review F43, F35, F36 and F5) and times the
memories' ``BIST_EN`` pins (F57). Ports, pins, outline and the behaviour
without errors are those of release 1.3. The specification's section Soft
errors in the flow table gives the rules; this record gives the runs.

Release figures come from ``make signoff SIGNOFF_FLAGS=--record`` in a fresh
checkout of commit e2d7b53: SIGNOFF PASS with 29 checks (the kit's whole DRC
deck, no marker), then every project check passed (clock trunk, 0 faults on
488 trunk nets; electromigration, 0 of 497,120; scan shift through 8 chains;
memory BIST at 7.143 ns, done at edge 6664; four-state; ``equiv-release``;
power by unit; power without traffic). Its hand-off step then stopped at our
own SDC check, which failed on the timer's warning that each ``BIST_EN`` pin
is no valid endpoint. Commit 2c4bd02 lets exactly those 24 warnings through
and still fails on any other, and ``make handoff-variant`` on the same build
then passed with every view check and the netlist simulations.
``signoff run --release -j 8`` on that build, in its own output folder, gave
SIGNOFF PASS with 30 checks. Release 1.3's figures are those of its own clean
run (run record Speed 02).

::

    SIGNOFF PASS roller_fqm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS clock_trunk 0 faults
    PASS electromigration 497120 wire segments and vias at 1.25 times the current, 0 over 0.42 of the LEF limit or not matched
    PASS sdc: 12 written SDCs read without a warning and give the sign-off run's worst setup and hold slack at every timed port within 1 ps
    SIGNOFF PASS roller_fqm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Error cases before and after
----------------------------

Each case is a phase of a testbench run, injected through the testbench's
model of the table memory at its pins, and each prints a count that shows its
window was hit. The "1.3 RTL" column ran the 1.4 testbench, with the
revision check set to 0x01 in a private copy, against the RTL of tag v1.3.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - case (run)
     - release 1.3 RTL
     - release 1.4 RTL
   * - upset right after the mover's read of a victim's row, lookup of that
       flow at the next edge (``mc_cases``, F43)
     - fails: the flow is learned a second time, and a non-empty event of
       the new context matches no enqueue
     - passes: the lookup hits the mover's copy (``f43_window`` 4), one
       context for all cells
   * - upset of a row that the path start reads and does not evict
     - passes
     - passes: the flow is learned once more, on a new context
   * - stuck bit, zeros read bad, full-rate traffic (``table``, F35)
     - fails: 73 contexts lost, 72 flows placed into the row
     - passes: 1 context lost, no flow placed, row disabled
   * - stuck bit, zeros read good
     - fails: 73 contexts lost
     - passes: 2 contexts lost, one flow placed between the two scrubs, row
       disabled
   * - one upset, a second upset of the row, an upset of a row that no lookup
       reads (``table``, F36)
     - fails: no ``SCRUB_COUNT``, no row-fault entry
     - passes: each scrub counted once, watched then disabled
   * - lost context with its queue empty (``table``, F5)
     - fails: ``RECLAIM_COUNT`` 0, context held
     - passes: freed in the predicted pass (pass 4 for context 1)
   * - live flow carried across the sweep in its observation pass, flow
       with a packet every 2,790 cycles across its check pass, context lost
       with its packet open
     - passes (nothing is freed in 1.3)
     - passes: none of them freed
   * - stuck bit in a row of every bank (``registers``)
     - fails: the row is scrubbed every pass
     - passes: four rows disabled, read back and freed by software

The review of the 1.4 plan (design review F61 to F69) added phases for its
serious cases, each with its own count:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - case (run)
     - release 1.3 RTL
     - release 1.4 RTL
   * - three idle flows rotating behind a blocked insert-queue head through
       their contexts' observation passes (``table``, F62)
     - cannot fail: 1.3 has no reclaim
     - passes; a copy of the 1.4 RTL whose rotations do not name the
       candidate frees contexts 6 and 7
   * - five rows of one bank stuck at once, each polarity (``table``, F63)
     - fails: no row disabled, 34 to 117 contexts lost per row
     - passes: four rows disabled, the fifth not recorded with
       ``ROW_FAULT_FULL``; 1 context per row (zeros bad), 2 per disabled row
       and 3 in the fifth (zeros good)
   * - upset of a row that a probe read, lookup at the next edge
       (``mc_cases``)
     - passes, as the specification gives 1.3's outcome there
     - passes
   * - the mover's deferred read after a misleading valid bit at a path
       start (``mc_cases``)
     - fails in all three cases
     - passes; kills mutant survivor 91

A dequeue of a free context while it is the reclaim's candidate (F69) was not
run.

Existing checks changed
-----------------------

No check was removed. These changed because the release 1.4 text changes
their outcome:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - 1.4 text
     - change
   * - ``STATUS`` revision 0x01 in every run's end check and in ``registers``
     - interface, ``STATUS``: 0x02 in release 1.4
     - expects 0x02
   * - ``STATUS`` [2] and [3] expected 0
     - interface, ``STATUS`` [2] and [3]
     - taken from a model of the row-fault list, fed by scrubs seen at the
       memory pins
   * - ``RETIRE_COUNT`` plus lost contexts equals ``LEARN_COUNT``; lost
       contexts held until reset
     - interface: ``LEARN_COUNT`` minus ``RETIRE_COUNT`` minus
       ``RECLAIM_COUNT`` counts the allocated contexts
     - ``RECLAIM_COUNT`` added, with a model that predicts each reclaim's
       pass from the context number
   * - ``registers`` took 0x138 as unmapped
     - 0x138 is ``SCRUB_COUNT``
     - 0x140 is used; the reset and clear loops reach 0x13C, the
       ``ROW_FAULT`` reset values are read
   * - window trials INSERT, EARLY and PROBE of ``table`` upset the row
       before the mover's read, and the mover placed into the bad row
     - the mover never places an entry into a blocked row
     - the upset comes right after the mover's read
   * - window trial LATE expected the key written into the bad row
     - the same
     - the key is expected in way 1, and the bad row is held as in a HELD
       trial
   * - window trials could choose a disabled row
     - a disabled row is blocked for the mover
     - disabled rows are left out of their choice
   * - reference-model cases (``model``) read 0x138 as unmapped and expect
       revision 0x01
     - register map
     - regenerated by model/gen_cases.py with 0x140 and revision 0x02

With release 1.3's testbench, and the revision set back to 0x01 in a private
copy of the RTL, the ten runs without injected faults printed the same lines
on the 1.4 RTL as on the 1.3 RTL, figures included (2.000 cycles per cell,
latency 10). That comparison was made on commit 1151741, before the
testbench changed.

Layout and sign-off
-------------------

The flow of release 1.3 ran on the new netlist unchanged, with the
``BIST_EN`` constraint added to the layout's SDC. The first layout closed
without a trial: ``signoff run --only slack,clocks,electrical -j 4`` on the
working build passed with setup +0.106 ns and hold +0.018 ns, and the clean
run gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.3
     - release 1.4
     - change
   * - synthesized cells (sign-off's count)
     - 32,710
     - 34,320
     - +1,610 (+4.9%)
   * - flops in synthesis
     - 6,873
     - 7,048
     - +175
   * - cells without buffers and ties
     - 31,742
     - 32,678
     - +936
   * - utilization of the fixed core
     - 62%
     - 62.8%
     -
   * - setup, func and mbist, slow
     - +0.021 ns
     - +0.106 ns
     - +0.085
   * - setup, shift and capture, slow
     - +1.459 ns
     - +0.788 ns
     - -0.671
   * - hold, fast / typical / slow
     - +0.052 / +0.141 / +0.258 ns
     - +0.018 / +0.116 / +0.254 ns
     - -0.034 at fast
   * - port skew, worst mode
     - 0.405 ns
     - 0.431 ns
     - +0.026
   * - workload power, typical
     - 71.339 mW
     - 73.333 mW
     - +2.8%
   * - energy per cell
     - 1.019 nJ
     - 1.048 nJ
     -
   * - power without traffic
     - 35.98 mW
     - 37.38 mW
     - +3.9%
   * - static IR drop, workload
     - 0.749%
     - 0.712%
     -
   * - electromigration segments over the limit
     - 0 of 477,535
     - 0 of 497,120
     -
   * - global-route overflow
     - 165 tracks
     - 362 tracks
     - +197
   * - DRC markers (whole deck), LVS
     - 0, pass
     - 0, pass
     -

The +1,610 cells are the row-fault list (56 flops and its compares), two
32-bit counters, the reclaim, the evicted-entry lane of the hit decision and
the mover's rules. A first version that read the reclaim candidate's bit of
the free map cost about 1,500 cells more on its own (35,655 in synthesis) and
was replaced by writing no retire mark at an empty dequeue (design review
F69). The setup gain comes from a different placement, not from the change:
the worst path runs from the head memory's read (``u_ctx_head``) into its
read register ``head_b_q``. The global-route overflow doubled, and 157 of the
162 congested gcells of the router's report lie in the street between
``u_ft_w1b0`` and ``u_ft_w1b1`` (x 800 to 1,200 um, y 400 to 600 um), as in
release 1.3; the detailed route has no violation and DRC is clean. Hold at
the fast corner is thinner than in release 1.3; the ECO stage's delay cells
work to its own extraction, which read +0.062 ns where the sign-off reads
+0.018 ns.

BIST_EN (F57)
~~~~~~~~~~~~~

The constraint (constraints/memories.sdc) bounds the arrival at all 24
``BIST_EN`` pins at one period less the setup uncertainty, 6.893 ns, in the
func and mbist modes and in the layout. On the release 1.3 layout it left
+2.778 ns at ``u_link3`` (slow corner), and a bound of 3.0 ns was seen to fail
there at 22 pins. On the clean run's database, with its slow SPEF and the
func SDC in OpenROAD, the worst pin is ``u_ctx_tail`` A and B with +2.94 ns.
The sign-off's ``slack``, ``exceptions`` and ``constrained`` checks pass with
it.

Register-port round trip
~~~~~~~~~~~~~~~~~~~~~~~~

The top unit bench (tests/unit/top) had not built since release 1.2, because
its stand-ins lacked ``scan_en``; they were mended, and its period is now a
plusarg with 7.143 ns as default. With the simulator, seeds 1 to 3, every test
passes on the 1.3 and 1.4 RTL, and a request and its acknowledge each take
4 ``clk_reg`` edges at 7.143 ns (at 8.333 ns the rise sometimes takes 5). The
first access after ``rst_reg_n`` alone takes 7 edges.

Equivalence
~~~~~~~~~~~

Release 1.4 changes the function of the table, so no netlist of it equals
release 1.3 or the 1.1.1 reference of earlier releases, and none is claimed.
In 1.4, ``make equiv-release`` proves the final netlist of the signed-off
layout, scan outputs off and ``scan_en`` low, equal to the RTL of the same
checkout from any power-up of the netlist (EQUIVALENT in the clean run), and
requires the same netlist to end NOT-EQUIVALENT against the v1.3 RTL, which
shows that the layout was built from the new RTL. The two one-line bad copies
still must not pass. It does not show that the 1.4 RTL changes only what the
specification describes; that rests on the testbench (the ten runs without
faults printed the same lines on both RTLs) and the design review. CI proves
the placed netlist equal to the RTL, and the sign-off's own equiv check
passes.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Lines 97.8% and branches 96.1% (release 1.3: 99.5% and 98.6%), against bars
of 90%. Mutants: 28 of 30 and 17 of 20. Survivor 91, in the mover's deferred
read, was killed by a new phase of ``mc_cases``. Survivors 90 and 105 are in
the mover's older logic (path chaining and the carried-entry load), and 93 in
the row-fault list: a disabled entry that the scrub's match misses, which only
a scrub of a disabled row could show, and the sweep never scrubs one. None of
the three has a test yet. Survivors 10 and 28 are those of release 1.3.

What was not run
~~~~~~~~~~~~~~~~

* A dequeue of a free context while it is the reclaim's candidate (F69).
* A ``ROW_FAULT`` write at the edge of a scrub, and a polling loop that
  writes back every entry (F65, F66).
* A whole 1,027-pass reclaim bound; the testbench checks the predicted pass
  of four contexts.
* The register-port round trip reads no new register.
* The port-to-register distances of release 1.3 were not read again.

Model checking
~~~~~~~~~~~~~~

Before any fix, the release 1.3 pipeline model with ``UPSET_OUTSIDE_MOVES``
switched off stopped on "no key is held twice" after 639,838 states (27 s),
with the trace of F43. The 1.4 model takes upsets of a row at any time and
stuck bits of both kinds, with one fix switch for each change. ``make model``
runs ten verifiers, each under the 300 s limit with four threads, and all
passed (951 s in all in one run and about 19 minutes in another, the longest
verifier 209 s, while other jobs shared the machine). So only each verifier
keeps to five minutes, not the whole target. ``make model-faults`` turns each
fix off in turn and got a counterexample from all 29 runs, the new switches
included (evicted-entry compare, blocked rows, row-fault list, naming moves,
two checks, empty dequeue). What the models leave out and their findings are
in Model checking of the table protocol; among them, a blocked row in way 0
can hold off its own scrub for as long as path starts read it between the
sweep's read and check, which the model cannot bound, and no run shows the
lookup-result naming event or the second check to be needed at the model's
size.


