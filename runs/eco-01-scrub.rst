ECO 01: release 1.1 on the spare cells
======================================

Release 1.1 adds the sweep's scrub of a table row with bad parity and a
revision field in ``STATUS`` [31:24], as a metal change on the spare cells of
the routed 1.0.1 layout (Roller-FQM specification, section Release 1.1). The
1.0.1 RTL, testbench, constraints and flow are unchanged. The RTL and bench
changes are the patches ``eco/rtl.patch`` and ``eco/bench.patch``, and the
metal change is the edit list ``eco/edits_1_1.txt``, applied by
``flow/eco_metal.tcl`` to a copy of the route variant's routed database
(layout variant ``eco``).

Cones and spares
----------------

We synthesized the patched RTL with the base script and compared its
registers with those of 1.0.1. The new register is
``u_table.u_sweep.cand_scrub``. The changed next-state functions are those of
the table banks' enables, write enables and addresses (``u_table.ft_men``,
``ft_wen``, ``ft_ren``, ``ft_addr``, through the sweep's table write) and of
``u_reg_core.rdata_q[24]``. ``u_table.u_sweep.table_released`` keeps the
removal's write alone.

For each input of the new logic we looked for a net of the routed 1.0.1
netlist with that function, and checked it by evaluating its cone on 3,000
random values of the registers that feed it:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - net
     - function
     - note
   * - ``_20550_``
     - XOR of the sweep's row, bits [58:0] without bit 57
     - synthesis folded the valid bit into the removal's test, so the
       full parity needs one XOR with the valid bit
   * - ``_20287_``
     - bit 57 (valid) of the sweep's row
     -
   * - ``_20187_``
     - ``!read_item[10]``, a table item
     -
   * - ``net8696``
     - not the pre-filter cycle
     -
   * - ``_02370_``
     - the sweep's still-held test
     - covers the removal's row-written and mover-held tests
   * - ``_12643_``
     - the removal's table write
     - feeds the four bank decodes and ``table_released``
   * - ``_17560_``
     - decode of the ``STATUS`` address
     -
   * - ``_18079_``
     - read value of bit 24 ahead of the read register's hold mux
     -

Nine spares in three groups implement the change (specification, section
Release 1.1): an XOR2 in group 23, a NAND2, NOR2, MUX2, the flop, an AOI21
and the inverter in group 26 beside the sweep, and a NOR2 and a NAND2 in
group 29 beside the register read path. The flop keeps its clock, scan
input, scan enable and scan output, so it stays in its chain; its ``D``
and ``RESET_B`` move from its tie cells to the new logic and the sweep's
reset.

The edits
---------

``eco/edits_1_1.txt`` holds 37 edits: 9 new nets and 28 pin connections.
``flow/eco_metal.tcl`` checked every line before changing anything,
reconnected the pins, destroyed the wires of each net whose pins changed,
and routed them again by incremental global and detailed routing, with no
repair. Its reports in the run::

    [INFO FLW-0811] ECO: 37 edits in eco/edits_1_1.txt
    [INFO FLW-0816] ECO: 25 edited nets routed again, 1 other nets with changed wires, see 5_4_eco_nets.txt
    [INFO FLW-0817] ECO: slow corner, worst setup 0.710 ns, worst hold 0.204 ns
    [INFO FLW-0817] ECO: fast corner, worst setup 2.936 ns, worst hold 0.062 ns

The 25 nets are the 9 new ones, the 9 existing nets that gained a load
(``_20550_``, ``_20287_``, ``_20187_``, ``net8696``, ``_02370_``,
``_12643_``, ``_17560_``, ``_18079_``, ``u_table.u_sweep.read_item_valid``),
the reset net ``net6446``, the flop's scan output net, and the six tie nets
that lost a load. The router also changed the wires of one untouched net,
``_12752_``. The detailed router reported no violation, and the stage's
antenna check found none. The worst setup and hold are those of 1.0.1 at the
same stage.

Paths through the edits
-----------------------

``make eco-paths`` times the func mode through every net that the edits made
or rewired, with the sign-off run's parasitics, 5% OCV and the uncertainty of
the constraints. Worst setup path through each, slow corner:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - net
     - setup ns
     - worst path
   * - ``eco_table_write``
     - +0.974
     - ``u_table.u_lookup.c3_key[29]`` to ``u_table.ft_ren[3]``, through the
       lookup-found test of the removal
   * - ``eco_scrub_bad``, ``eco_scrub_next``
     - +1.302
     - ``u_table.u_sweep.read_item[1]`` (the bank select of the row) through
       the parity tree to the scrub flop
   * - ``_02370_``
     - +1.508
     - ``u_table.u_reloc.pending_bank[0]`` to ``u_queue.u_retire_map.aged[256]``
   * - ``eco_status_bit24``
     - +2.525
     - ``u_reg_if.addr_q[0]`` to ``u_reg_core.rdata_q[24]``
   * - ``spare_26_flop_scan``
     - +5.750
     - the scrub flop to ``u_table.ft_addr[0]``

