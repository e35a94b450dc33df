Fill 01: Activ and signal metal density
=======================================

The routed layout left Activ and Metal1 to Metal5 under the kit's 35% minimum
global density. The router's density fill covers only TopMetal1 and
TopMetal2, and an earlier trial of it on every signal metal stayed under 35%
(route 01). We now fill the merged GDS with a script of our own
(``scripts/fill_density.py``, run by ``make finish`` after the merge through
``mk/fill.mk``). It writes ``6_final.gds``, which sign-off reads.

The runs below used the route variant built from commit 05f2c8f (``make
synth``, ``make place FLOW_VARIANT=route THREADS=4``, ``make finish
FLOW_VARIANT=route THREADS=4``, 1 min 43 s together) and the fill of commit
81a266e. Commit c2f75e9 changed only comments and the DEF reader, and gave
the same fill shapes on every layer, compared by XOR.

How the fill is made
--------------------

- The die is cut into 100 um tiles that are filled on four processes.
  Fill is what a grid of 4.5 um cells at a 5 um pitch (4.0 um on Metal5,
  3.4 um for Activ) leaves of the free space, opened to the 1.0 um minimum
  width. The grid is tied to the die origin, so neighbouring tiles agree.
- Metal fill keeps 1.0 um from every drawn shape of its layer, 1.0 um from
  the die edge, and 1.0 um from the memories on Metal1 to Metal4. Metal5
  runs over the memories, which have no Metal5 of their own.
- The 519 nets with a non-default rule (the clock trunk and the clk_reg
  tree) are read from the routed DEF. Fill keeps 2.0 um from their wires on
  the same layer and 1.0 um from their outline on the layers above and below.
  A check on the filled GDS found no fill inside either keep-out.
- Activ fill goes only where there is no cell and no memory, which is the
  40 um memory halos and the die margins, 1.5 um off every outline.
- GatPoly gets no fill, because it is at 16.86% against its 15% minimum.
- The script fails when a layer ends outside the kit's global limits.

The first version placed fixed squares. It passed the kit's global minima
but failed M3Fil.h in two 800 um windows over the middle of the core (24.9%
and 24.4% against 25%), where the signal wiring leaves gaps too short for a
square. Cutting the fill from the free space by the cell grid raised the
lowest Metal3 window to 30.3% and gave fewer shapes.

Density
-------

The density deck (``run_drc.py --density_only --density_thr=4``) on the
unfilled merged GDS and on the filled one.

=========  ========  ========  ============  ===========
layer      before    after     limits        fill shapes
=========  ========  ========  ============  ===========
Activ      28.24%    38.47%    35% to 55%    35,359
GatPoly    16.86%    16.86%    at least 15%  0
Metal1     24.47%    45.55%    35% to 60%    61,467
Metal2     18.32%    41.63%    35% to 60%    65,250
Metal3     22.24%    42.79%    35% to 60%    54,288
Metal4     20.96%    47.63%    35% to 60%    70,102
Metal5      9.60%    46.35%    35% to 60%    106,994
TopMetal1  41.91%    41.91%    25% to 70%    (router)
TopMetal2  45.16%    45.16%    25% to 70%    (router)
=========  ========  ========  ============  ===========

In the 800 um windows after fill, the lowest were Metal3 30.3%, Metal2
32.1%, Metal5 33.0% and Activ 37.8%, and the highest was Metal4 53.0%.
These window figures come from a script outside the repository that places
the windows as the deck does. On the unfilled GDS the deck (8 min 29 s)
ended with::

    Violated rules are : {'M3Fil.h', 'M5Fil.h', 'M4Fil.h', 'M1.j', 'M3.j', 'M4.j',
    'M2.j', 'M2Fil.h', 'AFil.g', 'M1Fil.h', 'M5.j'}

and on the filled one (5 min 52 s) with::

    KLayout DRC Check Passed: No DRC violations detected in the layout.

Rules and connectivity
----------------------

- The kit's main deck (``run_drc.py --no_density --disable_extra_rules
  --mp=4``, 21 min 18 s) found only ``metal1_pin_Offgrid``, 4,096 markers,
  all inside the four 256x64 memories. Their own GDS has those pin shapes,
  as before the fill.
- ``signoff run signoff/roller_fqm.toml --only drc,lvs -j 4`` (16 min) gave
  ``PASS drc 3 of 3`` and ``PASS lvs 12 of 12``. The square fill had passed
  both too.
- The fill step took 47 to 65 s on four processes, and about 105 s with the
  GDS write on a loaded machine.

The script failed as intended on two bad inputs. A 200 um block with a
Metal1 plate over all of it exited 1 with Metal1 at 100% and GatPoly at 0%.
A DEF with no non-default rule exited 1 because it names no clock trunk. The
plate case also showed that an open die would fill Metal2 to Metal4 to 80%.
The global check catches that, but the cell sizes would then need to be
lowered.

Timing
------

The fill is in the GDS alone. It is not in the DEF that sign-off extracts,
so no slack figure of any run includes it. We did not extract it. In 60
sampled tiles of 100 um, 7.5% (Metal3) to 15.1% (Metal4) of the edge length
of drawn metal lies within 1.05 um of fill, and 20% to 38% within 2 um.
Because the nearest fill is about five times the minimum spacing away and
floats, we expect only a small rise in wire capacitance on those nets. The
clock trunk keeps 2 um. This is an estimate and stays unchecked against the
+0.251 ns setup slack of the first whole sign-off.

Not done
--------

- Sign-off does not check density, since ``[decks] density`` is not set in
  the configuration. Only the separate deck run above checks it.
- The kit's extra rules were not run on the filled GDS.
- The effect of fill on timing is not extracted.
