ECO 02: release 1.1.1, the 1.1 layout signed off
=================================================

Release 1.1 (run record ECO 01) left the sign-off's ``equiv`` item open on
two CRC seed-term registers and failed the release bars for that reason.
Release 1.1.1 signs off the same layout. The RTL patch, the layout edit list,
the ECO stage, the constraints and the base sources are those of ``v1.1``;
what changed is the reference of the equivalence check, a bench case for the
scrub that the hazard tests refuse, and the records.

Cause
-----

The ``equiv`` check proves the final netlist equal to the synthesized netlist
named in the configuration. Release 1.1 named a fresh synthesis of the
patched RTL, but the layout was never made from that netlist. It was made
from the 1.0.1 synthesized netlist, with the change added on spare cells.
The check was therefore asked to prove two unrelated structures equal, and
the seed trees, which the two syntheses built differently, were too hard for
its solver. The right reference for a metal-only change is the previous
synthesized netlist with the logic change applied to it, and that netlist is
proved equal to the revised RTL on its own.

The patched synthesized netlist
-------------------------------

``eco/synth_edits_1_1.txt`` applies the change to ``build/synth/roller_fqm.v``
of 1.0.1, written on that netlist's own nets and read from its cones there,
not translated from the layout's list. Most nets keep the names that they
have in the layout. Two do not exist in synthesis, since the layout's repair
made them: the inverted pre-filter cycle is ``_06242_`` in synthesis, where
the layout's list takes ``net8696``, the output of a fanout buffer that
``_06242_`` drives; and the sweep's reset is ``_06207_``, where the layout's
list takes ``net6446``, the end of a chain of repair buffers. The spare flop
is clocked by ``clk_core``, as every register of the sweep is in synthesis.

``scripts/eco_netlist.py`` adds ten cells and ten nets and rewires three pins
(``make eco-synth-patched``)::

    ECO NETLIST: 53 edits, 10 cells and 10 nets added, 3 cells rewired

Every other line of the netlist stays as synthesis wrote it. The script checks
every line before it writes anything, and it refuses an edit that names a
missing net, pin or cell. ``make eco-netlist-bad`` runs it on three such
lists in ``tests/cases/eco_netlist``, one of each kind, and requires that
reason::

    refused as expected: tests/cases/eco_netlist/missing_cell.txt: ECO NETLIST FAIL: tests/cases/eco_netlist/missing_cell.txt:4: no cell fanout8696
    refused as expected: tests/cases/eco_netlist/missing_net.txt: ECO NETLIST FAIL: tests/cases/eco_netlist/missing_net.txt:6: no net net8696
    refused as expected: tests/cases/eco_netlist/missing_pin.txt: ECO NETLIST FAIL: tests/cases/eco_netlist/missing_pin.txt:7: spare_23_xor2 (sg13g2_xor2_1) has no pin Y
    ECO NETLIST CHECK PASS: 3 bad edit lists refused

The new cells take the names of the spare cells that the layout took
(``spare_23_xor2``, ``spare_26_flop``, ``spare_29_nand2`` and so on), and
the new nets those of the layout's list (``eco_scrub_next``,
``spare_26_flop_scan``). The mux's tied input comes from a new tie cell named
as the spare's, ``spare_26_tielo_1``. The flop is a plain
``sg13g2_dfrbpq_1``, as every flop of the synthesized netlist is, because
scan is added in the layout.

Pairing
-------

The ``equiv`` check compares register by register. Its help states that
renamed, merged and cloned registers are handled and that proofs are quicker
when flops keep their names. Every register of the frozen netlist keeps its
synthesis name in the layout, and the new register has the name of the spare
flop and of its output net, so it meets its partner by name. We did not read
the check's pairing code. As a trial, the same edits with the flop renamed
(``eco_scrub_reg``, output ``eco_scrub_q``) also passed, in 23 s instead of
17 s, so the pairing falls back on function where names differ.

Proofs
------

``make equiv-eco-synth`` proves the patched netlist equal to the patched
RTL with eqcheck, and requires the same netlist to end NOT-EQUIVALENT
against the 1.0.1 RTL; each run takes about 10 s::

    [eqcheck] Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
    [eqcheck] Verdict: NOT-EQUIVALENT (exit 1)
    EQUIV ECO PASS: the patched synthesized netlist equals the patched RTL and differs from the 1.0.1 RTL

