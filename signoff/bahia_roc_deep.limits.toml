# bahia-roc deep-buffer derivative: the targets of the base chip, each data FIFO on a 1024x32 SRAM
kind = "block"
kit = "ihp-sg13g2"
# ceiling: twice the planned 31,000 cells, as the base
cells = 62000

[limits]
derate_percent = 5
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# slow for setup and hold, fast for hold
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_core"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_bunch"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_link_fwd"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_spi"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.26]

# port budgets at the pads, functional mode only
[[timing.port]]
name = "hit*"
modes = ["func"]
input_ns = [2.0, 12.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "trigger"
modes = ["func"]
input_ns = [2.0, 12.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "bcr"
modes = ["func"]
input_ns = [2.0, 12.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "busy"
modes = ["func"]
output_ns = [0.0, 10.0]
load_ff = 10000

[[timing.port]]
name = "error"
modes = ["func"]
output_ns = [0.0, 10.0]
load_ff = 10000

[[timing.port]]
name = "link_data*"
modes = ["func"]
output_ns = [-1.0, 5.0]
load_ff = 10000

[[timing.port]]
name = "link_frame"
modes = ["func"]
output_ns = [-1.0, 5.0]
load_ff = 10000

[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 40.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 40.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 40.0]
load_ff = 10000

# board driver and load on every other port and mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# workload run: FIGURE sustained_trigger_khz and FIGURE link_load_pct
[[goal]]
figure = "bench_sustained_trigger_khz"
min = 1000

[[goal]]
figure = "bench_link_load_pct"

# core power on the 1 MHz workload at the typical corner, the pads' own power into the board aside, as the base
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 30.0

# large-event workload, 120 hits per event: FIGURE large_event_trigger_khz, large_event_dropped_hits and large_event_peak_data_words
[[goal]]
figure = "bench_large_event_trigger_khz"
min = 140

[[goal]]
figure = "bench_large_event_dropped_hits"
max = 0

[[goal]]
figure = "bench_large_event_peak_data_words"
