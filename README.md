# Roller-FQM

Roller-FQM is the per-flow queue manager of a fiber-node traffic manager. It
learns flows into a two-way cuckoo-hash table of 1,024 entries with a stash,
gives each flow one of 512 queue contexts, links 64-byte cells into per-flow
lists over a shared pool of 4,096 cells, and hands cell addresses to the
buffer writer and the scheduler. It is one flat block, `roller_fqm`, in IHP
SG13G2 at 120 MHz, with 14 SRAM macros and about 35,000 cells. It takes one
lookup, one enqueue and one dequeue every two cycles.

![Layout of roller_fqm](runs/layout.png)

The specification is doc/spec.rst, the ports and registers are in
doc/interface.rst, the review of the plan is doc/design_review.rst, and what
chip integration needs beyond the hand-off views (`make handoff`) is in
doc/integration.rst.

## Targets and results

Release 1.1.1 is commit 0425c52 (tag `v1.1.1`). It is the layout of release
1.1, signed off. Release 1.1 is the routed layout of release 1.0.1 with a
metal-only change on nine of its spare cells: the table sweep writes a row
with bad parity back empty, so one soft error normally stops adding to
`PARITY_COUNT` within one sweep pass, and `STATUS[31:24]` reads the revision
(0x01, as in 1.1; 0x00 in 1.0.1). No cell was added, moved, resized or
removed. The RTL patch, the metal edits (eco/edits_1_1.txt), the ECO stage,
the constraints and the base sources are those of tag `v1.1`. Release 1.1.1
gives the sign-off's equivalence check the 1.0.1 synthesized netlist with the
change applied (eco/synth_edits_1_1.txt), the netlist that the layout was made
from, and adds a bench case for a scrub that the hazard tests refuse (run
record runs/eco-02-equiv.rst; the change itself is in runs/eco-01-scrub.rst).
Figures come from the release 1.1.1 sign-off run that `make signoff
SIGNOFF_FLAGS=--record` made from a clean checkout of commit 0425c52, with
the kit's whole DRC deck, and the project's own checks in that run. Release
1.0.1 (commit 4fdb855, tag `v1.0.1`) is still built and signed off by the same
`make signoff`, which passed it again in that run.

