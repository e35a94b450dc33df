Speed 02: closing 140 MHz in the layout
=======================================

Run record Speed 01 found 1,281 endpoints failing when release 1.2.1's layout
is timed at 7.143 ns, most of them memory reads into their capture flops and
paths that repair had never sized. This record gives the trials that closed
them, each judged at global route or by the sign-off's timing on its routed
layout, and the release figures. The RTL, the testbench and the cycle
behaviour are those of release 1.2.1 (``git diff v1.2.1 -- rtl tb
tests/cases`` is empty).

Trial figures come from the working build: the flow through GDS (six
threads), then ``signoff run --only slack,clocks,electrical`` on a copy of the
configuration that names the trial's DEF. Global-route slacks are those of the
router's own estimate and read worse than the sign-off's on clock and memory
paths. Release figures come from the clean run (Release below).

Trials
------

=====  ===============================================  ==========  ======  =========  ======  ========
trial  change                                           judged at   WNS ns  failing    hold    overflow
=====  ===============================================  ==========  ======  =========  ======  ========
a0     release 1.2.1's scripts at 7.143 ns              global rt.  -0.428  427        n/a     281
a1     capture flops of all 14 memories moved to the    global rt.  -0.185  95         n/a     2,678
       pins after global placement; each memory aimed
       at its own capture flops by its read budget
