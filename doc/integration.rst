Roller-FQM integration notes
============================

``roller_fqm`` is delivered as a hard block: one flat layout in IHP SG13G2 with
14 SRAM macros, two clocks (``clk_core`` at 140 MHz, ``clk_reg`` at 30 MHz) and
one supply pair. These notes give what the chip team needs beyond the views.
The port behaviour is in the Roller-FQM interface and the design in the
Roller-FQM specification. The figures of the current layout stand in the tables
at the end, which ``make integration-figures`` writes from the last hand-off.
They come from the whole sign-off run of release 1.4.1, made by ``make
signoff`` from a clean checkout of commit 6bed335 (run record Release 04), and
from the views built from the same run. Those of releases 1.4, 1.3, 1.2.1,
1.2, 1.1.1 and 1.0.1 are in run records Release 03, Speed 02, Power 03,
Power 02, ECO 02 and Release 02. They must be written again after each new sign-off run.

Release 1.4.1
-------------

Release 1.4.1 replaces release 1.4 with the same ports, port budgets,
registers, outline, pins and supply taps, so a chip floorplan made for 1.4
takes it unchanged. Only the time at which the sweep frees an idle context
changes (Roller-FQM specification, Sweep and Context life): no context is
freed less than one pass after its last decision, so a flow whose packets
come closer than one pass keeps its context also when the mover moves its
entry. The ``clk_reg`` tree's upper levels now have the doubled trunk rule.
The cells, the clock tree, the routing and the timing model differ. The
workload power is 74.2 mW, and the block's own static drop is 0.658% on VDD
and 0.792% on VSS. The setup margin of the core clock is +0.059 ns and the
hold margin +0.049 ns at the fast corner. Release 1.4 is rebuilt from its
tag.

Release 1.4
-----------

Release 1.4 replaces release 1.3 with the same ports, port budgets, outline,
pins and supply taps, so a chip floorplan made for 1.3 takes it unchanged.
It adds the handling of soft errors and stuck bits in the flow table, which
software sees through ``STATUS`` [31:24] (0x02), ``STATUS`` [2] and [3] and
the new registers ``SCRUB_COUNT``, ``RECLAIM_COUNT`` and ``ROW_FAULT0`` to
``ROW_FAULT3`` (Roller-FQM interface, Register map). Without errors the block
behaves as release 1.3, cycle for cycle. The cells, the clock tree, the
routing and the timing model differ. The workload power is 73.3 mW, and the
block's own static drop is 0.652% on VDD and 0.712% on VSS. The setup margin
of the core clock is +0.106 ns and the hold margin +0.018 ns at the fast
corner. The memories' ``BIST_EN`` pins are now timed inside the block, so the
delivered SDC carries a maximum delay to them, which a chip-level timer must
accept as an exception with its reason. Release 1.3 is rebuilt from its tag.

Release 1.3
-----------

Release 1.3 is the 140 MHz grade of release 1.2.1. Its RTL, ports, port
budgets in nanoseconds, register file, ``STATUS`` [31:24] (0x01), outline,
pins and supply taps are those of 1.2.1, so a chip floorplan made for 1.1.1,
1.2 or 1.2.1 takes it unchanged. The cells, the clock tree, the routing and
the timing model differ. ``clk_core`` must be 7.143 ns or longer in the
functional and memory BIST modes; ``clk_reg`` and the test modes are as
before. Inside the block an output path has about 2.29 ns and a classifier
input about 3.59 ns of the period, and the crossings keep their 8 ns bound.
The memory BIST now runs at the core clock of 140 MHz, and ``mbist_done``
comes after the same 6,664 edges. The workload power at 140 MHz is 71.3 mW,
and the block's own static drop is 0.749% on VDD and 0.70% on VSS, so the tap currents below
are higher than those of 1.2.1 at 120 MHz. The setup margin of the core
clock is +0.021 ns at the slow corner, so the chip's clock source must not
add jitter or uncertainty beyond the specification's 0.25 ns. Release 1.2.1
is the 120 MHz grade and is rebuilt from its tag.

