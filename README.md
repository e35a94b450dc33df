# Roller-FQM

Roller-FQM is the per-flow queue manager of a fiber-node traffic manager. It
learns flows into a two-way cuckoo-hash table of 1,024 entries with a stash,
gives each flow one of 512 queue contexts, links 64-byte cells into per-flow
lists over a shared pool of 4,096 cells, and hands cell addresses to the
buffer writer and the scheduler. It is one flat block, `roller_fqm`, in IHP
SG13G2 at 120 MHz, with 14 SRAM macros and about 32,000 cells. It takes one
lookup, one enqueue and one dequeue every two cycles.

![Layout of roller_fqm](runs/layout.png)

The specification is doc/spec.rst, the ports and registers are in
doc/interface.rst, the review of the plan is doc/design_review.rst, and what
chip integration needs beyond the hand-off views (`make handoff`) is in
doc/integration.rst.

## Targets and results

Release 1.2.1 is commit 78640a8 (tag `v1.2.1`). It is the function of release
1.1.1 with clock gates on 3,364 of its 6,873 registers (release 1.2) and with
idle memory pins held: a head read enables only the link macro that holds its
row, and the flow-table banks' data pins stay low outside their writes. The
workload power falls from 87.8 mW (1.1.1) and 66.1 mW (1.2) to 60.5 mW. The
ports, the register file and `STATUS[31:24]` (0x01) read as in 1.1.1, and the
outline, pins and supply taps are those of 1.1.1. Figures come from the
sign-off run that `make signoff SIGNOFF_FLAGS=--record` made from a clean
checkout of commit 78640a8, with the kit's whole DRC deck, and the project's
own checks in that run (run record runs/power-03.rst).

