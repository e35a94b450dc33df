.. Written by scripts/integration_figures.py from the hand-off views and the sign-off
   run named below. Rebuild it with make integration-figures and do not edit it.

Figures of the current layout
=============================

Every figure below comes from release 1.2 sign-off run of make signoff from a clean checkout of commit a370f72 (run record Power 02),
and from the hand-off views built from it, on the layout whose DEF has sha256
6c2a26bd61909ead.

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

Workload power 66.1 mW at 1.2 V. Each tap is a 16 x 16 um TopMetal2 pin.

====  =====  =======  =======  ============  =============
rail  edge   x (um)   y (um)   current (mA)  at 1.25x (mA)
====  =====  =======  =======  ============  =============
VDD   south  758.01   11.34    9.46          11.83
VDD   south  1724.05  11.34    12.03         15.04
VDD   north  274.99   1538.46  9.38          11.73
VDD   north  1241.03  1538.46  10.53         13.16
VDD   north  2207.07  1538.46  13.69         17.11
VSS   south  274.99   11.34    7.50          9.38
VSS   south  1241.03  11.34    8.78          10.97
VSS   south  2207.07  11.34    10.73         13.41
VSS   north  758.01   1538.46  11.97         14.96
VSS   north  1724.05  1538.46  16.10         20.12
====  =====  =======  =======  ============  =============

Block drop
----------

====  ================  =================  ==================
rail  static drop (mV)  of the supply (%)  at 1.25x power (%)
====  ================  =================  ==================
VDD   7.20              0.600              0.750
VSS   7.74              0.645              0.806
====  ================  =================  ==================

Clocks
------

Mean arrival and port skew are the sign-off run's, in the func mode, over the registers that
sign-off counts at the ports. The model's clock tree paths are its min and max tables at the
smallest clock transition.

