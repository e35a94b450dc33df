Release 02: roller_fqm 1.0.1
============================

Release 1.0 (commit 62afc1e, tag ``v1.0``) passed sign-off, but the kit's
whole DRC deck, which a chip team runs first at integration, failed on its
GDS with 4,308 markers (run record Release 01). Release 1.0.1 fixes the
layout at the causes and keeps the RTL, the synthesized netlist, the outline
and the routed layout of 1.0. The release commit is 4fdb855.

Two runs judged it, both in a fresh clone of that commit with an empty build
folder:

- ``make signoff SIGNOFF_FLAGS=--record``, which rebuilt every stage from
  synthesis to the filled GDS and the hand-off views and ran the whole
  sign-off, now with the kit's whole deck in its ``drc`` check (the
  configuration no longer sets ``extra_rules = false``), and the project's
  own checks (39 minutes 11 seconds on 6 layout threads and 8 sign-off jobs),
- then ``signoff run signoff/roller_fqm.toml --release`` on the same build
  (18 minutes 4 seconds, 8 jobs).

``--record`` wrote runs/signoff.csv again, with the same figures as
release 1.0. Two earlier whole runs led to this one. ``make signoff`` from
a clean checkout of commit 439cade (the new fill, the whole deck and the
written SDC files, before the test changes) gave SIGNOFF PASS with 30 checks
in about 40 minutes. A clean run of commit d70b8eb was stopped after its
``design`` check failed::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/inside: 1 places where the bench reaches inside the design:
            tb/roller_fqm_tb.sv:1077 bind RM_IHPSG13_2P_512x16_c2_bm_bist

That commit had a BIST run with a stuck read bit, which bound a checker into
the link memory models to catch the mutant of the BIST issue term. The run
was taken out (commit 8cd2170), and that mutant is open again (design review
F24).

The ``--release`` run leaves the kit's extra rules out on a block of over
10,000 cells, as its report says. The release is therefore judged on the
``drc`` result of the whole run, which held the main, extra and density
rules.

Reports
-------

Whole run::

    signoff 1.6d: roller_fqm (block, ihp-sg13g2)
    PASS  slack        78 of 78 items passed, 252 s
    PASS  bench        16 of 16 items passed, 394 s
    PASS  gatesim      24 of 24 items passed, 813 s
    PASS  lvs          12 of 12 items passed, 919 s
    PASS  mutants      2 of 2 items passed, 1221 s
          note: survivor 10 (all), 24 (all), 100, 103, 106, 107 (control)
    PASS  drc          3 of 3 items passed, 1760 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist,
          RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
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
    PASS sdc: 12 written SDCs read without a warning and give the sign-off run's
      worst setup and hold slack at every timed port within 1 ps
    PASS model: every port of the model meets its budget at 3 corners

Release run::

    signoff 1.6d: roller_fqm (block, ihp-sg13g2)
    PASS  mutants      2 of 2 items passed, 992 s
    PASS  drc          3 of 3 items passed, 1079 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS roller_fqm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The pending list (signoff/pending) was empty in both runs. The hand-off's
SDC check also printed ``FAIL sdc: 1 port figures differ ... cls_key[0]``:
that is its run on a copy with one input delay changed, which must fail, and
make went on with exit 0.

DRC markers by rule
-------------------

===============================  =====================  ==================================
rule                             1.0 (Release 01)       1.0.1
===============================  =====================  ==================================
``M2Fil.a1`` fill width          166                    0
``M3Fil.a1`` fill width          20                     0
``M4Fil.a1`` fill width          24                     0
``M5Fil.a1`` fill width          2                      0
``metal1_pin_Offgrid``           4,096                  4,096 with the memories opened,
                                                        0 with them as black boxes
every other rule                 0                      0
===============================  =====================  ==================================

The 1.0 column is the kit's deck with every table, run outside the sign-off
command on the 1.0 GDS. The 1.0.1 column is the sign-off command's ``drc``
check of the whole run above, which held the kit's main, extra and density
rules with the kit's memories as black boxes and allows no marker. An
earlier ``--only drc`` run on the working build's GDS of the same layout and
fill left 0 markers in each of its ten report databases. The kit's deck was
also run once more outside the command on that GDS with the memories opened
(``run_drc.py --mp=2 --no_density``, 64 minutes). It found
``metal1_pin_Offgrid`` at 4,096 points and no other rule broken. The working
build's DEF equals the clean run's.

