# bahia_roc, scan capture mode

# Test clock
# Every root mux selects the clk_core pad in test mode, so one 25 MHz clock drives all domains.
create_clock -name clk_core -period 40.0 [get_ports clk_core]

# The link clock pad forwards the test clock in this mode.
create_generated_clock -name clk_link_fwd -source [get_ports clk_core] -divide_by 1 [get_ports link_clk_out]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The monitor pads have delay tables at the typical corner only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sg13g2_IOPadAnalog]

# Test controls
# test_mode is held high by the tester, which selects the test clock at every root mux.
set_case_analysis 1 [get_ports test_mode]
# scan_en is held low by the tester for the capture cycles.
set_case_analysis 0 [get_ports scan_en]

# Tester drivers and loads
# The monitor pads are left out, since no digital driver reaches them.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core clk_bunch clk_link spi_sclk spi_cs_n spi_mosi hit* trigger bcr rst_n scan_en test_mode}]
# The monitor pads carry only an analog wire on the chip's side, so they get no board load here.
set_load 10.0 [get_ports {busy error link_clk_out link_data[*] link_frame spi_miso}]

# Tester inputs: scan inputs, the other data inputs and the chip reset
set tester_inputs [get_ports {hit*_data[*] hit*_frame trigger bcr spi_cs_n spi_mosi rst_n}]
set_input_delay -clock clk_core -max 15.0 $tester_inputs
set_input_delay -clock clk_core -min 5.0 $tester_inputs

# Tester strobes: scan outputs on link_data[3:0] and every other output
set tester_outputs [get_ports {link_data[*] link_frame busy error spi_miso}]
set_output_delay -clock clk_core -max 10.0 $tester_outputs
set_output_delay -clock clk_core -min 0.0 $tester_outputs
