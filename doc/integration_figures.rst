.. Written by scripts/integration_figures.py from the hand-off views and the sign-off
   run named below. Rebuild it with make integration-figures and do not edit it.

Figures of the current layout
=============================

Every figure below comes from release 1.4.1 sign-off run of make signoff from a clean checkout of commit 6bed335 (run record Release 04),
and from the hand-off views built from it, on the layout whose DEF has sha256
45000c4e21573574.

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

Workload power 74.2 mW at 1.2 V. Each tap is a 16 x 16 um TopMetal2 pin.

====  =====  =======  =======  ============  =============
rail  edge   x (um)   y (um)   current (mA)  at 1.25x (mA)
====  =====  =======  =======  ============  =============
VDD   south  758.01   11.34    10.52         13.15
VDD   south  1724.05  11.34    13.33         16.66
VDD   north  274.99   1538.46  10.93         13.66
VDD   north  1241.03  1538.46  11.59         14.49
VDD   north  2207.07  1538.46  15.43         19.29
VSS   south  274.99   11.34    8.41          10.51
VSS   south  1241.03  11.34    9.66          12.07
VSS   south  2207.07  11.34    11.99         14.99
VSS   north  758.01   1538.46  13.69         17.11
VSS   north  1724.05  1538.46  18.07         22.59
====  =====  =======  =======  ============  =============

Block drop
----------

====  ================  =================  ==================
rail  static drop (mV)  of the supply (%)  at 1.25x power (%)
====  ================  =================  ==================
VDD   7.89              0.657              0.822
VSS   9.50              0.791              0.989
====  ================  =================  ==================

Clocks
------

Mean arrival and port skew are the sign-off run's, in the func mode, over the registers that
sign-off counts at the ports. The model's clock tree paths are its min and max tables at the
smallest clock transition.

