.. Written by scripts/integration_figures.py from the hand-off views and the sign-off
   run named below. Rebuild it with make integration-figures and do not edit it.

Figures of the current layout
=============================

Every figure below comes from the release 1.1 sign-off run of make signoff from a clean checkout of commit e0e788c (run record ECO 01),
and from the hand-off views built from it, on the layout whose DEF has sha256
4329a85822d18847.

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

Workload power 87.8 mW at 1.2 V. Each tap is a 16 x 16 um TopMetal2 pin.

====  =====  =======  =======  ============  =============
rail  edge   x (um)   y (um)   current (mA)  at 1.25x (mA)
====  =====  =======  =======  ============  =============
VDD   south  758.01   11.34    13.65         17.06
VDD   south  1724.05  11.34    16.23         20.29
VDD   north  274.99   1538.46  12.21         15.26
VDD   north  1241.03  1538.46  14.58         18.23
VDD   north  2207.07  1538.46  16.47         20.59
VSS   south  274.99   11.34    10.49         13.11
VSS   south  1241.03  11.34    12.69         15.86
VSS   south  2207.07  11.34    13.77         17.21
VSS   north  758.01   1538.46  15.93         19.91
VSS   north  1724.05  1538.46  20.25         25.31
====  =====  =======  =======  ============  =============

Block drop
----------

====  ================  =================  ==================
rail  static drop (mV)  of the supply (%)  at 1.25x power (%)
====  ================  =================  ==================
VDD   9.42              0.785              0.982
VSS   9.90              0.825              1.032
====  ================  =================  ==================

Clocks
------

Mean arrival and port skew are the sign-off run's, in the func mode, over the registers that
sign-off counts at the ports. The model's clock tree paths are its min and max tables at the
smallest clock transition.

