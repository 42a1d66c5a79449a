rtl/roc_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/reset_ctrl.sv
rtl/hit_rx.sv
tests/unit/rx_soft_reset_tb.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
