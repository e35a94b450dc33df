.. Written by scripts/integration_figures.py from the hand-off views and the sign-off
   run named below. Rebuild it with make integration-figures and do not edit it.

Figures of the current layout
=============================

Every figure below comes from release 1.2.1 sign-off run of make signoff from a clean checkout of commit 78640a8 (run record Power 03),
and from the hand-off views built from it, on the layout whose DEF has sha256
5223f126ab22a66b.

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

Workload power 60.5 mW at 1.2 V. Each tap is a 16 x 16 um TopMetal2 pin.

====  =====  =======  =======  ============  =============
rail  edge   x (um)   y (um)   current (mA)  at 1.25x (mA)
====  =====  =======  =======  ============  =============
VDD   south  758.01   11.34    8.28          10.35
VDD   south  1724.05  11.34    11.20         14.00
VDD   north  274.99   1538.46  8.67          10.84
VDD   north  1241.03  1538.46  9.44          11.80
VDD   north  2207.07  1538.46  12.84         16.05
VSS   south  274.99   11.34    6.55          8.19
VSS   south  1241.03  11.34    7.97          9.96
VSS   south  2207.07  11.34    10.20         12.75
VSS   north  758.01   1538.46  10.87         13.59
VSS   north  1724.05  1538.46  14.86         18.57
====  =====  =======  =======  ============  =============

Block drop
----------

====  ================  =================  ==================
rail  static drop (mV)  of the supply (%)  at 1.25x power (%)
====  ================  =================  ==================
VDD   7.11              0.592              0.740
VSS   8.89              0.741              0.926
====  ================  =================  ==================

Clocks
------

Mean arrival and port skew are the sign-off run's, in the func mode, over the registers that
sign-off counts at the ports. The model's clock tree paths are its min and max tables at the
smallest clock transition.