| target (the specification's) | limit | measured, release 1.2.1 | state |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 0.25 ns uncertainty, every mode | slack >= 0 | +0.456 ns (func and mbist; 1.2: +0.216, 1.1.1: +0.683), +1.800 ns (shift and capture); TNS 0 | met; the worst path runs from the core reset synchronizer to a free-map register (runs/power-03.rst) |
| hold, fast, typical and slow corners, every mode | slack >= 0 | +0.079 ns (fast; 1.2: +0.059, 1.1.1: +0.076), +0.136 ns (typical), +0.210 ns (slow) | met |
| port budgets and skew at port registers | 0.5 ns skew | passes in every mode and corner | met |
| workload power, crowded window, typical corner | <= 74.6 mW (the configuration's goal) | 60.5 mW (1.2: 66.1 mW, 1.1.1: 87.8 mW) | met; estimate, memories from their Liberty |
| power with no traffic, same engine | no limit | 30.6 mW (1.2: 32.2 mW, 1.1.1: 54.9 mW) | reported |
| throughput, workload windows | <= 2.0 cycles per cell | 2.000 | met |
| latency, acceptance to bw_cell | <= 11 cycles | 10 | met |
| cells | about 30,000 (ceiling 60,000) | 32,623 synthesized, 31,334 without buffers and ties | met, stash depth 11 |
| outline | 1.6:1 at 56%, die <= 3,847,000 um2 | die 2,482.08 x 1,549.80 um (3,846,728 um2), as 1.1.1 | met |
| outline, pins and layers as release 1.1.1 | equal | 209 pins, 217 shapes, equal (`make handoff-pin-check`) | met |
| static IR drop at the workload's power | <= 1.6% (2% at 1.25x power) | 0.741% (8.9 mV, VSS); 0.93% at 1.25x | met |
| electromigration, 1.25x current | < 0.7 x 0.6 of the LEF DC limit | 0 of 467,684 segments and vias over | met |
| clock trunk, root to last buffer level | >= 2x minimum width and spacing | 0 faults | met |
| signal layers | Metal1 to Metal5 | routing check passes | met |
| DRC, LVS | no marker, no waiver | 0 markers under the kit's whole deck; LVS pass | met; the kit's 256x64 memory view is off the 5 nm grid (see below) |
| function of release 1.1.1 | equal at the ports and the register file | eqcheck: the synthesized netlist, gates read as enables, acts from any power-up as the 1.1.1 RTL with the two idle-pin changes applied; sign-off equiv proves the final netlist equal to it (6,873 of 6,873 registers) | met; that the idle-pin changes alter no function rests on the memory model, design review F51 to F54 and the testbench |
| testbench, coverage, mutants | the sign-off's bars | 16 of 16; lines 99.5%, branches 98.8%; mutants 28 of 30 and 17 of 20 | met |
| scan shift through every chain, final netlist | pass | 8 chains (977 or 978 flops, and 85) | met |
| memory BIST on the final netlist | pass | done at edge 6664, all 14 macros pass | met |
| no unknown control output after reset (four-state) | pass | 9 control outputs known on RTL and netlist | met |

## What is closed and what is open

**Release 1.2.1 is signed off.** Its sign-off run in the clean `make
signoff` gave SIGNOFF PASS (29 checks), the project's own checks passed in
the same run, and the run went on to the end of the hand-off views. `signoff
run --release` on the same build then gave SIGNOFF PASS (30 checks). The
pending list is empty. Release 1.2 (tag `v1.2`) was signed off the same way
and is replaced by 1.2.1, which a chip floorplan made for either takes
unchanged.

Closed in 1.2.1:
- A head read on link port B enables only the bank of the head cell; the
  other seven link macros no longer read on every dequeue (-4.2 mW).
- The flow-table banks' data pins are held low outside their writes
  (-0.9 mW, -1.2 mW without traffic).
- `make equiv-release` proves the netlist against the 1.1.1 RTL with those
  two changes applied as a patch, and a copy that reads the wrong link bank
  ends NOT-EQUIVALENT.

Closed in 1.2:
- 71 clock gates in the units that own their registers, each enabled by the
  registers' load condition of 1.1.1 and opened by `scan_en` in shift; the
  plan was reviewed before its RTL (design review F45 to F50).
- The clock trunk hangs each gate on its branch row in place of a tap, with
  its own taps and leaf groups; the memories aim their early clock from the
  free registers.
- The ECO stage gives a diode of its own to each pin that OpenROAD's antenna
  check finds on the routed DEF, a case that the router's check passed.
- Release 1.1 is folded into the sources; the bench equals the locked one.

Open:
- The equivalence with 1.1.1 covers the idle-pin changes only through the
  patched reference: that they alter no function is argued from the memory
  model and design review F51 to F54 and shown by the testbench, not proved.
- Cuts not made (runs/power-01.rst, runs/power-03.rst): lookup keys loaded
  with no valid descriptor (about 1 mW), link port A refill reads in all
  eight banks (under 0.3% of cycles), repair buffers on paths with slack (at
  most 0.5 mW).
- Setup margin is below that of 1.1.1 (+0.456 against +0.683 ns); hold is
  above it (+0.079 against +0.076 ns).
- A copy whose retire-map gates miss a write is refused by `make
  equiv-release` only as INCONCLUSIVE, not shown NOT-EQUIVALENT.
- No fault simulation of scan capture over the 71 gate enables (F49).
- Mutant survivors: 110 of release 1.2 (a retire mark's write decode stuck, which
  the gate of its group masks unless two accesses coincide), and from 1.1.1
  the free-list refill bit, the register-side reset synchronizer stage, the
  carried entry's load enable and the sweep candidate's flag. The testbench
  is locked for this release, so no test was added.
- From 1.1.1, unchanged: a stuck bit in a table row makes the row a sink for
  new flows (F35); `PARITY_COUNT` cannot tell every case of one upset from
  many (F36); an upset between the mover's read and write of a row can hold
  a key twice (F43, model only); the scrub window trials time mover writes
  from the testbench's own memory model (F41); the kit's view of
  `RM_IHPSG13_1P_256x64_c2_bm_bist` has Metal1 pin shapes off the 5 nm grid,
  which the chip team must have corrected or agreed with the foundry
  (doc/integration.rst); the density fill is not in the extracted timing;
  table parity errors leak a context until reset (F5); an entry rotating
  behind a blocked insert-queue head is reclaimed late; the delivered SDC
  files serve the flat netlist, not the Liberty model, and the Liberty and
  LEF views were checked only by the router's timer and our LEF reader.
- The global route exceeds the derated capacity on 93 gcell edges by 126
  tracks (1.2: 26, 1.1.1: 97), all with free tracks, in the channel at the
  table banks' pin edges, with a clean detailed route.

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
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off run, the project's own checks and the hand-off views of release 1.2.1 (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make handoff FLOW_VARIANT=route` | GDS with fill, LEF abstract, a Liberty view per corner, final netlist, SPEF and SDC in build/handoff, with the LEF, pin, SDC and model checks, the supply report and the netlist simulations |
| `make equiv-release` | eqcheck proof that the synthesized netlist, its clock gates read as enables, acts as the release 1.1.1 RTL with the idle memory pins of 1.2.1 applied (equiv/idle_pins.patch); a copy with a narrowed gate enable is not proved, and a copy that reads the wrong link bank is refused |
| `make power-breakdown POWER_RUN=DIR`, `make power-idle` | the power of a sign-off run by memory type, register unit and group, clock cell and logic kind; the same power check on a window after the workload's traffic |
| `make handoff-pin-check` | the LEF abstract's outline, pins and layers against the table of release 1.1.1 (tests/cases/lef_pins_1_1_1.txt) |
| `make integration-figures FLOW_VARIANT=route` | the figure tables of doc/integration.rst, from the last hand-off |
| `make fill-timing FLOW_VARIANT=route` | setup and hold in every mode at the slow and fast corners with the GDS's metal fill added as grounded metal, beside the same layout without it |
| `make eco-src`, `eco-synth`, `eco-synth-patched`, `eco-layout`, `eco-signoff-run`, `eco-checks` | a metal-only ECO on the routed layout, as release 1.1 was made; they need eco/rtl.patch, eco/synth_edits.txt, eco/metal_edits.txt and signoff/roller_fqm_eco.toml, which exist only while an ECO is open |

Release 1.1.1 is rebuilt and signed off from its own tag: check out `v1.1.1`
(commit 0425c52) into a fresh folder and run `make signoff` there. It builds
release 1.0.1 and then the 1.1 ECO on its routed layout. Release 1.2 is
rebuilt the same way from its tag `v1.2` (commit a370f72).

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
