# Roller-FQM

Roller-FQM is the per-flow queue manager of a fiber-node traffic manager. It
learns flows into a two-way cuckoo-hash table of 1,024 entries with a stash,
gives each flow one of 512 queue contexts, links 64-byte cells into per-flow
lists over a shared pool of 4,096 cells, and hands cell addresses to the
buffer writer and the scheduler. It is one flat block, `roller_fqm`, in IHP
SG13G2 at 140 MHz, with 14 SRAM macros and about 34,000 cells. It takes one
lookup, one enqueue and one dequeue every two cycles.

![Layout of roller_fqm](runs/layout.png)

The specification is doc/spec.rst, the ports and registers are in
doc/interface.rst, the review of the plan is doc/design_review.rst, and what
chip integration needs beyond the hand-off views (`make handoff`) is in
doc/integration.rst.

## Targets and results

Release 1.4 (tag `v1.4`) is the 140 MHz grade with the handling of soft
errors and stuck bits in the flow table. It replaces release 1.3 (tag `v1.3`,
commit b17616a), which is rebuilt from its tag, with the same ports, pins,
outline and behaviour without errors. Release 1.2.1 (tag `v1.2.1`, commit
78640a8) stays the 120 MHz grade. Figures come from the sign-off run that
`make signoff SIGNOFF_FLAGS=--record` made from a clean checkout of commit
e2d7b53, with the kit's whole DRC deck, and the project's own checks in that
run (run record runs/release-03-soft-errors.rst). The commits after e2d7b53
up to the tag change only documents, records, the model-checking models and
their make file, and the hand-off SDC check (scripts/sdc_check.py) and the
removal of an unused equivalence patch, none of which the layout or the
sign-off reads.

What changed for software (doc/interface.rst, Register map):
- `STATUS` [31:24] reads 0x02. `STATUS` [2] `ROW_DISABLED` and [3]
  `ROW_FAULT_FULL` are new.
- `SCRUB_COUNT` (0x138) counts every table row that the sweep wrote back
  empty for bad parity, once, whether a lookup read it or not. One upset adds
  1; a stuck bit adds 2 and disables its row.
- `ROW_FAULT0` to `ROW_FAULT3` (0x220 to 0x22C) show the rows scrubbed once
  (watched) or twice (disabled). A disabled row takes no flow until software
  writes its register; a write to a watched or free entry is ignored.
- `RECLAIM_COUNT` (0x13C) counts contexts freed because their entry was lost
  to bad parity, within 1,027 sweep passes (30.7 ms) once the queue is empty
  and the packet closed. `LEARN_COUNT` minus `RETIRE_COUNT` minus
  `RECLAIM_COUNT` is the number of allocated contexts.
- `PARITY_COUNT` keeps its meaning (lookups and mover reads that found bad
  parity). Every other register keeps its address, reset value and meaning.
- A key is never held twice with two contexts, whatever row an upset
  strikes. A context whose packet was open when its entry was lost stays
  allocated until reset.

