.. Written by scripts/integration_figures.py from the hand-off views and the sign-off
   run named below. Rebuild it with make integration-figures and do not edit it.

Figures of the current layout
=============================

Every figure below comes from release 1.3 sign-off run of make signoff from a clean checkout of commit 1ed6774 (run record Speed 02),
and from the hand-off views built from it, on the layout whose DEF has sha256
eaa288e9b070d9da.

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

Workload power 71.3 mW at 1.2 V. Each tap is a 16 x 16 um TopMetal2 pin.

====  =====  =======  =======  ============  =============
rail  edge   x (um)   y (um)   current (mA)  at 1.25x (mA)
====  =====  =======  =======  ============  =============
VDD   south  758.01   11.34    10.01         12.51
VDD   south  1724.05  11.34    13.06         16.32
VDD   north  274.99   1538.46  10.23         12.79
VDD   north  1241.03  1538.46  11.04         13.80
VDD   north  2207.07  1538.46  15.11         18.89
VSS   south  274.99   11.34    7.97          9.96
VSS   south  1241.03  11.34    9.31          11.64
VSS   south  2207.07  11.34    11.91         14.89
VSS   north  758.01   1538.46  12.80         16.00
VSS   north  1724.05  1538.46  17.46         21.83
====  =====  =======  =======  ============  =============

Block drop
----------

====  ================  =================  ==================
rail  static drop (mV)  of the supply (%)  at 1.25x power (%)
====  ================  =================  ==================
VDD   8.99              0.749              0.936
VSS   8.44              0.703              0.879
====  ================  =================  ==================

Clocks
------

Mean arrival and port skew are the sign-off run's, in the func mode, over the registers that
sign-off counts at the ports. The model's clock tree paths are its min and max tables at the
smallest clock transition.

