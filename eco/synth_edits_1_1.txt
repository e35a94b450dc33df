# Release 1.1 on the 1.0.1 synthesized netlist, the reference of the ECO's equivalence check.
# Nets are those of that netlist, read from their cones there. The new cells and nets take the
# names of the spare cells and nets that the layout edit list uses, so that the check pairs each
# new register and gate with its spare in the final netlist.

# SCRUB CANDIDATE
# _20550_ is the XOR of the sweep's selected row without its valid bit, and _20287_ the valid
# bit selected from the four banks' read data.
cell spare_23_xor2 sg13g2_xor2_1
net eco_scrub_bad
connect spare_23_xor2 A _20550_
connect spare_23_xor2 B _20287_
connect spare_23_xor2 X eco_scrub_bad

# _20187_ is the inverted read_item[10], so the item is a table row
cell spare_26_nand2 sg13g2_nand2_1
net eco_scrub_item_n
connect spare_26_nand2 A u_table.u_sweep.read_item_valid
connect spare_26_nand2 B _20187_
connect spare_26_nand2 Y eco_scrub_item_n

# _06242_ is the inverted pre-filter cycle (table_init_done and frame 0)
cell spare_26_nor2 sg13g2_nor2_1
net eco_scrub_select
connect spare_26_nor2 A eco_scrub_item_n
connect spare_26_nor2 B _06242_
connect spare_26_nor2 Y eco_scrub_select

# The mux's A0 is tied low, as the spare's is, so it acts as an AND.
cell spare_26_tielo_1 sg13g2_tielo
net spare_26_tielo_1_net
connect spare_26_tielo_1 L_LO spare_26_tielo_1_net

cell spare_26_mux2 sg13g2_mux2_1
net eco_scrub_next
connect spare_26_mux2 A0 spare_26_tielo_1_net
connect spare_26_mux2 A1 eco_scrub_bad
connect spare_26_mux2 S eco_scrub_select
connect spare_26_mux2 X eco_scrub_next

# _06207_ is the reset of the sweep's registers. The flop is a plain one, as every flop of this
# netlist is, since scan is added in the layout.
cell spare_26_flop sg13g2_dfrbpq_1
net spare_26_flop_scan
connect spare_26_flop CLK clk_core
connect spare_26_flop RESET_B _06207_
connect spare_26_flop D eco_scrub_next
connect spare_26_flop Q spare_26_flop_scan

# TABLE WRITE
# _02370_ is the sweep's still-held test and _12643_ the removal's table write, which alone keeps
# feeding table_released. Its other two loads, the bank decodes _40889_ and _40984_, take the OR.
cell spare_26_aoi21 sg13g2_a21oi_1
net eco_table_write_n
connect spare_26_aoi21 A1 spare_26_flop_scan
connect spare_26_aoi21 A2 _02370_
connect spare_26_aoi21 B1 _12643_
connect spare_26_aoi21 Y eco_table_write_n

cell spare_26_inv sg13g2_inv_2
net eco_table_write
connect spare_26_inv A eco_table_write_n
connect spare_26_inv Y eco_table_write
connect _40889_ B_N eco_table_write
connect _40984_ A eco_table_write

# REVISION
# _18079_ is the read value of bit 24 ahead of the read register's hold mux, and _17560_ the
# decode of the STATUS address.
cell spare_29_nor2 sg13g2_nor2_1
net eco_status_bit24_n
connect spare_29_nor2 A _18079_
connect spare_29_nor2 B _17560_
connect spare_29_nor2 Y eco_status_bit24_n

cell spare_29_nand2 sg13g2_nand2_1
net eco_status_bit24
connect spare_29_nand2 A eco_status_bit24_n
connect spare_29_nand2 B eco_status_bit24_n
connect spare_29_nand2 Y eco_status_bit24
connect _46325_ A1 eco_status_bit24
