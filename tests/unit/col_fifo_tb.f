+define+FUNCTIONAL
rtl/roc_pkg.sv
rtl/sync_2ff.sv
rtl/sram_2p_512x32.sv
rtl/sram_2p_256x16.sv
rtl/col_fifo.sv
tests/unit/col_fifo_tb.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
