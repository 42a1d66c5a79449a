rtl/roc_pkg.sv
rtl/event_entry.sv
rtl/supervisor.sv
tests/unit/supervisor_tb.sv
