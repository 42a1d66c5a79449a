rtl/sync_2ff.sv
rtl/spi_slave.sv
tests/unit/spi_slave_tb.sv
