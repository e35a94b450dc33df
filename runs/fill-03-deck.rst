Fill 03: fill under the whole deck, and its timing on the 1.0.1 layout
======================================================================

Release 1.0 failed the kit's fill width rule on 212 pieces of metal fill
(``M2Fil.a1`` 166, ``M3Fil.a1`` 20, ``M4Fil.a1`` 24, ``M5Fil.a1`` 2, run
record Release 01). This run fixed the fill at its source and timed the
layout with the new fill.

Cause and fix
-------------

The fill script cuts a grid of squares by the keep-outs and opens each piece
by half the minimum width (shrink by 0.5 um, grow by 0.5 um). Where a
keep-out leaves a step in a piece, the opening keeps two parts that overlap
only near one corner, for example the Metal2 piece at (786.4, 900.4) um,
whose inner corners lie 0.86 um apart on the diagonal. The deck measures
width in the Euclidean metric and flags them. The script now drops every
piece that fails a width check of 1.00 um in that metric, before it drops
pieces that face each other across a narrow keep-out (commit 6d847b5).

=========  ====================  ====================  ==================
layer      pieces, 1.0           pieces, 1.0.1         density, 1.0.1
=========  ====================  ====================  ==================
Metal2     48,217                48,065                36.65%
Metal3     41,660                41,641                38.91%
Metal4     58,244                58,217                43.27%
Metal5     93,128                93,126                41.97%
=========  ====================  ====================  ==================

Metal1 and Activ fill are unchanged (36,033 and 35,920 pieces). Every layer
stays inside the kit's global limits of 35 to 60% (Activ 35 to 55%). The
1.5 um space to signal wires and the keep-outs of the clock trunk are
unchanged. The sign-off command's ``drc`` check with the kit's whole deck
and its density rules then passed on this GDS (``signoff run --only drc``,
31 minutes at 3 jobs, 0 markers in every report database, run record
Release 02 for the clean run).

Timing with the fill
--------------------

``make fill-timing FLOW_VARIANT=route THREADS=1``, the method of run record
Fill 02, now in all four modes: the Metal1 to Metal5 fill of the final GDS
is added to a copy of the routed database as grounded wires of VSS,
extracted with the flow's rules and timed at the slow and fast corners; the
same session without the fill gives the reference. The layout is that of
release 1.0 (the placement and routing did not change), with the new fill.

==============================  ========  ========  ======  ==================  ===================
figure (ns)                     no fill   fill      change  sign-off, no fill   sign-off with fill
==============================  ========  ========  ======  ==================  ===================
setup, func, slow               +0.701    +0.669    -0.032  +0.683              +0.651
setup, func, fast               +2.947    +2.937    -0.010  +3.069              +3.059
setup, mbist, slow              +0.701    +0.668    -0.033  +0.683              +0.650
setup, mbist, fast              +2.947    +2.937    -0.010  +3.069              +3.059
setup, shift and capture, slow  +1.555    +1.389    -0.166  +1.263              +1.097
setup, shift and capture, fast  +5.389    +5.323    -0.066  +5.631              +5.565
hold, every mode, fast          +0.058    +0.059    +0.001  +0.076              +0.076
hold, every mode, slow          +0.215    +0.243    +0.028  +0.239              +0.239
==============================  ========  ========  ======  ==================  ===================

The last column applies the change to the sign-off figure of the same
layout (run record Sign-off 03); a hold figure that the fill improves is
left at the sign-off value. The flow's extraction differs from sign-off's
by up to 0.3 ns, so we read the change and not the level. Shift and capture
gave the same figures, as did func and mbist.

Against Fill 02 (1.5 um space, frozen layout) the functional cost is 5 ps
higher and the scan cost 38 ps higher. In both scan modes the worst item,
with and without fill, is the register-port crossing held to 8 ns, from
``u_reg_if.addr_q[4]`` to ``u_reg_core.rdata_q[1]``. Every
figure stays met with the fill. The fill is still not part of the sign-off
extraction, which reads the DEF; this stays open.