a2     two-port memories only; at most four BIST taps   global rt.  -0.166  84         n/a     2,655
       per gated run (the first try stopped: no free
       row for a tap's spur, FLW-0988)
a3     capture flops held at the pins through global    sign-off    -0.116  19         +0.038  187
       placement; head and tail clocks on the root net
a4     read budget 0.25 ns more; port buffers kept      sign-off    -0.202  4          +0.044  155
a5     memory inputs timed in the layout with 0.4 ns    sign-off    +0.022  0          +0.019  165
       more setup uncertainty
a6     every two-port memory on two memory roots        clock tree  -0.286  n/a        n/a     n/a
a5     ECO stage: delay cells on hold endpoints under   sign-off    +0.022  0          +0.040  165
       0.05 ns
=====  ===============================================  ==========  ======  =========  ======  ========

* **a0.** With nothing changed but the period, repair at 7.143 ns sizes every
  logic path that Speed 01 found, and only the memory reads are left: 425 of
  the 427 failing endpoints at global route start at a memory. The worst
  memory clock at global route stood 0.004 ns ahead of its capture flop,
  although the clock script aimed 0.5 ns ahead of the mean of all registers.
* **a1.** Read registers and BIST capture flops at the pins take the repair
  buffers out of the read paths (-0.185 ns, all memory outputs), but moving
  them after global placement left their logic where it was. The table banks'
  BIST capture flops then sent 256 long nets across the lower table row, and
  global routing overflowed by 2,678 tracks, 1,672 of them in the street
  between ``u_ft_w1b0`` and ``u_ft_w1b1``.
* **a2.** The table banks read in 5.5 ns and were taken out of the move; the
  overflow stayed (2,655), because the flops' logic still lay where global
  placement had put it.
* **a3.** Held at the pins through global placement, the flops pull their
  compare and queue logic along, and overflow fell to 187. The head and tail
  memories met their reads from the root net (+0.13 and +0.20 ns). Two link
  memories failed: the script had padded ``u_link3`` by two buffers to its
  aim at the clock-tree estimate, and at sign-off that clock arrived 0.2 ns
  later than estimated, 0.045 ns ahead of its capture flops. Repair at the
  new period had also taken out the port buffers of 19 classifier inputs
  (sign-off ``electrical``).
* **a4.** With 0.25 ns more in the read budget no link memory is padded, and
  the port buffers that placement added are kept. The reads passed, but the
  link enables failed: ``q4_cell`` to ``u_link3.u_macro/B_MEN`` at -0.202 ns,
  where global route had estimated +0.297 ns. The routed path has weak gates
  on three nets of 82 to 125 fF and arrives with 0.36 ns of slew, which raises
  the enable's setup to 0.60 ns, and its launch flop sits under a leaf tree of
  four levels (clock at 1.77 ns against 0.87 ns at the memory).
* **a5.** The layout constraints give every path into a memory pin 0.4 ns
  more setup uncertainty (Memory inputs in ``constraints/layout.sdc``), so
  repair keeps that much in hand there. Worst input slack at sign-off rose to
  +1.10 ns (``u_link3``), and every endpoint passed. Hold fell to +0.019 ns,
  on the scan paths from each BIST capture flop to the read register beside
  it, which stand on different clock branches.
* **a6.** Hanging every two-port memory on one of two memory roots beside the
  root made the northern memories later (``u_ctx_head`` 0.94 ns against 0.70
  ns), through Metal5 spurs across the core's width, and a test-mode port
  path failed after the tree. The trial was stopped after the clock tree and
  the scripts went back to a5.
* **a5 with the ECO delay cells.** The ECO stage now puts a delay cell in
  front of each hold endpoint that its extracted parasitics show under
  0.05 ns (41 cells). Hold rose to +0.040 ns; setup did not move.

Clock trunk rule
----------------

The first clean run of these scripts (commit fd8643f) gave SIGNOFF PASS, but
the project's trunk check failed on its routed DEF, and ``make signoff``
stopped there::

  clk_core_unit_gate_37_77 has 0.24 um at the default width on Metal5
  clknet_0_clk_core_gated_1_0_tap_3 has 0.205 um at the default width on Metal5
  FAIL clock_trunk 12 faults

The same 12 pieces are in trial a5 before and after its ECO stage, so the
detailed route made them; trials a3 and a4 had none. Each is a two-point path
of 0.205 to 0.24 um on Metal5 without the trunk rule, between a ``Via4`` that
the router placed at the default rule and the rule-width wire, at a Metal4
jog. The jogs lie at x = 318.4, 398.5, 718.4 and 821.8 um. Those at 718.4 um
sit beside a VSS shape of the power grid that ends at x = 718.14 um in the
lookup band, and there the trunk rule's doubled Metal5 spacing to it cannot
be met. Three fixes were tried in the ECO stage on trial a5:

==============================================================  =====================
fix                                                             result
==============================================================  =====================
route the 11 nets again                                         11 faults
route them again with every signal net within 2 um of a piece,  7, then 8 faults
up to three rounds, each from a new check of the DEF
write each piece again at the trunk rule, other paths copied    0 faults; 8 Metal5
                                                                spacing violations to
                                                                VSS in the router's
                                                                DRC check
==============================================================  =====================

Rerouting moved the pieces without removing them, and widening them broke the
spacing that the router had tapered for. The fixes were taken back (commit
01b7539), and the rule stood in ``signoff/pending`` as ``clock_trunk``;
``make signoff`` prints a failing own check that the pending list names as
OPEN and runs the rest, and with the row removed it stops at that check (seen
on the build of fd8643f).

A reading of the DEF then found the cause of all 12. Each jog's ``Via4``
stands 0.23 to 0.38 um past the end of a supply shape of the grid on the same
Metal5 track: the Metal5 pads of the via stacks that join the TopMetal1
straps to the Metal4 straps (3.14 by 0.62 um, every 160 um along a row; the
one at x = 718.14 um is such a pad). The net runs on a neighbouring track
until it has passed the pad, then jogs onto the pad's track at the first
place that the layer's own spacing allows, where the trunk rule's doubled
spacing does not fit, and the router tapers the via's Metal5 to the default
width. The fourth and fifth trials act there, in the hook before detailed
routing, on the layout of trial a5 with its ECO delay cells:

=====  ==================================================  ===============================
trial  change                                              result
=====  ==================================================  ===============================
b1     a Metal5 blockage of 0.42 um (the rule's spacing)    12 faults of 0.21 to 0.245 um:
       beyond each end of every Metal5 supply shape, on     the jogs moved 0.415 um out
       its track                                            with the blockage, the tapers
                                                            stayed
b2     a Via4 blockage of 0.9 um beyond each end instead    0 faults; 6,414 blockages;
       (the rule's spacing with the via's Metal5 pad),      router 0 violations; setup
       taken down by a new hook after detailed routing      +0.021 ns, fast hold +0.028 ns
b3     b2, with the ECO stage's delay cells on hold         0 faults; 87 delay cells;
       endpoints under 0.08 ns instead of 0.05 ns           setup +0.021 ns, fast hold
                                                            +0.052 ns
=====  ==================================================  ===============================

b1 showed that the router treats a blockage as it treats the pad, so a Metal5
blockage only moves the jog. A Via4 blockage leaves the Metal5 track free
but keeps the jog's via 0.9 um out, where the doubled spacing fits. The
blockages serve only the detailed router and are not in the routed database.
In b2 the fast-corner hold fell from +0.040 to +0.028 ns on the memory
capture scan paths ``capture_link_b_q[83]`` and ``[85]`` into ``link_b_q``,
which the ECO stage's extraction had read at +0.050 ns; b3 puts its delay
cells 0.03 ns above the repair margin to cover that difference. The pending
row was removed with b3, and the release was laid out from these scripts.

Before and after by class
-------------------------

The same endpoints that failed in Speed 01, timed at the slow corner in
``func`` on the layout of trial a5 with the ECO delay cells (commit fd8643f;
``scripts/path_classes.tcl`` on the sign-off's database and SPEF, with
``LIMIT`` raised so that it sorts every endpoint). The release layout differs
from it in the detailed routing of trials b2 and b3 and in 87 delay cells
for 41; its class worsts over all endpoints follow the table:

=====================  =========  ===========  ==========  ==================================
class                  endpoints  before, ns   after, ns   cause and fix
=====================  =========  ===========  ==========  ==================================
macro clock to output  565        -0.734       +0.022      repair buffers and 1 ns slews on
                                                           the output nets; flops at the pins,
                                                           clock aimed from each read budget
wire and placement     705        -0.660       +0.717      gates never sized at 8.333 ns;
                                                           repair at 7.143 ns
macro input setup      5          -0.234       +1.624      0.4 ns more uncertainty at memory
                                                           pins in the layout
logic depth            2          -0.143       +0.926      sized by repair; no stage added
port paths             4          -0.097       +0.477      repair at 7.143 ns; port buffers
                                                           kept
=====================  =========  ===========  ==========  ==================================

Over all endpoints of the release layout (the same script on the clean
run's sign-off database and SPEF) the classes' worst are: memory outputs
+0.021 ns (1,215 endpoints), wire and placement +0.432 ns, ports +0.415 ns,
memory inputs +1.043 ns, reset recovery +1.259 ns. No endpoint is classed as
logic depth or clock skew. On trial a5 with its ECO cells they were +0.022,
+0.383, +0.441, +1.100 and +1.266 ns.

On the layout of trial a5 with its ECO cells, the decision cycle's worst
path, C3 key register to the decision register, took 5.54 ns from its clock
with +0.72 ns of slack; Speed 01 had -0.660 ns. On the release layout the
worst decision path, ``c3_key[3]`` to ``c4_ctx[5]``, has +0.684 ns, with
3.17 ns in cells and 1.86 ns in wire (``scripts/path_classes.tcl`` as above).
There the latest arrival at a memory's ``BIST_EN``
pin, which no Liberty arc times, is 4.115 ns after the clock edge at the slow
corner, clock latency included (``u_link3``, B port;
``scripts/bist_en_arrival.tcl`` on the clean run's sign-off database and SPEF,
as on a5: 4.11 ns), against the next edge at 7.143 ns. The worst BIST compare
into ``fail_bits_q`` has +0.817 ns (a5: +0.794 ns), and the worst reset
recovery +1.259 ns (a5: +1.266 ns).

Port registers
--------------

The issue of release 1.3 asks for the port flops to stand beside their pins.
Speed 01 found 4 failing port endpoints (-0.097 ns), and repair at 7.143 ns
with the port buffers kept met them (+0.477 ns), so no port register was
moved. ``make port-distance`` (``scripts/port_distance.tcl``) reads, on the
release's routed DEF, the Manhattan distance from each signal port to the
register it reaches through buffers, inverters and delay cells only:

===============================================  =====  ==============
ports                                            pairs  distance, um
===============================================  =====  ==============
``reg_rdata``                                    32     81 to 166
``sch_cell*``, ``sch_evt*``, ``sch_deq_ready``   27     118 to 440
``bw_*``, ``reg_ack``                            15     165 to 264
``cls_ready``                                    1      1,383
``mbist_done``, ``mbist_fail``                   2      949 to 980
``sch_deq_ctx`` (two registers a bit)            18     222 to 946
``cls_sop``, ``cls_eop``, ``mbist_en``           3      110 to 749
===============================================  =====  ==============

105 input-to-logic pairs (``cls_key``, ``cls_valid``, the register port's
inputs, and ``sch_deq_ctx`` and ``sch_deq_valid`` into their first gates) lie 52 to 1,218 um from their pins, and
``reg_addr[0]`` and ``reg_addr[1]`` reach no cell. No port register stands
beside its pin in the sense of the issue; the port budgets hold by repair
alone. This is listed as open in the README.

Global routing
--------------

Overflow against the derated capacity is 165 tracks on 152 edges in trial a5
(release 1.2.1: 126 on 93), all but 11 of them vertical, and 159 of them in
the street between ``u_ft_w1b0`` and ``u_ft_w1b1`` and its mouths (x 800 to
1,100 um, y 400 to 600 um). The nets there are the insert queue's slots, the
lower table banks' read registers on their way to the decision logic, and the
stash. It is the street of run record Route 03, whose density cap cost the
routed layouts their setup; with 0.022 ns of setup margin at 140 MHz it was
not tried again. Detailed routing is clean.

IR drop of release 1.2.1
------------------------

The rise of the static VSS drop from 0.645% (release 1.2) to 0.741% (1.2.1)
was traced by rebuilding release 1.2 from its tag and running the sign-off's
``power`` and ``ir`` checks alone on it, which gave its recorded figures
(66.105 mW, 7.74 mV). In both releases the worst VSS point lies at the far
end of the Metal1 rails in the street between ``u_ft_w0b1`` and ``u_link6``,
whose rails each have a single feed, 131.7 um away:

============================  ========  ========
part of the drop, mV          1.2       1.2.1
============================  ========  ========
grid under the street         4.86      4.37
the rail's feed via stack     2.10      2.02
along the rail                0.78      2.50
worst VSS drop                7.74      8.89
============================  ========  ========

The grid part fell with the power, as expected. The rise is in the rail:
1.2.1's placement put about 70 uA of one rail's current (a leaf clock buffer,
three repair inverters and dequeue registers) at its far end, against 39 uA
in 1.2. The supply wiring of both layouts is identical (the DEFs'
SPECIALNETS sections compare equal), and so are the taps and the activity
window. It is a placement effect; the grid needs no change. Not checked: why
the analysis's network gives the rail two steps of 8 to 9 ohm where its cells
abut, and dynamic drop.

Release
-------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
1ed6774 ran to its end: SIGNOFF PASS with 29 checks (frozen, rebuilt, levels
and faults not applicable), then every project check and the hand-off views,
with nothing pending. The layout equals that of trial b3 (the routed DEFs
compare equal). Earlier clean runs: fd8643f stopped at the trunk check,
c763939 at the power check without traffic (its window was still set in
8.333 ns times), and two runs of 01d5afc did not end (run table).
``signoff run --release`` on the clean build followed (run table).

::

  PASS  slack        78 of 78 items passed, 491 s
  PASS  drc          3 of 3 items passed, 1816 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS roller_fqm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS clock_trunk 0 faults
  PASS electromigration 477535 wire segments and vias at 1.25 times the current, 0 over 0.42 of the LEF limit or not matched

``signoff run signoff/roller_fqm.toml --release -j 8`` on the clean build
(its own output folder)::

  PASS  drc          3 of 3 items passed, 1013 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS roller_fqm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run's DRC ran 590 rules, without the kit's extra rules, which
the sign-off leaves out of a release over 10,000 cells; the clean run before
it ran 862 rules, extra rules included, with no marker.

=====================================  ==================  ==================
figure                                 1.2.1 at 8.333 ns   1.3 at 7.143 ns
=====================================  ==================  ==================
setup, func and mbist, slow            +0.456              +0.021
setup, shift and capture, slow         +1.800              +1.459
hold, fast                             +0.079              +0.052
hold, typical and slow                 n/a                 +0.141, +0.258
workload power, mW                     60.530              71.339
of which memories                      20.113              23.198
of which clock network                 11.279              13.674
of which registers                     20.847              24.331
of which other logic                   8.291               10.137
energy per cell, nJ                    1.009               1.019
power without traffic, mW              30.577              35.982
static IR drop, VDD                    under 0.741%        0.749% (8.99 mV)
static IR drop, VSS                    0.741%              0.703% (8.44 mV)
synthesized cells                      32,623              32,710
cells without buffers and ties         n/a                 31,742
global route overflow, tracks          126                 165
clock trunk check                      0 faults            0 faults
=====================================  ==================  ==================

The energy per cell is the workload power over the cell rate, one cell every
two cycles. The same activity at 140 MHz would cost 60.53 x 140/120 =
70.62 mW, so the repair and the clock changes of this release add about
0.7 mW, well inside the 4 mW that the goal of 74.6 mW leaves. Throughput
(2.000 cycles per cell), latency (10 cycles), the outline and the pins
(``make handoff-pin-check``) are those of 1.2.1.

Not run: the Murphi models and the reference model, which the unchanged RTL
and cycle behaviour do not touch; the top unit bench of the register port at
140 MHz; a capture fault simulation; the router's own DRC of the widened trunk
pieces beyond the one trial that showed their spacing violations.
