Runs
====

One row for each run that decided something. Timing is at the slow corner
with 5% OCV and 0.25 ns setup uncertainty; hold is at the fast corner.
Figures before the clock tree use ideal clocks.

============================  =======  ==============  ======  ======  =======  ========  ===  =============  ===========================
run                           commit   stage reached   WNS ns  TNS ns  hold ns  overflow  DRC  cell area      record
============================  =======  ==============  ======  ======  =======  ========  ===  =============  ===========================
first synthesis, depth 16     c809203  synthesis       -0.75   n/a     n/a      n/a       n/a  0.684 mm2 [1]  synth-01-cell-count.rst
placement, trial RTL 03:45    (none)   placement       -0.947  -44.4   -0.586   n/a       n/a  n/a            place-01-hash-path.rst
placement, depth 16           bfab8eb  placement       +0.251  0       n/a      n/a       n/a  n/a            place-01-hash-path.rst
memory BIST mode, trial       (none)   placement       -1.773  -344.7  n/a      n/a       n/a  n/a            place-02-bist-test-mode.rst
placement, depth 8            4394a41  placement       +0.394  0       -0.618   n/a       n/a  59.1% [2]      place-01-hash-path.rst
route, first routed layout    (none)   GDS             +0.505  0       +0.069   20        32   59%            route-01-first-routed.rst
route, 0.2 ns setup margin    6ddd626  GDS             +0.562  0       +0.060   7         0    59%            route-01-first-routed.rst
whole sign-off, final layout  93b5ab8  sign-off        +0.251  0       +0.051   1         0    59.5%          signoff-01-first.rst
route, depth 11, stock tree   969ffc1  GDS             +0.297  0       +0.072   2         0    60%            signoff-02-frozen.rst
clock spine, depth 8          9f1ce46  GDS             +0.262  0       +0.019   1         0    59%            route-02-clock-spine.rst
density fill, depth 8         c2f75e9  GDS             n/a     n/a     n/a      n/a       0    59%            fill-01-density.rst
frozen RTL, clean checkout    818643e  sign-off        +0.533  0       +0.084   2         0    60%            signoff-02-frozen.rst
hand-off views, frozen RTL    818643e  views           +0.533  0       +0.084   n/a       n/a  60%            handoff-01-views.rst
fill as grounded metal        de7830a  GDS             +0.409  0       +0.059   n/a       n/a  60%            fill-02-timing.rst
overload rule, working build  41944b7  sign-off [3]    +0.683  0       +0.076   97        0    61.6%          signoff-03-closure.rst
closure, clean checkout       62afc1e  sign-off        +0.683  0       +0.076   97        0    61.6%          signoff-03-closure.rst
release bars                  62afc1e  sign-off        +0.683  0       +0.076   97        0    61.6%          release-01.rst
street cap 55%, margin 0.2    a1315b8  sign-off [4]    +0.416  0       +0.047   8         n/a  n/a            route-03-street-density.rst
street cap 60%, margin 0.2    a1315b8  sign-off [4]    +0.285  0       +0.070   15        n/a  n/a            route-03-street-density.rst
street cap 55%, margin 0.6    a1315b8  sign-off [4]    +0.586  0       +0.066   3         n/a  n/a            route-03-street-density.rst
street cap 65%, margin 0.6    a1315b8  sign-off [4]    +0.562  0       +0.067   5         n/a  n/a            route-03-street-density.rst
fill 1.0.1 as grounded metal  a37d48b  GDS             +0.669  0       +0.059   n/a       n/a  61.6%          fill-03-deck.rst
whole deck, before release    439cade  sign-off        +0.683  0       +0.076   97        0    61.6%          release-02.rst
stuck-bit BIST test           d70b8eb  design check    n/a     n/a     n/a      n/a       n/a  n/a            release-02.rst
1.0.1, clean checkout         4fdb855  sign-off        +0.683  0       +0.076   97        0    61.6%          release-02.rst
1.0.1, release bars           4fdb855  sign-off        +0.683  0       +0.076   97        0    61.6%          release-02.rst
1.1 scrub, formulations [6]   (none)   equiv check     n/a     n/a     n/a      n/a       n/a  n/a            eco-01-scrub.rst
1.0.1 in make signoff         e0e788c  sign-off        +0.683  0       +0.076   97        0    61.6%          eco-01-scrub.rst
1.1 ECO, clean checkout       e0e788c  sign-off [7]    +0.683  0       +0.076   n/a [5]   0    61.6%          eco-01-scrub.rst
1.0.1, release bars           69d5670  sign-off        +0.683  0       +0.076   97        0    61.6%          eco-01-scrub.rst
1.1, release bars             69d5670  sign-off [8]    +0.683  0       +0.076   n/a [5]   0    61.6%          eco-01-scrub.rst
1.1 equiv, patched netlist    b23f112  equiv check     n/a     n/a     n/a      n/a       n/a  n/a            eco-02-equiv.rst
1.0.1 in make signoff         0425c52  sign-off        +0.683  0       +0.076   97        0    61.6%          eco-02-equiv.rst
1.1.1 ECO, clean checkout     0425c52  sign-off        +0.683  0       +0.076   n/a [5]   0    61.6%          eco-02-equiv.rst
1.0.1, release bars           0425c52  sign-off        +0.683  0       +0.076   97        0    61.6%          eco-02-equiv.rst
1.1.1, release bars           0425c52  sign-off        +0.683  0       +0.076   n/a [5]   0    61.6%          eco-02-equiv.rst
1.2 gates, whole sign-off     ee36584  sign-off [9]    +0.250  0       n/a      n/a       0    n/a            power-02.rst
1.2 taps beside the gate      (none)   sign-off [10]   +0.187  0       +0.028   n/a       n/a  n/a            power-02.rst
1.2 buf_8 leaves              (none)   sign-off [10]   +0.209  0       +0.048   n/a       n/a  n/a            power-02.rst
1.2 free-register aim         8a530ee  sign-off [9]    +0.216  0       +0.059   26        0    61.3%          power-02.rst
1.2 repair margin 0.6         8a530ee  sign-off [10]   +0.700  0       +0.029   n/a       n/a  n/a            power-02.rst
1.2, clean checkout           a370f72  sign-off        +0.216  0       +0.059   26        0    61.3%          power-02.rst
1.2, release bars             a370f72  sign-off        +0.216  0       +0.059   26        0    61.3%          power-02.rst
1.2.1 idle pins, working      3e73f3c  sign-off [11]   +0.456  0       +0.079   126       0    61.3%          power-03.rst
1.2.1, clean checkout         78640a8  sign-off        +0.456  0       +0.079   126       0    61.3%          power-03.rst
1.2.1, release bars           78640a8  sign-off        +0.456  0       +0.079   126       0    61.3%          power-03.rst
1.2.1 at 7.143 ns             78640a8  sign-off [13]   -0.734  -236.3  +0.079   126       n/a  61.3%          speed-01.rst
140 MHz a0, 1.2.1 scripts     6648650  global rt [14]  -0.428  -78.0   n/a      281       n/a  n/a            speed-02.rst
140 MHz a1, flops moved       (none)   global rt [14]  -0.185  -5.5    n/a      2,678     n/a  n/a            speed-02.rst
140 MHz a2, two-port only     (none)   global rt [14]  -0.166  -6.4    n/a      2,655     n/a  n/a            speed-02.rst
140 MHz a3, held through GP   (none)   sign-off [15]   -0.116  -1.7    +0.038   187       n/a  n/a            speed-02.rst
140 MHz a4, budget +0.25 ns   (none)   sign-off [15]   -0.202  -0.3    +0.044   155       n/a  n/a            speed-02.rst
140 MHz a5, input margin      0408882  sign-off [15]   +0.022  0       +0.019   165       n/a  62%            speed-02.rst
140 MHz a6, memory roots      (none)   clock tree      -0.286  -8.0    n/a      n/a       n/a  n/a            speed-02.rst
140 MHz a5, ECO hold cells    fd8643f  sign-off [15]   +0.022  0       +0.040   165       n/a  62%            speed-02.rst
1.3, first clean checkout     fd8643f  sign-off [16]   +0.022  0       +0.040   165       0    62%            speed-02.rst
140 MHz a5, trunk rerouted    (none)   GDS [17]        n/a     n/a     n/a      165       n/a  62%            speed-02.rst
140 MHz a5, trunk widened     (none)   sign-off [15]   +0.022  0       +0.040   165       8    62%            speed-02.rst
1.3, second clean checkout    c763939  sign-off [19]   +0.022  0       +0.040   165       0    62%            speed-02.rst
1.3, third clean checkout     01d5afc  stopped [18]    n/a     n/a     n/a      165       n/a  62%            speed-02.rst
140 MHz b1, Metal5 blockages  (none)   GDS [20]        n/a     n/a     n/a      165       n/a  62%            speed-02.rst
140 MHz b2, Via4 blockages    2ae2251  sign-off [21]   +0.021  0       +0.028   165       n/a  62%            speed-02.rst
140 MHz b3, delay cells 0.08  fb4fbd1  sign-off [21]   +0.021  0       +0.052   165       n/a  62%            speed-02.rst
1.3, clean checkout           1ed6774  sign-off        +0.021  0       +0.052   165       0    62%            speed-02.rst
1.3, release bars             1ed6774  sign-off        +0.021  0       +0.052   165       0    62%            speed-02.rst
1.4, working build            1151741  sign-off [22]   +0.106  0       +0.018   362       n/a  63%            release-03-soft-errors.rst
1.4, clean checkout           e2d7b53  sign-off        +0.106  0       +0.018   362       0    63%            release-03-soft-errors.rst
1.4, release bars             e2d7b53  sign-off        +0.106  0       +0.018   362       0    63%            release-03-soft-errors.rst
1.4.1 a, age restart only     7a7445a  sign-off [23]   +0.073  0       +0.028   n/a       n/a  n/a            release-04-idle-age.rst
1.4.1 b, pass bit first form  e532503  sign-off [23]   -0.004  -0.004  n/a      n/a       n/a  n/a            release-04-idle-age.rst
1.4.1 c, pass bit             6df5e4d  sign-off [23]   +0.131  0       +0.043   n/a       n/a  64%            release-04-idle-age.rst
1.4.1 d, BIST tap leaves      d42cff2  sign-off [24]   +0.059  0       +0.049   779       0    64.6%          release-04-idle-age.rst
1.4.1, clean checkout         57b161e  fill [25]       n/a     n/a     n/a      779       n/a  64.6%          release-04-idle-age.rst
1.4.1, clean checkout         6bed335  sign-off [26]   +0.059  0       +0.049   779       0    64.6%          release-04-idle-age.rst
1.4.1, release bars           6bed335  sign-off        +0.059  0       +0.049   779       0    64.6%          release-04-idle-age.rst
reg_rdata over resets         13fc8d6  function [27]   n/a     n/a     n/a      n/a       n/a  n/a            bench-01-read-data.rst
============================  =======  ==============  ======  ======  =======  ========  ===  =============  ===========================

