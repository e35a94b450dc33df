.. Written by scripts/integration_figures.py from the hand-off views and the sign-off
   run named below. Rebuild it with make integration-figures and do not edit it.

Figures of the current layout
=============================

Every figure below comes from a sign-off run of the checks ir, slack and clocks on the layout of commit 818643e (run record Handoff 01),
and from the hand-off views built from it, on the layout whose DEF has sha256
7146b4af20262211.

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

Workload power 80.1 mW at 1.2 V. Each tap is a 16 x 16 um TopMetal2 pin.

====  =====  =======  =======  ============  =============
rail  edge   x (um)   y (um)   current (mA)  at 1.25x (mA)
====  =====  =======  =======  ============  =============
VDD   south  758.01   11.34    12.35         15.44
VDD   south  1724.05  11.34    14.77         18.46
VDD   north  274.99   1538.46  11.28         14.10
VDD   north  1241.03  1538.46  13.19         16.49
VDD   north  2207.07  1538.46  15.12         18.90
VSS   south  274.99   11.34    9.53          11.91
VSS   south  1241.03  11.34    11.45         14.31
VSS   south  2207.07  11.34    12.62         15.77
VSS   north  758.01   1538.46  14.54         18.17
VSS   north  1724.05  1538.46  18.59         23.24
====  =====  =======  =======  ============  =============

Block drop
----------

====  ================  =================  ==================
rail  static drop (mV)  of the supply (%)  at 1.25x power (%)
====  ================  =================  ==================
VDD   7.67              0.639              0.799
VSS   8.51              0.709              0.886
====  ================  =================  ==================

Clocks
------

Mean arrival and port skew are the sign-off run's, in the func mode, over the registers that
sign-off counts at the ports. The model's clock tree paths are its min and max tables at the
smallest clock transition.

