Route 03: global-route overflow in the lower table row
======================================================

The release layout (commit 62afc1e, rebuilt unchanged at commit 8e63eae)
routes globally with 97 tracks of overflow on 86 gcell edges, 86 of them on
Metal2, all against the derated capacity (Metal2 is adjusted by 0.65) and
none short of real tracks. Detailed routing finishes with no marker. We read
the congestion report and the placement to find the cause, and tried to
remove it.

Cause
-----

From the flow's ``congestion.rpt`` of that run::

    [INFO GRT-9010] 86 gcell edges exceed the adjusted capacity by 97 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (921.6, 576.0) (950.4, 604.8) um: 97% of what detailed routing can fill

    Metal2          230767         92668           40.16%             0 /  2 / 86

77 of the 79 reported edges are vertical and lie between x = 813 and 1,100 um
and y = 439 and 562 um, the street between ``u_ft_w1b0`` (right edge at
821.4 um) and ``u_ft_w1b1`` (left edge at 1,040.1 um) in the lower table
row. Over the macros Metal1 to Metal4 are blocked, so every vertical wire
between the south link channel and the lookup band crosses in a street, on
Metal2 or Metal4. The nets named on the edges are mostly the read data of
way 1 (``u_table.read_data``) and the insert queue's keys and contexts
(``u_table.u_insert_queue.key_q``, ``ctx_q``). The placement puts 177 insert
queue flops and about 330 other cells of the lookup into the street outside
the 40 um halos, at 55 to 88% cell utilization in 25 um bins, against 61.6%
over the whole core. The cause is therefore local: the insert queue spills
into the one street that also carries way 1's read data.

Attempts
--------

A placement blockage with a density cap (``create_blockage -max_density``)
over the streets of the lower table row, from a halo below the row to a
halo above it, keeps cells out of the street during global placement
(``LOWER_STREET_DENSITY``, commit a1315b8, off by default). Each trial was
built from the same netlist at 3 or 4 threads and judged at global route,
then routed and timed by ``signoff run --only slack`` on a copy of the
configuration pointing at the trial's DEF.

============================  ===========  ========  =========  ============  ============
trial                         overflow     GRT WNS   flow WNS   sign-off      sign-off
                              (edges)      (flow)    finished   setup         hold
============================  ===========  ========  =========  ============  ============
release, no cap, margin 0.2   97 (86)      +0.69     +0.70      +0.683        +0.076
first street only, cap 55%    12 (11)      +0.70     n/a        n/a           n/a
both streets, cap 55%         8 (8)        +0.72     +0.53      +0.416        +0.047
both streets, cap 60%         15 (15)      +0.65     +0.40      +0.285        +0.070
both streets, cap 50%         stopped      n/a       n/a        n/a           n/a
cap 55%, margin 0.6           3 (3)        +0.74     +0.59      +0.586        +0.066
cap 65%, margin 0.6           5 (5)        +0.74     +0.63      +0.562        +0.067
cap 55%, margin 0.8           14 (14)      +0.78     +0.54      n/a           n/a
no cap, margin 0.6            217 (174)    +0.73     +0.35      n/a           n/a
============================  ===========  ========  =========  ============  ============

Slacks are in ns, func mode at the slow corner; "margin" is the setup
margin that timing repair aims at (SETUP_SLACK_MARGIN).

- The cap removes the overflow at global route, from 97 to 3 to 15 tracks,
  and global route shows no loss of setup slack.
- After detailed routing every capped layout lost setup slack, by 0.10 to
  0.40 ns against the release. The worst paths are long nets driven by
  small cells that repair at global route had judged to have margin: the
  carried key of the mover through the hit logic to an age bit of the
  retire map, ending in a ``sg13g2_nor2b_1`` that drives 112 fF (1.25 ns,
  trial cap 55%), and the read data of a link memory through a
  ``sg13g2_buf_1`` of 108 fF into its BIST capture register (+0.586 ns,
  trial cap 55% with margin 0.6). The cells that leave the street move
  the insert queue and the hit logic apart.
- A higher repair margin alone, without the cap, doubled the overflow and
  lost 0.35 ns, because the added repair cells crowd the same street.
- With a cap of 50% the flow stopped in the clock tree step (``No free row
  for the clock trunk near y = 1037.36 um``): the trunk script looks for a
  free row near each spine position and found none. That is a weakness of
  the trunk script, not of the cap, and is not mended here.

Decision
--------

No trial removed the overflow without a loss of setup slack, so release
1.0.1 keeps the release placement (cap off) and its overflow of 97 tracks
against the derated capacity, with no edge short of real tracks and a clean
detailed route. The global-route estimate was 0.15 to 0.25 ns more
optimistic than the finished layout in every capped trial and within
0.01 ns in the release; a repair that judges the routed and extracted
layout would be needed before a cap can hold the slack, and was not tried.
