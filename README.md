# Roller-FQM

Roller-FQM is the per-flow queue manager of a fiber-node traffic manager. It
learns flows into a two-way cuckoo-hash table of 1,024 entries with a stash,
gives each flow one of 512 queue contexts, links 64-byte cells into per-flow
lists over a shared pool of 4,096 cells, and hands cell addresses to the
buffer writer and the scheduler. It is one flat block, `roller_fqm`, in IHP
SG13G2 at 140 MHz, with 14 SRAM macros and about 32,000 cells. It takes one
lookup, one enqueue and one dequeue every two cycles.

![Layout of roller_fqm](runs/layout.png)

The specification is doc/spec.rst, the ports and registers are in
doc/interface.rst, the review of the plan is doc/design_review.rst, and what
chip integration needs beyond the hand-off views (`make handoff`) is in
doc/integration.rst.

## Targets and results

Release 1.3 (tag `v1.3`) is the 140 MHz grade of release 1.2.1: the same
RTL, ports, registers, function, cycle behaviour, outline and pins, laid out
for a core clock of 7.143 ns. Release 1.2.1 (tag `v1.2.1`, commit 78640a8)
stays the 120 MHz grade. Figures come from the sign-off run that
`make signoff SIGNOFF_FLAGS=--record` made from a clean checkout of commit
1ed6774, with the kit's whole DRC deck, and the project's own checks in that
run (run record runs/speed-02.rst; the measurement that planned it is
runs/speed-01.rst). The commits after 1ed6774 up to the tag change only
records, documents and a reading script (scripts/bist_en_arrival.tcl), none
of which the build reads.

