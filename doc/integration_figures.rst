.. Written by scripts/integration_figures.py from the hand-off views and the sign-off
   run named below. Rebuild it with make integration-figures and do not edit it.

Figures of the current layout
=============================

Every figure below comes from release 1.4 sign-off run of make signoff from a clean checkout of commit e2d7b53 (run record Release 03),
and from the hand-off views built from it, on the layout whose DEF has sha256
2b4520984d2fc570.

Pins
----

Die 2482.08 x 1549.80 um, origin at the lower left corner.

=============  =====  =========  ====  ====================
interface      edge   layer      pins  span (um)
=============  =====  =========  ====  ====================
buffer writer  east   Metal3     14    y 608.16 to 694.26
classifier     west   Metal3     52    y 608.16 to 939.54
clocks         south  Metal2     2     x 1091.52 to 1099.68
register port  north  Metal2     79    x 1000.80 to 1198.56
resets         south  Metal2     2     x 1083.84 to 1107.84
scheduler      east   Metal3     37    y 700.98 to 939.54
supply         north  TopMetal2  5     x 274.99 to 2207.07
supply         south  TopMetal2  5     x 274.99 to 2207.07
test           south  Metal2     21    x 1003.68 to 1195.68
=============  =====  =========  ====  ====================

Supply taps
-----------

Workload power 73.3 mW at 1.2 V. Each tap is a 16 x 16 um TopMetal2 pin.

====  =====  =======  =======  ============  =============
rail  edge   x (um)   y (um)   current (mA)  at 1.25x (mA)
====  =====  =======  =======  ============  =============
VDD   south  758.01   11.34    10.43         13.04
VDD   south  1724.05  11.34    13.31         16.64
VDD   north  274.99   1538.46  10.71         13.39
VDD   north  1241.03  1538.46  11.45         14.31
VDD   north  2207.07  1538.46  15.20         19.00
VSS   south  274.99   11.34    8.36          10.45
VSS   south  1241.03  11.34    9.65          12.06
VSS   south  2207.07  11.34    12.01         15.01
VSS   north  758.01   1538.46  13.35         16.69
VSS   north  1724.05  1538.46  17.73         22.16
====  =====  =======  =======  ============  =============

Block drop
----------

====  ================  =================  ==================
rail  static drop (mV)  of the supply (%)  at 1.25x power (%)
====  ================  =================  ==================
VDD   7.82              0.652              0.815
VSS   8.54              0.712              0.890
====  ================  =================  ==================

Clocks
------

Mean arrival and port skew are the sign-off run's, in the func mode, over the registers that
sign-off counts at the ports. The model's clock tree paths are its min and max tables at the
smallest clock transition.

===============  ========  =================  ==============  ==============  ==============
corner           clock     mean arrival (ns)  port skew (ns)  model min (ns)  model max (ns)
===============  ========  =================  ==============  ==============  ==============
slow_1p08V_125C  clk_core  1.531              0.27652         0.530           1.874
slow_1p08V_125C  clk_reg   1.279              0.0080391       1.108           1.120
typ_1p20V_25C    clk_core  0.969              0.17572         0.335           1.193
typ_1p20V_25C    clk_reg   0.800              0.0049218       0.702           0.710
fast_1p32V_m40C  clk_core  0.649              0.12336         0.229           0.822
fast_1p32V_m40C  clk_reg   0.534              0.0062681       0.478           0.487
===============  ========  =================  ==============  ==============  ==============

Model against sign-off
----------------------

Worst port slack of each interface under the sign-off run's budgets, in the model and in
the sign-off run. The worst gap of an output is taken port by port, that of an input over
the interface.

=====================  ===============  ======================  ========  ========  ========  ==============
mode and corner        interface        figure                  sign-off  model     worst     at port
                                                                slack ns  slack ns  gap ns
