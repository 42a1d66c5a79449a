rtl/roc_pkg.sv
rtl/arbiter.sv
rtl/framer.sv
tests/unit/readout_tb.sv
