Placement 01: hash path and first placed timing
===============================================

Placed timing is judged at the slow corner (1.08 V, 125 C) with scan flops
swapped in, the clock gates in, 5% derates early and late, 0.25 ns of setup
uncertainty and ideal clocks. The target before the clock tree is a WNS no
worse than -0.42 ns.

The first placements used a private synthesis of the working RTL of 03:45
(41,139 cells). The stock placement stage repairs only slew and capacitance,
and left -5.82 ns on the retire-map decode. Setup repair after detailed
placement took that to -2.85 ns, and a balanced buffer tree for ``scan_en``
(6,586 loads that slew repair had strung into chains) to -0.95 ns. What was
left was logic, not wire::

    -0.947  depth 59  wire 4%  u_table.rotate1[0] -> u_table.ft_addr[16]
    -0.943  depth 61  wire 4%  u_table.rotate1[0] -> u_table.ft_men[3]
    -0.683  depth 58  wire 4%  u_table.rotate1[0] -> u_table.u_reloc.pending_row[8]

The seed rotation, both CRC trees and the bank select sat in one cycle. The
RTL was changed (rotation before the C0 registers, CRC as balanced XOR trees,
the mover's stash or queue choice registered a cycle ahead), not the settings.

=================================  ==========  =======  ============  =========
netlist                            cells       WNS      TNS           hold [1]
=================================  ==========  =======  ============  =========
trial, 03:45 RTL, repair added     41,139      -0.947   -44.4         -0.586
commit bfab8eb, depth 16           35,447      +0.251   0             n/a
commit 7a98e20, depth 8            29,439      +0.118   0             n/a
commit 4394a41, depth 8 (R15)      29,477      +0.394   0             -0.618
=================================  ==========  =======  ============  =========

[1] worst hold at the fast corner before the clock tree; it is repaired after
the tree.

On the last netlist the core is 2,381.28 x 1,489.32 um (56.0%, 1.599:1), the
die 2,454.24 x 1,534.68 um, 5,970 flops are in eight chains (7 on clk_core,
1 on clk_reg), and ``scan_en`` has a tree of 878 buffers. The worst paths are
memory outputs into their capture flops, up to 35% wire. The CI layout checks
and all eight layout rules passed; the early sign-off run passed lock,
constrained, exceptions and sdc (43 of 43).

Not run here: clock tree, routing and any sign-off check beyond the early run.
