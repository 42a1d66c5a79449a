rtl/roc_pkg.sv
rtl/hit_rx.sv
tests/unit/hit_rx_tb.sv
