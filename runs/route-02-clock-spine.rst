Route 02: clock trunk on a TopMetal1 spine
==========================================

The specification (section "Clock distribution") has the ``clk_core`` trunk
run from the root buffer up a TopMetal1 spine and along Metal5 branches to the
last buffer level. The first routed layouts met the doubled rule on every
trunk net, but most vertical trunk wire lay on Metal4 (21.7 mm against 7.8 mm
on TopMetal1). These runs replace the stock tree above the taps with a trunk
of our own and draw its TopMetal1 runs before detailed routing.

All runs below start from the same placement (`make synth`, then
`make place FLOW_VARIANT=route THREADS=4`, RTL of commit 05f2c8f, synthesized
netlist md5 eaadd0b1...). Timing is the sign-off command's slack, electrical
and clocks checks on the routed DEF (`--only slack,electrical,clocks -j 4`).
Trunk wire per layer is the clock trunk check on the same DEF.

The trunk
---------

- The root buffer sits at the ``clk_core`` pin on the south edge and climbs
  its own TopMetal1 track to a root row in the south channel.
- Four spine columns stand at the middles of four slices of equal sink count.
  Each column has a column driver, a lower spine for the four southern branch
  rows and an upper spine for the four northern ones, each on its own
  TopMetal1 track 13.12 um apart.
- Eight Metal5 branch rows are placed by sink count in the three cell bands.
  A branch buffer sits on its spine and drives up to six taps at compact
  groups of about 48 registers. The tree builder builds only below the 107
  taps (one level of leaf buffers in most).
- Each memory has its own buffer on its column's feed run, two levels above the
  taps. This gives the memory clock pins 0.52 to 0.58 ns of early clock against
  the mean register arrival (1.336 ns, slow corner, the flow's own extraction
  of the final run), with no padding buffers.
- The two memory-capture clock gates hang on the root net, on the root's track.
  Each drives one buffer, which feeds two gated TopMetal1 runs per column; these
  carry gated taps of up to eight registers within 100 um.
- Root, column, spine and gated nets (28 nets) are drawn on TopMetal1 with
  Metal5 spurs and via stacks into the pins before detailed routing. Branch,
  tap and leaf nets are left to the router, on Metal1 to Metal5.

Causes found
------------

- A rule wire on TopMetal1 (3.28 um wide at 3.28 um) only fits a 7.2 um gcell
  column that holds three TopMetal1 tracks. Those are 67 of the 342 columns.
  The stock tree's global routes put 14.4 mm of trunk on TopMetal1, and all but
  0.6 mm of it lay in such columns.
- The detailed router does not keep to the guide layers. A spine run guided on
  TopMetal1 from y = 295 to 1,238 um was routed on Metal4 in the cell bands, and
  on TopMetal1 and Metal5 in turn over the macros. It did the same with the
  rule taken off the spine nets, and with the spine columns on three-track
  gcell columns (first attempt below), so a placement or rule change alone does
  not move the trunk to TopMetal1.
- A rule wire that the router lays on TopMetal1 next to a supply strap, a strap
  end or a drawn run drops to the default width there, which the trunk check
  fails (1.77, 1.69 and 1.68 um on TopMetal1 in three trial layouts).
- The platform's clock wire estimate (2.49 ohm/um) made the spine runs look far
  slower than routed. Judged by it, every memory looked later than its aim,
  and the three that were padded ended 0.1 ns less early than the rest. The
  tree hook now estimates clock wire with Metal5's values.
- The tree builder's trees below the two clock gates spanned the whole die, 10
  to 13 levels deep, and put the 640 capture registers 1.6 ns after the mean.

What each attempt decided
-------------------------

1. Our own trunk above the taps, routed by the router with the clock layer
   range and the spines on three-track gcell columns. The spine nets kept
   3.58 mm on Metal4 against 0.24 mm on TopMetal1. Not taken.
2. The same trunk drawn before detailed routing. The drawn runs stayed as
   drawn once their via pads got minimum-area patches and their cuts were kept
   apart. Router-laid clock wire on TopMetal1 then tapered beside straps and
   drawn runs. Keep-outs ringing the straps and the runs did not stop it (the
   router tapers beside a keep-out too), and a fence over all other TopMetal1
   during detailed routing made the router tear up drawn runs. The fence
   is now set for global routing only and taken down before the trunk is
   drawn. No router-laid clock wire has reached TopMetal1 since.