===============  ========  =================  ==============  ==============  ==============
corner           clock     mean arrival (ns)  port skew (ns)  model min (ns)  model max (ns)
===============  ========  =================  ==============  ==============  ==============
slow_1p08V_125C  clk_core  1.328              0.2503          0.587           1.627
slow_1p08V_125C  clk_reg   1.534              0.024831        1.386           1.422
typ_1p20V_25C    clk_core  0.849              0.16826         0.376           1.048
typ_1p20V_25C    clk_reg   0.970              0.0064312       0.886           0.898
fast_1p32V_m40C  clk_core  0.576              0.1168          0.258           0.714
fast_1p32V_m40C  clk_reg   0.656              0.023302        0.590           0.621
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
func slow_1p08V_125C   buffer writer    clock to output, early     0.512     0.478    -0.034  bw_cell[4]
func slow_1p08V_125C   buffer writer    clock to output, late      2.372     2.354    -0.039  bw_cell[4]
func slow_1p08V_125C   classifier       clock to output, early     0.808     0.790    -0.018  cls_ready
func slow_1p08V_125C   classifier       clock to output, late      2.437     2.418    -0.020  cls_ready
func slow_1p08V_125C   classifier       input hold                 0.492     0.513    +0.021  (interface)
func slow_1p08V_125C   classifier       input setup                1.093     1.096    +0.004  (interface)
func slow_1p08V_125C   memory BIST      clock to output, early     0.629     0.602    -0.027  mbist_fail
func slow_1p08V_125C   memory BIST      clock to output, late      4.671     4.663    -0.031  mbist_fail
func slow_1p08V_125C   register         clock to output, early     0.497     0.454    -0.043  reg_rdata[27]
func slow_1p08V_125C   register         clock to output, late     17.303    17.258    -0.053  reg_rdata[27]
func slow_1p08V_125C   register         input hold                 0.365     0.366    +0.001  (interface)
func slow_1p08V_125C   register         input setup               15.728    15.736    +0.008  (interface)
func slow_1p08V_125C   scheduler        clock to output, early     0.477     0.441    -0.035  sch_evt_ctx[8]
func slow_1p08V_125C   scheduler        clock to output, late      2.721     2.687    -0.042  sch_evt_ctx[8]
func slow_1p08V_125C   scheduler        input hold                 0.569     0.569    +0.000  (interface)
func slow_1p08V_125C   scheduler        input setup                1.947     1.954    +0.007  (interface)
func typ_1p20V_25C     buffer writer    clock to output, early     0.283     0.260    -0.023  bw_cell[4]
func typ_1p20V_25C     buffer writer    clock to output, late      2.815     2.801    -0.027  bw_cell[4]
func typ_1p20V_25C     classifier       clock to output, early     0.437     0.422    -0.015  cls_ready
func typ_1p20V_25C     classifier       clock to output, late      2.872     2.856    -0.016  cls_ready
func typ_1p20V_25C     classifier       input hold                 0.267     0.282    +0.015  (interface)
func typ_1p20V_25C     classifier       input setup                2.554     2.551    -0.003  (interface)
func typ_1p20V_25C     memory BIST      clock to output, early     0.341     0.321    -0.019  mbist_fail
func typ_1p20V_25C     memory BIST      clock to output, late      5.220     5.211    -0.022  mbist_fail
func typ_1p20V_25C     register         clock to output, early     0.286     0.259    -0.027  reg_rdata[27]
func typ_1p20V_25C     register         clock to output, late     17.602    17.572    -0.035  reg_rdata[27]
func typ_1p20V_25C     register         input hold                 0.202     0.201    -0.001  (interface)
func typ_1p20V_25C     register         input setup               16.661    16.667    +0.006  (interface)
func typ_1p20V_25C     scheduler        clock to output, early     0.273     0.250    -0.023  sch_evt_ctx[8]
func typ_1p20V_25C     scheduler        clock to output, late      3.021     2.997    -0.028  sch_cell[6]
func typ_1p20V_25C     scheduler        input hold                 0.296     0.296    -0.001  (interface)
func typ_1p20V_25C     scheduler        input setup                2.753     2.758    +0.005  (interface)
func fast_1p32V_m40C   buffer writer    clock to output, early     0.158     0.142    -0.016  bw_cell[4]
func fast_1p32V_m40C   buffer writer    clock to output, late      3.060     3.049    -0.020  bw_cell[4]
func fast_1p32V_m40C   classifier       clock to output, early     0.252     0.241    -0.010  cls_ready
func fast_1p32V_m40C   classifier       clock to output, late      3.116     3.102    -0.014  cls_ready
func fast_1p32V_m40C   classifier       input hold                 0.137     0.148    +0.011  (interface)
func fast_1p32V_m40C   classifier       input setup                3.373     3.368    -0.005  (interface)
func fast_1p32V_m40C   memory BIST      clock to output, early     0.191     0.177    -0.014  mbist_fail
func fast_1p32V_m40C   memory BIST      clock to output, late      5.531     5.521    -0.017  mbist_fail
func fast_1p32V_m40C   register         clock to output, early     0.168     0.150    -0.018  reg_rdata[27]
func fast_1p32V_m40C   register         clock to output, late     17.770    17.749    -0.025  reg_rdata[27]
func fast_1p32V_m40C   register         input hold                 0.116     0.113    -0.003  (interface)
func fast_1p32V_m40C   register         input setup               17.173    17.177    +0.004  (interface)
func fast_1p32V_m40C   scheduler        clock to output, early     0.160     0.145    -0.015  sch_evt_ctx[8]
func fast_1p32V_m40C   scheduler        clock to output, late      3.186     3.169    -0.020  sch_cell[6]
func fast_1p32V_m40C   scheduler        input hold                 0.149     0.148    -0.001  (interface)
func fast_1p32V_m40C   scheduler        input setup                3.192     3.196    +0.004  (interface)
shift slow_1p08V_125C  scan             clock to output, early     0.584     0.553    -0.031  scan_out[0]
shift slow_1p08V_125C  scan             clock to output, late     28.020    28.032    -0.034  scan_out[0]
shift slow_1p08V_125C  scan             input hold                 0.301     0.301    -0.000  (interface)
shift slow_1p08V_125C  scan             input setup               27.799    23.654    -4.145  (interface)
shift typ_1p20V_25C    scan             clock to output, early     0.315     0.294    -0.021  scan_out[0]
shift typ_1p20V_25C    scan             clock to output, late     28.718    28.722    -0.024  scan_out[0]
shift typ_1p20V_25C    scan             input hold                 0.176     0.175    -0.001  (interface)
shift typ_1p20V_25C    scan             input setup               28.612    26.001    -2.611  (interface)
shift fast_1p32V_m40C  scan             clock to output, early     0.180     0.166    -0.015  scan_out[0]
shift fast_1p32V_m40C  scan             clock to output, late     29.125    29.123    -0.018  scan_out[0]
shift fast_1p32V_m40C  scan             input hold                 0.097     0.096    -0.001  (interface)
shift fast_1p32V_m40C  scan             input setup               29.067    27.346    -1.721  (interface)
=====================  ===============  ======================  ========  ========  ========  ==============