=====================  ===============  ======================  ========  ========  ========  ==============
func slow_1p08V_125C   buffer writer    clock to output, early     0.491     0.443    -0.047  bw_cell[10]
func slow_1p08V_125C   buffer writer    clock to output, late      1.477     1.436    -0.048  bw_cell[2]
func slow_1p08V_125C   classifier       clock to output, early     0.933     0.910    -0.023  cls_ready
func slow_1p08V_125C   classifier       clock to output, late      1.094     1.072    -0.022  cls_ready
func slow_1p08V_125C   classifier       input hold                 0.441     0.442    +0.001  (interface)
func slow_1p08V_125C   classifier       input setup                0.211     0.216    +0.005  (interface)
func slow_1p08V_125C   memory BIST      clock to output, early     0.694     0.659    -0.036  mbist_fail
func slow_1p08V_125C   memory BIST      clock to output, late      3.978     3.953    -0.036  mbist_fail
func slow_1p08V_125C   register         clock to output, early     0.468     0.436    -0.032  reg_rdata[18]
func slow_1p08V_125C   register         clock to output, late     17.229    17.200    -0.042  reg_rdata[18]
func slow_1p08V_125C   register         input hold                 0.356     0.358    +0.002  (interface)
func slow_1p08V_125C   register         input setup               15.988    15.997    +0.009  (interface)
func slow_1p08V_125C   scheduler        clock to output, early     0.434     0.386    -0.048  sch_evt_ctx[2]
func slow_1p08V_125C   scheduler        clock to output, late      1.435     1.396    -0.053  sch_evt_ctx[2]
func slow_1p08V_125C   scheduler        input hold                 0.727     0.727    +0.001  (interface)
func slow_1p08V_125C   scheduler        input setup                1.012     1.017    +0.005  (interface)
func typ_1p20V_25C     buffer writer    clock to output, early     0.260     0.229    -0.031  bw_cell[2]
func typ_1p20V_25C     buffer writer    clock to output, late      1.818     1.791    -0.032  bw_cell[10]
func typ_1p20V_25C     classifier       clock to output, early     0.506     0.487    -0.018  cls_ready
func typ_1p20V_25C     classifier       clock to output, late      1.595     1.578    -0.016  cls_ready
func typ_1p20V_25C     classifier       input hold                 0.263     0.264    +0.001  (interface)
func typ_1p20V_25C     classifier       input setup                1.491     1.493    +0.002  (interface)
func typ_1p20V_25C     memory BIST      clock to output, early     0.384     0.359    -0.025  mbist_fail
func typ_1p20V_25C     memory BIST      clock to output, late      4.438     4.420    -0.023  mbist_fail
func typ_1p20V_25C     register         clock to output, early     0.273     0.254    -0.019  reg_rdata[18]
func typ_1p20V_25C     register         clock to output, late     17.559    17.539    -0.028  reg_rdata[18]
func typ_1p20V_25C     register         input hold                 0.191     0.191    -0.000  (interface)
func typ_1p20V_25C     register         input setup               16.791    16.798    +0.007  (interface)
func typ_1p20V_25C     scheduler        clock to output, early     0.250     0.218    -0.032  sch_cell[11]
func typ_1p20V_25C     scheduler        clock to output, late      1.787     1.761    -0.034  sch_evt_ctx[4]
func typ_1p20V_25C     scheduler        input hold                 0.402     0.403    +0.001  (interface)
func typ_1p20V_25C     scheduler        input setup                1.688     1.691    +0.003  (interface)
func fast_1p32V_m40C   buffer writer    clock to output, early     0.147     0.125    -0.022  bw_cell[10]
func fast_1p32V_m40C   buffer writer    clock to output, late      2.002     1.982    -0.023  bw_cell[10]
func fast_1p32V_m40C   classifier       clock to output, early     0.289     0.276    -0.014  cls_ready
func fast_1p32V_m40C   classifier       clock to output, late      1.878     1.864    -0.014  cls_ready
func fast_1p32V_m40C   classifier       input hold                 0.154     0.154    +0.000  (interface)
func fast_1p32V_m40C   classifier       input setup                2.214     2.217    +0.002  (interface)
func fast_1p32V_m40C   memory BIST      clock to output, early     0.223     0.206    -0.017  mbist_fail
func fast_1p32V_m40C   memory BIST      clock to output, late      4.693     4.679    -0.019  mbist_fail
func fast_1p32V_m40C   register         clock to output, early     0.164     0.153    -0.012  reg_rdata[18]
func fast_1p32V_m40C   register         clock to output, late     17.747    17.732    -0.020  reg_rdata[18]
func fast_1p32V_m40C   register         input hold                 0.108     0.105    -0.003  (interface)
func fast_1p32V_m40C   register         input setup               17.260    17.266    +0.005  (interface)
func fast_1p32V_m40C   scheduler        clock to output, early     0.145     0.124    -0.022  sch_cell[11]
func fast_1p32V_m40C   scheduler        clock to output, late      1.982     1.964    -0.023  sch_evt_ctx[2]
func fast_1p32V_m40C   scheduler        input hold                 0.220     0.220    +0.000  (interface)
func fast_1p32V_m40C   scheduler        input setup                2.063     2.066    +0.002  (interface)
shift slow_1p08V_125C  scan             clock to output, early     0.885     0.861    -0.024  scan_out[2]
shift slow_1p08V_125C  scan             clock to output, late     28.153    28.150    -0.026  scan_out[2]
shift slow_1p08V_125C  scan             input hold                 0.329     0.330    +0.001  (interface)
shift slow_1p08V_125C  scan             input setup               28.255    23.149    -5.107  (interface)
shift typ_1p20V_25C    scan             clock to output, early     0.494     0.475    -0.019  scan_out[2]
shift typ_1p20V_25C    scan             clock to output, late     28.785    28.781    -0.017  scan_out[2]
shift typ_1p20V_25C    scan             input hold                 0.195     0.195    +0.001  (interface)
shift typ_1p20V_25C    scan             input setup               28.836    25.742    -3.094  (interface)
shift fast_1p32V_m40C  scan             clock to output, early     0.296     0.283    -0.014  scan_out[2]
shift fast_1p32V_m40C  scan             clock to output, late     29.152    29.147    -0.013  scan_out[0]
shift fast_1p32V_m40C  scan             input hold                 0.114     0.114    -0.000  (interface)
shift fast_1p32V_m40C  scan             input setup               29.167    27.168    -1.999  (interface)
=====================  ===============  ======================  ========  ========  ========  ==============
