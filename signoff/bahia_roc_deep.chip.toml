# Sign-off settings of the deep-buffer derivative: kit views, corners, supplies, modes, pads, scan
# and clock-domain crossings, as the base chip's with the derivative's SRAM and feed points

# The layout is built on the kit's own LEF, whose top-metal via rules differ from the flow platform's
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"]

# Pad cells are timed from the I/O library of each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Feed points: where each core supply pad joins the core ring, and the bond point of each I/O supply pad
# (the centre of its outer pin), as the derivative's floorplan places them on its 75-step core
[power]
sources.VDD = [["TopMetal1", 2619.940, 656.000], ["TopMetal2", 381.000, 2622.700], ["TopMetal2", 381.000, 325.700], ["TopMetal1", 322.940, 381.000]]
sources.VSS = [["TopMetal2", 2628.000, 2529.490], ["TopMetal2", 1110.000, 2615.500], ["TopMetal2", 1110.000, 332.900], ["TopMetal2", 320.000, 1110.490]]
sources.IOVDD = [["TopMetal2", 2806.500, 2429.000], ["TopMetal2", 1717.000, 2806.500], ["TopMetal2", 1839.000, 141.500], ["TopMetal2", 141.500, 1839.000]]
sources.IOVSS = [["TopMetal2", 2806.500, 992.000], ["TopMetal2", 2325.000, 2806.500], ["TopMetal2", 2568.000, 141.500], ["TopMetal2", 141.500, 2568.000]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Output pads drive the 10 pF board load, above their Liberty limit but inside their tables
[[timing.macro_pin]]
name = ["u_pad_link_clk_out/pad", "u_pad_link_data_*/pad", "u_pad_link_frame/pad", "u_pad_spi_miso/pad", "u_pad_busy/pad", "u_pad_error/pad"]
reason = "each output pad drives a 10 pF board load, above the pad's 2.1 pF Liberty limit at the slow corner but inside its tables (1 to 15 pF)"

# The monitor pads carry an analog wire from the pad to the keep-out edge
[[timing.analog_port]]
name = ["mon_a", "mon_b"]
reason = "process and radiation monitor pads, wired to the keep-out edge, with no digital path"

# Scan tester timing: inputs driven 5 to 15 ns after the 40 ns clock edge, outputs strobed 10 ns before the next
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [5.0, 15.0]
output_ns = [0.0, 10.0]

# Scan lockup latches, one where a chain passes from one clock domain to the next
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lockup latches that the scan stitching puts where a chain changes clock domain, so that shift holds across the domains' trees"

# Clock-domain crossings of the functional mode
[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_column[*].u_data_fifo.rd_gray", "u_core.g_column[*].u_data_fifo.wr_gray", "u_core.g_column[*].u_rx.dropped_hit_toggle", "u_core.g_column[*].u_rx.event_dropped_toggle", "u_core.g_column[*].u_rx.framing_toggle", "u_core.g_column[*].u_rx.tag_error_toggle", "u_core.g_column[*].u_status_fifo.rd_gray", "u_core.g_column[*].u_status_fifo.wr_gray", "u_core.u_gearbox.rd_gray", "u_core.u_gearbox.wr_gray", "u_core.u_regs.config_ack", "u_core.u_regs.config_req", "u_core.u_regs.error_level", "u_core.u_resets.soft_busy", "u_core.u_resets.soft_hold", "u_core.u_spi.rd_ack", "u_core.u_spi.rd_req", "u_core.u_spi.wr_req", "u_core.u_trig.busy", "u_core.u_trig.rd_gray", "u_core.u_trig.trigger_gray", "u_core.u_trig.wr_gray"]
reason = "Gray-coded FIFO pointers, event toggles, request and acknowledge toggles and slow levels, each through a two-stage sync_2ff"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "u_core.u_resets.datapath_ready", "u_core.u_resets.soft_active", "u_core.u_resets.u_bunch_sync.synced", "u_core.u_resets.u_core_sync.synced", "u_core.u_resets.u_dp_core_sync.synced", "u_core.u_resets.u_dp_link_sync.synced", "u_core.u_resets.u_link_sync.synced"]
reason = "the chip reset and the datapath soft reset are asserted asynchronously and released through a reset_sync in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_trig.g_entry[*].word"]
to = ["u_core.u_trig.trig_rd_data"]
reason = "trigger FIFO entries, read only below the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_gearbox.g_entry[*].word"]
to = ["u_core.u_gearbox.idle_due", "u_core.u_gearbox.link_data"]
reason = "gearbox FIFO entries, read only below the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.wr_data", "u_core.u_spi.wr_addr", "u_core.u_spi.address_held"]
to = ["u_core.u_spi.reg_wr_data", "u_core.u_spi.reg_wr_addr", "u_core.u_spi.reg_rd_addr"]
reason = "SPI write and read requests held in the SPI domain until the core has taken them on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.read_hold"]
to = ["u_core.u_spi.miso_shift"]
reason = "read data held in the core domain until the SPI shift register loads it on the synchronized acknowledge toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.config_held"]
to = ["u_core.u_regs.column_enable_bunch", "u_core.u_regs.status_threshold", "u_core.u_regs.trigger_threshold"]
reason = "configuration held in the core domain until the bunch-domain shadows load it on the synchronized request toggle"

# Scan chains are stitched in the layout, so the final netlist is compared in the functional mode
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops, chains and lockup latches are put in by the layout flow after synthesis; scan_en and test_mode are tied low on the module in operation"