Release 1.2.1
-------------

Release 1.2.1 is release 1.2 with two memory cuts. A head read enables only
the link macro that holds its row, and each flow-table bank's data pins stay
low outside its writes. The ports, the port budgets, the register file and
``STATUS`` [31:24] (0x01) are those of 1.2 and 1.1.1, and so are the outline,
the pins and the supply taps, so a chip floorplan made for either takes 1.2.1
unchanged. The cells, the clock tree, the routing and the timing model differ.
The workload power is 60.5 mW, against 66.1 mW for 1.2, so the tap currents
below are lower. The block's own drop on VSS is higher (0.741% against
0.645%), with its worst point now at the dequeue registers, which leaves the
chip grid less of the specification's budget on that rail. Run record Speed 02
traced the rise to the placement of about 70 uA of one Metal1 rail's current at
the far end of a rail with a single feed, not to the grid.

Release 1.2
-----------

Release 1.2 is a new layout of the 1.1.1 function with clock gates on 3,364
registers that load rarely (Roller-FQM specification, section Clock gating).
The function at the ports and registers is that of 1.1.1, the port budgets are
the same, and ``STATUS`` [31:24] still reads 0x01, because that field names
the function and not the layout. The outline, the pin names, positions and layers and the supply taps
are those of 1.1.1, so a chip floorplan made for 1.1.1 takes 1.2 unchanged.
The cells, the clock tree, the routing and the timing model differ. The
workload power is 66.1 mW against 87.8 mW, so the tap currents and the drop
in the tables below are lower than those of 1.1.1.

The functional clock gates take ``scan_en`` on their test enable. A test
program must hold ``scan_en`` high for the whole of every shift, as before,
and low in capture, where the gates now work from their enables.

Views
-----

``make handoff`` builds every view from the layout and the sign-off run that
judged it, into ``build/handoff``:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``roller_fqm.gds``
     - the merged GDS with the density fill, the one that DRC and LVS judged
   * - ``roller_fqm.lef``
     - abstract: outline, signal pins, ten supply taps, obstructions
   * - ``roller_fqm_CORNER.lib``
     - timing model at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``
   * - ``roller_fqm.v``, ``roller_fqm.pg.v``
     - the final netlist as sign-off read it, without and with supplies
   * - ``spef/CORNER.spef``
     - sign-off's extraction of each corner (maximum RC at slow, minimum RC at
       fast)
   * - ``sdc/MODE_CORNER.sdc``
     - the constraints of each of the four modes at each corner, written by
       the timer as sign-off read them
   * - ``roller_fqm_supply.rst``
     - static drop, tap currents and electromigration of each rail
   * - ``model_vs_signoff.rst``
     - port slacks of the models against the sign-off run
   * - ``sdc_vs_signoff.rst``
     - port slacks under the written constraints against the sign-off run

The SDC files are written by the timer after it has read the sign-off
constraints of one mode on the routed layout, with that corner's parasitics and
the clock tree built. Each file stands alone and holds SDC commands only, and
its port delays name a register clock pin inside the block as
``-reference_pin``, the one whose clock arrival at that corner lies nearest the
mean of the registers. These pins exist only in the flat netlist, so the files
serve timing of the block from its netlist and SPEF. A chip team that times the
Liberty model instead cannot read them, and constrains the model's ports at the
chip level, where the model's clock paths carry the insertion delay up to the
registers.

The check of the constraints (``make handoff-sdc-check``) reads each file in a
fresh session on the final netlist with its corner's libraries and parasitics.
It fails on any warning, and on any port whose worst setup or hold slack differs
from the sign-off run's by more than 1 ps.

Outline and pins
----------------

