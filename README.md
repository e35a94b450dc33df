# Roller-FQM

Roller-FQM is the per-flow queue manager of a fiber-node traffic manager. It
learns flows into a two-way cuckoo-hash table of 1,024 entries with a stash,
gives each flow one of 512 queue contexts, links 64-byte cells into per-flow
lists over a shared pool of 4,096 cells, and hands cell addresses to the
buffer writer and the scheduler. It is one flat block, `roller_fqm`, in IHP
SG13G2 at 120 MHz, with 14 SRAM macros and about 29,800 cells. It takes one
lookup, one enqueue and one dequeue every two cycles.

![Layout of roller_fqm](runs/layout.png)

The specification is doc/spec.rst, the ports and registers are in
doc/interface.rst, and the review of the plan is doc/design_review.rst.

## Targets and results

Figures come from the whole sign-off run of the final layout and the
project's own checks on it, at commit 93b5ab8 (run record
runs/signoff-01-first.rst), unless the row says otherwise. The throughput and
latency rows come from the testbench's workload run in that sign-off run.

| target (the specification's) | limit | measured | state |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, 0.25 ns uncertainty, every mode | slack >= 0 | +0.251 ns | met |
| hold, fast and slow corners, every mode | slack >= 0 | +0.051 ns | met |
| throughput (insert-storm workload) | <= 2.0 cycles per cell | 2.000 | met in the workload's window; 2.323 with keys confined to six of eight rows (open) |
| latency, acceptance to bw_cell | <= 11 cycles | 10 | met |
| cells | about 30,000 (ceiling 60,000) | 28,369 logic cells, 29,839 in all | stash depth 8; depth 11 is nearest 30,000 but fails two runs (open) |
| outline | 1.6:1 at 56% | die 2,457.12 x 1,534.68 um, core 2,384.16 x 1,489.32 um (1.601:1), 56.0% at the floorplan, 59.5% placed | met |
| static IR drop at the workload's power | <= 1.6% (2% at 1.25x power) | 0.643% (7.7 mV) | met |
| electromigration, 1.25x current | < 0.7 x 0.6 of the LEF DC limit | worst 62.3% of 0.42 x the LEF limit (Metal5 strap) | met |
| clock trunk, root to last buffer level | >= 2x minimum width and spacing | 511 trunk nets, 0 faults | met (spine mostly on Metal4, see below) |
| signal layers | Metal1 to Metal5 | routing check passes | met |
| DRC, LVS | no marker, no waiver | DRC 0 markers (main rules), LVS pass | met (kit extra rules and density not run) |
| scan shift through every chain, final netlist | pass | 8 chains (840, 841 and 85 flops) shift and capture | met |
| memory BIST on the final netlist | pass | done at edge 6664, all 14 macros pass | met |
| no unknown control output after reset (four-state) | pass | 9 control outputs known on RTL and netlist | met |
| power, insert-storm workload | | 73.0 mW | estimate: typical corner, memories from their Liberty |

## What is closed and what is open

The sign-off command gave SIGNOFF PASS (29 checks) on the final layout at
commit 93b5ab8, and the project's own checks pass on it. The block is still
**not signed off**: that run was not made by `make signoff` from a clean
checkout, and the items below are open. Each stands in signoff/pending with
its figure.

Closed:
- RTL at full size with the plan's units, a testbench of twelve runs, a Python
  reference model whose 17 directed cases the testbench replays, and two
  model-checked models of the table protocol (`make model`).
- Constraints for the four modes, and a layout to GDS: a floorplan in bands
  from the data flow, segmented edge taps, a clock tree with a doubled trunk
  rule and early memory clocks, routed with no marker.
- Sign-off: timing in every mode and corner, electrical, crossings,
  equivalence, RTL match, gate-level runs, coverage, mutants, power, static
  IR drop, DRC and LVS.

Open:
- Throughput under heavy relocation: 2.323 cycles per cell, against 2.0, when
  keys are confined to six of eight rows (the insert queue of 8 fills). The
  workload's own window, with random keys, holds 2.000.
- Stash depth: depth 11 is nearest the 30,000-cell estimate but fails two
  testbench runs, so the depth stays 8.
- Density: Metal1 to Metal5 and Activ are under the kit's minimum with no fill;
  the sign-off run checks no density, and the kit's extra DRC rules were left
  out as at a release.
- The clock trunk runs mostly on Metal4 rather than on a TopMetal1 spine,
  though every trunk net keeps twice minimum width and spacing.

The RTL is not frozen yet, because of the open throughput and stash-depth
items, so the outline is not yet part of the specification's limits. The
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
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off run, the project's own checks and the hand-off views |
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
