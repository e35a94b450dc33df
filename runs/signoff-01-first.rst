Sign-off 01: first whole run on the routed layout
=================================================

The whole sign-off run (`signoff run signoff/roller_fqm.toml -j 10 --record`)
read the routed layout of the route variant, built by `make synth`,
`make place` and `make finish picture` from the RTL of commit 8bd17d6 (the
flow files unchanged since), with the testbench of commit 93b5ab8. It took
about 14 minutes and ended::

    PASS  slack        78 of 78 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    SIGNOFF PASS roller_fqm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ======================  ===========================================
figure                          value                   note
==============================  ======================  ===========================================
setup slack                     +0.251 ns               worst over four modes, slow corner
hold slack                      +0.051 ns               worst over four modes and corners
clock skew, latency             0.512 ns, 2.66 ns       clk_core at the slow corner
logic cells / all cells         28,369 / 29,839         final netlist / synthesized netlist
die                             2,457.12 x 1,534.68 um  width by height
core                            2,384.16 x 1,489.32 um  width by height
utilization                     59.5%                   cells, taps and memories over the core
power                           73.0 mW                 typical corner, workload window
static IR drop                  0.643% (7.7 mV)         limit 1.6%, fed at the ten edge taps
DRC, router markers             0, 0                    kit main rules; extra rules and density off
wire length                     3.43 m                  signal nets
mutants                         26 of 30, 16 of 20      bars 85% and 70%
==============================  ======================  ===========================================

The earlier whole run on a layout of 05:45 (the same flow before the last
setup margin and trunk keep-outs) failed only the mutant check: its unmutated
runs did not pass on the netlist that the open front end reads from the RTL.
The cause was a variable-base part-select in the sweep that the simulator
misreads in that netlist (fixed in commit 8bd17d6, see the review's F22).
After it, five surviving mutants got better tests (commit 93b5ab8).

Own checks on the same layout
-----------------------------

- Electromigration, at 1.25 times the run's currents against 0.6 x 0.7 of the
  LEF's DC limits: PASS, 419,302 segments and vias, worst 62.3% of that limit
  (Metal5 strap at (1756.9, 48.68) um), Metal1 rails 55.1%, rail via stacks
  19.9%. The first reading failed on 168 tap vias that the script could not
  place; that was the script's reading of drawn vias, mended before the pass.
- Clock trunk: PASS, 511 trunk nets at twice minimum width and spacing.
- Gate-level scan shift and capture through all eight chains, memory BIST to
  its done edge with every macro passing, and the unknown-state run on RTL and
  netlist: PASS on this layout's netlist.

Not run: the kit's extra DRC rules and its density rules (signal metals are
under the minimum, no fill), and `make signoff` from a clean checkout.
