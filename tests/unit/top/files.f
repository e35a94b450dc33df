-DFUNCTIONAL
tests/unit/top/top_tb.sv
tests/unit/top/fqm_table_stand_in.v
tests/unit/top/fqm_queue_stand_in.v
tests/unit/top/sg13g2_slgcp_1.v
rtl/roller_fqm.v
rtl/fqm_reg_if.v
rtl/fqm_reg_core.v
rtl/fqm_mbist.v
rtl/fqm_event_counter.v
rtl/fqm_sram_1p256x64.v
rtl/fqm_sram_2p512x32.v
rtl/fqm_sram_2p512x16.v
rtl/fqm_clock_gate.v
rtl/fqm_sync.v
rtl/fqm_reset_sync.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
