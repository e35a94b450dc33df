Route 01: clock tree, routing and GDS
=====================================

The layout stages after placement were brought up on the netlist of the
placed runs, one whole flow from placement to GDS taking about two minutes.
Timing figures are from the sign-off command's slack and electrical checks on
the routed DEF, each mode and corner timed apart with extracted parasitics.

What each run decided
---------------------

- **First routed layout.** The stock tree with clusters of eight, then our
  hook: memory clock pins hung one tree level up through a buffer each for
  about 0.5 ns of early clock, the trunk rule (twice minimum width and
  spacing) on the clk_core nets above the last buffer level, the SDC read
  again with the tree built, and setup and hold repair at both corners. The
  router left 32 off-grid markers on TopMetal2: the five tap segments per edge
  had a length that was not a multiple of the manufacturing grid. The segment
  length is now rounded to twice the grid. Sign-off also failed the port buffer
  rule on three scan inputs, which the chains had taken after the ports were
  buffered; the clock-tree hook now buffers every such input.
- **Rail via stacks.** Every overflow after global route sat at the mouths of
  the vertical streets between the flow-table banks, in the gcell columns of
  the TopMetal1 straps. The Metal1-to-TopMetal1 stacks were 14 cuts wide at
  each rail crossing and took all Metal2 and Metal4 tracks of the column. At
  four cuts the overflow after repair fell from 23 tracks on 21 edges to 4 on
  4 (against the derated capacity; no edge ever exceeded its real tracks).
- **Test-mode reset bypass.** The layout SDC held ``test_mode`` at 0, so the
  flow never timed the bypass that the scan modes time against the 8 ns bound.
  One placement missed it by 1.13 ns at sign-off. The layout SDC now leaves
  ``test_mode`` free and cuts only its own paths into the reset pins.
- **Setup margin.** From one placement to the next, sign-off setup slack moved
  between +0.11 and +0.51 ns, because every repair aimed at zero on estimated
  wires. Repair now aims at 0.2 ns (hold at 0.1 ns).
- **Clock trunk at the memory pin edges.** The trunk check failed twice on a
  drop beside a memory grid's Metal5 edge strap, 0.1 um short of the doubled
  spacing. The gap between each memory's edge strap and its pin edge is now
  closed on Metal5.
- **Top metal density.** The straps covered 7.5% of TopMetal1 and TopMetal2
  against a 25% minimum. Fill shapes bring them to about 42% and 45%.

Tried and not taken: partial placement blockages at the street mouths (861
tracks of overflow), six times the minimum spacing for the trunk on Metal2 to
Metal4 (the trunk stayed on Metal4 and was tapered), fill on every signal
metal (still under the 35% minimum, and floating metal beside every signal).

==================================  ========  =========  ========  ===========  =======
run                                 setup ns  hold ns    overflow  markers      area
==================================  ========  =========  ========  ===========  =======
first routed layout                 +0.505    +0.069     20        32           59%
tap segments on the grid            +0.407    +0.062     20        0            59%
far memories one level up           +0.320    +0.046     23        0            59%
four-cut rail stacks, bypass timed  +0.112    +0.048     4         0            59%
0.2 ns setup margin                 +0.562    +0.060     7         0            59%
netlist of 06:55, trunk keep-outs   +0.422    +0.068     1         0            59%
==================================  ========  =========  ========  ===========  =======

Overflow is in tracks over the derated global-route capacity; markers are the
router checker's. Area is cells and memories over the core.

Open after these runs: the clock spine stays mostly on Metal4 (about 20 mm)
rather than TopMetal1 (about 7 mm) with the trunk rule on; Metal1 to Metal5
and Activ are under their minimum density with no fill; the kit deck reports
``metal1_pin_Offgrid`` inside the 256x64 memories, whose own GDS has off-grid
Metal1 pin shapes.
