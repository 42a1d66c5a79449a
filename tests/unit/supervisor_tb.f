rtl/roc_pkg.sv
rtl/clock_gate.sv
rtl/event_entry.sv
rtl/supervisor.sv
tests/unit/supervisor_tb.sv
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
