# Release 1.1 on the spare cells of the routed 1.0.1 layout. Nets named _N_ and netN are those
# of the 1.0.1 netlist; their functions were read from their cones (run record ECO 01).

# SCRUB CANDIDATE, GROUP 23 AND GROUP 26
# _20550_ is the XOR of the sweep's row without its valid bit and _20287_ the valid bit, so the
# spare XOR gives the parity of all 59 bits.
net eco_scrub_bad
connect spare_23_xor2 A _20550_
connect spare_23_xor2 B _20287_
connect spare_23_xor2 X eco_scrub_bad

# read_item_valid and a table item (_20187_ is the inverted read_item[10])
net eco_scrub_item_n
connect spare_26_nand2 A u_table.u_sweep.read_item_valid
connect spare_26_nand2 B _20187_
connect spare_26_nand2 Y eco_scrub_item_n

# net8696 is the inverted pre-filter cycle
net eco_scrub_select
connect spare_26_nor2 A eco_scrub_item_n
connect spare_26_nor2 B net8696
connect spare_26_nor2 Y eco_scrub_select

# The mux's A0 stays on its tie-low net, so it acts as an AND.
net eco_scrub_next
connect spare_26_mux2 S eco_scrub_select
connect spare_26_mux2 A1 eco_scrub_bad
connect spare_26_mux2 X eco_scrub_next

# The flop keeps its clock, scan input, scan enable and scan output, so it stays in its chain.
# net6446 is the sweep's reset.
connect spare_26_flop D eco_scrub_next
connect spare_26_flop RESET_B net6446

# TABLE WRITE
# _02370_ is the sweep's still-held test and _12643_ the removal's table write, which alone
# keeps feeding table_released. The bank decodes _40889_ and _40984_ take the OR of both.
net eco_table_write_n
connect spare_26_aoi21 A1 spare_26_flop_scan
connect spare_26_aoi21 A2 _02370_
connect spare_26_aoi21 B1 _12643_
connect spare_26_aoi21 Y eco_table_write_n

net eco_table_write
connect spare_26_inv A eco_table_write_n
connect spare_26_inv Y eco_table_write
connect _40889_ B_N eco_table_write
connect _40984_ A eco_table_write

# REVISION, GROUP 29
# _18079_ is the read value of bit 24 ahead of the read register's hold mux, and
# _17560_ the decode of the STATUS address.
net eco_status_bit24_n
connect spare_29_nor2 A _18079_
connect spare_29_nor2 B _17560_
connect spare_29_nor2 Y eco_status_bit24_n

net eco_status_bit24
connect spare_29_nand2 A eco_status_bit24_n
connect spare_29_nand2 B eco_status_bit24_n
connect spare_29_nand2 Y eco_status_bit24
connect _46325_ A1 eco_status_bit24
