Release 01: roller_fqm 1.0
==========================

The release commit is 62afc1e. Two runs judged it, both in a fresh clone of
that commit with an empty build folder:

- ``make signoff SIGNOFF_FLAGS=--record``, which rebuilt every stage from
  synthesis to the filled GDS and the hand-off views and ran the whole
  sign-off and the project's own checks (run record Sign-off 03, 21 minutes
  48 seconds),
- then ``signoff run signoff/roller_fqm.toml --release`` on the same build,
  which holds the release bars and compares the figures with the record
  that the first run wrote (19 minutes 35 seconds, 8 jobs).

The commits after 62afc1e change only documents and run records.

Report of the release run
-------------------------

::

    signoff 1.6d: roller_fqm (block, ihp-sg13g2)
    PASS  mutants      2 of 2 items passed, 1163 s
    PASS  drc          3 of 3 items passed, 1165 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS roller_fqm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The pending list (signoff/pending) was empty in both runs.

Extra DRC rules
---------------

The kit's extra rules, which a release of this size leaves out, were run once
outside the sign-off command by ``make drc-extra`` (the kit's KLayout deck
with every rule table, 4 parts). It read the GDS of the working build, made
from the same commit state at the same thread count. That GDS differs from
the clean run's only in its header: the routed DEFs are equal once their
comment lines are left out, and every layer holds the same shapes.

It took 70 minutes and found 4,308 markers in five rules, so the release GDS
does **not** pass the kit's extra rules::

    Number of DRC errors for maximum rule set: 212
    Violated rules are : {'M5Fil.a1', 'M4Fil.a1', 'M2Fil.a1', 'M3Fil.a1', 'metal1_pin_Offgrid'}

    M2Fil.a1                 166
    M3Fil.a1                 20
    M4Fil.a1                 24
    M5Fil.a1                 2
    metal1_pin_Offgrid       4096
    DRC FAIL: 4308 markers in 1 report databases

``MxFil.a1`` is the minimum width of a fill shape, 1.00 um. Our density fill
(scripts/fill_density.py) clips its tiles against the keep-outs around signal
wires, and 212 clipped pieces are left narrower than 1 um, for example
0.64 um at (1262.1, 828.2) um on Metal2. The fill script must drop or widen
such pieces. ``metal1_pin_Offgrid`` reports Metal1 pin shapes off the 5 nm
grid, at points such as (1767.531, 1017.0) um. We have not yet found which
shapes carry them (the router's pin access, a cell or a memory view), and
the count of 4,096 may be a cap of the report.

Neither was fixed before the release, because each fix changes the GDS and
needs the 70-minute run again. Both stay open in the README.
