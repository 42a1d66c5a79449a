# bahia_roc, functional mode

# Clocks
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_bunch -period 25.0 [get_ports clk_bunch]
create_clock -name clk_link -period 12.5 [get_ports clk_link]
create_clock -name clk_spi -period 100.0 [get_ports spi_sclk]

# The serializer samples the link against the copy of clk_link that leaves on link_clk_out.
create_generated_clock -name clk_link_fwd -source [get_ports clk_link] -divide_by 1 [get_ports link_clk_out]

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
# test_mode is tied low on the module in operation, so every root mux passes its own clock.
set_case_analysis 0 [get_ports test_mode]
# scan_en is tied low on the module in operation, so every scan flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]

# Board drivers and loads
# The monitor pads are left out, since no digital driver reaches them.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core clk_bunch clk_link spi_sclk spi_cs_n spi_mosi hit* trigger bcr rst_n scan_en test_mode}]
# The monitor pads carry only an analog wire on the chip's side, so they get no board load here.
set_load 10.0 [get_ports {busy error link_clk_out link_data[*] link_frame spi_miso}]

# Hit links, trigger and bunch-counter reset
set front_end [get_ports {hit*_data[*] hit*_frame trigger bcr}]
set_input_delay -clock clk_bunch -max 12.0 $front_end
set_input_delay -clock clk_bunch -min 2.0 $front_end

# Back-pressure and error
set_output_delay -clock clk_bunch -max 10.0 [get_ports {busy error}]
set_output_delay -clock clk_bunch -min 0.0 [get_ports {busy error}]

# Output link, against the forwarded clock at its pad
set link [get_ports {link_data[*] link_frame}]
set_output_delay -clock clk_link_fwd -max 5.0 $link
set_output_delay -clock clk_link_fwd -min -1.0 $link

# SPI
set_input_delay -clock clk_spi -max 40.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock clk_spi -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock clk_spi -max 40.0 [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]

# Chip reset
# rst_n is asserted asynchronously and released through a reset synchronizer in every domain.
# The bound keeps its assertion within one core cycle of every synchronizer, and hold means nothing there.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock domain crossings
# Every functional crossing goes through sync_2ff, as a level, a toggle or a Gray pointer, or is data
# that a synchronized pointer or toggle qualifies. Only the skew between bits matters, so each bound is
# the shorter period of the pair, clock latency aside, and hold means nothing across unrelated clocks.

# Column and trigger FIFO pointers, levels and counter toggles between bunch and core
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_bunch] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_bunch] -to [get_clocks clk_core]
# Read pointers, configuration shadows and the soft reset sequence from core to bunch
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_bunch]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_bunch]
# Gearbox write pointer and entries, and the datapath reset, from core to link
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
# Gearbox read pointer and link reset state from link to core
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
# Datapath reset release from bunch to link
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_bunch] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_bunch] -to [get_clocks clk_link]
# Link reset state into the bunch domain, where it holds busy high
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_bunch]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_bunch]
# SPI request toggle and held write into the core
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]
# Read data and acknowledge from the core to the SPI shift register
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]

# Scan chains between bunch and SPI flops
# These paths exist only for scan shift, which runs on one clock in the test modes. In operation
# scan_en is low, so they carry nothing, and the bounds only keep them short.
set_max_delay 25.0 -ignore_clock_latency -from [get_clocks clk_bunch] -to [get_clocks clk_spi]
set_false_path -hold -from [get_clocks clk_bunch] -to [get_clocks clk_spi]
set_max_delay 25.0 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_bunch]
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_bunch]