The die is a rectangle with its origin at the lower left corner and the
core inset by 36.48 um at the west and east and 22.68 um at the north and
south (Roller-FQM specification, section RTL freeze and outline). The pin sides
below hold in orientation N. The block should be placed at a multiple of 0.48 um
in x and 0.42 um in y, so that its routing tracks stay on the chip's grid.

Every signal pin sits on the die edge, 1 um deep:

* classifier (``cls_``) on the west edge, on Metal3,
* buffer writer (``bw_``) and scheduler (``sch_``) on the east edge, on Metal3,
* register port (``reg_``) on the north edge, over the street between the
  second and third macro of the north row, on Metal2,
* clocks, resets, ``test_mode``, ``scan_`` and ``mbist_`` on the south edge,
  in the street between ``u_link4`` and ``u_link5``, on Metal2.

Every output is driven by a flop, and no output depends combinationally on an
input (Roller-FQM interface, section Conventions), so no path passes through the
block from an input to an output.

Keep-outs and routing over the block
------------------------------------

The block uses Metal1 to Metal5 for signals, TopMetal1 for its grid and its
``clk_core`` spine, and TopMetal2 for its supply straps and edge segments. The
density fill of the GDS covers the free space of every layer from Activ to
TopMetal2 over the whole core. Chip wires over the block would therefore short to
fill or straps, or couple into the clock spine, which the timing model does not
include.

The LEF closes every layer from Metal1 to TopMetal2 over the whole outline, and
leaves open only each pin and the strip between it and the die edge, on the
pin's own layer. For a signal pin that strip is the pin itself. For a supply tap
it is a 16 um wide strip of TopMetal2 from the tap to the north or south edge,
3.34 um long, through which the chip's supply wire reaches the tap. No chip wire
may cross the block, and feedthroughs must go around it.

The check of the LEF (``make handoff-lef-check``) reads the abstract back and
compares it with the routed DEF: the outline, every pin's shapes, its side and
layer by interface, the taps, and the obstructed area of each layer against the
outline less the pin strips. In the hand-off of run record Sign-off 03 the
router's own abstract, which closes every layer over
the pins as well, failed it with 220 faults, and a copy of our LEF with one VDD
tap removed failed it with 3.

Releases 1.2, 1.2.1 and 1.3 must drop into every chip floorplan made for release
1.1.1, so we hold the outline and pins of the 1.1.1 abstract in a table
(``tests/cases/lef_pins_1_1_1.txt``), written by ``scripts/lef_pins.py`` from
the hand-off LEF of the clean build of tag v1.1.1. The pin check
(``make handoff-pin-check``) runs in every ``make signoff`` after the views and
compares the new abstract with that table. It fails on a missing or extra pin, a
changed direction or use, a pin shape that is moved, resized or on another
layer, and a changed SIZE, ORIGIN, CLASS or FOREIGN. Obstructions are not
compared, because they follow the layout. The same build makes copies of the new
LEF with ``cls_key[0]`` one Metal3 track (0.42 um) higher and with ``reg_req``
on Metal4, and requires each to fail on that pin. The check passes on the
hand-off LEFs of 1.0.1 and 1.1.1 from that clean build, which are the same file
(209 pins, 217 shapes).

Supply
------

The supply enters only at ten taps on TopMetal2, five per rail, at the centres
of the edge segments in the die margin: VDD, VSS, VDD, VSS, VDD from west to
east along the north edge and VSS, VDD, VSS, VDD, VSS along the south edge
(Roller-FQM specification, section Power grid). The chip grid must reach every
tap. A tap left unconnected raises the drop and the current of its neighbours,
and neither was analysed.

The block's own static drop is given in the tables at the end, with the ideal
supply at the ten taps. Drops of the levels add, so the chip grid's share is
the specification's 2% at 1.25 times the workload power less the block's own
drop at that power. With the figures of release 1.4.1 the chip may drop 1.18%
on VDD and 1.01% on VSS up to the taps at 1.25 times the power, or 0.94% and
0.81% at the workload power itself.