Worst hold through the edits is +0.136 ns at the fast corner, from the scrub
flop along its scan chain. The block's worst setup (+0.683 ns) and hold
(+0.076 ns) paths do not pass through the edits.

Equivalence
-----------

The sign-off's ``equiv`` check compares the ECO's final netlist with the
patched RTL's synthesis register by register. On the ECO of commit 5496f63
it proved every register but two::

    ERROR equiv        5 of 6 items passed, 100 s
            error registers: 2 of 6873 registers' next states are undecided: u_table.seed_term0[3], u_table.seed_term0[5]

Both registers take the seed's share of the way-0 hash, a CRC of the 32-bit
seed over 48 zero bits, in which many seed bits cancel. The frozen 1.0.1
netlist builds bits 3 to 8 of it as XOR trees over all 32 seed bits, up to
238 cells each, with the cancelling terms left in. The patched synthesis,
which draws its cells anew after any change of the text, built bits 3 and 5
as compact trees over the 13 or 14 bits that remain (26 and 25 cells).
Proving such trees equal means proving the cancellations, which is
exponential for the check's SAT solver; its limit is 50,000 conflicts. The
same solver run by hand on the check's own miter, with 40 to 100 times the
limit, had not decided it after 10 minutes. A metal-only ECO cannot take the
new synthesis's cones, and the 1.0.1 synthesis cannot change.

We tried other formulations of the patch whose synthesis might keep the
1.0.1 trees, each synthesized with the base script and checked by
``signoff run --only equiv`` against the same ECO netlist (registers that the
formulation itself changes show as differing, not undecided):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - formulation
     - revision bit
     - undecided registers
   * - flag as a pulse from the pre-filter cycle (committed)
     - 24
     - 2
   * - the same
     - 4, 8, 9, 12, 16, 17, 20, 28, 31
     - 4 to 13
   * - flag held from pre-filter to check, write gated by the check cycle
     - 4, 9, 12, 16, 17, 20, 24, 28, 31
     - 2 to 12
   * - pulse flag, write gated by the check cycle
     - 4, 9, 12, 16, 17, 20, 28, 31
     - 2 to 9
   * - flag held until the next pre-filter
     - 16, 24
     - 11, 15
   * - parity of the row in a kept module of its own
     - 24
     - 1
   * - the whole scrub in a kept module
     - 24
     - 15

The revision change alone, without the scrub, left none undecided: only
``u_reg_core.rdata_q[24]`` differed, as intended. Every change to the sweep
moved the seed trees. The undecided registers were seed-term registers, and
in some formulations also ``u_table.u_lookup.c1_row[10]``, which the hash
feeds, or one table address register.

The ``equiv`` item is therefore on the pending list with a reason that starts
with "tool:", and ``make equiv-eco`` stands in for it: eqcheck proves the
ECO's final netlist equal to the patched RTL (a reference written from the
RTL, with ``scan_en`` at 0), and the same netlist must fail against the
1.0.1 RTL::

    [eqcheck] Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
    [eqcheck] Verdict: NOT-EQUIVALENT (exit 1)
    EQUIV ECO PASS: the ECO's netlist equals the patched RTL and differs from the 1.0.1 RTL

The sign-off's ``rtl`` check, which compares the final netlist with the
patched RTL by proof and over random cycles where the proof is incomplete,
passes, with 33 of 23,887 compare points (table address registers) resting
on 20,000 random cycles.

Tests
-----

The 1.1 bench (``eco/bench.patch``) has its own behavioural model of the
single-port 256x64 memory, named as that macro's model in the ECO's sign-off
configuration. The bench sets soft errors and stuck read bits in a package
that the model reads, so it reaches nothing inside the design, and the
sign-off's design check passes it. Run ``table`` ends with the scrub case
under full-rate traffic; on the 1.0.1 RTL it fails::

    ERROR ... soft error: PARITY_COUNT rose from 598 to 910 in the 2048 cycles after one sweep pass, with 322 more lookups of G on its row
    ERROR ... upset of an empty row: PARITY_COUNT rose by 16 over 16 lookups of it two passes later

and on the 1.1 RTL the count is 458 one pass after the upset, from 605
lookups of the flow that reads the row, and then holds; the corrupted flow is
learned again on a new context into the cleared row with no move, and the
window gives 2.000 cycles per cell. Every run also reads ``STATUS`` [31:24],
so every run fails on 1.0.1. Run ``mbist`` holds a read bit of one table
bank stuck and must see that macro alone fail, and run ``registers`` counts
65,600 lookups of stuck rows into the high half of ``PARITY_COUNT``; these
caught the two survivors that needed a faulty memory.