===============  ========  =================  ==============  ==============  ==============
corner           clock     mean arrival (ns)  port skew (ns)  model min (ns)  model max (ns)
===============  ========  =================  ==============  ==============  ==============
slow_1p08V_125C  clk_core  1.543              0.2784          0.534           1.776
slow_1p08V_125C  clk_reg   2.165              0.0092861       2.060           2.078
typ_1p20V_25C    clk_core  0.978              0.17382         0.338           1.151
typ_1p20V_25C    clk_reg   1.356              0.016751        1.285           1.312
fast_1p32V_m40C  clk_core  0.655              0.11851         0.232           0.795
fast_1p32V_m40C  clk_reg   0.919              0.032257        0.859           0.900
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
func slow_1p08V_125C   buffer writer    clock to output, early     0.350     0.296    -0.053  bw_valid
func slow_1p08V_125C   buffer writer    clock to output, late      1.662     1.612    -0.058  bw_valid
func slow_1p08V_125C   classifier       clock to output, early     0.857     0.829    -0.028  cls_ready
func slow_1p08V_125C   classifier       clock to output, late      1.203     1.175    -0.028  cls_ready
func slow_1p08V_125C   classifier       input hold                 0.603     0.604    +0.001  (interface)
func slow_1p08V_125C   classifier       input setup                0.059     0.064    +0.005  (interface)
func slow_1p08V_125C   memory BIST      clock to output, early     0.755     0.722    -0.033  mbist_fail
func slow_1p08V_125C   memory BIST      clock to output, late      3.956     3.931    -0.034  mbist_fail
func slow_1p08V_125C   register         clock to output, early     0.498     0.422    -0.076  reg_rdata[15]
func slow_1p08V_125C   register         clock to output, late     17.253    17.180    -0.083  reg_rdata[18]
func slow_1p08V_125C   register         input hold                 0.401     0.397    -0.005  (interface)
func slow_1p08V_125C   register         input setup               15.423    15.429    +0.006  (interface)
func slow_1p08V_125C   scheduler        clock to output, early     0.284     0.227    -0.057  sch_evt_valid
func slow_1p08V_125C   scheduler        clock to output, late      1.284     1.252    -0.062  sch_evt_valid
func slow_1p08V_125C   scheduler        input hold                 0.832     0.841    +0.009  (interface)
func slow_1p08V_125C   scheduler        input setup                0.691     0.695    +0.004  (interface)
func typ_1p20V_25C     buffer writer    clock to output, early     0.194     0.158    -0.035  bw_cell[4]
func typ_1p20V_25C     buffer writer    clock to output, late      1.922     1.889    -0.037  bw_valid
func typ_1p20V_25C     classifier       clock to output, early     0.471     0.449    -0.021  cls_ready
func typ_1p20V_25C     classifier       clock to output, late      1.653     1.633    -0.020  cls_ready
func typ_1p20V_25C     classifier       input hold                 0.365     0.366    +0.001  (interface)
func typ_1p20V_25C     classifier       input setup                1.446     1.449    +0.003  (interface)
func typ_1p20V_25C     memory BIST      clock to output, early     0.418     0.394    -0.023  mbist_fail
func typ_1p20V_25C     memory BIST      clock to output, late      4.432     4.414    -0.023  mbist_fail
func typ_1p20V_25C     register         clock to output, early     0.289     0.242    -0.047  reg_rdata[6]
func typ_1p20V_25C     register         clock to output, late     17.572    17.525    -0.053  reg_rdata[18]
func typ_1p20V_25C     register         input hold                 0.214     0.213    -0.000  (interface)
func typ_1p20V_25C     register         input setup               16.452    16.456    +0.004  (interface)
func typ_1p20V_25C     scheduler        clock to output, early     0.148     0.110    -0.038  sch_evt_valid
func typ_1p20V_25C     scheduler        clock to output, late      1.694     1.672    -0.039  sch_evt_valid
func typ_1p20V_25C     scheduler        input hold                 0.475     0.481    +0.006  (interface)
func typ_1p20V_25C     scheduler        input setup                1.505     1.507    +0.003  (interface)
func fast_1p32V_m40C   buffer writer    clock to output, early     0.111     0.087    -0.024  bw_cell[0]
func fast_1p32V_m40C   buffer writer    clock to output, late      2.061     2.038    -0.025  bw_valid
func fast_1p32V_m40C   classifier       clock to output, early     0.275     0.261    -0.015  cls_ready
func fast_1p32V_m40C   classifier       clock to output, late      1.903     1.887    -0.016  cls_ready
func fast_1p32V_m40C   classifier       input hold                 0.231     0.231    +0.000  (interface)
func fast_1p32V_m40C   classifier       input setup                2.216     2.217    +0.002  (interface)
func fast_1p32V_m40C   memory BIST      clock to output, early     0.241     0.225    -0.016  mbist_fail
func fast_1p32V_m40C   memory BIST      clock to output, late      4.698     4.683    -0.018  mbist_fail
func fast_1p32V_m40C   register         clock to output, early     0.172     0.139    -0.033  reg_rdata[5]
func fast_1p32V_m40C   register         clock to output, late     17.754    17.721    -0.036  reg_rdata[5]
func fast_1p32V_m40C   register         input hold                 0.117     0.115    -0.002  (interface)
func fast_1p32V_m40C   register         input setup               17.032    17.034    +0.002  (interface)
func fast_1p32V_m40C   scheduler        clock to output, early     0.079     0.054    -0.025  sch_evt_valid
func fast_1p32V_m40C   scheduler        clock to output, late      1.917     1.901    -0.027  sch_evt_valid
func fast_1p32V_m40C   scheduler        input hold                 0.270     0.275    +0.004  (interface)
func fast_1p32V_m40C   scheduler        input setup                1.949     1.952    +0.002  (interface)
shift slow_1p08V_125C  scan             clock to output, early     0.979     0.958    -0.040  scan_out[7]
shift slow_1p08V_125C  scan             clock to output, late     27.783    27.796    -0.040  scan_out[7]
shift slow_1p08V_125C  scan             input hold                 0.431     0.430    -0.001  (interface)
shift slow_1p08V_125C  scan             input setup               27.781    23.403    -4.378  (interface)
shift typ_1p20V_25C    scan             clock to output, early     0.545     0.529    -0.028  scan_out[7]
shift typ_1p20V_25C    scan             clock to output, late     28.591    28.596    -0.025  scan_out[7]
shift typ_1p20V_25C    scan             input hold                 0.241     0.240    -0.001  (interface)
shift typ_1p20V_25C    scan             input setup               28.580    25.855    -2.725  (interface)
shift fast_1p32V_m40C  scan             clock to output, early     0.324     0.311    -0.020  scan_out[7]
shift fast_1p32V_m40C  scan             clock to output, late     29.041    29.042    -0.021  scan_out[7]
shift fast_1p32V_m40C  scan             input hold                 0.124     0.124    -0.000  (interface)
shift fast_1p32V_m40C  scan             input setup               29.031    27.254    -1.776  (interface)
=====================  ===============  ======================  ========  ========  ========  ==============