| target (the specification's) | limit | measured, release 1.4 | state |
|---|---|---|---|
| clk_core setup at 7.143 ns, slow corner, 5% OCV, 0.25 ns uncertainty, func and mbist | slack >= 0 | +0.106 ns (1.3: +0.021) | met |
| setup in shift and capture (40 ns) | slack >= 0 | +0.788 ns (1.3: +1.459) | met |
| hold, fast, typical and slow corners, every mode | slack >= 0 | +0.018 ns (fast; 1.3: +0.052), +0.116 ns (typical), +0.254 ns (slow) | met; thin |
| memories' `BIST_EN`, one period less the setup uncertainty (6.893 ns), func and mbist | slack >= 0 | timed by the sign-off's slack check; +2.94 ns at `u_ctx_tail` (a reading of the clean run's database, slow corner) | met (1.3: not constrained) |
| port budgets and skew at port registers, crossings | the specification's | pass in every mode and corner; port skew 0.431 ns (limit 0.5; 1.3: 0.405) | met |
| workload power, typical corner | <= 74.6 mW (the configuration's goal) | 73.3 mW (1.3: 71.3); 1.048 nJ per cell (1.3: 1.019) | met; estimate, memories from their Liberty |
| power with no traffic, same engine | no limit | 37.4 mW (1.3: 36.0) | reported |
| throughput, workload windows | <= 2.0 cycles per cell | 2.000 | met |
| latency, acceptance to bw_cell | <= 11 cycles | 10 | met |
| cells | about 30,000 (ceiling 60,000) | 34,320 synthesized (1.3: 32,710), 32,678 without buffers and ties; utilization 62.8% of the fixed core (1.3: 62%) | met, 14% over the estimate |
| outline | 1.6:1 at 56%, die <= 3,847,000 um2 | die 2,482.08 x 1,549.80 um, as 1.1.1 | met |
| outline, pins and layers as release 1.1.1 | equal | equal (`make handoff-pin-check`) | met |
| static IR drop at the workload's power | <= 1.6% (2% at 1.25x power) | 0.712% (8.55 mV, VSS; VDD 0.652%) | met |
| electromigration, 1.25x current | < 0.7 x 0.6 of the LEF DC limit | 0 of 497,120 segments and vias over | met |
| clock trunk, root to last buffer level | >= 2x minimum width and spacing | 0 faults on 488 trunk nets | met |
| signal layers | Metal1 to Metal5 | routing check passes | met |
| DRC, LVS | no marker, no waiver | 0 markers under the kit's whole deck; LVS pass | met |
| equivalence | final netlist equal to the RTL | `make equiv-release`: the final netlist is EQUIVALENT to the 1.4 RTL and NOT-EQUIVALENT to the 1.3 RTL; the sign-off's equiv check passes | met |
| testbench, coverage, mutants | the sign-off's bars | 16 of 16 at 7.143 ns; lines 97.8%, branches 96.1%; mutants 28 of 30 and 17 of 20 | met |
| scan shift, memory BIST at 140 MHz, four-state, final netlist | pass | scan: 8 chains shift, capture and unload; BIST at 7.143 ns: done at edge 6664, all 14 macros pass; four-state: 9 control outputs known on RTL and netlist | met |

## What is closed and what is open

**Release 1.4 is signed off.** The clean run of commit e2d7b53 gave SIGNOFF
PASS (29 checks) and every project check passed in it, with nothing in
signoff/pending; `signoff run --release` on the same build, in its own output
folder, then gave SIGNOFF PASS with 30 checks, the record of runs/signoff.csv
among them (its DRC ran without the kit's extra rules, which the sign-off
leaves out of a release above 10,000 cells; the clean run ran the whole deck
with no marker). The clean run's hand-off step stopped at our own SDC check,
which took the timer's warning that each `BIST_EN` pin is no valid endpoint
for a fault; commit 2c4bd02 lets exactly those 24 warnings through, and the
hand-off step then passed on the same build, with every view check and the
netlist simulations.

Closed in 1.4:
- Design review F43: the entry that the mover has decided to evict is
  compared in the hit decision, so a lookup that reads its row after an upset
  still finds the flow. The model-checking run with upsets in every window
  passes (doc/model_checking.rst), and the testbench replays the old
  counterexample on the RTL.
- F35: rows with bad parity are never free for the mover, and a row scrubbed
  twice is disabled, so a stuck bit costs at most two contexts per row for up
  to four rows (the 1.3 RTL lost 73 in the same run).
- F36: `SCRUB_COUNT` and the row-fault list tell one upset from a fault that
  stays.
- F5: the reclaim frees a lost context without reading the bad entry's
  context field.
- F57: the memories' `BIST_EN` pins are timed by a constraint.
- The plan was reviewed by a reader with no part in it (F61 to F68), and
  the RTL added F69; the register-port round trip of the top unit bench is 4
  `clk_reg` edges each way at 140 MHz.

Open:
- Hold margin is +0.018 ns at the fast corner, below release 1.3's +0.052 ns.
- Cells are 34,320 against the estimate of about 30,000 (release 1.3:
  32,710).
- Mutant survivors 10, 28, 90, 93 and 105; 93 is in the row-fault list (a
  disabled entry missed by the scrub's match, which no scrub of a disabled row
  can reach) and has no test that kills it.
- Not run: a dequeue of a free context while it is the reclaim's candidate
  (F69), meetings of a `ROW_FAULT` write and a scrub at one edge (F65, F66),
  and a whole 1,027-pass reclaim bound; the model checking leaves out what
  doc/model_checking.rst lists.
- A context lost with an open packet is never freed, by design (specification,
  Soft errors in the flow table).
- Model checking: `make model` runs ten verifiers, each within the five-minute
  limit, 16 to 19 minutes in all on a shared machine; a blocked row in way 0 can put off its own
  scrub while path starts keep reading it, which the model cannot bound, and
  no model run shows the reclaim's lookup-result event or its second check to
  be needed (doc/model_checking.rst).
- The global route exceeds the derated capacity by 362 tracks (1.3: 165); the
  detailed route is clean.
- From 1.3, unchanged: the port registers do not stand beside their pins (1.3:
  81 to 1,383 um; not read again on 1.4); no fault simulation of scan capture
  (F49); the retire-map bad copy of `make equiv-release` ends only
  INCONCLUSIVE or NOT-EQUIVALENT.
- From 1.1.1, unchanged: F41's limits, the off-grid Metal1 pins of the kit's
  `RM_IHPSG13_1P_256x64_c2_bm_bist` view (the chip team must have it
  corrected or agreed with the foundry, doc/integration.rst), the density
  fill is not in the extracted timing, an entry rotating behind a blocked
  insert-queue head is retired late, the delivered SDC files serve the flat
  netlist, not the Liberty model, and the Liberty and LEF views were checked
  only by the router's timer and our LEF reader.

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
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off run, the project's own checks and the hand-off views of release 1.4; an own check that fails stops it unless signoff/pending lists its key, and is then printed as OPEN (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make handoff FLOW_VARIANT=route` | GDS with fill, LEF abstract, a Liberty view per corner, final netlist, SPEF and SDC in build/handoff, with the LEF, pin, SDC and model checks, the supply report and the netlist simulations |
| `make equiv-release` | the equivalence proof that the final netlist of the signed-off layout acts as the RTL of the checkout, with the scan outputs off, and differs from the release 1.3 RTL; a copy with a narrowed gate enable is not proved, and a copy that reads the wrong link bank is refused |
| `make power-breakdown POWER_RUN=DIR`, `make power-idle` | the power of a sign-off run by memory type, register unit and group, clock cell and logic kind; the same power check on a window after the workload's traffic |
| `make handoff-pin-check` | the LEF abstract's outline, pins and layers against the table of release 1.1.1 (tests/cases/lef_pins_1_1_1.txt) |
| `make port-distance` | a reading for the run records, not a check: the distance from each signal port to the register that it reaches through buffers alone, on the routed DEF (build/records/port_distance.tsv) |
| `make integration-figures FLOW_VARIANT=route` | the figure tables of doc/integration.rst, from the last hand-off |
| `make fill-timing FLOW_VARIANT=route` | setup and hold in every mode at the slow and fast corners with the GDS's metal fill added as grounded metal, beside the same layout without it |
| `make eco-src`, `eco-synth`, `eco-synth-patched`, `eco-layout`, `eco-signoff-run`, `eco-checks` | a metal-only ECO on the routed layout, as release 1.1 was made; they need eco/rtl.patch, eco/synth_edits.txt, eco/metal_edits.txt and signoff/roller_fqm_eco.toml, which exist only while an ECO is open |

Release 1.1.1 is rebuilt and signed off from its own tag: check out `v1.1.1`
(commit 0425c52) into a fresh folder and run `make signoff` there. It builds
release 1.0.1 and then the 1.1 ECO on its routed layout. Release 1.2 is
rebuilt the same way from its tag `v1.2` (commit a370f72), release 1.2.1,
the 120 MHz grade, from its tag `v1.2.1` (commit 78640a8), and release 1.3,
which release 1.4 replaces, from its tag `v1.3` (commit b17616a).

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