The tap currents and drops rest on the power of the sign-off run, which is
taken at the typical corner from the insert-storm workload with the memories'
Liberty energies, and are estimates. The chip grid should be sized for the
electromigration limit at 1.25 times these currents, as the block was.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - mode
     - case analysis
     - clocks
   * - func
     - ``test_mode`` = 0, ``scan_en`` = 0, ``mbist_en`` = 0
     - ``clk_core`` 7.143 ns, ``clk_reg`` 33.333 ns
   * - shift
     - ``test_mode`` = 1, ``scan_en`` = 1
     - both 40 ns
   * - capture
     - ``test_mode`` = 1, ``scan_en`` = 0
     - both 40 ns
   * - mbist
     - ``test_mode`` = 0, ``mbist_en`` = 1
     - as func

``clk_core`` and ``clk_reg`` are asynchronous. Their frequencies and phases
need no relation, because every signal between them crosses through a
synchronizer or a qualified hold inside the block. They may come from
unrelated sources, and the chip must not balance them against each other. Setup
uncertainty is 0.25 ns and hold uncertainty 0.05 ns in every mode.
``clk_reg`` may be stopped, or not yet started, while ``clk_core`` runs. The
datapath does not use it, and the register port answers once ``clk_reg``
runs.

Each clock has its own tree inside the block, and the model gives its insertion
delay as minimum and maximum clock tree paths. The memories are clocked about
0.5 ns before the flops on purpose, so the minimum path of ``clk_core`` lies well
under the registers' mean arrival. Port budgets are counted from the mean
arrival at the registers, and the chip should balance its own flops to that
figure of each corner (tables at the end).

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low, asserted asynchronously and
released through two-flop synchronizers inside the block, so the chip may drive
them from any clock or none. Each must stay low for at least four ``clk_reg``
periods, 134 ns in the functional and BIST modes and 160 ns in the test modes.
They may be asserted in any order and overlap in any way, and no order of
release is required (Roller-FQM interface, section Resets).

``rst_core_n`` alone
  clears the datapath, the registers, the counters and the BIST status, and both
  ends of the register handshake. The datapath leaves reset six ``clk_core``
  edges after the pin rises and runs its initialization sweep of 512 cycles.
  ``cls_ready`` and ``sch_deq_ready`` stay low until the sweep ends, and a held
  register request is done after it.

``rst_reg_n`` alone
  abandons the register access in progress, clears ``reg_rdata``, and leaves
  the registers and the traffic alone. A request raised after the release is
  taken at the fifth ``clk_reg`` edge after the pin at the earliest.

In ``test_mode`` the synchronizers are bypassed, so the tester drives every
reset directly.

Test
----

Scan uses eight chains, stitched by location after placement, with one
scan-enable ``scan_en`` and ``test_mode`` held at 1 in both scan modes:

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - chains
     - clock
     - flops each
     - pins
   * - 0 to 6
     - ``clk_core``
     - 1,081 or 1,082
     - ``scan_in[0]`` to ``[6]``, ``scan_out[0]`` to ``[6]``
   * - 7
     - ``clk_reg``
     - 85
     - ``scan_in[7]``, ``scan_out[7]``

Scan inputs and outputs are timed against a quarter of their clock's period.
The lengths are those that the scan simulation traced in the final netlist of
this layout, and they change with each new netlist.

The memory BIST tests all 14 macros in parallel at ``clk_core``:

1. Raise ``mbist_en`` (asynchronous, synchronized inside) and hold it. The
   datapath is held in reset, and ``cls_ready`` and ``sch_deq_ready`` fall.
2. ``mbist_done`` rises at the 6,664th ``clk_core`` edge after the first edge
   that samples ``mbist_en`` = 1, about 47.6 us at 140 MHz. ``mbist_fail`` is
   valid with it and is 1 if any macro failed. ``BIST_STATUS`` names the
   failing macros over the register port.
