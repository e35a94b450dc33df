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

=====  ===============================================  ==========  ======  =========  =====  ========
trial  change                                           judged at   WNS ns  failing    hold   overflow
=====  ===============================================  ==========  ======  =========  =====  ========
a0     release 1.2.1's scripts at 7.143 ns              global rt.  -0.428  427        n/a    281
a1     capture flops of all 14 memories moved to the    global rt.  -0.185  95         n/a    2,678
       pins after global placement; each memory aimed
       at its own capture flops by its read budget
a2     two-port memories only; at most four BIST taps   global rt.  -0.166  84         n/a    2,655
       per gated run (the first try stopped: no free
       row for a tap's spur, FLW-0988)
a3     capture flops held at the pins through global    sign-off    -0.116  19         +0.038  187
       placement; head and tail clocks on the root net
a4     read budget 0.25 ns more; port buffers kept      sign-off    -0.202  4          +0.044  155
a5     memory inputs timed in the layout with 0.4 ns    sign-off    +0.022  0          +0.019  165
       more setup uncertainty
a6     every two-port memory on two memory roots        clock tree  -0.286  n/a        n/a    n/a
a5     ECO stage: delay cells on hold endpoints under   sign-off    +0.022  0          +0.040  165
       0.05 ns
=====  ===============================================  ==========  ======  =========  =====  ========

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
01b7539), and the rule stands in ``signoff/pending`` as ``clock_trunk`` with
this figure and cause. ``make signoff`` now prints a failing own check that
the pending list names as OPEN and runs the rest; with the row removed it
stops at that check as before (seen on the build of fd8643f). A change that
would meet the rule, such as keeping the trunk nets' jogs off the columns of
the grid's VSS shapes, changes the routing of the trunk or the power grid and
was not tried in this release.

Before and after by class
-------------------------

The same endpoints that failed in Speed 01, timed at the slow corner in
``func`` on the release layout, whose figures equal those of trial a5 with the
ECO delay cells (``scripts/path_classes.tcl`` on the sign-off's database and
SPEF, with ``LIMIT`` raised so that it sorts every endpoint):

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

Over all endpoints the classes' worst are: memory outputs +0.022 ns (1,215
endpoints), wire and placement +0.383 ns, ports +0.441 ns, memory inputs
+1.100 ns, reset recovery +1.266 ns. No path fails for clock skew.

In the release layout the decision cycle's worst path, C3 key register to the
decision register, takes 5.54 ns from its clock with +0.72 ns of slack;
Speed 01 had -0.660 ns. The latest arrival at a memory's ``BIST_EN`` pin,
which no Liberty arc times, is 4.11 ns after the clock edge at the slow
corner, clock latency included. The worst BIST compare into ``fail_bits_q``
has +0.794 ns, and the worst reset recovery +1.266 ns.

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
01d5afc ran to its end: SIGNOFF PASS with 29 checks (frozen, rebuilt, levels
and faults not applicable), then the project's checks and the hand-off views.
Two earlier clean runs of the same layout stopped after SIGNOFF PASS, at the
trunk check (fd8643f) and at the power check without traffic (c763939, whose
window was still set in 8.333 ns times). ``signoff run --release`` on the
clean build followed (run table).

::

  PASS  slack        78 of 78 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        4 of 4 items passed
  SIGNOFF PASS roller_fqm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  FAIL clock_trunk 12 faults
  OPEN clock_trunk: failed and listed in signoff/pending
  PASS electromigration 477322 wire segments and vias at 1.25 times the current, 0 over 0.42 of the LEF limit or not matched

=====================================  ==================  ==================
figure                                 1.2.1 at 8.333 ns   1.3 at 7.143 ns
=====================================  ==================  ==================
setup, func and mbist, slow            +0.456              +0.022
setup, shift and capture, slow         +1.800              +1.464
hold, fast                             +0.079              +0.040
workload power, mW                     60.530              71.349
of which memories                      20.113              23.198
of which clock network                 11.279              13.690
of which registers                     20.847              24.327
of which other logic                   8.291               10.135
energy per cell, nJ                    1.009               1.019
power without traffic, mW              30.577              35.995
static IR drop, worst rail             0.741% (VSS)        0.749% (VDD)
static IR drop, VSS                    0.741%              0.70%
synthesized cells                      32,623              32,710
global route overflow, tracks          126 on 93 edges     165 on 152 edges
clock trunk check                      0 faults            12 faults (pending)
=====================================  ==================  ==================

The energy per cell is the workload power over the cell rate, one cell every
two cycles. The same activity at 140 MHz would cost 60.53 x 140/120 =
70.62 mW, so the repair and the clock changes of this release add about
0.7 mW, well inside the 4 mW that the goal of 74.6 mW leaves. Throughput
(2.000 cycles per cell), latency (10 cycles), the outline and the pins
(``make handoff-pin-check``) are those of 1.2.1.

Not run: the Murphi models and the reference model, which the unchanged RTL
and cycle behaviour do not touch; a reading of the distance from each port to
its register, which Speed 01 planned (the port paths pass with +0.441 ns and
no port register was moved); the top unit bench of the register port at
140 MHz; a capture fault simulation; the router's own DRC of the widened trunk
pieces beyond the one trial that showed their spacing violations.
