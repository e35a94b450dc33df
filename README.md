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

Release 1.0.1 is commit 4fdb855 (tag `v1.0.1`). It keeps the RTL, the
synthesized netlist, the outline and the routed layout of release 1.0
(commit 62afc1e, tag `v1.0`) and changes the metal fill, the DRC deck that
sign-off holds, the delivered SDC files and adds one test. Figures come from the
whole sign-off run made by `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of commit 4fdb855, with the kit's whole DRC deck, and the
project's own checks in that run (run record runs/release-02.rst). The same
build then passed `signoff run signoff/roller_fqm.toml --release`. The
throughput and latency rows come from the testbench's workload run.

| target (the specification's) | limit | measured | state |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 0.25 ns uncertainty, every mode | slack >= 0 | +0.683 ns (func and mbist), +1.263 ns (shift and capture); TNS 0. With the metal fill as grounded metal about +0.651 and +1.097 ns | met |
| hold, fast, typical and slow corners, every mode | slack >= 0 | +0.076 ns (fast), +0.142 ns (typical), +0.239 ns (slow); the fill moves hold by 1 ps | met |
| throughput, random-key and design-load windows | <= 2.0 cycles per cell | 2.000 at seeds 1 to 3, no drop | met |
| overload, crowded window (keys on six of eight rows) | learned flows keep the slot rate | a descriptor in every slot at seeds 1 to 3; 0, 14 and 1 new flows dropped and counted | met (runs/rate-02-overload.rst) |
| latency, acceptance to bw_cell | <= 11 cycles | 10 | met |
| cells | about 30,000 (ceiling 60,000) | 33,154 logic cells, 35,127 in all | met, stash depth 11 |
| outline | 1.6:1 at 56%, die <= 3,847,000 um2 | die 2,482.08 x 1,549.80 um (3,846,728 um2), core 2,409.12 x 1,504.44 um; 57.6% at the floorplan, 61.6% placed | met, fixed at the RTL freeze |
| static IR drop at the workload's power | <= 1.6% (2% at 1.25x power) | 0.825% (9.9 mV, VSS); 1.03% at 1.25x | met |
| electromigration, 1.25x current | < 0.7 x 0.6 of the LEF DC limit | worst 70.8% of 0.42 x the LEF limit (49.5% of 0.6 x, a Metal1 rail) | met |
| clock trunk, root to last buffer level | >= 2x minimum width and spacing | 275 trunk nets, 0 faults; 15.5 mm on TopMetal1, 51.1 mm on Metal5, 14.2 mm of drops on Metal4 | met |
| signal layers | Metal1 to Metal5 | routing check passes | met |
| DRC, LVS | no marker, no waiver | 0 markers under the kit's whole deck (main, extra and density rules), the memories as black boxes; LVS pass | met; the kit's 256x64 memory view is off the 5 nm grid (see below) |
| scan shift through every chain, final netlist | pass | 8 chains (977 or 978 flops, and 85) shift and capture | met |
| memory BIST on the final netlist | pass | done at edge 6664, all 14 macros pass | met |
| no unknown control output after reset (four-state) | pass | 9 control outputs known on RTL and netlist | met |
| power, workload's crowded window | | 87.8 mW | estimate: typical corner, memories from their Liberty |

## What is closed and what is open

**Signed off.** `make signoff` from a clean checkout of commit 4fdb855 gave
SIGNOFF PASS (29 checks) with the kit's whole DRC deck in its `drc` check,
the project's own checks passed in the same run, and the pending list
(signoff/pending) is empty. The `--release` run on the same build gave
SIGNOFF PASS (30 checks); it leaves the extra rules out on a block of this
size, so the release rests on the whole run's `drc` result. Later commits
change only documents and run records.

Closed in 1.0.1:
- The fill pieces under the 1 um minimum width. The fill script drops the
  stepped pieces that its opening left, and the kit's whole deck finds no
  fill marker (runs/fill-03-deck.rst).
- The sign-off run holds the kit's extra DRC rules in every whole run.
- The hand-off SDC files are written by the timer, one for each mode and
  corner, hold SDC commands only, and read in a fresh session with no
  warning and the sign-off run's port slacks (`make handoff`).
- The cause of the off-grid Metal1 pin markers, found in the kit's view of
  the 256x64 memory (below).
- A testbench check that catches the BIST running flag dropped in the
  quiesce state (design review F24).

Open:
- The kit's whole deck, run on the GDS with the memories opened, finds
  4,096 `metal1_pin_Offgrid` markers and nothing else. All lie in the
  kit's own view of `RM_IHPSG13_1P_256x64_c2_bm_bist`: its bit-line driver
  cell draws 256 Metal1 pin-purpose shapes 1 nm off the 5 nm grid, 1,024
  corners in each of the four table memories. The block cannot correct a
  kit view; the chip team must obtain a corrected view or agree the shapes
  with the foundry (doc/integration.rst, runs/release-02.rst).
- The density fill is in the GDS only and not in the extracted timing. As
  grounded metal it costs 32 ps of functional setup and 166 ps in the scan
  modes on this layout (runs/fill-03-deck.rst).
- The global route overflows 97 tracks on 86 edges against the derated
  capacity, with no edge short of real tracks and no marker after detailed
  routing. A density cap in the lower table row's streets removed it at
  global route but lost 0.10 to 0.40 ns of setup after detailed routing in
  every trial, so it is off (runs/route-03-street-density.rst).
- Mutants: 28 of 30 over all modules and 16 of 20 in control logic at the default seed. Six survive, listed in design
  review F24: the carried entry's load enable in the probe's code and the
  sweep candidate's flag (equivalence runs from reset ended undecided, so
  neither is proved), the free-list refill bit, the register-side reset
  synchronizer stage, the BIST issue term and the parity counter's high
  half. The last two need a faulty memory; a run that held a memory's read
  bit stuck caught the issue term, but it reached inside the design, which
  sign-off forbids, and was taken out.
- Table parity errors leak a context until reset (F5), and an entry that
  rotates behind a blocked insert-queue head is reclaimed only when the
  rotation brings it to the sweep (up to three passes at depth 11).
- The delivered SDC files name register clock pins inside the block as
  reference pins, so they serve the flat netlist and not the Liberty model.
  The Liberty and LEF views were checked by the router's timer and our LEF
  reader only, not in a chip-level tool.
- The clock trunk script stopped the flow in one trial with a 50% density
  cap, finding no free row near a spine position (runs/route-03-street-density.rst).

## Building and testing

The test command is

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants, coverage), the design and testbench checks of the release 1.1
configuration on the patched sources, the model's unit tests, synthesis,
the layout through detailed placement with the layout checks, the early
sign-off run on the placed DEF, equivalence of the placed netlist with the
RTL, and the gate-level scan, BIST and unknown-state checks on the placed
netlist.
`.ci/run` installs what it needs and calls it.

Other targets:

| target | what it does |
|---|---|
| `make sim` | the testbench runs on the RTL |
| `make model` | model checking of the table protocol (outside CI) |
| `make synth`, `make place`, `make finish FLOW_VARIANT=route` | the flow stage by stage |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off run, the project's own checks and the hand-off views, first for release 1.0.1 and then for the ECO of release 1.1 (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make handoff FLOW_VARIANT=route` | GDS with fill, LEF abstract, a Liberty view per corner, final netlist, SPEF and SDC in build/handoff, with the LEF, SDC and model checks, the supply report and the netlist simulations, then the same for the ECO in build/handoff_eco (`make handoff-variant` builds the first part alone) |
| `make eco-src` | a copy of the sources in build/eco/src with eco/rtl.patch and eco/bench.patch applied |
| `make eco-synth` | synthesis of the patched RTL into build/eco/synth |
| `make eco-layout` | the edits of eco/edits_1_1.txt in metal on the routed 1.0.1 database (layout variant `eco`), then the base's finishing to the filled GDS and the picture. The ECO stage stops on a routing, antenna or timing violation and repairs nothing. |
| `make eco-signoff-run`, `make eco-checks` | the sign-off run of signoff/roller_fqm_eco.toml, and the project's own checks on the ECO's layout and netlist |
| `make integration-figures FLOW_VARIANT=route` | the figure tables of doc/integration.rst, from the last hand-off |
| `make fill-timing FLOW_VARIANT=route` | setup and hold in every mode at the slow and fast corners with the GDS's metal fill added as grounded metal, beside the same layout without it |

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
