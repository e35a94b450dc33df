Hand-off 01: views of the frozen layout
=======================================

This run built the hand-off views from the routed layout of commit 818643e
(DEF sha256 7146b4af20262211) and checked them against sign-off. The build
folder held that layout, but its sign-off folder came from the first sign-off
run (commit 93b5ab8, DEF sha256 9193e54788377acf), whose die was 2,457.12 x
1,534.68 um. Its currents and timing belonged to another layout, so we ran
``signoff run signoff/roller_fqm.toml --only ir,slack,clocks -j 2`` on the
818643e layout again. It passed, and its figures equal those of the whole
sign-off run of that commit (run record Sign-off 02)::

    PASS  slack        78 of 78 items passed, 654 s
    PASS  ir           2 of 2 items passed, 657 s
    PASS  clocks       32 of 32 items passed, 908 s
    figures: period_ns=8.333 setup_slack_ns=0.53254 hold_slack_ns=0.08437
    drop/VDD  0.63883 % (at most 1.6), 7.67 mV
    drop/VSS  0.70917 % (at most 1.6), 8.51 mV

The supply report now checks that the sign-off run judged the same DEF as the
views, and stops otherwise. Given the first run's folder it stops::

    FAIL supply report: .../roller_fqm_93b5ab8/report.json judged another layout
    than build/flow/results/ihp-sg13g2/roller_fqm/route/6_final.def

The views were then built with ``make handoff-views handoff-supply
handoff-lef-check handoff-model-check`` and ``make scan-sim mbist-sim``, with
``FLOW_VARIANT=route`` and two threads. ``make handoff`` itself was not run
here, because this build folder's copied dates make it redo the layout stages
ahead of the views. All steps together took under a minute.

Views and checks
----------------

The stock abstract step wrote every corner's model from the flow's own single
extraction, and its LEF closed every layer over the whole outline, the pins
included. Each model is now written in a session of its own from sign-off's
extraction of that corner, and the LEF keeps only the pins and their strips to
the edge open::

    abstract: every layer closed but the pins and their strips to the edge
      (Metal2 104, Metal3 103, TopMetal2 10)
    PASS lef build/handoff/roller_fqm.lef: 209 pins, 0 faults
    roller_fqm_router.lef: 209 pins, 220 faults, first - an obstruction on
      Metal2 covers pin clk_core or its strip to the edge
    roller_fqm_no_tap.lef: 209 pins, 3 faults, first - pin VDD has other
      shapes than in the layout

=========================  =========  ======  ======
pin shapes                 layer      edge    count
=========================  =========  ======  ======
classifier                 Metal3     west    52
buffer writer, scheduler   Metal3     east    51
register port              Metal2     north   79
clocks, resets, test       Metal2     south   25
VDD taps                   TopMetal2  north   3
VDD taps                   TopMetal2  south   2
VSS taps                   TopMetal2  north   2
VSS taps                   TopMetal2  south   3
=========================  =========  ======  ======

Models against sign-off
-----------------------

Each model was timed at its ports with the sign-off run's clocks, driver,
load and port budgets, and each interface's worst slack compared with the
sign-off run's. The worst differences at each corner:

=================  =====================  ==========  ==========  ======================
corner             figure                 sign-off    model       largest gap
=================  =====================  ==========  ==========  ======================
slow_1p08V_125C    classifier setup       +0.854 ns   +0.842 ns   -0.012 ns
slow_1p08V_125C    register output hold   +0.481 ns   +0.398 ns   -0.082 ns (reg_rdata)
slow_1p08V_125C    register output setup  +17.277 ns  +17.197 ns  -0.089 ns (reg_rdata)
typ_1p20V_25C      register output setup  +17.590 ns  +17.542 ns  -0.053 ns (reg_rdata)
fast_1p32V_m40C    classifier hold        +0.124 ns   +0.124 ns   -0.000 ns
fast_1p32V_m40C    register output setup  +17.767 ns  +17.736 ns  -0.034 ns (reg_rdata)
slow_1p08V_125C    scan input setup       +27.714 ns  +22.367 ns  -5.347 ns (shift)
=================  =====================  ==========  ==========  ======================

Every other output gap lies between -0.060 and +0.005 ns, and every other
functional input gap between -0.007 and +0.008 ns. The model is the more
pessimistic wherever the gap exceeds 5 ps. The scan input gap comes from
``scan_en`` and ``test_mode``, which the model times into every flop while
sign-off holds them constant. The full table is
``build/handoff/model_vs_signoff.rst``.

Supply
------

At the workload power of 80.1 mW the taps carry 66.7 mA on each rail, between
9.5 and 18.6 mA each. The largest share of the derated limit at 1.25 times the
current is on a Metal1 rail::

    rail   power mW   current mA  drop mV   drop 1.25x   limit
    VDD         80.1        66.7      7.67       0.799%      2.0%
    VSS         80.1        66.7      8.51       0.886%      2.0%

    layer       VDD       VSS       worst (1.25x current, derated limit)
    Metal1         46.6%     42.2%  0.123 of 0.264 mA, Metal1 0.44 um, VDD
    Metal5         45.8%     33.4%  1.65 of 3.6 mA, Metal5 3 um, VDD
    TopVia1        33.3%     23.4%  0.28 of 0.84 mA, TopVia1 per cut of 6, VDD
    TopMetal1       9.9%     19.1%  10.3 of 54 mA, TopMetal1 6 um, VSS
    TopMetal2       8.2%      8.4%  12.9 of 154 mA, TopMetal2 16 um, VSS
    PASS: static drop and every supply wire and via within the specification

The shares are of 0.6 times the LEF limit, so Metal1 at 46.6% is the 66.5% of
0.42 times the limit that the electromigration check reports.

Netlist simulations
-------------------

::

    scan: exit 0 after 2 s, SCAN SHIFT PASS: 8 chains, lengths 891 891 891 892 891 891 892 85
    SCAN SIM PASS: 8 chains shift, capture and unload; the broken chain fails
    mbist: exit 0 after 1 s, MBIST PASS: done at edge 6664, 14 macros pass
    mbist_stuck: 24 runs after 28 s, not caught: none

Not checked
-----------

* ``make handoff`` as one target, and the views from a clean build.
* Reading the LEF and the models into a chip-level flow. The LEF was read back
  by our own script only, and the models only by the router's timer.
* The models in the capture and mbist modes, and the asynchronous inputs.
* The netlist for the simulations is written again from the final database by
  the router with four threads, over the two that this run was given.