Not tested: a scrub refused by the row-written or mover-held test (design
review F41), the sink that a stuck bit makes of its row (F35), and the
double-held key after an upset between the mover's read and write (F43),
which the model shows.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit
e0e788c with an empty build folder (87 minutes 54 seconds, 6 layout threads,
8 sign-off jobs). It rebuilt 1.0.1 and signed it off, built its views,
applied the patches, synthesized the patched RTL, ran the ECO stage from the
rebuilt 1.0.1 database, finished the ECO's layout to its filled GDS, and ran
the ECO's sign-off and its own checks. Release 1.0.1::

    PASS  drc          3 of 3 items passed, 2127 s
    SIGNOFF PASS roller_fqm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release 1.1::

    PASS  frozen       11 of 11 items passed, 264 s
    OPEN  equiv        5 of 6 items passed, 585 s
    PASS  mutants      2 of 2 items passed, 1305 s
    PASS  drc          3 of 3 items passed, 2043 s
    figures: synth_cells=35196 power_mw=87.766 period_ns=8.333 setup_slack_ns=0.68343 hold_slack_ns=0.076395
    SIGNOFF OPEN roller_fqm_eco (not signed off): 29 passed; open: equiv; not applicable: rebuilt, levels, faults, record

Its goals: ``cells_added``, ``cells_moved``, ``cells_resized`` and
``cells_removed`` 0, and ``nets_rerouted`` 26. The frozen check kept ports,
pins, pin order, outline, clock tree, base layers, placement and the layers
above Metal5. The project's own checks on the ECO passed in the same run:
clock trunk with 0 faults, electromigration, scan shift through the eight
chains (977 or 978 flops and 85), memory BIST (done at edge 6664), the
four-state check, and ``make equiv-eco``.

The run then stopped in ``make handoff-eco`` (exit 2): the supply report
found two layouts among the sign-off run's inputs, the ECO's and the 1.0.1
start of its frozen check, and refused both. The report now leaves out the
frozen start (commit 69d5670), and ``make handoff-eco``, ``make
eco-scan-spare`` and ``make eco-paths`` ran again in the same build at that
commit and passed. ``eco-scan-spare``, added after e0e788c, traces the chains
of the netlist that the scan simulation ran::

    spare_26_flop is flop 37 of 978 in chain 3
    ECO SCAN PASS: spare_26_flop in a chain of the simulated netlist

Release 1.1 is commit 69d5670 (tag ``v1.1``). Between e0e788c and it only
these changed: documents, the model patch and its make target, the scan chain
tracer's option that names a flop's chain (in the bench patch, read only by
``eco-scan-spare``), that step, and the supply report's fix. The RTL patch,
the edit list, the flow, the constraints and both sign-off configurations
are those of the run.

Release bars
------------

Both configurations then ran with ``--release`` on the same build, at commit
69d5670. Release 1.0.1 (19 minutes)::

    SIGNOFF PASS roller_fqm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.1 (17 minutes), which allows no open item::

    ERROR equiv        5 of 6 items passed, 301 s
            error registers: 2 of 6873 registers' next states are undecided: u_table.seed_term0[3], u_table.seed_term0[5]
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL roller_fqm_eco (not signed off): 30 passed; failed: equiv; not applicable: rebuilt, levels, faults

Both note that the kit's extra DRC rules are not run at a release of this
size, so the DRC result rests on the whole runs above.

Before and after
----------------

Both columns come from the same ``make signoff`` run.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 1.0.1
     - 1.1
   * - setup, func and mbist, slow / typical / fast (ns)
     - +0.683 / +2.490 / +3.069
     - +0.683 / +2.490 / +3.069
   * - setup, shift and capture, slow (ns)
     - +1.263
     - +1.262
   * - hold, worst mode, fast / typical / slow (ns)
     - +0.076 / +0.142 / +0.239
     - +0.076 / +0.142 / +0.239
   * - TNS
     - 0
     - 0
   * - DRC markers, whole deck; router markers
     - 0; 0
     - 0; 0
   * - LVS
     - pass
     - pass
   * - power, workload window (mW)
     - 87.764
     - 87.766
   * - static drop (mV, share)
     - 9.90, 0.825%
     - 9.90, 0.825%
   * - electromigration, worst at 1.25x
     - 49.5% of 0.6 x the LEF limit
     - 49.5% of 0.6 x the LEF limit
   * - wire length (um); vias
     - 3,831,573; 350,664
     - 3,832,268; 350,734
   * - placed cells
     - 49,507
     - 49,507
   * - mutants, all / control
     - 28 of 30 / 16 of 20
     - 28 of 30 / 18 of 20
   * - lines / branches covered
     - 99.54% / 99.18%
     - 99.54% / 99.18%

The 695 um of new wire and 70 vias are those of the 26 nets routed again.
The density fill was made again for the ECO's GDS, which the whole deck
judged.

What failed or was not checked
------------------------------

* ``equiv`` is open, as above; ``make equiv-eco`` stands in for it.
* The first ``make signoff`` stopped at the ECO's hand-off views; the fixed
  step ran again in the same build, not in a new clean run.
* The fill's effect on timing was not measured again on the ECO's layout
  (1.0.1: run record Fill 03).
* The refused scrub, the sink of a stuck row and the double-held key after an
  upset in the mover's window are not run on the RTL (design review F35,
  F41, F43).