[1] synthesis area less the memories (2,066,109 - 1,381,875 um2), an estimate
before placement.
[2] cell and memory area over the core after detailed placement.
[3] without the checks that read the routed netlist, which could not read it
(the spare tie nets had their cells' names); the commit is the RTL's.
[4] ``signoff run --only slack`` on the trial's DEF; the overflow is the
global route's.

[5] the ECO routes its 26 nets incrementally; the global route is that of
1.0.1.
[6] 31 formulations of the release 1.1 patch, each synthesized and checked
by ``signoff run --only equiv`` against the same ECO netlist; every one left
1 to 15 registers undecided.
[7] SIGNOFF OPEN: every check passed but ``equiv``, which is pending with a
tool reason.
[8] SIGNOFF FAIL: the release bars allow no open item, and ``equiv`` is open.
[9] whole ``signoff run`` on a copy of the configuration that names the
trial's DEF; the copy has no row in runs/signoff.csv, so ``record`` fails.
[10] ``signoff run --only clocks,slack`` (with ``antenna`` or ``power``) on
the trial's DEF; the trials of release 1.2 marked "(none)" ran flow scripts
edited after the commit named before them, and the margin trial overrode
``SETUP_SLACK_MARGIN`` on make's command line.

[11] whole ``signoff run`` of the working build, synthesized with four
threads and laid out with the flow's six; every check passed but ``record``,
whose power and setup figures had moved. The clean run gave the same figures.
[12] ``runs/signoff.csv`` also keeps the rows of ``roller_fqm_eco``, written
by the sign-off of release 1.1.1, because a run rewrites only its own design's
rows; release 1.1.1 is rebuilt from its tag.

[13] ``signoff run --only slack,clocks,electrical`` on a copy of the
configuration that names the DEF of the 1.2.1 clean run, with ``clk_core`` at
7.143 ns; overflow and area are those of release 1.2.1.
[14] ``scripts/path_classes.tcl`` on the globally routed database with the
router's estimate, slow corner, ``func``; TNS is the sum over the failing
endpoints.
[15] ``signoff run --only slack,clocks,electrical`` on a copy of the
configuration that names the trial's DEF. The 140 MHz trials marked "(none)"
ran flow scripts that were committed later, on the RTL of release 1.2.1.
[16] SIGNOFF PASS, 29 checks; ``make signoff`` then stopped at the project's
clock trunk check (12 faults), so its other own checks and the views did not
run.
[17] the clock trunk check on the routed DEF after the ECO stage routed the
faulty nets again (11 faults) or with their neighbours (7 and 8 faults).
[18] two clean runs of 01d5afc did not end: the first was cut off with the
machine during its DRC step, the second was stopped in its DRC step once
trial b2 had met the clock trunk rule. No figure of them is used.
[19] SIGNOFF PASS, 29 checks; the trunk check failed as pending and the run
went on, but the power check without traffic stopped it: its window (386 to
477 us, set at 8.333 ns) lay past the end of the workload run at 7.143 ns.

[20] the project's clock trunk check on the routed DEF (12 faults).
[21] ``signoff run --only slack,clocks,electrical -j 4`` on the working
build, the configuration as committed; the clock trunk check on its DEF gave
0 faults.

[22] ``signoff run --only slack,clocks,electrical -j 4``, then every check
but design, bench, coverage, mutants and drc, on the working build of the
committed RTL; its gatesim failed on a testbench phase that was being written
in the work tree at the time, and record on the moved figures.

[23] ``signoff run --only slack,clocks,electrical -j 4`` on the working
build; clocks failed on port skew in mbist mode (0.720 and 0.608 ns against
0.5) where it ran, and the first form of the pass bit missed setup.
[24] the same, then every check but the function checks, drc and the record
on the working build (LVS left out for want of a GDS); all passed.
[25] stopped at the density fill: Metal2 34.69% against the kit's 35%.
[26] SIGNOFF PASS, 29 checks; our equiv-release then stopped on its
wrong-bank bad copy (INCONCLUSIVE), which is listed, and the power and
hand-off steps were run by hand on the same build.

[27] ``signoff run --only design,bench,gatesim,coverage,mutants -j 6`` with
the testbench of 13fc8d6 on a layout rebuilt from ac691fc; all five passed.
The layout's own figures were not read.

Runs marked "(none)" used a private synthesis of the working RTL before it
was committed; they are kept because they decided a change.
