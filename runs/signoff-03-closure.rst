Sign-off 03: closure from a clean checkout
==========================================

This run judged the design after the table's overload rule and the age bit
(run record Rate 02), with spare cells, the ECO stage and the fill kept 1.5 um
off signal wires (run record Fill 02). It was made by
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 62afc1e
with an empty build folder, so synthesis, layout to GDS, the sign-off run,
the project's own checks and the hand-off views were all rebuilt from
committed files. It took 21 minutes 48 seconds on 6 layout threads and 8
sign-off jobs. ``--record`` wrote the main figures to runs/signoff.csv. The
pending list was empty, so this is the first run that signs the block off.

A run of the same layout in the working build, before commit 5e957a1, stopped
in the checks that read the routed netlist::

    ERROR rtl  run: yosys exited with 1: .../layout/final.v:162882: ERROR:
    Cannot add cell `\spare_0_flop_tiehi' because a signal with the same name
    was already created

and parasitics failed on 163 spare tie nets. The spare script gave each tie
net the name of its cell. The nets now take a suffix, and the five checks
passed on the rebuilt layout.

The ECO stage found nothing to repair (``ECO: worst setup 0.710 ns, worst
hold 0.062 ns``, 0 edits) and passed the routed database on unchanged.

Report
------

::

    PASS  slack        78 of 78 items passed, 415 s
    PASS  mutants      2 of 2 items passed, 982 s
    PASS  drc          3 of 3 items passed, 1043 s
    figures: bench_cycles_per_cell=2 bench_latency_cycles=10 synth_cells=35127
      die_area_um2=3.8467e+06 core_area_um2=3.6244e+06 cell_area_um2=8.5212e+05
      power_mw=87.764 period_ns=8.333 setup_slack_ns=0.68343 hold_slack_ns=0.076395
    SIGNOFF PASS roller_fqm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS clock_trunk 0 faults
    PASS electromigration 473626 wire segments and vias at 1.25 times the current,
      0 over 0.42 of the LEF limit or not matched
    SCAN SIM PASS: 8 chains shift, capture and unload; the broken chain fails
    MBIST SIM PASS: done at edge 6664 with every macro passing
    X CHECK PASS: control outputs known after reset in the RTL and the netlist
    PASS lef build/handoff/roller_fqm.lef: 209 pins, 0 faults
    PASS model: every port of the model meets its budget at 3 corners

Figures against the frozen design
---------------------------------

=================================  ===================  ===================
figure                             Sign-off 02          this run
=================================  ===================  ===================
commit                             818643e              62afc1e
logic cells (synthesized, all)     30,206 (32,043)      33,154 (35,127)
placed cell area                   778,390 um2          852,122 um2
utilization, placed                60%                  61.6%
setup func/mbist slow              +0.533 ns            +0.683 ns
setup shift/capture slow           +1.210 ns            +1.263 ns
hold fast                          +0.084 ns            +0.076 ns
clock skew at port registers       0.418 ns             0.463 ns
global-route overflow              2                    97 (86 on Metal2)
router markers, DRC, LVS           0, 0, pass           0, 0, pass
power, workload window             80.1 mW              87.8 mW
static IR drop                     0.709%               0.825% (9.9 mV)
electromigration worst, 1.25x      66.5% of 0.42 x LEF  70.8% of 0.42 x LEF
mutants, all / control             26 of 30 / 14 of 20  27 of 30 / 16 of 20
lines, branches                    99.5%, 99.1%         99.5%, 99.2%
=================================  ===================  ===================

The power window is now the crowded window of run ``workload``, which has
the most relocation (858 moves at seed 1), where Sign-off 02 read the
random-key window. That, the 512 age flops and the spare cells raise the
power and with it the drop and the worst Metal1 rail.

The global route overflowed 97 tracks on 86 gcell edges against the derated
capacity (86 on Metal2, around (921, 576) um in the lookup band, at 97% of
what the detailed router can fill), with no edge short of real tracks, and
detailed routing ended with no marker. The layout was routed with this
overflow instead of being judged at global route first, because the flow ran
through in one command; it is recorded here and left as it is.

Not run in this run: the kit's extra DRC rules (run record Release 01), flat
timing across a hierarchy (the block is flat), and the fill in the extracted
timing (run record Fill 02 measured its cost on the frozen layout).
