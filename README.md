# Roller-FQM

Roller-FQM is the per-flow queue manager of a fiber-node traffic manager. It
learns flows into a two-way cuckoo-hash table of 1,024 entries with a stash,
gives each flow one of 512 queue contexts, links 64-byte cells into per-flow
lists over a shared pool of 4,096 cells, and hands cell addresses to the
buffer writer and the scheduler. It is one flat block, `roller_fqm`, in IHP
SG13G2 at 140 MHz, with 14 SRAM macros and about 38,000 cells. It takes one
lookup, one enqueue and one dequeue every two cycles.

![Layout of roller_fqm](runs/layout.png)

The specification is doc/spec.rst, the ports and registers are in
doc/interface.rst, the review of the plan is doc/design_review.rst, and what
chip integration needs beyond the hand-off views (`make handoff`) is in
doc/integration.rst.

## Targets and results

Release 1.4.1 (tag `v1.4.1`) mends two faults of release 1.4 (tag `v1.4`,
commit 825edca), which it replaces with the same ports, pins, outline and
registers. An idle flow whose table entry the mover moved could be freed by
the sweep after a fraction of a pass and learned again at its next packet,
and the `clk_reg` clock tree was outside the clock-trunk rule and its check.
Release 1.2.1 (tag `v1.2.1`, commit 78640a8) stays the 120 MHz grade.
Figures come from the sign-off run that `make signoff SIGNOFF_FLAGS=--record`
made from a clean checkout of commit 6bed335, with the kit's whole DRC deck,
and the project's own checks in that run (run record Release 04). The
commits after 6bed335 up to the tag change documents, records, the pending
list, the layout rule check (which may now print a listed rule as OPEN),
make signoff's handling of `equiv-release` and the window of the power check
without traffic (used by hand in that run), none of which the layout or the
sign-off command reads. The commits after the tag change documents and,
in 13fc8d6, the testbench, which now checks `reg_rdata` over each reset
(run record Bench 01). With it, the sign-off's design, bench, gate-level
simulation, coverage and mutant checks passed on a layout rebuilt from the
release's RTL and flow; the whole sign-off was not run again.

What changed for software (doc/interface.rst, Register map and Scheduler
port):
- A flow whose packets come closer than one sweep pass (29.9 us) keeps its
  context and its table entry, also when the mover moves the entry, so
  `RETIRE_COUNT` and `LEARN_COUNT` no longer count such a flow twice.
- A context is freed no earlier than one pass after its last enqueue, drop
  or dequeue, and normally within 8,388 cycles (59.9 us). A flow that the
  mover keeps moving is freed within 12,576 cycles (89.8 us) of its last
  decision if no move carries its entry across the sweep's position. No
  release time is given while moves keep carrying it across, as rotations
  in an insert queue that is not full can for many passes.
- Every register keeps its address, reset value and meaning; `STATUS`
  [31:24] still reads 0x02.
- The interface now states the edges of the first ready after each reset
  and BIST run, the event latency, the register round trip at 140 MHz and
  which descriptors a BIST entry cuts off.