``make equiv-eco`` does the same for the ECO's final netlist. Both now pass
the run against the 1.0.1 RTL only on a NOT-EQUIVALENT verdict; before, any
non-zero exit counted, so a crash or a time-out would have passed. Both run
in ``make eco-checks``, and the patched netlist's proof with the bad lists
in CI (step ``ci-eco-equiv``).

With ``files.synth`` pointed at the patched netlist, the sign-off's ``equiv``
passed at once on the ECO's final netlist (``signoff run
signoff/roller_fqm_eco.toml --only equiv``)::

    PASS  equiv        6 of 6 items passed, 17 s
            registers: 6873 of 6873 registers' next states proved equal to the synthesised netlist
            outputs: 77 of 77 outputs proved equal to the synthesised netlist
            macros: 3224 of 3224 macro inputs proved equal to the synthesised netlist

The pending row ``roller_fqm_eco:equiv:registers`` is removed. Its ``tool:``
reason did not hold: the command served the design once it was given the
reference that the layout was made from.

The fresh synthesis of the patched RTL (``make eco-synth``) stays as the
source of the cones and of the cell count of the patched RTL.

Fill on the ECO's timing
------------------------

``make fill-timing FLOW_VARIANT=eco THREADS=1``, the method of run record
Fill 03, on the ECO's routed database and final GDS (97 s). The Metal1 to
Metal5 fill is added as grounded wires of VSS, extracted with the flow's
rules and timed in every mode at the slow and fast corners, beside the same
session without it. Figures in ns.

==============================  ===============  ===============  ==============  ==============
figure                          1.0.1 no fill    1.0.1 fill       1.1 no fill     1.1 fill
==============================  ===============  ===============  ==============  ==============
setup, func, slow               +0.701           +0.669           +0.701          +0.668
setup, func, fast               +2.947           +2.937           +2.947          +2.937
setup, mbist, slow              +0.701           +0.668           +0.701          +0.668
setup, mbist, fast              +2.947           +2.937           +2.947          +2.937
setup, shift, slow              +1.555           +1.389           +1.555          +1.388
setup, capture, slow            +1.555           +1.389           +1.554          +1.388
setup, shift and capture, fast  +5.389           +5.323           +5.389          +5.323
hold, every mode, fast          +0.058           +0.059           +0.058          +0.059
hold, every mode, slow          +0.215           +0.243           +0.215          +0.243
==============================  ===============  ===============  ==============  ==============

The fill costs the ECO 33 ps of functional setup and 166 to 167 ps in the
scan modes, within 1 ps of its cost on 1.0.1. Applied to the ECO's sign-off
figures (+0.683 and +1.262 ns), about +0.650 and +1.095 ns remain. The fill
is still not part of the sign-off extraction.

The refused scrub
-----------------

Design review F41 was not run in 1.1: no bench case put a write of a row
between the sweep's read of it and the sweep's commit, so a mutant that
dropped the hazard tests from the scrub would have survived. Run ``table`` of
the ECO bench now ends with such a case (``eco/bench.patch``, without any
change of the RTL patch).

The bench finds the sweep from the reads that its own model of the 256x64
memory logs while the table is idle, since only the sweep reads it then, and
measures once how long a new flow takes from acceptance to the mover's write
(13 edges). It then sets an upset in a free row and sends the flow's first
descriptor so that the mover writes that row, or reads it for a move, in the
window, with background traffic in every other slot. The sweep reads a row at
edge e and writes for that read at edge e+4; the window is edges e+1 to e+3,
of which only e+2, the mover's edge, can write. The model counts a write
there after a bad read as a window write, and a mover read there as a mover
copy. A run with either count at zero fails.

=================================================  ======
trial                                              count
=================================================  ======
new flow written into an upset empty row            6
new flow written by a probe behind a full stash     4
evicting flow written into a row upset after the    6
mover read it
row that a path start reads and does not write      6
row that a probe reads and does not write           2
new flow written one frame early                    6
new flow written one frame late                     6
=================================================  ======

The bench checks that every entry written stays in its row with its flow and
context (in the model, through the flow's later cells, and through the learn
and move counts), that a row the mover read is still bad after the sweep's
commit and one more lookup raises ``PARITY_COUNT`` by exactly 1, that such a
row is scrubbed one pass later, that no scrub or removal is committed after
a window write or a mover copy, and that the slot rate holds::

    COVERAGE scrub window writes 16 (16 of 16 insert, evict and probe trials on time), mover copies 14, writes after a clean read 0
    window trials, edges 155776 to 169734: 2.000 cycles per enqueued cell