3. The clock gates on spines of their own. With one gated run per column and
   taps of about twenty registers, the mbist port skew was 0.59 ns (limit
   0.5 ns) or 0.41 ns with tighter groups. Two runs per column and taps of up to
   eight registers that drive them directly brought it to 0.28 ns.

Before and after
----------------

==========================  =============  ============  =========================
figure                      before         after         note
==========================  =============  ============  =========================
trunk nets                  511            225           leaf nets 858 / 880
trunk on TopMetal1          7,846 um       15,042 um     all of it drawn
trunk on Metal5             34,788 um      42,838 um
trunk on Metal4             21,733 um      11,739 um     6 um on drawn nets
trunk on Metal3 / Metal2    3,024 / 948    1,545 / 517
trunk check                 PASS           PASS          0 faults
setup, func slow            +0.252 ns      +0.262 ns
hold, func fast             +0.051 ns      +0.019 ns     worst hold of all modes
port skew, mbist slow       0.266 ns       0.282 ns      limit 0.5 ns
port skew, func slow        0.266 ns       0.276 ns      limit 0.5 ns
global route overflow       1 on 1 edge    1 on 1 edge   tracks over derated
router markers              0              0
==========================  =============  ============  =========================

"Before" is the committed flow rebuilt on the same placement. Sign-off slack
per mode and corner (setup / hold, ns) of the final run:

=========  ===============  ===============  ===============
mode       slow             typical          fast
=========  ===============  ===============  ===============
func       +0.262 / +0.086  +2.453 / +0.047  +3.033 / +0.019
shift      +1.678 / +0.086  +4.148 / +0.047  +5.511 / +0.019
capture    +1.678 / +0.086  +4.148 / +0.047  +5.511 / +0.019
mbist      +0.262 / +0.086  +2.453 / +0.047  +3.033 / +0.019
=========  ===============  ===============  ===============

The worst setup path runs from ``u_link7`` A_DOUT[7] to
``u_queue.link_a_q[119]``, the worst hold path from ``u_table.ft_data[26]`` to
``u_ft_w1b0`` A_DIN[26]. Electrical checks passed (37 of 37), clocks 32 of 32.

Trunk wire of the final run by the kind of net (um):

===================================  =====  =======  ======  ======
nets                                 count  TopM1    Metal5  Metal4
===================================  =====  =======  ======  ======
root, column and spine (drawn)       13     10,202   3,685   6
gate buffers and gated runs (drawn)  15     4,840    13,977  5
branch                               32     0        9,436   1,826
tap                                  107    0        11,455  7,928
gated taps with a tree below         30     0        1,747   726
tree builder's levels below taps     28     0        2,538   1,248
===================================  =====  =======  ======  ======

Runs on the way (sign-off on the route variant):

==================================  =======  ======  ======  =======  ===========
run                                 TopM1    Metal4  setup   hold     mbist skew
==================================  =======  ======  ======  =======  ===========
drawn spines, tree-built gates      9.9 mm   15.2    +0.384  +0.014   1.610 fail
gates on the root net, gated taps   11.4 mm  16.4    +0.345  +0.027   0.417
memories on column runs, keep-outs  14.0 mm  17.8    +0.643  +0.036   0.409
gated runs drawn, fence             14.2 mm  16.7    +0.147  +0.038   0.591 fail
compact gated taps                  14.2 mm  16.0    +0.411  +0.047   0.406
two gated runs per column (final)   15.0 mm  11.7    +0.262  +0.019   0.282
==================================  =======  ======  ======  =======  ===========

What is left and what was not checked
-------------------------------------

- Below the branch rows the trunk is the router's: branch stubs, tap nets and
  the tree builder's levels still carry 11.7 mm on Metal4. These nets join
  cells spread in two dimensions, so their vertical wire stays on Metal4.
- Hold margin fell from +0.051 to +0.019 ns (fast corner, into a memory data
  pin). Setup slack moved between +0.15 and +0.64 ns across these runs on one
  placement; where it was lowest, the worst path was the hit decision
  (``u_table.read_data`` to ``u_table.u_lookup.hash_key1``), set by the skew
  between those registers.
- The sign-off routing and antenna checks passed on the final layout
  (`--only routing,antenna`: routing 6 of 6, antenna 1 of 1). That routing
  check holds rule nets to the LEF's spacing, not to the rule's, and skips
  some enclosure rules. The kit's DRC and LVS were not run on this layout. The
  fence is a routing obstruction and leaves no shape in the GDS.
- Electromigration and IR were not run (`make checks` fails check-em for the
  missing current files of a sign-off IR run).
- Metal fill on TopMetal1 is unchanged in method; its density was not read.
