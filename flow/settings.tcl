# Layout settings by stage of the flow

# Floorplan
set core_utilization 0.52
# A fixed core side in um overrides the one derived from utilization; empty until the outline is frozen.
set core_side_um $::env(CORE_SIDE)
set core_grid_um 30.24
set pad_ring_offset_um 140.0
set pad_height_um 180.0
set core_ring_band_um 17.0
set keepout_fraction 0.245
set data_channel_um 80.0
set status_channel_um 60.0
set east_stack_inset_um 50.0
set macro_halo_um 2.0
set port_layer Metal5

# Power grid
set ring_width_um 4.8
set ring_spacing_um 2.4
set ring_core_offset_um 3.0
set topmetal1_strap_width_um 6.0
set topmetal2_strap_width_um 4.8
# Cut columns of the via stacks between the rails and the TopMetal1 straps
set rail_via_columns 2
set strap_pitch_um 75.6
set sram_strap_width_um 1.8
set sram_strap_pitch_um 20.0
set sram_grid_halo_um 2.0

# Placement
# rst_n has no input delay in the functional mode: set_max_delay bounds it instead.
set async_inputs {rst_n}
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set place_density 0.60
# Zones beside the stacks' top corners, where the placer is held to a lower density
array set corner_zone_um {wide 60.0 below 120.0 above 60.0}
set corner_zone_density 0.35
set scan_chains 4
set scan_balance 0.05

# Spare-cell sea
# A module holds the gates below, four reset flops on free-running clocks and its own ties. Every
# register outside the SRAM channels has a module within the reach, and a channel register one at a
# mouth of its channel.
set spare_gates {sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
                 sg13g2_mux2_1 2 sg13g2_xor2_1 1 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1}
set spare_flop sg13g2_dfrbpq_1
set spare_flops 4
set spare_reach_um 150.0
set spare_data_channel_reach_um 345.0
set spare_status_channel_reach_um 240.0
# The sites are chosen before the detailed placement and the clock stage move the registers
set spare_design_reach_um 140.0
# Output-link strip along the east edge, facing the link pads, which the sea leaves free
set spare_link_strip_um 60.0

# Clock tree
set max_fanout 8
set clock_max_skew_ns 0.25
# Hold margin of every repair, the sum of four measured parts at the fast corner, where it binds (plan,
# section Area recovery): 10 ps of flow to sign-off after routing, 11 ps lost between the routed repair
# and the final routes, 37 ps of the kit's newer Liberty on early paths and 37 ps lost on frozen
# endpoints by the late and metal-only changes. The repairs pad no endpoint that already meets it.
set hold_margin_ns 0.10
set routed_hold_margin_ns 0.10
set spi_clock_delay_buffers 4
# Delay cells on the test clock input of the root muxes of the short trees
set test_clock_delay_master sg13g2_dlygate4sd3_1
set test_clock_delay_cells {u_clk_link_mux/u_mux 2 u_clk_spi_mux/u_mux 1}
# Lead of each SRAM clock pin on the leaves at the slow and fast corners, and its reach into the tree
set sram_clock_lead_ns {A_CLK {slow 0.90 fast 0.40} B_CLK {slow 0.80 fast 0.35}}
set sram_clock_reach_um 600.0
# Leaves of a chain's run that are reordered together by clock arrival
set scan_reorder_window 8

# Global route
# Setup floor of the paths through a downsized cell
set downsize_floor_ns 0.5
set routing_adjustments {Metal2 0.30 Metal3 0.25 Metal4 0.15 Metal5 0.15}

# Late change: the buffer between a frozen net and the new logic that it feeds
set tap_buffer sg13g2_buf_2

# Detailed route
set antenna_margin_pct 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# Metal-only change
# A spare may stand for a cell up to this far (Manhattan) from the middle of the pins that the cell
# connects to. The sea's own reach puts a module near every register, but one module does not hold a
# whole change, and the change's logic is configuration logic that loads on SPI writes: at 800 um the
# busy mask's 166 cells find spares, and its worst path keeps 0.4 ns at the slow corner.
set metal_spare_reach_um 800.0
# Repairs of the new nets take free spares alone: buffers for slew, load and fanout, delay cells for hold
set metal_repair_buffer sg13g2_buf_4
set metal_hold_cell sg13g2_dlygate4sd3_1