| target (the specification's) | limit | measured, release 1.3 | state |
|---|---|---|---|
| clk_core setup at 7.143 ns, slow corner, 5% OCV, 0.25 ns uncertainty, func and mbist | slack >= 0 | +0.021 ns (1.2.1 at 8.333 ns: +0.456; 1.2.1's layout at 7.143 ns: -0.734, 1,281 endpoints) | met; worst path a link memory's read into its BIST capture flop |
| setup in shift and capture (40 ns) | slack >= 0 | +1.459 ns | met |
| hold, fast, typical and slow corners, every mode | slack >= 0 | +0.052 ns (fast; 1.2.1: +0.079), +0.141 ns (typical), +0.258 ns (slow) | met; the worst are scan paths between the two capture flops of a memory pin (runs/speed-02.rst) |
| port budgets and skew at port registers, crossings | the specification's | pass in every mode and corner; port skew 0.285 ns in func, 0.405 ns in mbist (limit 0.5) | met |
| workload power, typical corner | <= 74.6 mW (the configuration's goal) | 71.3 mW (1.2.1 at 120 MHz: 60.5 mW); 1.019 nJ per cell against 1.009 | met; estimate, memories from their Liberty |
| power with no traffic, same engine | no limit | 36.0 mW (1.2.1 at 120 MHz: 30.6 mW) | reported |
| throughput, workload windows | <= 2.0 cycles per cell | 2.000 | met |
| latency, acceptance to bw_cell | <= 11 cycles | 10 | met |
| cells | about 30,000 (ceiling 60,000) | 32,710 synthesized, 31,742 without buffers and ties | met |
| outline | 1.6:1 at 56%, die <= 3,847,000 um2 | die 2,482.08 x 1,549.80 um, as 1.1.1 | met |
| outline, pins and layers as release 1.1.1 | equal | equal (`make handoff-pin-check`) | met |
| static IR drop at the workload's power | <= 1.6% (2% at 1.25x power) | 0.749% (8.99 mV, VDD; VSS 0.703%); 0.936% at 1.25x | met |
| electromigration, 1.25x current | < 0.7 x 0.6 of the LEF DC limit | 0 of 477,535 segments and vias over | met |
| clock trunk, root to last buffer level | >= 2x minimum width and spacing | 0 faults on 442 trunk nets | met |
| signal layers | Metal1 to Metal5 | routing check passes | met |
| DRC, LVS | no marker, no waiver | 0 markers under the kit's whole deck; LVS pass | met |
| function of release 1.2.1 | equal | RTL unchanged (`git diff v1.2.1 -- rtl tb tests/cases` is empty); the equivalence check (tools/README.rst) proves the synthesized netlist, gates read as enables, equal to the 1.1.1 RTL with the idle-pin patch of 1.2.1; sign-off equiv ties the final netlist to it | met |
| testbench, coverage, mutants | the sign-off's bars | 16 of 16 at 7.143 ns; lines 99.5%, branches 98.6%; mutants 28 of 30 and 17 of 20 | met |
| scan shift, memory BIST at 140 MHz, four-state, final netlist | pass | scan: 8 chains shift, capture and unload; BIST at 7.143 ns: done at edge 6664, all 14 macros pass; four-state: 9 control outputs known on RTL and netlist | met |

## What is closed and what is open

**Release 1.3 is signed off.** The clean run of commit 1ed6774 gave SIGNOFF
PASS (29 checks) and every project check passed in it, the clock trunk rule
included, with nothing in signoff/pending; `signoff run --release` on the same
build then gave SIGNOFF PASS with 30 checks, the record of runs/signoff.csv
among them.

Closed in 1.3:
- clk_core at 7.143 ns in func and mbist with the RTL and testbench of 1.2.1:
  the read and BIST capture flops of the two-port memories are held at their
  pins through global placement; each memory's early clock comes from its own
  Liberty read budget, aimed at its own capture flops, with the head and tail
  memories on the root net; paths into memory pins keep 0.4 ns more in hand in
  the layout; the port buffers from placement are kept through repair; the
  ECO stage puts delay cells on hold endpoints under 0.08 ns.
- The clock trunk rule: the router had tapered 12 trunk pieces on Metal5 where
  a jog's via stood just past the end of a supply pad on the same track.
  Three fixes in the ECO stage failed; Via4 blockages beyond each supply
  shape's ends during detailed routing met the rule (0 faults).
- The memory read budget by macro type, why 150 MHz does not fit, the
  decision cycle and the reset tree's budget at 140 MHz are in the
  specification; the plan was reviewed by a reader with no part in it while
  the first layout trials ran (design review F55 to F60).
- The rise of release 1.2.1's IR drop was traced to placement at the far end
  of one single-fed rail (runs/speed-02.rst); the grid needs no change.
- The idle-pin patch of the equivalence reference is a design file,
  equiv/idle_pins.patch.

Open:
- Setup margin is +0.021 ns and hold +0.052 ns, below release 1.2.1's at
  120 MHz (+0.456 and +0.079 ns). The worst setup paths are memory reads,
  whose early clock the trunk's levels limit; a trial that fed every two-port
  memory from two memory roots made the northern ones later.
- The port registers do not stand beside their pins, as the issue of this
  release asked: on the release layout the output registers lie 81 to
  1,383 um from their pins, and the registers of `sch_deq_ctx` 222 to 946 um
  (`make port-distance`, runs/speed-02.rst). The port budgets are met by
  repair (worst port path +0.415 ns); no port register was moved.
- `BIST_EN` has no timing arc in the memories' Liberty and is not constrained;
  its latest arrival on the release layout, 4.115 ns after the clock edge at
  the slow corner, was read by scripts/bist_en_arrival.tcl, not checked
  (design review F57).
- The global route exceeds the derated capacity by 165 tracks (1.2.1: 126),
  in the street between `u_ft_w1b0` and `u_ft_w1b1`; the detailed route is
  clean.
- The top unit bench's register-port round trip was measured at 120 MHz and
  not run again at 140 MHz.
- From 1.2.1, unchanged: the idle-pin changes are proved only against the
  patched reference; cuts not made (lookup keys, link refill reads, repair
  buffers); the retire-map bad copy of `make equiv-release` ends only
  INCONCLUSIVE; no fault simulation of scan capture (F49); mutant survivors
  10, 26, 100, 106 and 110, with the testbench locked.
- From 1.1.1, unchanged: F35, F36, F43 and F41's limits, F5, the off-grid
  Metal1 pins of the kit's `RM_IHPSG13_1P_256x64_c2_bm_bist` view (the chip
  team must have it corrected or agreed with the foundry, doc/integration.rst),
  the density fill is not in the extracted timing, an entry rotating behind a
  blocked insert-queue head is reclaimed late, the delivered SDC files serve
  the flat netlist, not the Liberty model, and the Liberty and LEF views were
  checked only by the router's timer and our LEF reader.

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
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off run, the project's own checks and the hand-off views of release 1.3; an own check that fails stops it unless signoff/pending lists its key, and is then printed as OPEN (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make handoff FLOW_VARIANT=route` | GDS with fill, LEF abstract, a Liberty view per corner, final netlist, SPEF and SDC in build/handoff, with the LEF, pin, SDC and model checks, the supply report and the netlist simulations |
| `make equiv-release` | the equivalence proof that the synthesized netlist, its clock gates read as enables, acts as the release 1.1.1 RTL with the idle memory pins of 1.2.1 applied (equiv/idle_pins.patch); a copy with a narrowed gate enable is not proved, and a copy that reads the wrong link bank is refused |
| `make power-breakdown POWER_RUN=DIR`, `make power-idle` | the power of a sign-off run by memory type, register unit and group, clock cell and logic kind; the same power check on a window after the workload's traffic |
| `make handoff-pin-check` | the LEF abstract's outline, pins and layers against the table of release 1.1.1 (tests/cases/lef_pins_1_1_1.txt) |
| `make port-distance` | a reading for the run records, not a check: the distance from each signal port to the register that it reaches through buffers alone, on the routed DEF (build/records/port_distance.tsv) |
| `make integration-figures FLOW_VARIANT=route` | the figure tables of doc/integration.rst, from the last hand-off |
| `make fill-timing FLOW_VARIANT=route` | setup and hold in every mode at the slow and fast corners with the GDS's metal fill added as grounded metal, beside the same layout without it |
| `make eco-src`, `eco-synth`, `eco-synth-patched`, `eco-layout`, `eco-signoff-run`, `eco-checks` | a metal-only ECO on the routed layout, as release 1.1 was made; they need eco/rtl.patch, eco/synth_edits.txt, eco/metal_edits.txt and signoff/roller_fqm_eco.toml, which exist only while an ECO is open |

Release 1.1.1 is rebuilt and signed off from its own tag: check out `v1.1.1`
(commit 0425c52) into a fresh folder and run `make signoff` there. It builds
release 1.0.1 and then the 1.1 ECO on its routed layout. Release 1.2 is
rebuilt the same way from its tag `v1.2` (commit a370f72), and release 1.2.1,
the 120 MHz grade, from its tag `v1.2.1` (commit 78640a8).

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