===============  ========  =================  ==============  ==============  ==============
corner           clock     mean arrival (ns)  port skew (ns)  model min (ns)  model max (ns)
===============  ========  =================  ==============  ==============  ==============
slow_1p08V_125C  clk_core  1.216              0.22259         0.584           1.404
slow_1p08V_125C  clk_reg   2.273              0.0058457       2.187           2.199
typ_1p20V_25C    clk_core  0.773              0.14589         0.368           0.902
typ_1p20V_25C    clk_reg   1.378              0.0035338       1.327           1.337
fast_1p32V_m40C  clk_core  0.520              0.10584         0.247           0.621
fast_1p32V_m40C  clk_reg   0.886              0.0023426       0.856           0.865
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
func slow_1p08V_125C   buffer writer    clock to output, early     0.582     0.557    -0.025  bw_cell[10]
func slow_1p08V_125C   buffer writer    clock to output, late      2.485     2.469    -0.029  bw_cell[10]
func slow_1p08V_125C   classifier       clock to output, early     0.854     0.831    -0.023  cls_ready
func slow_1p08V_125C   classifier       clock to output, late      2.403     2.404    +0.001  cls_ready
func slow_1p08V_125C   classifier       input hold                 0.410     0.411    +0.001  (interface)
func slow_1p08V_125C   classifier       input setup                0.854     0.842    -0.012  (interface)
func slow_1p08V_125C   memory BIST      clock to output, early     0.879     0.857    -0.021  mbist_fail
func slow_1p08V_125C   memory BIST      clock to output, late      4.787     4.793    +0.005  mbist_done
func slow_1p08V_125C   register         clock to output, early     0.481     0.398    -0.082  reg_rdata[22]
func slow_1p08V_125C   register         clock to output, late     17.277    17.197    -0.089  reg_rdata[22]
func slow_1p08V_125C   register         input hold                 0.369     0.363    -0.007  (interface)
func slow_1p08V_125C   register         input setup               14.891    14.893    +0.002  (interface)
func slow_1p08V_125C   scheduler        clock to output, early     0.565     0.538    -0.026  sch_cell[11]
func slow_1p08V_125C   scheduler        clock to output, late      2.371     2.360    -0.031  sch_cell[11]
func slow_1p08V_125C   scheduler        input hold                 0.474     0.482    +0.008  (interface)
func slow_1p08V_125C   scheduler        input setup                2.127     2.132    +0.005  (interface)
func typ_1p20V_25C     buffer writer    clock to output, early     0.344     0.327    -0.017  bw_cell[10]
func typ_1p20V_25C     buffer writer    clock to output, late      2.880     2.868    -0.019  bw_cell[6]
func typ_1p20V_25C     classifier       clock to output, early     0.481     0.471    -0.010  cls_ready
func typ_1p20V_25C     classifier       clock to output, late      2.837     2.827    -0.009  cls_ready
func typ_1p20V_25C     classifier       input hold                 0.220     0.220    +0.001  (interface)
func typ_1p20V_25C     classifier       input setup                2.441     2.437    -0.004  (interface)
func typ_1p20V_25C     memory BIST      clock to output, early     0.495     0.486    -0.009  mbist_fail
func typ_1p20V_25C     memory BIST      clock to output, late      5.275     5.269    -0.008  mbist_fail
func typ_1p20V_25C     register         clock to output, early     0.278     0.227    -0.050  reg_rdata[22]
func typ_1p20V_25C     register         clock to output, late     17.590    17.542    -0.053  reg_rdata[22]
func typ_1p20V_25C     register         input hold                 0.205     0.205    -0.000  (interface)
func typ_1p20V_25C     register         input setup               16.126    16.126    +0.001  (interface)
func typ_1p20V_25C     scheduler        clock to output, early     0.333     0.316    -0.017  sch_cell[11]
func typ_1p20V_25C     scheduler        clock to output, late      2.812     2.804    -0.020  sch_cell[11]
func typ_1p20V_25C     scheduler        input hold                 0.238     0.242    +0.005  (interface)
func typ_1p20V_25C     scheduler        input setup                2.862     2.865    +0.003  (interface)
func fast_1p32V_m40C   buffer writer    clock to output, early     0.208     0.197    -0.011  bw_cell[6]
func fast_1p32V_m40C   buffer writer    clock to output, late      3.104     3.095    -0.014  bw_cell[10]
func fast_1p32V_m40C   classifier       clock to output, early     0.292     0.285    -0.006  cls_ready
func fast_1p32V_m40C   classifier       clock to output, late      3.078     3.069    -0.008  cls_ready
func fast_1p32V_m40C   classifier       input hold                 0.124     0.124    -0.000  (interface)
func fast_1p32V_m40C   classifier       input setup                3.313     3.307    -0.006  (interface)
func fast_1p32V_m40C   memory BIST      clock to output, early     0.301     0.294    -0.007  mbist_fail
func fast_1p32V_m40C   memory BIST      clock to output, late      5.537     5.531    -0.007  mbist_fail
func fast_1p32V_m40C   register         clock to output, early     0.164     0.132    -0.032  reg_rdata[22]
func fast_1p32V_m40C   register         clock to output, late     17.767    17.736    -0.034  reg_rdata[22]
func fast_1p32V_m40C   register         input hold                 0.118     0.117    -0.001  (interface)
func fast_1p32V_m40C   register         input setup               16.820    16.820    +0.000  (interface)
func fast_1p32V_m40C   scheduler        clock to output, early     0.202     0.191    -0.011  sch_cell[11]
func fast_1p32V_m40C   scheduler        clock to output, late      3.065     3.058    -0.014  sch_cell[11]
func fast_1p32V_m40C   scheduler        input hold                 0.115     0.118    +0.003  (interface)
func fast_1p32V_m40C   scheduler        input setup                3.260     3.263    +0.003  (interface)
shift slow_1p08V_125C  scan             clock to output, early     0.588     0.563    -0.059  scan_out[7]
shift slow_1p08V_125C  scan             clock to output, late     28.307    28.313    -0.060  scan_out[7]
shift slow_1p08V_125C  scan             input hold                 0.369     0.370    +0.001  (interface)
shift slow_1p08V_125C  scan             input setup               27.714    22.367    -5.347  (interface)
shift typ_1p20V_25C    scan             clock to output, early     0.325     0.307    -0.036  scan_out[7]
shift typ_1p20V_25C    scan             clock to output, late     28.899    28.900    -0.034  scan_out[7]
shift typ_1p20V_25C    scan             input hold                 0.208     0.208    +0.001  (interface)
shift typ_1p20V_25C    scan             input setup               28.557    25.253    -3.305  (interface)
shift fast_1p32V_m40C  scan             clock to output, early     0.187     0.174    -0.023  scan_out[7]
shift fast_1p32V_m40C  scan             clock to output, late     29.205    29.205    -0.023  scan_out[7]
shift fast_1p32V_m40C  scan             input hold                 0.112     0.112    -0.000  (interface)
shift fast_1p32V_m40C  scan             input setup               29.039    26.877    -2.162  (interface)
=====================  ===============  ======================  ========  ========  ========  ==============
