Power 01: where release 1.1.1 spends its power
==============================================

Release 1.2 must bring the sign-off power from 87.8 mW to the 74.6 mW goal
of the sign-off configuration. This record splits the power of release
1.1.1 by macro, register group and clock cell, measures the block with no
traffic, and derives a plan of cuts from both.

Every figure below comes from the sign-off's own power check, at the typical
corner in func mode, with activity from a zero-delay gate-level run of the
workload on the final netlist, parasitics from sign-off's extraction and the
memories from their Liberty. They are estimates in that sense, and glitch
power is left out. Unless a table says otherwise, the source is the sign-off
run of the 1.1.1 configuration in the clean ``make signoff`` of tag
``v1.1.1`` (commit 0425c52) on 2026-12-24 (run record ECO 02). Its window is
the crowded window of the insert storm. The power check's items and note in
that run's report read::

    annotated: 100 % (at least 95), of 166241 pins
    total: 87.77 mW on the run +test=workload, mode func, corner typ_1p20V_25C
    note: activity is counted from 345349 to 378685 ns of the run's 477430

The 1.0.1 configuration of the same clean run gives 87.764 mW against
87.766 mW, so the ECO moved nothing that matters here.

Breakdown in the workload window
--------------------------------

``make power-breakdown POWER_RUN=DIR`` prints the tables of this section from
the run's ``report.json`` and ``power/instances.tsv``. The instance table adds
up to every figure of the report to the microwatt, so the classes below are
the engine's own.

======================  ========  =======
figure                  mW        share
======================  ========  =======
power_mw                87.766    100%
clock_power_mw          18.920    21.6%
sequential_power_mw     34.848    39.7%
combinational_power_mw  8.728     9.9%
macro_power_mw          25.270    28.8%
leakage_power_mw        0.014     0.0%
internal_power_mw       71.615    81.6%
switching_power_mw      16.138    18.4%
======================  ========  =======

Registers and the clock that drives them take 61% of the block. Internal
power dominates, because most of it is clock pin and leaf buffer power that
is paid in every cycle.

===============================  =====  ===========  ============  ========  =======
macro                            count  internal mW  switching mW  total mW  mW each
===============================  =====  ===========  ============  ========  =======
RM_IHPSG13_2P_512x32_c2_bm_bist  2      12.901       0.022         12.924    6.462
RM_IHPSG13_2P_512x16_c2_bm_bist  8      6.536        0.020         6.557     0.820
RM_IHPSG13_1P_256x64_c2_bm_bist  4      5.723        0.065         5.789     1.447
all macros                       14     25.160       0.107         25.270
===============================  =====  ===========  ============  ========  =======

The head table macro takes 7.94 mW and the tail table 4.96 mW, because both
ports read or write in every slot of this window. Link 0 takes 2.10 mW, and
links 1 to 7 take 0.634 mW each although no cell of the window lives in them
(``bw_cell[11:9]`` never toggles). The flow table banks take 1.31 to
1.56 mW each.

============================  =====  ===========  ============  ========  =======
unit                          flops  internal mW  switching mW  total mW  uW each
============================  =====  ===========  ============  ========  =======
u_table                       3130   16.015       1.045         17.062    5.45
u_queue                       2333   12.763       0.577         13.342    5.72
u_reg_core                    613    3.141        0.036         3.177     5.18
u_mbist                       704    0.818        0.000         0.819     1.16
rest (6 units and top level)  148    0.448        0.000         0.449     3.03
all registers                 6928   33.186       1.658         34.848    5.03
============================  =====  ===========  ============  ========  =======