===============  ========  =================  ==============  ==============  ==============
corner           clock     mean arrival (ns)  port skew (ns)  model min (ns)  model max (ns)
===============  ========  =================  ==============  ==============  ==============
slow_1p08V_125C  clk_core  1.238              0.25495         0.591           1.412
slow_1p08V_125C  clk_reg   1.308              0.026119        1.197           1.228
typ_1p20V_25C    clk_core  0.787              0.15654         0.371           0.907
typ_1p20V_25C    clk_reg   0.843              0.0063284       0.780           0.789
fast_1p32V_m40C  clk_core  0.530              0.10696         0.249           0.624
fast_1p32V_m40C  clk_reg   0.590              0.0047036       0.551           0.561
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
func slow_1p08V_125C   buffer writer    clock to output, early     0.527     0.498    -0.030  bw_valid
func slow_1p08V_125C   buffer writer    clock to output, late      2.390     2.377    -0.034  bw_valid
func slow_1p08V_125C   classifier       clock to output, early     0.847     0.834    -0.013  cls_ready
func slow_1p08V_125C   classifier       clock to output, late      2.406     2.394    -0.012  cls_ready
func slow_1p08V_125C   classifier       input hold                 0.477     0.479    +0.002  (interface)
func slow_1p08V_125C   classifier       input setup                2.714     0.944    -1.771  (interface)
func slow_1p08V_125C   memory BIST      clock to output, early     0.865     0.842    -0.023  mbist_fail
func slow_1p08V_125C   memory BIST      clock to output, late      4.768     4.773    +0.006  mbist_done
func slow_1p08V_125C   register         clock to output, early     0.468     0.433    -0.035  reg_rdata[20]
func slow_1p08V_125C   register         clock to output, late     17.332    17.299    -0.042  reg_rdata[20]
func slow_1p08V_125C   register         input hold                 0.411     0.412    +0.001  (interface)
func slow_1p08V_125C   register         input setup               15.729    15.735    +0.006  (interface)
func slow_1p08V_125C   scheduler        clock to output, early     0.494     0.463    -0.031  sch_evt_ctx[1]
func slow_1p08V_125C   scheduler        clock to output, late      2.442     2.426    -0.036  sch_evt_ctx[1]
func slow_1p08V_125C   scheduler        input hold                 0.495     0.496    +0.001  (interface)
func slow_1p08V_125C   scheduler        input setup                1.867     1.873    +0.005  (interface)
func typ_1p20V_25C     buffer writer    clock to output, early     0.312     0.293    -0.019  bw_valid
func typ_1p20V_25C     buffer writer    clock to output, late      2.822     2.812    -0.022  bw_drop
func typ_1p20V_25C     classifier       clock to output, early     0.474     0.463    -0.011  cls_ready
func typ_1p20V_25C     classifier       clock to output, late      2.841     2.831    -0.009  cls_ready
func typ_1p20V_25C     classifier       input hold                 0.267     0.268    +0.001  (interface)
func typ_1p20V_25C     classifier       input setup                2.490     2.483    -0.007  (interface)
func typ_1p20V_25C     memory BIST      clock to output, early     0.490     0.480    -0.010  mbist_fail
func typ_1p20V_25C     memory BIST      clock to output, late      5.266     5.260    -0.009  mbist_fail
func typ_1p20V_25C     register         clock to output, early     0.274     0.251    -0.023  reg_rdata[16]
func typ_1p20V_25C     register         clock to output, late     17.618    17.595    -0.028  reg_rdata[20]
func typ_1p20V_25C     register         input hold                 0.228     0.227    -0.000  (interface)
func typ_1p20V_25C     register         input setup               16.630    16.634    +0.004  (interface)
func typ_1p20V_25C     scheduler        clock to output, early     0.297     0.278    -0.020  sch_evt_ctx[1]
func typ_1p20V_25C     scheduler        clock to output, late      2.847     2.836    -0.023  sch_evt_ctx[1]
func typ_1p20V_25C     scheduler        input hold                 0.249     0.249    +0.000  (interface)
func typ_1p20V_25C     scheduler        input setup                2.735     2.738    +0.003  (interface)
func fast_1p32V_m40C   buffer writer    clock to output, early     0.190     0.177    -0.013  bw_valid
func fast_1p32V_m40C   buffer writer    clock to output, late      3.069     3.060    -0.015  bw_valid
func fast_1p32V_m40C   classifier       clock to output, early     0.283     0.274    -0.009  cls_ready
func fast_1p32V_m40C   classifier       clock to output, late      3.086     3.078    -0.008  cls_ready
func fast_1p32V_m40C   classifier       input hold                 0.159     0.159    +0.000  (interface)
func fast_1p32V_m40C   classifier       input setup                3.336     3.336    +0.001  (interface)
func fast_1p32V_m40C   memory BIST      clock to output, early     0.298     0.290    -0.007  mbist_fail
func fast_1p32V_m40C   memory BIST      clock to output, late      5.542     5.535    -0.008  mbist_fail
func fast_1p32V_m40C   register         clock to output, early     0.163     0.147    -0.016  reg_rdata[26]
func fast_1p32V_m40C   register         clock to output, late     17.781    17.763    -0.020  reg_rdata[26]
func fast_1p32V_m40C   register         input hold                 0.127     0.124    -0.002  (interface)
func fast_1p32V_m40C   register         input setup               17.144    17.148    +0.003  (interface)
func fast_1p32V_m40C   scheduler        clock to output, early     0.183     0.171    -0.013  sch_evt_ctx[1]
func fast_1p32V_m40C   scheduler        clock to output, late      3.080     3.071    -0.016  sch_evt_ctx[1]
func fast_1p32V_m40C   scheduler        input hold                 0.118     0.118    +0.000  (interface)
func fast_1p32V_m40C   scheduler        input setup                3.206     3.208    +0.002  (interface)
shift slow_1p08V_125C  scan             clock to output, early     0.763     0.735    -0.029  scan_out[1]
shift slow_1p08V_125C  scan             clock to output, late     28.194    28.204    -0.012  scan_out[7]
shift slow_1p08V_125C  scan             input hold                 0.400     0.401    +0.001  (interface)
shift slow_1p08V_125C  scan             input setup               27.941    23.148    -4.793  (interface)
shift typ_1p20V_25C    scan             clock to output, early     0.432     0.419    -0.013  scan_out[1]
shift typ_1p20V_25C    scan             clock to output, late     28.794    28.798    -0.012  scan_out[1]
shift typ_1p20V_25C    scan             input hold                 0.238     0.239    +0.001  (interface)
shift typ_1p20V_25C    scan             input setup               28.713    25.695    -3.018  (interface)
shift fast_1p32V_m40C  scan             clock to output, early     0.265     0.256    -0.009  scan_out[1]
shift fast_1p32V_m40C  scan             clock to output, late     29.127    29.129    -0.009  scan_out[1]
shift fast_1p32V_m40C  scan             input hold                 0.132     0.132    -0.000  (interface)
shift fast_1p32V_m40C  scan             input setup               29.137    27.134    -2.004  (interface)
=====================  ===============  ======================  ========  ========  ========  ==============