| target (the specification's) | limit | measured, release 1.1.1 | state |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 0.25 ns uncertainty, every mode | slack >= 0 | +0.683 ns (func and mbist), +1.262 ns (shift and capture); TNS 0; through the edited nets +0.974 ns. With the metal fill as grounded metal about +0.650 and +1.095 ns (measured on this layout, runs/eco-02-equiv.rst) | met |
| hold, fast, typical and slow corners, every mode | slack >= 0 | +0.076 ns (fast), +0.142 ns (typical), +0.239 ns (slow) | met |
| throughput, random-key and design-load windows | <= 2.0 cycles per cell | 2.000 at seeds 1 to 3, no drop; 2.000 in the scrub case's window | met |
| overload, crowded window (keys on six of eight rows) | learned flows keep the slot rate | a descriptor in every slot at seeds 1 to 3 | met (runs/rate-02-overload.rst) |
| latency, acceptance to bw_cell | <= 11 cycles | 10 | met |
| cells | about 30,000 (ceiling 60,000) | the layout's cells are those of 1.0.1 (33,154 logic cells, 35,127 synthesized), 9 of its 306 spares now in use; the patched RTL synthesizes to 35,196 (33,671 logic) | met, stash depth 11 |
| outline | 1.6:1 at 56%, die <= 3,847,000 um2 | die 2,482.08 x 1,549.80 um (3,846,728 um2), core 2,409.12 x 1,504.44 um; 57.6% at the floorplan, 61.6% placed | met, fixed at the RTL freeze |
| static IR drop at the workload's power | <= 1.6% (2% at 1.25x power) | 0.825% (9.9 mV, VSS); 1.03% at 1.25x | met |
| electromigration, 1.25x current | < 0.7 x 0.6 of the LEF DC limit | worst 70.8% of 0.42 x the LEF limit (49.5% of 0.6 x, a Metal1 rail) | met |
| clock trunk, root to last buffer level | >= 2x minimum width and spacing | 0 faults; no clock net was routed again, so the trunk is that of 1.0.1 (275 trunk nets, 15.5 mm on TopMetal1, 51.1 mm on Metal5, 14.2 mm of drops on Metal4) | met |
| signal layers | Metal1 to Metal5 | routing check passes; the layers above Metal5 are those of 1.0.1 | met |
| DRC, LVS | no marker, no waiver | 0 markers under the kit's whole deck (main, extra and density rules), the memories as black boxes; LVS pass | met; the kit's 256x64 memory view is off the 5 nm grid (see below) |
| metal-only change | no cell added, moved, resized or removed | 0, 0, 0, 0; 26 nets routed again; base layers, placement, ports, pins, pin order, outline, clock tree and the layers above Metal5 unchanged | met |
| equivalence of the ECO's netlist with its synthesized netlist | proved | all 6,873 registers and 77 outputs proved against the 1.0.1 synthesized netlist with the change applied; that netlist and the final one are each proved equal to the patched RTL and unequal to the 1.0.1 RTL | met |
| scan shift through every chain, final netlist | pass | 8 chains (977 or 978 flops, and 85), the spare flop taken into use still in its chain | met |
| memory BIST on the final netlist | pass | done at edge 6664, all 14 macros pass | met |
| no unknown control output after reset (four-state) | pass | 9 control outputs known on RTL and netlist | met |
| power, workload's crowded window | | 87.8 mW | estimate: typical corner, memories from their Liberty |

## What is closed and what is open

**Release 1.1.1 is signed off.** Its sign-off run in `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit 0425c52 gave SIGNOFF
PASS (30 checks), the project's own checks passed in the same run, and the run
went on to the end of the ECO's hand-off views. The pending list is empty.
`signoff run --release` on the same build then gave SIGNOFF PASS on both
configurations (31 checks for 1.1.1, 30 for 1.0.1; runs/eco-02-equiv.rst).

**Release 1.0.1 stays signed off.** The same `make signoff` rebuilt it from
the unchanged 1.0.1 sources and gave SIGNOFF PASS (29 checks).

Closed in 1.1.1:
- The sign-off's equivalence check passes on the ECO: its reference is the
  1.0.1 synthesized netlist with the change applied (eco/synth_edits_1_1.txt,
  `make eco-synth-patched`), which eqcheck proves equal to the patched RTL
  and unequal to the 1.0.1 RTL. The former pending row, which blamed the
  command, is removed; the fault was the reference.
- A scrub refused by its hazard tests is exercised (F41): run `table` times
  16 mover writes and 14 mover copies into the window between the sweep's
  read of a bad row and its commit, and fails both mutants of the scrub's
  still-held test (`make eco-mutants`).
- The metal fill costs the ECO's timing what it cost 1.0.1, within 1 ps.

Closed in 1.1:
- The sweep scrubs a table row with bad parity (Roller-FQM specification,
  section Insert, move, stash and sweep). The 1.1 bench puts a soft error
  into a live flow's row through its own model of the table memory, without
  reaching inside the design, and `PARITY_COUNT` stops rising one pass later
  while the flow is learned again and the slot rate holds. The same checks
  fail on the 1.0.1 RTL.
- The revision is readable at `STATUS[31:24]`.
- Two mutants that needed a faulty memory, the BIST issue term and the
  parity counter's high half, are caught by the 1.1 bench (28 of 30 over all
  modules and 18 of 20 in control logic on the patched RTL).
- The change was reviewed before its RTL (design review F35 to F42) and
  model-checked in a copy of the pipeline model (doc/model_checking.rst).

Open:
- A stuck bit in a table row makes the row a sink for new flows, which leak
  their contexts, in both releases (F35). `PARITY_COUNT` rising again after
  every pass shows it, and the memory BIST then names the macro.
- `PARITY_COUNT` still cannot tell every case of one upset from many: an
  upset in a bucket that a busy flow reads in its other way counts at every
  lookup until the sweep arrives, and an upset in a row that no lookup reads
  before the sweep is not counted (F36).
- An upset between the mover's read and write of a row, with a lookup of
  that flow in the same frame, holds the key twice, in both releases (F43,
  found by the model only).
- The 1.1 bench times a mover write or copy into the scrub's window (F41)
  from the reads that its own table model logs, not from the ports alone.
  With a fault that stays, the mover-held term of the scrub protects no
  entry, so its mutant is caught by the rule that a held row is not
  scrubbed, and not by a lost flow. Stash retries and a path's last write
  that carries the next start are not timed into the window.
- The `frozen` table has no `except` list: the spares taken change only
  their connections, which no kept item compares, and the check fails an
  entry that matches no change.
- From 1.0.1, unchanged: the kit's view of `RM_IHPSG13_1P_256x64_c2_bm_bist`
  has 256 Metal1 pin shapes off the 5 nm grid in each instance (4,096
  markers when the memories are opened), which the chip team must have
  corrected or agreed with the foundry (doc/integration.rst); the density
  fill is not in the extracted timing (runs/fill-03-deck.rst); the global
  route overflows 97 tracks against the derated capacity with a clean
  detailed route (runs/route-03-street-density.rst); the mutant survivors
  of F24 (the free-list refill bit, the register-side reset synchronizer
  stage, the carried entry's load enable, the sweep candidate's flag);
  table parity errors leak a context until reset (F5); an entry rotating
  behind a blocked insert-queue head is reclaimed late; the delivered SDC
  files serve the flat netlist, not the Liberty model, and the Liberty and
  LEF views were checked only by the router's timer and our LEF reader; the
  clock trunk script stopped one trial at a 50% street density cap.

## Building and testing

The test command is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants, coverage), the model's unit tests, synthesis, the layout through
detailed placement with the layout checks, the early sign-off run on the
placed DEF, equivalence of the placed netlist with the RTL, and the
gate-level scan, BIST and unknown-state checks on the placed netlist.
`.ci/run` installs what it needs and calls it.

Other targets:

| target | what it does |
|---|---|
| `make sim` | the testbench runs on the RTL |
| `make model` | model checking of the table protocol (outside CI) |
| `make synth`, `make place`, `make finish FLOW_VARIANT=route` | the flow stage by stage |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off run, the project's own checks and the hand-off views of release 1.2 (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make handoff FLOW_VARIANT=route` | GDS with fill, LEF abstract, a Liberty view per corner, final netlist, SPEF and SDC in build/handoff, with the LEF, pin, SDC and model checks, the supply report and the netlist simulations |
| `make equiv-release` | eqcheck proof that the synthesized netlist, its clock gates read as enables, acts as the release 1.1.1 RTL, and that a copy with a narrowed gate enable is not proved |
| `make power-breakdown POWER_RUN=DIR`, `make power-idle` | the power of a sign-off run by memory type, register unit and group, clock cell and logic kind; the same power check on a window after the workload's traffic |
| `make handoff-pin-check` | the LEF abstract's outline, pins and layers against the table of release 1.1.1 (tests/cases/lef_pins_1_1_1.txt) |
| `make integration-figures FLOW_VARIANT=route` | the figure tables of doc/integration.rst, from the last hand-off |
| `make fill-timing FLOW_VARIANT=route` | setup and hold in every mode at the slow and fast corners with the GDS's metal fill added as grounded metal, beside the same layout without it |
| `make eco-src`, `eco-synth`, `eco-synth-patched`, `eco-layout`, `eco-signoff-run`, `eco-checks` | a metal-only ECO on the routed layout, as release 1.1 was made; they need eco/rtl.patch, eco/synth_edits.txt, eco/metal_edits.txt and signoff/roller_fqm_eco.toml, which exist only while an ECO is open |

Release 1.1.1 is rebuilt and signed off from its own tag: check out `v1.1.1`
(commit 0425c52) into a fresh folder and run `make signoff` there. It builds
release 1.0.1 and then the 1.1 ECO on its routed layout.

The sign-off command `signoff` must be installed; only its verdict SIGNOFF
PASS signs the block off. The synthesis, place-and-route, simulation and
equivalence tools, with their versions and the step that each runs, are
listed in tools/README.rst. OpenROAD-flow-scripts, OpenROAD, Verilator,
Yosys, KLayout and the IHP SG13G2 PDK must be installed as the flow's
`FLOW_HOME` and `PDK_ROOT` name them.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the top-level testbench |
| model/ | the reference model, the case generator and the model-checking models |
| tests/ | generated cases, unit benches, gate-level benches, check tests |
| constraints/ | one SDC per mode and the layout SDC |
| flow/ | the layout settings and hook scripts |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review, model checking |
| runs/ | the table of runs and their records |
| tools/ | everything that names a tool |