The largest register groups, with bit indices stripped (the first 15 of the
script's 25 rows):

=================================  =====  ===========  ============  ========  =======
group                              flops  internal mW  switching mW  total mW  uW each
=================================  =====  ===========  ============  ========  =======
u_table.u_free_map.free_map        512    2.669        0.000         2.669     5.21
u_queue.u_retire_map.aged          512    2.427        0.000         2.427     4.74
u_table.u_insert_queue.key_q       528    2.368        0.000         2.369     4.49
u_table.u_stash.key_q              528    2.236        0.001         2.237     4.24
u_queue.u_retire_map.marks         512    2.162        0.001         2.163     4.22
u_table.read_data                  236    1.225        0.439         1.664     7.05
u_queue.link_b_q                   120    0.663        0.023         0.686     5.71
u_queue.link_a_q                   120    0.632        0.000         0.632     5.27
u_table.u_insert_queue.ctx_q       99     0.435        0.000         0.435     4.39
u_table.ft_data                    64     0.404        0.028         0.432     6.76
u_table.u_stash.ctx_q              99     0.418        0.000         0.418     4.22
u_table.write_data                 58     0.375        0.019         0.393     6.78
u_queue.u_free_list.entry          72     0.377        0.000         0.377     5.23
u_table.u_free_map.group_low       80     0.375        0.000         0.375     4.69
u_table.u_lookup.c3_key            48     0.323        0.050         0.373     7.77
=================================  =====  ===========  ============  ========  =======

The five largest groups hold state that changes a few times per thousand
cycles, yet each of their flops costs 4.2 to 5.2 uW, which is the clock pin
alone. The run's activity shows it. A free map flop changes 0.003 times per
microsecond on average and 37 of the 512 changed at all in the window, while
its clock pin toggles 240 times. The spread from 4.2 to 5.2 uW follows the
stored value, since the flop's clock pin power depends on the state of D and
Q. The memory BIST capture flops sit behind the two existing clock gates and
cost 0.14 to 1.02 uW each, from their D pins alone.

==================================  ==============  =====  ===========  ============  ========  =======
kind                                cell            cells  internal mW  switching mW  total mW  uW each
==================================  ==============  =====  ===========  ============  ========  =======
clock gate                          sg13g2_slgcp_1  2      0.003        0.000         0.003     1.75
tree leaf (clk_core gated)          sg13g2_buf_8    50     0.000        0.000         0.000     0.00
tree leaf (clk_core gated)          sg13g2_buf_16   24     0.000        0.000         0.000     0.00
tree leaf (clk_core)                sg13g2_buf_8    877    7.699        4.801         12.500    14.25
tree leaf (clk_core)                sg13g2_buf_16   9      0.157        0.066         0.223     24.80
tree leaf (clk_reg)                 sg13g2_buf_16   10     0.043        0.011         0.054     5.42
tree leaf (clk_reg)                 sg13g2_buf_8    5      0.011        0.005         0.016     3.20
tree leaf (clk_reg)                 sg13g2_buf_1    1      0.000        0.000         0.001     0.53
tree upper levels (clk_core gated)  sg13g2_buf_16   7      0.000        0.000         0.000     0.00
tree upper levels (clk_core)        sg13g2_buf_16   33     0.578        0.312         0.890     26.98
tree upper levels (clk_core)        sg13g2_buf_8    13     0.115        0.064         0.178     13.71
tree upper levels (clk_core)        sg13g2_buf_4    1      0.004        0.004         0.008     7.93
tree upper levels (clk_reg)         sg13g2_buf_16   11     0.048        0.025         0.073     6.67
tree upper levels (clk_reg)         sg13g2_buf_8    9      0.020        0.010         0.030     3.36
tree upper levels (clk_reg)         sg13g2_inv_16   2      0.002        0.005         0.007     3.66
tree upper levels (clk_reg)         sg13g2_inv_8    1      0.001        0.002         0.003     2.68
tree upper levels (clk_reg)         sg13g2_buf_4    1      0.001        0.000         0.002     1.52
tree upper levels (clk_reg)         sg13g2_buf_2    1      0.001        0.000         0.001     0.98
trunk branch (clk_core)             sg13g2_buf_16   40     0.697        0.449         1.145     28.64
trunk column (clk_core)             sg13g2_buf_16   4      0.072        0.161         0.233     58.20
trunk gate (clk_core)               sg13g2_buf_16   2      0.000        0.000         0.000     0.00
trunk gated (clk_core)              sg13g2_buf_8    89     0.000        0.000         0.000     0.00
trunk gated (clk_core)              sg13g2_buf_16   13     0.000        0.000         0.000     0.00
trunk memory (clk_core)             sg13g2_buf_8    14     0.121        0.053         0.174     12.45
trunk root (clk_core)               sg13g2_buf_16   1      0.019        0.063         0.082     82.44
trunk spine (clk_core)              sg13g2_buf_16   8      0.143        0.244         0.387     48.35
trunk tap (clk_core)                sg13g2_buf_8    129    1.169        1.738         2.907     22.54
all clock cells                                     1357   10.904       8.014         18.920
==================================  ==============  =====  ===========  ============  ========  =======

The tree builder's 886 active leaf buffers take 12.72 mW, two thirds of the
clock. They serve the 6,203 flops whose clock runs at 120 MHz, about seven
each (the sink clustering size is 8), so a flop carries 2.05 uW of leaf power
on top of its own clock pin. The trunk from the root to the taps, with its
memory buffers, takes 4.93 mW. The trunk and tree behind the memory BIST
gates draw nothing in func mode.

=================  ======  ===========  ============  ==========  ========
kind               cells   internal mW  switching mW  leakage mW  total mW
=================  ======  ===========  ============  ==========  ========
synthesized logic  26628   1.437        2.952         0.003       4.393
rebuffer           3670    0.276        1.523         0.001       1.800
load_slew          1322    0.293        0.947         0.000       1.240
fanout             1524    0.118        0.520         0.000       0.638
hold               906     0.176        0.082         0.000       0.258
max_cap            286     0.036        0.201         0.000       0.238
input              109     0.015        0.075         0.000       0.089
output             77      0.013        0.057         0.000       0.070
spare cells        280     0.001        0.000         0.000       0.001
tie cells          5584    0.000        0.000         0.000       0.000
tree_net           779     0.000        0.000         0.000       0.000
scan_out_buffer    7       0.000        0.000         0.000       0.000
port_scan_in       6       0.000        0.000         0.000       0.000
tree_scan_en       8       0.000        0.000         0.000       0.000
port_scan_en       1       0.000        0.000         0.000       0.000
fill               70593   0.000        0.000         0.000       0.000
antenna diodes     35      0.000        0.000         0.000       0.000
all other cells    111815  2.364        6.358         0.005       8.728
=================  ======  ===========  ============  ==========  ========

The kinds are the instance name prefixes that synthesis and the repair steps
give. The scan enable trees (``tree_net``, ``tree_scan_en``) are constant in
func mode.

No traffic
----------

The testbench is locked, and no run of it idles with both clocks running,
so we used the tail of the workload run itself. After its last window the
workload stops, the queues are drained, and the testbench polls
``FREE_CTX`` over the register port until the sweep has retired every flow,
then reads the status registers and ends. An RTL run of the workload with a
monitor bound to the ports and to the sweep's retire event puts the last
classifier acceptance at 384,810 ns, the last dequeue at 384,927 ns, the last
scheduler event at 384,968 ns and the last retirement at 473,625 ns. The run
ends at 477,430 ns, as in the gate-level run. The window figures of that RTL
run equal the gate-level run's (``window_start_ns 345348.559``).

``signoff help settings`` lists ``power.from_ns`` and ``power.to_ns``, and a
window may be given by number. ``make power-idle`` writes a copy of a
configuration under ``build/power_idle/`` in which only these two lines of
the ``[power]`` table change, and runs ``signoff run COPY --only power -j 3``
with its own ``--out`` folder. We ran it as ``make -f`` on this include from
a detached worktree of ``v1.1.1``, on ``signoff/roller_fqm_eco.toml``, with
two windows:

- 386,000 to 477,000 ns, after the traffic, while the sweep retires the
  flows that are left (``make power-idle`` defaults).
- 456,000 to 464,000 ns, with the table empty and no retirement.

The worktree's build folder held copies of the inputs that the configuration
names (the patched sources, the patched synthesized netlist, and the final
and start DEF and GDS of the clean build). After both runs no file in it was
newer than the start of the runs except the configuration copy, so the check
writes only under ``--out``. A build folder linked to the clean build would
still have received that copy, which is why we used copies.

Both runs passed the check, with every pin annotated and both clocks at
their period. The first printed::

    PASS  power        4 of 4 items passed, 305 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 386000 to 477000 ns of the run's 477430
    figures: power_mw=54.939

and its report's items read::

    annotated: 100 % (at least 95), of 166241 pins
    total: 54.94 mW on the run +test=workload, mode func, corner typ_1p20V_25C
    period/clk_core: the workload +test=workload runs clk_core at 8.334 ns, and the mode func signs it off at 8.333 ns
    period/clk_reg: the workload +test=workload runs clk_reg at 33.334 ns, and the mode func signs it off at 33.333 ns

The second passed the same four items in 271 s, with 56.7 mW.

======================  ===============  ==================  ==================
figure, mW              workload window  after the traffic   empty table
======================  ===============  ==================  ==================
window, ns              345,349-378,685  386,000-477,000     456,000-464,000
power_mw                87.766           54.939              56.700
clock_power_mw          18.920           18.919              18.921
sequential_power_mw     34.848           31.387              33.569
combinational_power_mw  8.728            3.110               2.820
macro_power_mw          25.270           1.523               1.390
internal_power_mw       71.615           44.269              46.327
switching_power_mw      16.138           10.657              10.359
leakage_power_mw        0.014            0.014               0.014
energy, nJ              2,925.8          4,999.5             453.6
======================  ===============  ==================  ==================

Without traffic the block still draws 55 to 57 mW, 63 to 65% of the
workload's power. The clock is unchanged and the registers lose only 1.3 to
3.5 mW, because almost all of their power is the clock pin. The empty table
costs more than the draining one, since the free map, retire map and entry
registers then hold the state whose clock pin power is highest
(5.18 to 5.23 uW per flop). What still switches without traffic is the sweep,
which reads the flow table at its own pace, the table's write data and the
lookup keys, both named below in (c) and (d). The flow table banks draw 1.39 to 1.52 mW, and 1.26 mW of
that is their data inputs toggling.

Plan of cuts
------------

Each saving is worked out from the tables above and from the run's activity
file, the final netlist and the typical Liberty of the kit. They are
estimates of the sign-off figure, and they overlap where noted.

========================================================  ============  ============
cut                                                       workload mW   no traffic
========================================================  ============  ============
(a) clock gates on rarely loaded register groups          -18.4         -19 to -21
(b) leaf buffers of sg13g2_buf_4 in place of buf_8        -4.7 (-2.1    same as
                                                          after (a))    workload
(c) memory data inputs held between writes                -0.9 to -1.3  -1.1 to -1.2
(d) lookup keys loaded only when used                     about -1      up to -2.0
(d) link reads in the addressed bank only                 up to -4.1    0
(e) timing repair buffers on paths with slack             at most -0.5  at most -0.1
========================================================  ============  ============

Cut (a) alone would bring the workload figure to about 69.4 mW, 5.2 mW under
the goal. After it, (b) and (c) give about 3 mW more and (d) up to 5 mW.

(a) Clock gates. A gated flop keeps at most about 1.1 uW, from its D pin, as
the memory BIST capture flops show, against 4.2 to 5.2 uW for a flop on
the free running clock. Its share of the leaf tree, 2.05 uW, stops as well, because
the tree builder puts the flops of a gated net under their own leaves. The
saving of a group is its power less 1.1 uW per flop, plus 2.05 uW per flop.

=====================================================  =====  ======  ======
group                                                  flops  mW now  saving
=====================================================  =====  ======  ======
free map (``free_map``, ``group_low``)                 592    3.045   3.6
retire map (``marks``, ``aged``)                       1024   4.590   4.8
insert queue entries (``key_q``, ``ctx_q``)            627    2.804   3.4
stash entries (``key_q``, ``ctx_q``)                   627    2.655   3.3
event counters, high halves                            224    1.166   1.4
event counters, low halves of nine rare events         144    0.726   0.9
seeds, queue limit and read data of ``u_reg_core``     109    0.564   0.7
free cell list entries                                 72     0.377   0.4
all                                                    3419   15.927  18.4
=====================================================  =====  ======  ======

- The free map, the entries and the free cell list change on a learn, a
  retirement or a stash put, a few times per thousand cycles here, so one
  gate per structure or per entry opens rarely.
- Every enqueue and dequeue writes one retire mark, about once per cycle, so
  a single gate on the whole map would open in every cycle. Eight gates on
  the one-hot upper context bits that the map already decodes open about one
  cycle in eight, which gives 4.8 of the 5.6 mW that rare loads would. Without
  traffic the map is written only by the sweep, and the full figure holds.
- The low halves of DESC, HIT, ENQ, DEQ and MOVE count in every slot and
  stay on the free clock. The high halves load only on a carry.
- Two more groups idle on the free clock: the memory BIST controller
  (64 flops, 0.4 mW to save) and ``u_queue.link_a_q`` (120 flops that never
  changed in the run, 0.7 mW).
- Without traffic the same groups give 19.0 mW (after the traffic) and
  21.0 mW (empty table).

The gates belong behind the clock gate wrapper with ``test_mode`` on the test
enable, as the two BIST gates are, and the clock script already builds gated
taps for those two. With its clock running a gate draws about 1.75 uW, so
the 60 or so gates of this plan cost about 0.1 mW.

(b) Leaf buffers. The 877 ``sg13g2_buf_8`` leaves on ``clk_core`` cost
14.25 uW each, 8.78 uW internal and 5.47 uW switching. Their switching power
gives a load of about 32 fF per leaf, about seven clock pins and their wire.
At that load the typical Liberty gives an internal energy of about 0.037 pJ
per edge for ``sg13g2_buf_8``, 0.018 pJ for ``sg13g2_buf_4`` and 0.0097 pJ for
``sg13g2_buf_2``, and a rise time near 0.05 ns for ``sg13g2_buf_4``. A
``sg13g2_buf_4`` leaf would cut 3.9 mW of internal power, and its input
capacitance, 3.70 fF against 8.57 fF, would save 0.74 mW on the nets above
the leaves. The output load and its switching power stay. After (a) only
about 2,800 flops stay on free-running leaves, and the cut shrinks to about
2.1 mW. ``sg13g2_buf_2`` would give about 6.6 mW alone, at a larger insertion
delay that the tree builder must balance. The leaf cell is an argument of the
tree builder in the clock script.

(c) Memory inputs. The macro Liberty gives clock pin energy by state. With
MEN low, a clock edge costs 0.31 to 0.54 pJ while REN or WEN alone is high
and 0.76 to 1.94 pJ while both are, against 0 with all three low, and 20 to
73 pJ for an enabled access. The engine takes the state of a ``when``
condition from each pin's own duty, as if the pins were independent. We
recomputed every macro's internal power from the Liberty and the activity
that way and matched the engine's figure to 1 uW, then split it by pin and
state. The table gives mW, and its inputs are the address, data and mask
pins:

========================  ==============  ===============  ================
macro type (count)        clock, MEN low  inputs, MEN low  inputs, MEN high
========================  ==============  ===============  ================
RM_IHPSG13_2P_512x32 (2)  0.010           0.002            0.504
RM_IHPSG13_1P_256x64 (4)  0.046           0.695            0.531
RM_IHPSG13_2P_512x16 (8)  0.065           0.272            0.009
========================  ==============  ===============  ================

The clock part with MEN low, 0.12 mW in all, comes from the independence of
the duties. The RTL drives REN and WEN only with MEN, so holding inputs does
not remove it. The real cost is data inputs that toggle on every cycle. The
flow table banks share ``u_table.write_data``, whose bits toggle 31 times per
microsecond, while the four banks together write about 27 times per
microsecond. A ``DIN`` pin of these banks costs 0.33 pJ per rise and fall
whether MEN is high or not, which gives 1.21 mW in the window and 1.26 mW
without traffic. Loading ``write_data`` only for a write cuts the toggles by
about 56% (0.7 mW). Holding each bank's inputs except at its own writes cuts
them by about 89% (1.1 mW). Without traffic the banks write about ten times
per microsecond, and the two give 1.1 and 1.2 mW. The link macros' port A
``DIN`` adds 0.26 mW under the workload, since port A writes in less than
0.3% of cycles. The address pins add 0.02 mW. The mask and data pins of the
head and tail tables draw 0.50 mW with MEN high, which it nearly always is.
How much of that falls in cycles without a write was not worked out.

(d) Datapaths without valid input. The lookup key registers (``c0_key`` to
``c4_key``, ``hash_key0``, ``hash_key1``, 336 flops) load in every cycle,
and in the cycle after frame 3 they take the mover's key, so they switch
between the mover's key and the classifier's even when neither is valid.
Without traffic their bits toggle 29.7 times per microsecond. Their forward
cone in the final netlist (8,095 cells, through both hashes to the bank
compare) draws 1.39 to 1.42 mW without traffic, and the registers draw
0.6 mW above the idle flop. Loading them only on acceptance or on a mover
hash that the mover uses saves up to about 2.0 mW without traffic. It is an
upper bound, because cells of the cone also switch on their other inputs.
Under the workload a new key arrives in every slot, which explains 30 of
their 44.7 toggles per microsecond. The rest, a third of the cone and register power
(3.3 mW), is about 1 mW.

The link macros are a larger case. Port B reads all eight link banks for
every dequeue (``ln_b_men <= {8{link_read_next}}``), because the row may be
the link word of the previous dequeue and the bank is not known a cycle
ahead. Seven of the eight reads are discarded, and here they cost 7 times
0.586 mW, 4.1 mW. Enabling only the addressed bank needs the bank bits a
cycle earlier, for example from the head when it was not forwarded, and a
timing trial. The engine counts these reads at half of their Liberty energy,
because MEN and REN rise together while it takes them as independent. The
4.1 mW is the saving in the sign-off figure, and the energy of the discarded
reads is twice that. Port A's refill
reads take all eight banks in the same way, but they ran in under 0.3% of
cycles here.

(e) Repair buffers. The buffers of the repair steps draw 4.3 mW, but most
of that is the switching of the nets that they drive, which stays when a
buffer is removed. Only their internal power and the switching of their own
input pins go. For the 3,670 ``rebuffer`` cells that is 0.49 mW in the window
and 0.14 mW without traffic, the upper bound of this cut, since only those on
paths that no longer need them can go. The slew, capacitance and fanout
repairs (0.54 mW by the same count) and the hold buffers (0.19 mW) are
needed by their rules.

What was run and what was not
-----------------------------

- ``make power-breakdown`` on the 1.1.1 and 1.0.1 runs of the clean build
  and on both no-traffic runs. ``make power-breakdown-bad`` on the 1.1.1 run
  refused its four spoiled copies::

      refused as expected, cut: POWER BREAKDOWN FAIL: cannot parse build/power_bad/cut/power/instances.tsv line 4330: FILL
      refused as expected, short: POWER BREAKDOWN FAIL: the instance table adds up to 40.886 mW, which differs from power_mw 87.766 by more than 0.5%
      refused as expected, missing: POWER BREAKDOWN FAIL: missing file build/power_bad/missing/power/instances.tsv
      refused as expected, figure: POWER BREAKDOWN FAIL: missing figure internal_power_mw in build/power_bad/figure/report.json

- ``make power-idle`` twice on the 1.1.1 configuration, as above. It was not
  run on the configuration of main, which has no routed build in this work.
  Main's testbench is the one that the 1.1.1 run used and its RTL differs
  only in a comment, so the same window applies.
- The RTL run that located the end of the traffic, the per-pin split of the
  macro power, the key registers' cone and the arithmetic of (a), (b) and
  (e) were one-off queries of the run's files. They are not in the
  repository.
- None of the cuts was tried. Gating, the leaf cell and the link enable each
  change timing, hold and the clock tree, and need a layout and a sign-off
  run of their own. Glitch power and the other corners were not looked at.
