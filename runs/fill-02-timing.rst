Fill 02: timing with the metal fill
===================================

The Activ and Metal1 to Metal5 fill is drawn in the merged GDS only (Fill
01), so neither the flow nor sign-off extracts it. We measured what it costs.
``make fill-timing FLOW_VARIANT=route THREADS=1`` reads the frozen layout
(the database that the frozen sign-off run judged), writes the Metal1 to
Metal5 fill of its GDS as 418,913 rectangles (``scripts/fill_shapes.py``),
adds them to a copy of the database as special wires of VSS, extracts with
the flow's rules and times the func, shift and capture modes at the slow and
fast corners with the committed SDC (``scripts/fill_timing.tcl``). The same
session without the fill gives the reference. Grounded fill is the
pessimistic case, because floating fill couples a wire to its neighbours
only in series.

One extraction serves both corners here, as in the flow's own stages, and
via resistance is left at the technology LEF's. The figures without fill are
therefore 25 to 150 ps away from sign-off's, and we read the change, not the
level.

Result
------

================================  ========  ============  ============  ====================
figure                            no fill   fill 1.0 um   fill 1.5 um   sign-off, frozen
================================  ========  ============  ============  ====================
setup, func, slow                 +0.484    +0.409        +0.457        +0.533
setup, func, fast                 +2.976    +2.935        +2.946        +3.065
hold, func, fast                  +0.060    +0.059        +0.059        +0.084
hold, func, slow                  +0.209    +0.248        +0.248        +0.241
setup, shift and capture, slow    +1.357    +1.145        +1.229        +1.210
setup, shift and capture, fast    +5.280    +5.205        +5.239        +5.380
hold, shift and capture, fast     +0.060    +0.059        +0.059        +0.084
================================  ========  ============  ============  ====================

All figures are in ns, and the fill columns give its space from signal
wires. The 1.5 um column was timed in the func and shift
modes only. Capture gave the same figures as shift in every other run.

Grounded fill raises the total signal capacitance by 8.4% (531.8 to
576.2 pF over 45,884 nets). The median net gains 2.6%, one net in ten more
than 15.6% and one in a hundred more than 55%. The fill also shields wires
from each other, and the count of coupling capacitors fell from 683,660 to
666,526.

- In func mode the worst setup path moves from the link macro reads into
  their BIST capture flops (+0.484 ns) to the lookup, from
  ``u_table.u_lookup.c3_key[27]`` to ``u_table.ft_ren[3]`` (+0.409 ns).
- In the scan modes the worst item becomes the register-port crossing from
  ``u_reg_if.addr_q[1]`` to ``u_reg_core.rdata_q[31]``, held to 8 ns, which
  fell from +1.538 to +1.145 ns. The reset path from ``rst_core_n`` fell from
  +1.357 to +1.185 ns.
- Hold moved by 1 ps at the fast corner. Slow-corner hold improved, since the
  added capacitance slows the early paths.

Applied to the sign-off figures, the 1.0 um fill would leave about +0.46 ns
of setup in func mode, +1.0 ns in the scan modes and +0.083 ns of hold. All
stay met.

Fill further from signal wires
------------------------------

Signal wires in the GDS are the top cell's own shapes narrower than the
0.44 um Metal1 rail. We kept the fill 2.0 um and then 1.5 um off them, and
1.0 um off everything else as before
(``scripts/fill_density.py`` on the frozen merged GDS, four processes). The
global densities below are the script's own.

========  ======  ======  ======  ======  ======  =============================
space     Metal1  Metal2  Metal3  Metal4  Metal5  density deck
========  ======  ======  ======  ======  ======  =============================
1.0 um    45.6%   41.6%   42.8%   47.6%   46.4%   passes (Fill 01)
1.5 um    41.6%   38.0%   39.7%   44.0%   43.4%   passes
2.0 um    41.3%   35.9%   37.9%   41.5%   40.8%   fails M2Fil.h and M3Fil.h
========  ======  ======  ======  ======  ======  =============================

The deck was the kit's ``run_drc.py --density_only --density_thr=2`` (about
4.5 minutes each). At 2.0 um it ended with::

    Violated rules are : {'M2Fil.h', 'M3Fil.h'}

At 1.5 um the signal capacitance rises by 5.9% instead of 8.4%, and the fill
gives back 48 of the 75 ps in func mode and 84 of the 212 ps in the scan
modes. Commit 503cae7 takes the 1.5 um space into ``scripts/fill_density.py``.
Most of the remaining cost is fill above and below the wires on the
neighbouring layers, which a same-layer space does not reach.

Not done
--------

- The kit's main deck and a sign-off run were not run on the 1.5 um fill, only
  the density deck. The next whole sign-off checks it.
- The figures use the flow's extraction, not sign-off's, and floating fill
  was not modelled.
- Activ fill has no effect on the wire parasitics and was left out.
