Sign-off 02: frozen RTL from a clean checkout
=============================================

This run judged the frozen RTL (commit 969ffc1, ``STASH_DEPTH`` = 11) with the
drawn clock spine and the density fill. It was made by
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 818643e
with an empty build folder, so synthesis, layout to GDS, the sign-off run,
the project's own checks and the hand-off views were all rebuilt from
committed files. It took about 24 minutes on 6 layout threads and 8 sign-off
jobs. ``--record`` wrote the main figures to runs/signoff.csv, which is
committed with this record, so the run's own ``record`` check reads not
applicable.

The first attempt of this run, on commit c35392b, stopped in the checks that
read the routed netlist (rtl, structure, equiv, crossings, power)::

    ERROR rtl  error run: yosys exited with 1: .../layout/final.v:129767:
    ERROR: Cannot add cell `\clk_core_branch_0_0' because a signal with the
    same name was already created

The spine script named each trunk buffer after the net that it drives, which
a Verilog netlist does not allow. The buffers now take a suffix (commit
414afad), and a check of the routed netlist found no name shared by a net and
an instance.

Before the spine and the fill were merged, the depth-11 netlist routed with
the stock tree (commit 969ffc1) gave +0.297 ns of setup and +0.072 ns of hold
in the sign-off command's slack check. With the spine it gave +0.533 ns and
+0.084 ns, so both were taken.

Report
------

::

    PASS  slack        78 of 78 items passed, 438 s
    PASS  drc          3 of 3 items passed, 944 s
          deck: ran 590 KLayout rules, density
    PASS  mutants      2 of 2 items passed, 991 s
    figures: bench_cycles_per_cell=2 bench_latency_cycles=10 synth_cells=32043
      die_area_um2=3.8467e+06 core_area_um2=3.6244e+06 cell_area_um2=7.7839e+05
      power_mw=80.06 period_ns=8.333 setup_slack_ns=0.53254 hold_slack_ns=0.08437
    SIGNOFF PASS roller_fqm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS clock_trunk 0 faults
    PASS electromigration 446315 wire segments and vias at 1.25 times the current,
      0 over 0.42 of the LEF limit or not matched
    SCAN SIM PASS: 8 chains shift, capture and unload; the broken chain fails
    MBIST SIM PASS: done at edge 6664 with every macro passing
    X CHECK PASS: control outputs known after reset in the RTL and the netlist

Figures against the first sign-off
----------------------------------

=================================  ===================  ===================
figure                             Sign-off 01          this run
=================================  ===================  ===================
commit                             93b5ab8              818643e
``STASH_DEPTH``                    8                    11
logic cells (synthesized, all)     28,369 (29,839)      30,206 (32,043)
setup, func slow                   +0.251 ns            +0.533 ns
setup, typ / fast                  +2.428 / +2.975 ns   +2.441 / +3.065 ns
setup, shift and capture slow      +1.617 ns            +1.210 ns
hold, fast / typ / slow            +0.051 / +0.113 /    +0.084 / +0.138 /
                                   +0.231 ns            +0.241 ns
clock skew at port registers       0.512 ns             0.418 ns
power, workload window             73.0 mW              80.1 mW
static IR drop                     0.643%               0.709% (8.5 mV)
worst wire, 1.25x current          62.3% (Metal5)       66.5% (Metal1 rail)
DRC                                0, no density        0, with density
die                                2,457.12 x 1,534.68  2,482.08 x 1,549.80
core                               2,384.16 x 1,489.32  2,409.12 x 1,504.44
trunk on TopMetal1 / Metal4        7.8 / 21.7 mm        14.7 / 13.2 mm
mutants, all / control             26 of 30 / 16 of 20  26 of 30 / 14 of 20
lines / branches covered           99.4% / 98.7%        99.5% / 99.1%
=================================  ===================  ===================

Shift and capture setup fell from +1.617 to +1.210 ns at the slow corner. It
is far inside the 40 ns period of those modes, and its paths were not read.

Not checked by this run: the kit's extra DRC rules (left out as at a release
of a block over 10,000 cells), and the heavy-relocation window of the
workload, which the testbench prints but does not judge (Rate 01).