===============  ========  =================  ==============  ==============  ==============
corner           clock     mean arrival (ns)  port skew (ns)  model min (ns)  model max (ns)
===============  ========  =================  ==============  ==============  ==============
slow_1p08V_125C  clk_core  1.523              0.28468         0.505           1.840
slow_1p08V_125C  clk_reg   1.154              0.011328        1.004           1.020
typ_1p20V_25C    clk_core  0.965              0.17759         0.320           1.193
typ_1p20V_25C    clk_reg   0.721              0.0062295       0.631           0.644
fast_1p32V_m40C  clk_core  0.648              0.11236         0.219           0.825
fast_1p32V_m40C  clk_reg   0.480              0.0072576       0.427           0.439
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
func slow_1p08V_125C   buffer writer    clock to output, early     0.521     0.476    -0.045  bw_cell[0]
func slow_1p08V_125C   buffer writer    clock to output, late      1.537     1.494    -0.048  bw_cell[11]
func slow_1p08V_125C   classifier       clock to output, early     0.748     0.717    -0.031  cls_ready
func slow_1p08V_125C   classifier       clock to output, late      1.323     1.291    -0.032  cls_ready
func slow_1p08V_125C   classifier       input hold                 0.301     0.302    +0.000  (interface)
func slow_1p08V_125C   classifier       input setup                0.431     0.436    +0.005  (interface)
func slow_1p08V_125C   memory BIST      clock to output, early     0.696     0.662    -0.034  mbist_fail
func slow_1p08V_125C   memory BIST      clock to output, late      3.768     3.752    -0.036  mbist_fail
func slow_1p08V_125C   register         clock to output, early     0.514     0.490    -0.024  reg_rdata[31]
func slow_1p08V_125C   register         clock to output, late     17.255    17.232    -0.032  reg_rdata[31]
func slow_1p08V_125C   register         input hold                 0.381     0.378    -0.004  (interface)
func slow_1p08V_125C   register         input setup               15.800    15.807    +0.007  (interface)
func slow_1p08V_125C   scheduler        clock to output, early     0.500     0.456    -0.046  sch_evt_ctx[1]
func slow_1p08V_125C   scheduler        clock to output, late      1.492     1.451    -0.049  sch_evt_ctx[1]
func slow_1p08V_125C   scheduler        input hold                 0.687     0.688    +0.001  (interface)
func slow_1p08V_125C   scheduler        input setup                0.758     0.763    +0.005  (interface)
func typ_1p20V_25C     buffer writer    clock to output, early     0.293     0.264    -0.029  bw_cell[0]
func typ_1p20V_25C     buffer writer    clock to output, late      1.839     1.811    -0.031  bw_cell[11]
func typ_1p20V_25C     classifier       clock to output, early     0.418     0.395    -0.022  cls_ready
func typ_1p20V_25C     classifier       clock to output, late      1.715     1.693    -0.022  cls_ready
func typ_1p20V_25C     classifier       input hold                 0.175     0.176    +0.001  (interface)
func typ_1p20V_25C     classifier       input setup                1.632     1.635    +0.002  (interface)
func typ_1p20V_25C     memory BIST      clock to output, early     0.383     0.359    -0.024  mbist_fail
func typ_1p20V_25C     memory BIST      clock to output, late      4.316     4.303    -0.024  mbist_fail
func typ_1p20V_25C     register         clock to output, early     0.296     0.281    -0.015  reg_rdata[31]
func typ_1p20V_25C     register         clock to output, late     17.575    17.560    -0.021  reg_rdata[31]
func typ_1p20V_25C     register         input hold                 0.207     0.207    +0.000  (interface)
func typ_1p20V_25C     register         input setup               16.687    16.692    +0.005  (interface)
func typ_1p20V_25C     scheduler        clock to output, early     0.283     0.254    -0.030  sch_evt_ctx[1]
func typ_1p20V_25C     scheduler        clock to output, late      1.820     1.792    -0.031  sch_cell_valid
func typ_1p20V_25C     scheduler        input hold                 0.368     0.369    +0.001  (interface)
func typ_1p20V_25C     scheduler        input setup                1.550     1.554    +0.003  (interface)
func fast_1p32V_m40C   buffer writer    clock to output, early     0.174     0.154    -0.020  bw_cell[0]
func fast_1p32V_m40C   buffer writer    clock to output, late      2.005     1.985    -0.022  bw_cell[0]
func fast_1p32V_m40C   classifier       clock to output, early     0.250     0.234    -0.016  cls_ready
func fast_1p32V_m40C   classifier       clock to output, late      1.935     1.918    -0.016  cls_ready
func fast_1p32V_m40C   classifier       input hold                 0.093     0.093    +0.000  (interface)
func fast_1p32V_m40C   classifier       input setup                2.312     2.314    +0.002  (interface)
func fast_1p32V_m40C   memory BIST      clock to output, early     0.223     0.205    -0.017  mbist_fail
func fast_1p32V_m40C   memory BIST      clock to output, late      4.627     4.616    -0.018  mbist_fail
func fast_1p32V_m40C   register         clock to output, early     0.175     0.166    -0.010  reg_rdata[31]
func fast_1p32V_m40C   register         clock to output, late     17.758    17.746    -0.015  reg_rdata[31]
func fast_1p32V_m40C   register         input hold                 0.117     0.115    -0.003  (interface)
func fast_1p32V_m40C   register         input setup               17.181    17.185    +0.004  (interface)
func fast_1p32V_m40C   scheduler        clock to output, early     0.169     0.149    -0.020  sch_evt_valid
func fast_1p32V_m40C   scheduler        clock to output, late      2.002     1.982    -0.022  sch_evt_valid
func fast_1p32V_m40C   scheduler        input hold                 0.193     0.193    +0.000  (interface)
func fast_1p32V_m40C   scheduler        input setup                1.986     1.988    +0.002  (interface)
shift slow_1p08V_125C  scan             clock to output, early     0.529     0.485    -0.044  scan_out[4]
shift slow_1p08V_125C  scan             clock to output, late     27.553    27.578    -0.044  scan_out[4]
shift slow_1p08V_125C  scan             input hold                 0.482     0.385    -0.096  (interface)
shift slow_1p08V_125C  scan             input setup               27.776    23.277    -4.499  (interface)
shift typ_1p20V_25C    scan             clock to output, early     0.316     0.288    -0.028  scan_out[4]
shift typ_1p20V_25C    scan             clock to output, late     28.470    28.482    -0.027  scan_out[4]
shift typ_1p20V_25C    scan             input hold                 0.255     0.228    -0.027  (interface)
shift typ_1p20V_25C    scan             input setup               28.575    25.766    -2.809  (interface)
shift fast_1p32V_m40C  scan             clock to output, early     0.204     0.186    -0.018  scan_out[4]
shift fast_1p32V_m40C  scan             clock to output, late     28.991    28.994    -0.019  scan_out[4]
shift fast_1p32V_m40C  scan             input hold                 0.138     0.138    -0.001  (interface)
shift fast_1p32V_m40C  scan             input setup               29.026    27.195    -1.831  (interface)
=====================  ===============  ======================  ========  ========  ========  ==============