3. Lower ``mbist_en`` once ``mbist_done`` has been seen. The datapath leaves
   reset four edges later, or nine after a run abandoned by an early fall,
   and runs the initialization sweep before its ports open again (Roller-FQM
   interface, section Memory BIST, gives the edge of the first ready).

``mbist_done`` and ``mbist_fail`` are levels that hold until the next run or
``rst_core_n``.

The hand-off run simulates the final netlist: a shift through every chain, and
a full BIST run that must end at edge 6,664 with every macro passing. A copy
with one chain broken and 24 runs with a stuck read bit in one macro port each
must fail.

Timing model
------------

Each corner's model was written in a session with that corner alone, from
sign-off's extraction of that corner and from the layout constraints without
their driving cells. Those constraints leave ``test_mode``, ``scan_en`` and
``mbist_en`` free, so one model holds the arcs of all four modes at the
functional clocks. The arcs include the block's 5% OCV derate, so the chip
analysis must not derate the model's instance again.

The model leaves out:

* exceptions with ``-through`` or ``-to``, which the router's model writer
  drops, so the model may be tighter than the block,
* hold arcs of ``rst_core_n``, ``rst_reg_n`` and ``mbist_en``, which are
  asynchronous and keep only their 8 ns setup bound,
* paths inside the block, which sign-off judged, and crosstalk from chip
  wires, which the obstructions exclude.

``scan_en`` and ``test_mode`` have arcs to every flop, though every sign-off
mode holds them constant. In the shift mode these arcs make the model's worst
scan input 4.8 ns more pessimistic than sign-off at the slow corner in the
hand-off of run record Sign-off 03, with 23.1 ns of slack left in the 40 ns
period.

The check of the models (``make handoff-model-check``) times each model with
the sign-off run's driver, load, clocks and port budgets, shifted from the mean
register arrival to the clock pins, and compares each interface's worst setup,
hold and clock-to-output slack with the sign-off run's. In the hand-off of
run record Sign-off 03, outputs differed by 0.042 ns at most and functional
inputs by 0.007 ns at most, except the classifier inputs' setup at the slow
corner, where the model is 1.77 ns more pessimistic. The model was never
more than 6 ps optimistic. The comparison uses 1.05 and 0.95 times the mean arrival for the late and
early reference, which is exact only if the 5% derate applies to every delay of
the clock path. The sign-off run lists only the worst path of each endpoint,
so an input path that is not the worst at its endpoint is not compared.

Estimates
---------

These figures rest on a model of the memories and are estimates:

* the tap currents, static drops and electromigration shares, through the
  typical-corner power of the workload with the memories' Liberty energies,
* the clock and port figures through the memories' Liberty timing at each
  corner, which the kit gives at -55 C for the fast corner and not at -40 C.

The sign-off DRC and LVS treat the memories as black boxes. Their contents in
the GDS are the kit's own and were not checked by this project, except for the
grid finding below.

DRC of the delivered GDS
------------------------

The block's own shapes, fill included, pass the kit's whole KLayout deck with
its extra rules and density rules. The same deck run on the GDS with the
memories opened finds one rule broken, ``metal1_pin_Offgrid``, at 4,096 points.
Every one lies inside the kit's single-port memory
``RM_IHPSG13_1P_256x64_c2_bm_bist``: its bit-line driver cell
``RM_IHPSG13_1P_BLDRV`` draws 256 Metal1 pin-purpose shapes (layer 8/2) of
0.6 x 0.6 um at x = 0.001 um in the cell, off the 5 nm grid, and each of the
four table memories brings their 1,024 corners. The kit's own GDS of that
memory, run alone through the deck, gives the same 1,024 markers and no other;
the drawn Metal1 (8/0) of the cell is on the grid, and the two-port memories
have no such shape. The block cannot correct a view of the kit, so before
tapeout the chip team must obtain a corrected view of this memory from the
kit's maintainers, or agree with the foundry how these pin-purpose shapes are
treated. ``scripts/offgrid_pins.py`` lists such shapes in any GDS.

.. include:: integration_figures.rst