===============  ========  =================  ==============  ==============  ==============
corner           clock     mean arrival (ns)  port skew (ns)  model min (ns)  model max (ns)
===============  ========  =================  ==============  ==============  ==============
slow_1p08V_125C  clk_core  1.360              0.18602         0.580           1.615
slow_1p08V_125C  clk_reg   1.510              0.03964         1.369           1.415
typ_1p20V_25C    clk_core  0.868              0.12804         0.363           1.063
typ_1p20V_25C    clk_reg   0.954              0.014806        0.873           0.893
fast_1p32V_m40C  clk_core  0.585              0.090837        0.243           0.742
fast_1p32V_m40C  clk_reg   0.651              0.0038134       0.606           0.614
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
func slow_1p08V_125C   buffer writer    clock to output, early     0.335     0.289    -0.046  bw_cell[5]
func slow_1p08V_125C   buffer writer    clock to output, late      2.950     2.904    -0.050  bw_cell[5]
func slow_1p08V_125C   classifier       clock to output, early     0.864     0.846    -0.018  cls_ready
func slow_1p08V_125C   classifier       clock to output, late      2.371     2.354    -0.017  cls_ready
func slow_1p08V_125C   classifier       input hold                 0.571     0.573    +0.002  (interface)
func slow_1p08V_125C   classifier       input setup                1.172     1.066    -0.105  (interface)
func slow_1p08V_125C   memory BIST      clock to output, early     1.019     1.009    -0.009  mbist_fail
func slow_1p08V_125C   memory BIST      clock to output, late      4.522     4.521    -0.007  mbist_fail
func slow_1p08V_125C   register         clock to output, early     0.517     0.477    -0.040  reg_rdata[30]
func slow_1p08V_125C   register         clock to output, late     17.300    17.255    -0.051  reg_rdata[30]
func slow_1p08V_125C   register         input hold                 0.394     0.393    -0.000  (interface)
func slow_1p08V_125C   register         input setup               13.992    14.000    +0.008  (interface)
func slow_1p08V_125C   scheduler        clock to output, early     0.346     0.301    -0.045  sch_cell[6]
func slow_1p08V_125C   scheduler        clock to output, late      2.585     2.557    -0.049  sch_cell[6]
func slow_1p08V_125C   scheduler        input hold                 0.534     0.535    +0.001  (interface)
func slow_1p08V_125C   scheduler        input setup                1.902     1.907    +0.005  (interface)
func typ_1p20V_25C     buffer writer    clock to output, early     0.188     0.159    -0.030  bw_cell[5]
func typ_1p20V_25C     buffer writer    clock to output, late      3.156     3.126    -0.032  bw_cell[5]
func typ_1p20V_25C     classifier       clock to output, early     0.470     0.455    -0.015  cls_ready
func typ_1p20V_25C     classifier       clock to output, late      2.833     2.819    -0.014  cls_ready
func typ_1p20V_25C     classifier       input hold                 0.339     0.340    +0.001  (interface)
func typ_1p20V_25C     classifier       input setup                2.527     2.530    +0.003  (interface)
func typ_1p20V_25C     memory BIST      clock to output, early     0.561     0.551    -0.010  mbist_fail
func typ_1p20V_25C     memory BIST      clock to output, late      5.125     5.122    -0.008  mbist_fail
func typ_1p20V_25C     register         clock to output, early     0.299     0.273    -0.025  reg_rdata[30]
func typ_1p20V_25C     register         clock to output, late     17.602    17.572    -0.034  reg_rdata[30]
func typ_1p20V_25C     register         input hold                 0.217     0.216    -0.001  (interface)
func typ_1p20V_25C     register         input setup               15.567    15.573    +0.006  (interface)
func typ_1p20V_25C     scheduler        clock to output, early     0.193     0.163    -0.029  sch_cell[6]
func typ_1p20V_25C     scheduler        clock to output, late      2.952     2.931    -0.032  sch_cell[6]
func typ_1p20V_25C     scheduler        input hold                 0.280     0.280    +0.000  (interface)
func typ_1p20V_25C     scheduler        input setup                2.730     2.734    +0.003  (interface)
func fast_1p32V_m40C   buffer writer    clock to output, early     0.110     0.090    -0.020  bw_cell[5]
func fast_1p32V_m40C   buffer writer    clock to output, late      3.272     3.252    -0.022  bw_cell[5]
func fast_1p32V_m40C   classifier       clock to output, early     0.272     0.261    -0.011  cls_ready
func fast_1p32V_m40C   classifier       clock to output, late      3.091     3.079    -0.012  cls_ready
func fast_1p32V_m40C   classifier       input hold                 0.202     0.202    -0.000  (interface)
func fast_1p32V_m40C   classifier       input setup                3.351     3.353    +0.001  (interface)
func fast_1p32V_m40C   memory BIST      clock to output, early     0.329     0.320    -0.008  mbist_fail
func fast_1p32V_m40C   memory BIST      clock to output, late      5.468     5.463    -0.008  mbist_fail
func fast_1p32V_m40C   register         clock to output, early     0.177     0.160    -0.017  reg_rdata[5]
func fast_1p32V_m40C   register         clock to output, late     17.773    17.752    -0.024  reg_rdata[30]
func fast_1p32V_m40C   register         input hold                 0.117     0.114    -0.004  (interface)
func fast_1p32V_m40C   register         input setup               16.451    16.455    +0.004  (interface)
func fast_1p32V_m40C   scheduler        clock to output, early     0.111     0.091    -0.020  sch_cell[6]
func fast_1p32V_m40C   scheduler        clock to output, late      3.156     3.141    -0.022  sch_cell[6]
func fast_1p32V_m40C   scheduler        input hold                 0.140     0.140    +0.000  (interface)
func fast_1p32V_m40C   scheduler        input setup                3.178     3.180    +0.003  (interface)
shift slow_1p08V_125C  scan             clock to output, early     0.647     0.618    -0.029  scan_out[0]
shift slow_1p08V_125C  scan             clock to output, late     28.207    28.211    -0.032  scan_out[0]
shift slow_1p08V_125C  scan             input hold                 0.352     0.353    +0.001  (interface)
shift slow_1p08V_125C  scan             input setup               27.567    23.468    -4.100  (interface)
shift typ_1p20V_25C    scan             clock to output, early     0.363     0.342    -0.021  scan_out[0]
shift typ_1p20V_25C    scan             clock to output, late     28.828    28.827    -0.022  scan_out[0]
shift typ_1p20V_25C    scan             input hold                 0.196     0.196    +0.001  (interface)
shift typ_1p20V_25C    scan             input setup               28.470    25.883    -2.587  (interface)
shift fast_1p32V_m40C  scan             clock to output, early     0.213     0.199    -0.014  scan_out[0]
shift fast_1p32V_m40C  scan             clock to output, late     29.189    29.185    -0.016  scan_out[0]
shift fast_1p32V_m40C  scan             input hold                 0.116     0.115    -0.000  (interface)
shift fast_1p32V_m40C  scan             input setup               28.994    27.263    -1.730  (interface)
=====================  ===============  ======================  ========  ========  ========  ==============
