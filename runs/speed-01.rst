Speed 01: release 1.2.1 timed at 140 MHz
========================================

Release 1.3 is a 140 MHz grade of the same block, so its first run times the
routed database of release 1.2.1 at the new period before anything is
changed. The layout is that of the clean run of commit 78640a8; only the
constraints differ, with ``clk_core`` at 7.143 ns in ``func`` and ``mbist``.

* ``signoff run --only slack,clocks,electrical`` on a copy of the
  configuration that names the 1.2.1 DEF, netlist and GDS, with its own
  output folder. The sign-off extracted the parasitics afresh and timed every
  mode at the slow, typical and fast corners.
* ``scripts/path_classes.tcl`` read the sign-off's own database, slow SPEF and
  the ``func`` and ``mbist`` SDCs in OpenROAD, and sorted every failing
  endpoint's worst path into one class. Its endpoint count equals the
  sign-off's (1,281 in each mode).

Result
------

The sign-off check ``slack`` fails in ``func`` and ``mbist`` at the slow corner
and passes everywhere else. Hold holds at every corner, and the clock,
electrical and pulse-width items all pass.

========================  ========  ========  ========
figure                    slow      typical   fast
========================  ========  ========  ========
setup, func and mbist     -0.734    +1.364    +1.870
setup, shift and capture  +1.800    +4.189    +5.556
hold, every mode          +0.210    +0.136    +0.079
========================  ========  ========  ========

::

  fail setup/func/slow_1p08V_125C: -0.73401 ns (at least 0),
    u_link7.u_macro/A_DOUT[2] to u_queue.link_a_q[114]$_DFF_P_/D;
    1281 of 15513 endpoints miss, by 236.3 ns in all
  fail setup/mbist/slow_1p08V_125C: -0.73401 ns (at least 0), ...
    1281 of 22510 endpoints miss, by 236.3 ns in all

Worst setup slack of each endpoint within 2 ns, ``func``, slow corner:

==============  =========
slack, ns       endpoints
==============  =========
-0.75 to -0.50  30
-0.50 to -0.25  313
-0.25 to 0      938
0 to 0.25       833
0.25 to 0.50    130
0.50 to 0.75    67
0.75 to 1.00    148
1.00 to 2.00    994
==============  =========

Classes
-------

The first class that fits is taken: a port at either end, a start at a reset
synchronizer, a start at a memory clock, an end at a memory pin, a clock
skew that alone loses the path (launch later than capture by over 0.1 ns),
more than 5.5 ns in logic cells (buffers and inverters count as wire), and
otherwise wire and placement. ``mbist`` gives the same table with port paths
of 4 endpoints and -0.073 ns.

=====================  =========  ==========  =========
class                  endpoints  worst, ns   total, ns
=====================  =========  ==========  =========
macro clock to output  565        -0.734      -129.7
macro input setup      5          -0.234      -0.6
logic depth            2          -0.143      -0.2
wire and placement     705        -0.660      -105.6
reset net              0
clock skew             0
port paths             4          -0.097      -0.3
=====================  =========  ==========  =========

By start register, the largest groups are these:

=====  ==========  ===========================================
count  worst, ns   start
=====  ==========  ===========================================
612    -0.660      ``u_table.u_lookup.c3_key`` (wire)
111    -0.513      ``u_ctx_tail`` memory output
62     -0.690      ``u_link4`` memory output
60     -0.734      ``u_link7`` memory output
59     -0.604      ``u_link6`` memory output
53     -0.260      ``u_queue.u_enqueue.hist_valid`` (wire)
29     -0.486      ``u_queue.u_enqueue.s8_valid`` (wire)
4      -0.234      ``u_queue.u_free_list.source2`` (memory input)
=====  ==========  ===========================================

Reading the paths
-----------------

* **Memory outputs.** The worst path runs from ``u_link7`` port A, 6.724 ns
  from clock to output with the derate, through a ``sg13g2_buf_1`` that repair
  put on a 0.162 pF net to both the read register and the BIST capture flop.
  Its 1.02 ns slew costs 0.80 ns in the buffer and raises the flop's setup to
  0.567 ns. The memory already had 0.505 ns of early clock. The head and tail
  memories read in 6.92 ns and had only 0.36 ns of early clock against their
  capture flops, because the clock script aimed every memory 0.5 ns ahead of
  the mean of all registers rather than of its own capture flops.
* **Wire and placement.** The C3 key register fans out to the 33 held-entry
  compares and the bank compares. Its worst path has 1.4 ns of fanout buffers
  and gates of drive 1 with slews of 0.7 to 1.0 ns in the compare tree. The
  enqueue history and ``s8_valid`` paths are the same kind: weak gates on
  long nets. At 8.333 ns these paths had more than the 0.2 ns repair margin,
  so repair never sized them.
* **Logic depth.** Two sweep paths have more than 5.5 ns of logic cells,
  again with weak gates.
* **Reset net.** No path fails. The synchronized core reset reaches the free
  map with +1.638 ns of recovery slack at 7.143 ns. The reset path that
  release 1.2.1's notes gave as the worst is the first path of the report's
  asynchronous group, not the worst path. The worst at 8.333 ns was this same
  ``u_link7`` output path (+0.456 ns there, -0.734 ns here).
* **Ports.** Four ``cls_key`` inputs miss by up to 0.097 ns through their port
  buffers and the rotate logic in front of the C0 register.

Plan
----

Each class is fixed at its cause. Only the memory outputs need a change in
the layout's structure; the rest were never repaired for this period.

==================  ==============================================  ==================
class               fix                                             expected gain
==================  ==============================================  ==================
memory outputs      read and BIST capture flops of the two-port     0.8 to 1.1 ns on
                    memories held at their pins through global      the link paths
                    placement; no buffer on the output stub
memory outputs      early clock of each memory from its own read    0.1 to 0.2 ns on
                    budget (Liberty clock to output at its load,    head and tail
                    setup, stub, uncertainty, less the period),
                    aimed at its own capture flops; head and tail
                    buffers one tree level higher
wire and logic      layout built and repaired at 7.143 ns           0.3 to 0.7 ns
memory inputs       same; the early clock is checked against each   met by repair
                    memory's inputs after the tree
ports               repair at the new period; the port paths of     0.1 ns
                    the next layout are read for the distance from
                    pin to register
reset               none needed; its budget is written down         none
==================  ==============================================  ==================

No path has more than 5.5 ns of logic once sized, so no pipeline stage is
planned, and the cycle behaviour of release 1.2.1 stays as it is. The RTL is
unchanged unless a later run shows a logic path that repair cannot close.

Not run here: power, IR drop, DRC and the other sign-off checks, which do not
depend on the period alone. The 1.2.1 layout was not repaired at 7.143 ns.
