rtl/roc_pkg.sv
rtl/sync_2ff.sv
rtl/clock_gate.sv
rtl/load_register.sv
rtl/event_counter.sv
rtl/reg_file.sv
tests/unit/reg_file_tb.sv
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