| target (the specification's) | limit | measured, release 1.4.1 | state |
|---|---|---|---|
| clk_core setup at 7.143 ns, slow corner, 5% OCV, 0.25 ns uncertainty, func and mbist | slack >= 0 | +0.059 ns (1.4: +0.106) | met |
| setup in shift and capture (40 ns) | slack >= 0 | +1.049 ns (1.4: +0.788) | met |
| hold, fast, typical and slow corners, every mode | slack >= 0 | +0.049 ns (fast; 1.4: +0.018), +0.136 ns (typical), +0.243 ns (slow) | met |
| memories' `BIST_EN`, one period less the setup uncertainty (6.893 ns), func and mbist | slack >= 0 | timed by the sign-off's slack check, which passes | met |
| port budgets and skew at port registers, crossings | the specification's | pass in every mode and corner; port skew 0.322 ns (limit 0.5; 1.4: 0.431) | met |
| workload power, typical corner | <= 74.6 mW (the configuration's goal) | 74.2 mW (1.4: 73.3); 1.060 nJ per cell (1.4: 1.048) | met; estimate, memories from their Liberty |
| power with no traffic, same engine | no limit | 39.3 mW (1.4: 37.4) | reported |
| throughput, workload windows | <= 2.0 cycles per cell | 2.000 | met |
| latency, acceptance to bw_cell | <= 11 cycles | 10 | met |
| cells | about 30,000 (ceiling 60,000) | 38,352 synthesized (1.4: 34,320); utilization 64.6% of the fixed core (1.4: 62.8%) | met, 28% over the estimate |
| outline | 1.6:1 at 56%, die <= 3,847,000 um2 | die 2,482.08 x 1,549.80 um, as 1.1.1, fixed at RTL freeze | met |
| utilization of the frozen core after placement (our layout rules) | 0.55 to 0.62 | 0.627 (0.646 routed) | missed; listed in signoff/pending |
| outline, pins and layers as release 1.1.1 | equal | equal (`make handoff-pin-check`) | met |
| static IR drop at the workload's power | <= 1.6% (2% at 1.25x power) | 0.792% (9.50 mV, VSS; VDD 0.658%) | met |
| electromigration, 1.25x current | < 0.7 x 0.6 of the LEF DC limit | 0 of 518,470 segments and vias over | met |
| clock trunk, root to last buffer level, both clocks | >= 2x minimum width and spacing | `clk_core` 0 faults on 448 trunk nets, `clk_reg` 0 faults on 32 trunk nets (the ECO stage routed 2 `clk_core` nets again) | met (1.4: `clk_reg` not held to it; read again, 37 faults on 21 nets) |
| signal layers | Metal1 to Metal5 | routing check passes | met |
| DRC, LVS | no marker, no waiver | 0 markers under the kit's whole deck (862 rules); LVS pass | met |
| equivalence | final netlist equal to the RTL | `make equiv-release`: the final netlist is EQUIVALENT to the 1.4.1 RTL and NOT-EQUIVALENT to the 1.3 RTL; the sign-off's equiv check passes; our bad copy that reads the wrong link bank ended INCONCLUSIVE, not NOT-EQUIVALENT | met; the bad-copy check is missed and listed |
| testbench, coverage, mutants | the sign-off's bars | 16 of 16 at 7.143 ns; lines 99.5%, branches 98.4%; mutants 26 of 30 and 15 of 20 (testbench of 13fc8d6: branches 98.6%, the same mutants, run record Bench 01) | met |
| scan shift, memory BIST at 140 MHz, four-state, final netlist | pass | scan: 8 chains shift, capture and unload; BIST at 7.143 ns: done at edge 6664, all 14 macros pass; four-state: 9 control outputs known on RTL and netlist | met |

## What is closed and what is open

**Release 1.4.1 passes the sign-off command and is not fully signed off.**
The clean run of commit 6bed335 gave SIGNOFF PASS (29 checks, the kit's
whole DRC deck with no marker), and the project's clock trunk,
electromigration, scan, BIST and four-state checks passed in it. Two of our
own checks are missed and stand in signoff/pending: `equiv-release`, whose
bad copy that reads the wrong link bank ended INCONCLUSIVE instead of
NOT-EQUIVALENT (the final netlist itself is EQUIVALENT to the RTL), and the
layout rules' utilization band (0.627 against 0.62). The power, hand-off
and release steps after `equiv-release` were run by hand on the same build:
the power by unit passed, the power without traffic read 39.3 mW (its window
moved to the new end of the workload run), and
`make handoff-variant` passed with every view check (LEF, pins as release
1.1.1, SDC, timing model, supply report) and the netlist simulations.
`signoff run --release -j 8` on the same build, in its own output folder,
then gave SIGNOFF PASS with 30 checks, the record of runs/signoff.csv among
them.

Closed in 1.4.1:
- Design review F70: every move of an entry into another place (a row write,
  a push into the stash, a rotation into another insert-queue slot, a take
  into the carry) clears its context's age bit, so an idle flow is freed
  only at the second visit of one place, a pass apart. Run `table` replays
  the eviction, rotation and stash-retry cases; on the 1.4 RTL they lost 3
  of 3, 3 of 14 and 3 of 42 packets' flows.
- F71 and F72, found in review of that fix: a pass bit per context frees a
  dead flow that the mover keeps moving (512 flops), and a victim taken into
  the carry is no longer freed there.
- F73: the `clk_reg` tree from its root to the last buffer level has the
  doubled width and spacing, and the trunk check walks both clocks.
- The interface's BIST entry, release edges, register round trip, event
  latency and dequeue withdrawal are stated as the RTL behaves.

Open:
- The layout rules that CI runs on the placed design hold utilization of
  the frozen core to 0.55 to 0.62; release 1.4.1 places at 0.627, so that
  rule is listed in signoff/pending and prints OPEN.
- Cells are 38,352 against the estimate of about 30,000 (release 1.4:
  34,320); the pass bit and the restart cost about 4,000.
- The global route exceeds the derated capacity by 779 tracks (1.4:
  362); the detailed route is clean.
- Workload power is 74.2 mW against the goal of 74.6 mW.
- A flow whose entry the mover keeps carrying across the sweep's position
  has no release bound. Stash retries into rows that the sweep has passed
  are common, and rotations in an insert queue that is not full can carry
  an entry across for many passes in a row at depths such as 32 (run record
  Release 04, section Release time at depth 32). The testbench allows eight
  passes for entries rotating in the insert queue at depth 11.
- The testbench's read that rotating flows are held one pass after their
  dequeues also passes on the 1.4 RTL; the rotation and stash-retry cases
  fail on 1.4 only in some packets with the run's seed, and the existing
  rotation phase still accepts a retired waiting flow.
- The testbench does not look at `reg_rdata` after start-up before the
  first read, over a BIST run, in `test_mode`, or when `rst_core_n` meets a
  read in flight (run record Bench 01).
- The Murphi models leave out the age and pass bits; they were not changed
  or run again for 1.4.1.
- The density fill keeps 1.25 um off Metal2 signal wires (1.5 um on the
  other layers) to hold Metal2 at the kit's 35%; the fill is not in the
  extracted timing.
- Mutant survivors of the clean run are 2, 10, 28, 32, 93, 101, 108, 111
  and 112 (release 1.4: 10, 28, 90, 93 and 105). Mutants 2, 32, 101, 111 and
  112 lie in the retire map's new logic; 111 and 112 show that no test yet
  releases a context by its pass bit, since the liveness phase's flows are
  freed by the age bit between bursts of moves. No test kills them yet.
- From 1.4, unchanged: not run: a dequeue of a free context while it is
  the reclaim's candidate (F69), meetings of a `ROW_FAULT` write and a scrub
  at one edge (F65, F66), and a whole 1,027-pass reclaim bound; a context
  lost with an open packet is never freed, by design; `make model` takes 16
  to 19 minutes in all; a blocked way-0 row can put off its own scrub.
- From 1.3 and earlier, unchanged: the port registers do not stand beside
  their pins; no fault simulation of scan capture (F49); the retire-map bad
  copy of `make equiv-release` ends only INCONCLUSIVE or NOT-EQUIVALENT;
  F41's limits; the off-grid Metal1 pins of the kit's
  `RM_IHPSG13_1P_256x64_c2_bm_bist` view (doc/integration.rst); the
  delivered SDC files serve the flat netlist, not the Liberty model; the
  Liberty and LEF views were checked only by the router's timer and our LEF
  reader.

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
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off run, the project's own checks and the hand-off views of release 1.4.1; an own check that fails stops it unless signoff/pending lists its key, and is then printed as OPEN (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make handoff FLOW_VARIANT=route` | GDS with fill, LEF abstract, a Liberty view per corner, final netlist, SPEF and SDC in build/handoff, with the LEF, pin, SDC and model checks, the supply report and the netlist simulations |
| `make equiv-release` | the equivalence proof that the final netlist of the signed-off layout acts as the RTL of the checkout, with the scan outputs off, and differs from the release 1.3 RTL; a copy with a narrowed gate enable is not proved, and a copy that reads the wrong link bank is refused |
| `make power-breakdown POWER_RUN=DIR`, `make power-idle` | the power of a sign-off run by memory type, register unit and group, clock cell and logic kind; the same power check on a window after the workload's traffic |
| `make handoff-pin-check` | the LEF abstract's outline, pins and layers against the table of release 1.1.1 (tests/cases/lef_pins_1_1_1.txt) |
| `make port-distance` | a reading for the run records, not a check: the distance from each signal port to the register that it reaches through buffers alone, on the routed DEF (build/records/port_distance.tsv) |
| `make integration-figures FLOW_VARIANT=route` | the figure tables of doc/integration.rst, from the last hand-off |
| `make fill-timing FLOW_VARIANT=route` | setup and hold in every mode at the slow and fast corners with the GDS's metal fill added as grounded metal, beside the same layout without it |
| `make eco-src`, `eco-synth`, `eco-synth-patched`, `eco-layout`, `eco-signoff-run`, `eco-checks` | a metal-only ECO on the routed layout, as release 1.1 was made; they need eco/rtl.patch, eco/synth_edits.txt, eco/metal_edits.txt and signoff/roller_fqm_eco.toml, which exist only while an ECO is open. The main flow's own ECO stage (flow/eco.tcl) runs in every layout: it adds antenna diodes, repairs timing and routes listed clock trunk nets again |

Release 1.1.1 is rebuilt and signed off from its own tag: check out `v1.1.1`
(commit 0425c52) into a fresh folder and run `make signoff` there. It builds
release 1.0.1 and then the 1.1 ECO on its routed layout. Release 1.2 is
rebuilt the same way from its tag `v1.2` (commit a370f72), release 1.2.1,
the 120 MHz grade, from its tag `v1.2.1` (commit 78640a8), and release 1.3,
from its tag `v1.3` (commit b17616a), and release 1.4, which release 1.4.1
replaces, from its tag `v1.4` (commit 825edca).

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