Run ``table`` grew from 148,513 to 182,379 cycles. ``make eco-mutants``
applies each patch of ``eco/mutants`` to a copy of the patched sources, which
takes one term out of the scrub's still-held test and leaves the removal's
test whole, and requires run ``table`` to fail in the window trials::

    ERROR ... window trial kind 0: key e6724189bd42 lost from bank model 1 row 37, which holds 0000000000000000
    ERROR ... held trial: way 1 bank 1 row 67 scrubbed while the mover held it
    ERROR ... held trial: PARITY_COUNT rose by 0 at a lookup of a row that the sweep left bad
    ECO MUTANT PASS: run test=table fails on every mutant of the scrub's still-held test

Without the written-since-read term, all 16 written entries are erased and
their flows' later cells dropped. Without the mover-held term, the 8 held
rows are scrubbed at once; that mutant loses no flow, because with a fault
that stays the mover reads the same bad word as the sweep and writes its own
entry after the scrub, so it is caught by the rule that a held row is not
scrubbed, seen in the model and in ``PARITY_COUNT``. The target builds two
copies one after the other and took about 17 minutes. It runs in ``make
eco-checks``.

Left out: the sweep's place and the write edges come from the bench's own
memory model and not from the ports alone; the latency is measured in the
run rather than taken from the specification; the sweep is found once, while
the table is idle after start-up; stash retries, and a path's last write
that carries the next path's start in the same access, are not timed into
the window.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
0425c52, with an empty build folder, ran to its end in 110 minutes, the
ECO's hand-off views included (the release 1.1 run had stopped there)::

    SIGNOFF PASS roller_fqm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS roller_fqm_eco: 30 passed; not applicable: rebuilt, levels, faults, record

In the ECO's run ``equiv`` proved 6,873 of 6,873 registers (213 s), ``bench``
passed its 12 runs, ``mutants`` caught 28 of 30 and 18 of 20 in control
logic, ``drc`` found 0 markers under the whole deck (2,142 s), ``frozen``
found 0 changes and the goals held (cells added, moved, resized and removed
0, 26 nets routed again). The project's own checks of both configurations
passed in the same run, among them ``make eco-mutants``, ``make
eco-netlist-bad``, ``make equiv-eco-synth`` and ``make equiv-eco``. The
record renewed ``runs/signoff.csv``; the only change is the ECO's
``synth_cells``, now 35,137 (the 1.0.1 netlist and its ten new cells) where
the fresh synthesis of the patched RTL had 35,196.

The layout is that of ``v1.1``: ``git diff v1.1`` is empty for
``eco/rtl.patch``, ``eco/edits_1_1.txt``, ``flow/``, ``constraints/``,
``rtl/``, ``design.json``, ``tools/flow.mk`` and ``tools/synth.tcl``, and the
ECO's final DEF of this run has the SHA-256 digest
``4329a85822d18847ed467ce53a2d94774f5cb10c95385846cabf4f233a17e717``, the
same as that of the release 1.1 run (the clean ``make signoff`` of
e0e788c; commit 69d5670 changed only the supply report). The GDS files differ
in their header only as before; their shapes were not compared here.

CI (``.ci/run`` with an empty ``HOME``, fresh clone of 0425c52, 4 jobs while
the clean run was going on): 9 passed, 0 failed, 20 minutes 9 seconds, the
new step ``ci-eco-equiv`` in 26 s. At 8 jobs on a quiet machine the earlier
steps took 13 minutes.

Release bars
------------

Both configurations then ran with ``--release`` on the same build, one after
the other::

    SIGNOFF PASS roller_fqm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS roller_fqm_eco: 31 passed; not applicable: rebuilt, levels, faults

Before and after
----------------

=====================================  ===============================  ===============================
item                                   release 1.1                      release 1.1.1
=====================================  ===============================  ===============================
``equiv`` reference                    synthesis of the patched RTL     1.0.1 netlist with the change
``equiv`` registers                    6,871 proved, 2 undecided        6,873 proved
ECO sign-off verdict                   SIGNOFF OPEN                     SIGNOFF PASS
ECO at the release bars                SIGNOFF FAIL                     SIGNOFF PASS
pending rows                           1 (``tool:``)                    0
scrub window writes in the bench       0                                16, and 14 mover copies
scrub mutants caught                   none run                         2 of 2
``make signoff``, clean checkout       stopped in the ECO's hand-off    ran to its end
final DEF of the ECO                   4329a858...                      4329a858... (the same)
=====================================  ===============================  ===============================