Off-grid Metal1 pin shapes
--------------------------

``scripts/offgrid_pins.py`` lists the Metal1 pin-purpose shapes (layer 8/2)
whose corners are off the 5 nm grid. On the clean run's GDS it finds 1,024
of 916,811 such shapes, with 4,096 corners, all in one cell::

    $ scripts/offgrid_pins.py build/flow/results/ihp-sg13g2/roller_fqm/route/6_final.gds --examples 2
    build/flow/results/ihp-sg13g2/roller_fqm/route/6_final.gds: roller_fqm, layer 8/2, 916811 shapes, grid 0.005 um
    1024 shapes with 4096 corners off the grid
      RM_IHPSG13_1P_BLDRV: 1024 shapes, 4096 corners
        (0.001,3.9;0.001,4.5;0.601,4.5;0.601,3.9) in the cell, (1463.451,1016.4;...) in roller_fqm
        (0.001,3.9;0.001,4.5;0.601,4.5;0.601,3.9) in the cell, (1469.061,1016.4;...) in roller_fqm

On the kit's GDS of the memory alone it finds 256 shapes with 1,024 corners
in the same cell. That cell is the bit-line driver of the kit's single-port memory
``RM_IHPSG13_1P_256x64_c2_bm_bist``, which the block places four times as
its table banks, and each instance brings 256 shapes of 0.6 x 0.6 um at
x = 0.001 um in the cell. The kit's GDS of that memory, run alone through
the kit's deck with every table but density (``run_drc.py --mp=2
--no_density``, 3 minutes), fails ``metal1_pin_Offgrid`` at 1,024 points and no
other rule. The marker of Release 01 at (1767.531, 1017.0) um is one of
them, in ``u_ft_w0b1`` at (1040.1, 982.8) um. The count of 4,096 is
therefore one marker for each corner, not a cap of the report. The drawn
Metal1 of the cell (8/0) is on the grid, and the two-port memories have no
such shape. No script of this project draws them: the router, the
stream-out, the spare cells, the fill and the abstract do not touch the
memories' contents.

This stays open. The block cannot change a view of the kit, and the
sign-off command does not check inside the kit's memories. Before tapeout
the chip team must obtain a corrected view of the memory from the kit's
maintainers, or agree with the foundry how these pin-purpose shapes are
treated (doc/integration.rst).

Before and after
----------------

=================================  ======================  ======================
figure                             1.0 (Sign-off 03)       1.0.1 (this run)
=================================  ======================  ======================
commit                             62afc1e                 4fdb855
setup func/mbist slow              +0.683 ns               +0.683 ns
setup, with the fill as metal      about +0.656 ns [1]     +0.651 ns [2]
setup shift/capture slow           +1.263 ns               +1.263 ns
hold fast                          +0.076 ns               +0.076 ns
global-route overflow              97 (86 on Metal2)       97 (86 on Metal2) [3]
fill pieces under 1 um             212                     0
fill pieces, Metal2 to Metal5      241,249                 241,049
DRC markers, sign-off ``drc``      0 (extra rules out)     0 (whole deck)
mutants, all / control             27 of 30 / 16 of 20     28 of 30 / 16 of 20
delivered SDC                      sources the sign-off    written by the timer,
                                   helper                  12 files, stand alone
=================================  ======================  ======================

[1] 27 ps measured on the frozen layout at the 1.5 um space (run record
Fill 02), applied to the 1.0 figure.
[2] 32 ps measured on this layout (run record Fill 03).
[3] The density cap that removed it at global route lost setup after
detailed routing in every trial and is off (run record Route 03).

What was not run
----------------

The kit's deck with the memories opened ran on the working build's GDS and
not on the clean run's; the two DEFs are equal. The chip team's own DRC
flow was not available here. The fill is not in the sign-off extraction.
