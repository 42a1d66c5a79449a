rtl/roc_pkg.sv
rtl/sync_2ff.sv
rtl/event_counter.sv
rtl/reg_file.sv
tests/unit/reg_file_tb.sv
