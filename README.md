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

Figures come from the whole sign-off run made by `make signoff` from a clean
checkout of commit 818643e, with the RTL frozen at commit 969ffc1, and the
project's own checks in that run (run record runs/signoff-02-frozen.rst),
unless the row says otherwise. The throughput and latency rows come from the
testbench's workload run in that sign-off run.

| target (the specification's) | limit | measured | state |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 0.25 ns uncertainty, every mode | slack >= 0 | +0.533 ns (func and mbist), +1.210 ns (shift and capture) | met |
| hold, fast, typical and slow corners, every mode | slack >= 0 | +0.084 ns | met |
| throughput (insert-storm workload) | <= 2.0 cycles per cell | 2.000 | met in the workload's random-key window; 2.169 to 2.278 with keys confined to six of eight rows (open, runs/rate-01-heavy-relocation.rst) |
| latency, acceptance to bw_cell | <= 11 cycles | 10 | met |
| cells | about 30,000 (ceiling 60,000) | 30,206 logic cells, 32,043 in all | met, stash depth 11 |
| outline | 1.6:1 at 56% | die 2,482.08 x 1,549.80 um, core 2,409.12 x 1,504.44 um (1.601:1), 56.0% at the floorplan, 60% placed | met, fixed at the RTL freeze |
| static IR drop at the workload's power | <= 1.6% (2% at 1.25x power) | 0.709% (8.5 mV) | met |
| electromigration, 1.25x current | < 0.7 x 0.6 of the LEF DC limit | worst 66.5% of 0.42 x the LEF limit (Metal1 rail) | met |
| clock trunk, root to last buffer level | >= 2x minimum width and spacing | 254 trunk nets, 0 faults | met (13.2 mm of branch and tap nets still on Metal4, see below) |
| signal layers | Metal1 to Metal5 | routing check passes | met |
| DRC, LVS | no marker, no waiver | DRC 0 markers (main rules and density), LVS pass | met (kit extra rules not run) |
| scan shift through every chain, final netlist | pass | 8 chains (891 or 892 flops, and 85) shift and capture | met |
| memory BIST on the final netlist | pass | done at edge 6664, all 14 macros pass | met |
| no unknown control output after reset (four-state) | pass | 9 control outputs known on RTL and netlist | met |
| power, insert-storm workload | | 80.1 mW | estimate: typical corner, memories from their Liberty |

## What is closed and what is open

The RTL is frozen at commit 969ffc1 (`STASH_DEPTH` = 11). From then on an
RTL change needs a reason from a report, a review or a failing test, written
in its commit.

`make signoff` from a clean checkout of commit 818643e gave SIGNOFF PASS (29
checks), and the project's own checks passed in the same run. The block is
still **not signed off**, because two items of the project's own stand on
the pending list (signoff/pending) with their figures:

- Throughput under heavy relocation: 2.278 cycles per cell (2.169 and 2.211
  at other seeds), against 2.0, when the keys are confined to six of eight
  rows. That loads the table past the two-way limit, the stash fills and
  `cls_ready` stalls. A second mover lane and stash depths up to 16 were
  tried and did not hold 2.0. The workload's random-key window, which the
  sign-off run reads, holds 2.000.
- Clock spine layer: the trunk above the taps is drawn on TopMetal1 (14.7 mm)
  with Metal5 branches, but the router keeps 13.2 mm of the branch-to-tap and
  tap nets on Metal4. Every trunk net keeps twice minimum width and spacing.

Closed:
- RTL at full size with the plan's units, a testbench of twelve runs, a Python
  reference model whose 17 directed cases the testbench replays, and two
  model-checked models of the table protocol (`make model`).
- Constraints for the four modes, and a layout to GDS: a floorplan in bands
  from the data flow, segmented edge taps, a drawn TopMetal1 clock spine with
  a doubled trunk rule and early memory clocks, routed with no marker, and
  density fill on every layer.
- Sign-off: timing in every mode and corner, electrical, crossings,
  equivalence, RTL match, gate-level runs, coverage, mutants, power, static
  IR drop, DRC with density, and LVS.

After that run the testbench gained two checks in run `limits` (commit
702dd9c); CI at commit 4a44a27 passed with them, and its mutant check caught
26 of 30 mutants over all modules and 15 of 20 in control logic.

Weaknesses that stay listed in the design review: the mutant bar over all
modules is met with no margin, table parity errors leak a context until reset, the sweep's
reclaim time has no bound, and the fill is not in the extracted timing. The
flow is flat, so flat timing across a hierarchy does not apply.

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
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off run, the project's own checks and the hand-off views (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make handoff FLOW_VARIANT=route` | GDS, LEF abstract, a Liberty view per corner, final netlist, SPEF and SDC in build/handoff |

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
