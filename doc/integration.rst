bahia-roc integration notes
===========================

bahia-roc is a square die of 2.646 mm in IHP SG13G2 with 72 wire-bonded pads, one per detector module. It takes six hit links from the front-end chips on the west and south edges, is configured over SPI on the north edge, and sends its frames to the module's serializer from the east edge. The outline is derived in the plan (section Floorplan) and has been fixed since RTL freeze.

Port behavior and timing are fixed in the interface specification (sections Pads and ports, Output link, SPI and Resets). These notes cover what the module and its board need beyond that.

Pads
----

All signal pads are 3.3 V cells from the kit's I/O library, driven from the 1.2 V core. Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA`` and the two monitor pads ``sg13g2_IOPadAnalog``. The ring has 19 pads on the west, south and north edges and 15 on the east edge, with one ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` pad on each. The corner cells are ``sg13g2_Corner`` and the gaps are filled with ``sg13g2_Filler`` cells.

The floorplan script (``flow/floorplan.tcl``) places every pad by its instance name in the order below. Each edge is listed from its low end, so the west and east edges run from south to north and the south and north edges from west to east. The center of each pad is measured along its edge from the die's lower left corner. The centers are those of the latest routed layout, in a die of 2,646.24 um. The outline is fixed, so they stay where they are. The west, south and north pads are spread evenly, and the east link pads are 100 um apart around ``link_clk_out``, level with the gearbox.

.. list-table:: West edge, from the south end
   :header-rows: 1

   * - Order
     - Pad
     - Instance
     - Cell
     - Center (um)
   * - 1
     - ``VDD``
     - ``u_pad_vdd_w``
     - ``sg13g2_IOPadVdd``
     - 373
   * - 2
     - ``hit0_data[0]``
     - ``u_pad_hit0_data_0``
     - ``sg13g2_IOPadIn``
     - 478
   * - 3
     - ``hit0_data[1]``
     - ``u_pad_hit0_data_1``
     - ``sg13g2_IOPadIn``
     - 584
   * - 4
     - ``hit0_data[2]``
     - ``u_pad_hit0_data_2``
     - ``sg13g2_IOPadIn``
     - 690
   * - 5
     - ``hit0_data[3]``
     - ``u_pad_hit0_data_3``
     - ``sg13g2_IOPadIn``
     - 795
   * - 6
     - ``hit0_frame``
     - ``u_pad_hit0_frame``
     - ``sg13g2_IOPadIn``
     - 901
   * - 7
     - ``VSS``
     - ``u_pad_vss_w``
     - ``sg13g2_IOPadVss``
     - 1,006
   * - 8
     - ``hit1_data[0]``
     - ``u_pad_hit1_data_0``
     - ``sg13g2_IOPadIn``
     - 1,112
   * - 9
     - ``hit1_data[1]``
     - ``u_pad_hit1_data_1``
     - ``sg13g2_IOPadIn``
     - 1,218
   * - 10
     - ``hit1_data[2]``
     - ``u_pad_hit1_data_2``
     - ``sg13g2_IOPadIn``
     - 1,323
   * - 11
     - ``hit1_data[3]``
     - ``u_pad_hit1_data_3``
     - ``sg13g2_IOPadIn``
     - 1,429
   * - 12
     - ``hit1_frame``
     - ``u_pad_hit1_frame``
     - ``sg13g2_IOPadIn``
     - 1,534
   * - 13
     - ``IOVDD``
     - ``u_pad_iovdd_w``
     - ``sg13g2_IOPadIOVdd``
     - 1,640
   * - 14
     - ``hit2_data[0]``
     - ``u_pad_hit2_data_0``
     - ``sg13g2_IOPadIn``
     - 1,745
   * - 15
     - ``hit2_data[1]``
     - ``u_pad_hit2_data_1``
     - ``sg13g2_IOPadIn``
     - 1,851
   * - 16
     - ``hit2_data[2]``
     - ``u_pad_hit2_data_2``
     - ``sg13g2_IOPadIn``
     - 1,957
   * - 17
     - ``hit2_data[3]``
     - ``u_pad_hit2_data_3``
     - ``sg13g2_IOPadIn``
     - 2,062
   * - 18
     - ``hit2_frame``
     - ``u_pad_hit2_frame``
     - ``sg13g2_IOPadIn``
     - 2,168
   * - 19
     - ``IOVSS``
     - ``u_pad_iovss_w``
     - ``sg13g2_IOPadIOVss``
     - 2,273

.. list-table:: South edge, from the west end
   :header-rows: 1

   * - Order
     - Pad
     - Instance
     - Cell
     - Center (um)
   * - 1
     - ``VDD``
     - ``u_pad_vdd_s``
     - ``sg13g2_IOPadVdd``
     - 373
   * - 2
     - ``hit3_data[0]``
     - ``u_pad_hit3_data_0``
     - ``sg13g2_IOPadIn``
     - 478
   * - 3
     - ``hit3_data[1]``
     - ``u_pad_hit3_data_1``
     - ``sg13g2_IOPadIn``
     - 584
   * - 4
     - ``hit3_data[2]``
     - ``u_pad_hit3_data_2``
     - ``sg13g2_IOPadIn``
     - 690
   * - 5
     - ``hit3_data[3]``
     - ``u_pad_hit3_data_3``
     - ``sg13g2_IOPadIn``
     - 795
   * - 6
     - ``hit3_frame``
     - ``u_pad_hit3_frame``
     - ``sg13g2_IOPadIn``
     - 901
   * - 7
     - ``VSS``
     - ``u_pad_vss_s``
     - ``sg13g2_IOPadVss``
     - 1,006
   * - 8
     - ``hit4_data[0]``
     - ``u_pad_hit4_data_0``
     - ``sg13g2_IOPadIn``
     - 1,112
   * - 9
     - ``hit4_data[1]``
     - ``u_pad_hit4_data_1``
     - ``sg13g2_IOPadIn``
     - 1,218
   * - 10
     - ``hit4_data[2]``
     - ``u_pad_hit4_data_2``
     - ``sg13g2_IOPadIn``
     - 1,323
   * - 11
     - ``hit4_data[3]``
     - ``u_pad_hit4_data_3``
     - ``sg13g2_IOPadIn``
     - 1,429
   * - 12
     - ``hit4_frame``
     - ``u_pad_hit4_frame``
     - ``sg13g2_IOPadIn``
     - 1,534
   * - 13
     - ``IOVDD``
     - ``u_pad_iovdd_s``
     - ``sg13g2_IOPadIOVdd``
     - 1,640
   * - 14
     - ``hit5_data[0]``
     - ``u_pad_hit5_data_0``
     - ``sg13g2_IOPadIn``
     - 1,745
   * - 15
     - ``hit5_data[1]``
     - ``u_pad_hit5_data_1``
     - ``sg13g2_IOPadIn``
     - 1,851
   * - 16
     - ``hit5_data[2]``
     - ``u_pad_hit5_data_2``
     - ``sg13g2_IOPadIn``
     - 1,957
   * - 17
     - ``hit5_data[3]``
     - ``u_pad_hit5_data_3``
     - ``sg13g2_IOPadIn``
     - 2,062
   * - 18
     - ``hit5_frame``
     - ``u_pad_hit5_frame``
     - ``sg13g2_IOPadIn``
     - 2,168
   * - 19
     - ``IOVSS``
     - ``u_pad_iovss_s``
     - ``sg13g2_IOPadIOVss``
     - 2,273

.. list-table:: East edge, from the south end
   :header-rows: 1

   * - Order
     - Pad
     - Instance
     - Cell
     - Center (um)
   * - 1
     - ``VDD``
     - ``u_pad_vdd_e``
     - ``sg13g2_IOPadVdd``
     - 560
   * - 2
     - ``IOVSS``
     - ``u_pad_iovss_e``
     - ``sg13g2_IOPadIOVss``
     - 799
   * - 3
     - ``clk_link``
     - ``u_pad_clk_link``
     - ``sg13g2_IOPadIn``
     - 1,039
   * - 4
     - ``link_data[0]``
     - ``u_pad_link_data_0``
     - ``sg13g2_IOPadOut16mA``
     - 1,139
   * - 5
     - ``link_data[1]``
     - ``u_pad_link_data_1``
     - ``sg13g2_IOPadOut16mA``
     - 1,239
   * - 6
     - ``link_data[2]``
     - ``u_pad_link_data_2``
     - ``sg13g2_IOPadOut16mA``
     - 1,339
   * - 7
     - ``link_data[3]``
     - ``u_pad_link_data_3``
     - ``sg13g2_IOPadOut16mA``
     - 1,439
   * - 8
     - ``link_clk_out``
     - ``u_pad_link_clk_out``
     - ``sg13g2_IOPadOut16mA``
     - 1,539
   * - 9
     - ``link_data[4]``
     - ``u_pad_link_data_4``
     - ``sg13g2_IOPadOut16mA``
     - 1,639
   * - 10
     - ``link_data[5]``
     - ``u_pad_link_data_5``
     - ``sg13g2_IOPadOut16mA``
     - 1,739
   * - 11
     - ``link_data[6]``
     - ``u_pad_link_data_6``
     - ``sg13g2_IOPadOut16mA``
     - 1,839
   * - 12
     - ``link_data[7]``
     - ``u_pad_link_data_7``
     - ``sg13g2_IOPadOut16mA``
     - 1,939
   * - 13
     - ``link_frame``
     - ``u_pad_link_frame``
     - ``sg13g2_IOPadOut16mA``
     - 2,039
   * - 14
     - ``IOVDD``
     - ``u_pad_iovdd_e``
     - ``sg13g2_IOPadIOVdd``
     - 2,135
   * - 15
     - ``VSS``
     - ``u_pad_vss_e``
     - ``sg13g2_IOPadVss``
     - 2,231

.. list-table:: North edge, from the west end
   :header-rows: 1

   * - Order
     - Pad
     - Instance
     - Cell
     - Center (um)
   * - 1
     - ``VDD``
     - ``u_pad_vdd_n``
     - ``sg13g2_IOPadVdd``
     - 373
   * - 2
     - ``clk_bunch``
     - ``u_pad_clk_bunch``
     - ``sg13g2_IOPadIn``
     - 478
   * - 3
     - ``trigger``
     - ``u_pad_trigger``
     - ``sg13g2_IOPadIn``
     - 584
   * - 4
     - ``bcr``
     - ``u_pad_bcr``
     - ``sg13g2_IOPadIn``
     - 690
   * - 5
     - ``busy``
     - ``u_pad_busy``
     - ``sg13g2_IOPadOut16mA``
     - 795
   * - 6
     - ``error``
     - ``u_pad_error``
     - ``sg13g2_IOPadOut16mA``
     - 901
   * - 7
     - ``VSS``
     - ``u_pad_vss_n``
     - ``sg13g2_IOPadVss``
     - 1,006
   * - 8
     - ``clk_core``
     - ``u_pad_clk_core``
     - ``sg13g2_IOPadIn``
     - 1,112
   * - 9
     - ``rst_n``
     - ``u_pad_rst_n``
     - ``sg13g2_IOPadIn``
     - 1,218
   * - 10
     - ``scan_en``
     - ``u_pad_scan_en``
     - ``sg13g2_IOPadIn``
     - 1,323
   * - 11
     - ``test_mode``
     - ``u_pad_test_mode``
     - ``sg13g2_IOPadIn``
     - 1,429
   * - 12
     - ``IOVDD``
     - ``u_pad_iovdd_n``
     - ``sg13g2_IOPadIOVdd``
     - 1,534
   * - 13
     - ``spi_sclk``
     - ``u_pad_spi_sclk``
     - ``sg13g2_IOPadIn``
     - 1,640
   * - 14
     - ``spi_cs_n``
     - ``u_pad_spi_cs_n``
     - ``sg13g2_IOPadIn``
     - 1,745
   * - 15
     - ``spi_mosi``
     - ``u_pad_spi_mosi``
     - ``sg13g2_IOPadIn``
     - 1,851
   * - 16
     - ``spi_miso``
     - ``u_pad_spi_miso``
     - ``sg13g2_IOPadOut16mA``
     - 1,957
   * - 17
     - ``IOVSS``
     - ``u_pad_iovss_n``
     - ``sg13g2_IOPadIOVss``
     - 2,062
   * - 18
     - ``mon_a``
     - ``u_pad_mon_a``
     - ``sg13g2_IOPadAnalog``
     - 2,168
   * - 19
     - ``mon_b``
     - ``u_pad_mon_b``
     - ``sg13g2_IOPadAnalog``
     - 2,273

Inputs have no pull-up or pull-down. Every input must be driven on the board, and ``test_mode`` and ``scan_en`` must be tied low for operation.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Supply
     - Voltage
     - Pads
     - Current (estimate)
   * - ``VDD``, ``VSS``
     - 1.2 V (1.08 V to 1.32 V over the corners)
     - 4 each, one per edge
     - 22 mA at 1 MHz triggers (26 mW of core power on the workload, static IR drop 0.34%)
   * - ``IOVDD``, ``IOVSS``
     - 3.3 V
     - 4 each, one per edge
     - about 9 mA while the link runs

The core figure is the sign-off command's power analysis of the workload run on the frozen chip of release 1.1 (26.0 mW in the core and 45.8 mW in all, pads included, make signoff 5; 25.8 mW and 43.5 mW for the late change). Release 1.0 drew 42 mW in the core, before the clock gates. The I/O figure counts the ten link outputs switching 10 pF at 3.3 V. ``link_clk_out`` at 80 MHz takes 8.7 mW, and each of the nine data and frame bits, which change on about half of the bytes, takes 2.2 mW, about 28 mW in all. Every ``VDD`` pad feeds the core ring, so all four must be bonded.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pad
     - Frequency
     - Notes
   * - ``clk_core``
     - 115 MHz
     - 25 MHz in test mode, where it clocks every domain
   * - ``clk_bunch``
     - 40 MHz
     - the front-ends' bunch clock, which also times ``trigger``, ``bcr``, the hit links, ``busy`` and ``error``
   * - ``clk_link``
     - 80 MHz
     - output link clock, forwarded back on ``link_clk_out``
   * - ``spi_sclk``
     - up to 10 MHz
     - runs only while ``spi_cs_n`` is low

The four clocks need no phase or frequency relation to each other, and any of them may start first. A clock that is absent when a reset ends holds the datapath in reset with ``busy`` high. The registers stay reachable over SPI as long as ``clk_core`` runs.

Board loads
-----------

Every output is timed into 10 pF. That is above the 2.1 pF limit that the pad's Liberty gives at the slow corner, but inside its delay tables (1 to 15 pF), so sign-off checks these pins against the tables as board loads. Inputs are timed with a strong driver at the pad (the constraints use ``sg13g2_buf_4``). A load above 10 pF, or a weaker input driver, uses up margin that sign-off has not seen.

Output link timing
------------------

``link_data[7:0]`` and ``link_frame`` are launched on the rising edge of ``clk_link``, and ``link_clk_out`` is ``clk_link`` forwarded through the same kind of output pad, in phase with the data. The serializer samples on the rising edge of ``link_clk_out``. At the pads, each data bit is stable from 1.0 ns after that edge until 5.0 ns before the next one.

.. list-table:: Output pad delay into 10 pF
   :header-rows: 1

   * - Corner
     - Rising
     - Falling
   * - slow_1p08V_125C
     - 4.24 ns
     - 4.05 ns
   * - fast_1p32V_m40C
     - 1.81 ns
     - 1.49 ns

Because the pad falls faster than it rises, each data bit carries about 1.5 ns of delay at the fast corner (about 3.2 ns at the slow corner), sized bit by bit, which keeps the 1.0 ns hold. The window holds at the die's pads. The board traces of ``link_clk_out`` and of the nine data and frame lines should be matched, because any skew between them comes straight out of the serializer's window.

Reset and start-up
------------------

Hold ``rst_n`` low for at least 50 ns with the supplies up. After ``rst_n`` rises, ``busy`` stays high until every datapath clock domain has left reset, which takes about 175 ns when all clocks run. The trigger system must not send triggers while ``busy`` is high. Configuration over SPI can start as soon as ``clk_core`` has taken up the release, two core cycles after ``rst_n`` rises. The register defaults (all six columns enabled, a 10 us timeout, thresholds of 128 records and 16 triggers) are meant for operation, so a module can take data without any write.

Timeout by workload
-------------------

The reset value of ``TIMEOUT`` suits periodic triggers only. An event closes when all enabled columns have reported, and with random triggers a front-end's hit link is often still sending earlier events when the next one is due, so events close later (plan, section Release 1.4: deep-buffer derivative, Close time and TIMEOUT). Write ``TIMEOUT`` for the workload after reset and before the first trigger, on every database.

.. list-table::
   :header-rows: 1

   * - Workload
     - ``TIMEOUT`` (core cycles)
     - At 115 MHz
     - Reason
   * - 1 MHz triggers, periodic (one every 40 bunch cycles), 15 hits an event
     - 1,150, the reset value
     - 10.0 us
     - the hit links hardly queue, and late closes stay below 1e-9 of events
   * - 1 MHz triggers, random, 15 hits an event
     - 3,910
     - 34.0 us
     - the reset value would close 4.5% of events by timeout and discard their late columns' hits
   * - 140 kHz triggers, random, about 120 hits an event (``bahia_roc_deep`` only)
     - 12,710
     - 110.5 us
     - each hit link is busy 59% of the time, and most events close after 10 us

For random triggers each value is the shortest, in steps of 10 cycles, at which a healthy event is cut by the timeout at most once in 10^9 events, and the reset value meets the same bound for periodic triggers. A longer value costs time only when a column fails. Every event then waits the full ``TIMEOUT``, the event table fills and ``busy`` rises often, so a dead column must be cleared from ``COLUMN_ENABLE`` at once. The ``TIMEOUT`` flag of ``ERROR_FLAGS`` drives ``error`` with the default mask, and with these values it marks such a failure rather than a slow event.

Large events need the derivative, whose data FIFOs hold 1,024 words. On the base's 512 words a column of the 140 kHz workload fills often enough to drop hits (plan, section Why 1,024 words). Apart from ``TIMEOUT``, the derivative takes the same configuration as the base. The defaults of ``STATUS_THRESHOLD`` (128 records) and ``TRIGGER_THRESHOLD`` (16) need no change, since a large event still writes one record for each column. A column stores at most 127 hits of one event, which a mean of 20 hits a column does not reach.

Test mode
---------

For scan test, ``test_mode`` is high and the ``clk_core`` pad runs at 25 MHz for every clock domain. ``scan_en`` high shifts the four chains, which start at ``hit0_data[0]``, ``hit1_data[0]``, ``hit3_data[0]`` and ``hit4_data[0]`` and end on ``link_data[3:0]``. Each chain holds 2,039 to 2,042 flip-flops (one of them six more in the late change), so one load takes about 82 us. In test mode the SRAMs are disabled, the reset synchronizers pass ``rst_n`` straight through, and ``link_clk_out`` carries the ``clk_core`` pad's clock. The other link outputs are not part of the scan interface.

Monitor
-------

``mon_a`` and ``mon_b`` are analog pads (``sg13g2_IOPadAnalog``) on the north edge. Their core-side pins are wired to the edge of the north-east keep-out, 24.5% of the core side square (481.6 um for the 1,965.60 um core of the latest routed layout), where the process and radiation monitor is placed. The keep-out holds no cells of this design.

Late change
-----------

After sign-off the trailer of every event gained the mask of the columns that timed out, in bits 21:16 (interface specification, section Output link). It was made as an ECO on the signed-off routed database, so there are two databases of the same die:

.. list-table::
   :header-rows: 1

   * - Database
     - Trailer bits 21:16
     - Made by
   * - frozen
     - always 0
     - the flow from the frozen RTL (``make handoff``)
   * - late change
     - timed-out column mask
     - the frozen database with the changed registers and their logic copied in (``make late-handoff``)

The late change adds six registers (the mask of the trailer slot, each on the scan chain right behind its neighbour ``slot_tag``), their logic and buffers, and removes five gates, out of 43,061 cells in release 1.1. No SRAM, pad, pin or keep-out moved, the outline and the pin order are the same, and no frozen cell moved. The board, the bonding and the pad timing are therefore the same for both, and software that reads the frames needs to know only which of the two it gets: bits 21:16 are never set by the frozen database. One scan chain is six flip-flops longer in the late change.

Release 1.2
-----------

Release 1.2 gives the frozen chip a sea of 62 spare modules (plan, section Spare cells) and adds a third database, the first change made with metal layers alone: ``BUSY_MASK`` at ``7'h31`` (interface specification, section Busy mask). The RTL of the frozen chip is that of release 1.1.

.. list-table::
   :header-rows: 1

   * - Database
     - Sign-off name
     - Made by
     - Differs from the one before in
   * - frozen
     - ``bahia_roc``
     - the flow from the frozen RTL (``make handoff``)
     -
   * - late change
     - ``bahia_roc-eco``
     - the frozen database with the trailer mask's registers and logic copied in (``make late-handoff``)
     - cells added and removed, every mask
   * - metal-only change
     - ``bahia_roc-metal``
     - the late change's database with the busy mask wired from spare cells (``make metal-handoff``)
     - Metal2 to Metal5 and Via1 to Via4, with their fill

The metal-only change creates, removes, moves and resizes no cell. Its GDS takes every layer below Metal1, Metal1 itself where unchanged, and both top metals from the late change's GDS, and the project's own check ``mask_compare`` compares the two layer by layer. In the development build the change touched eight masks (Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4 and Metal5, the metal fill of those layers included) and no other. So a wafer lot of the late change can take the busy mask by new metal masks from Metal2 up.

The change took 167 spares: 141 gates and 18 flops for its logic, and 8 buffers to mend the fanout, slew and load of nets that it extended. The stage's log (``build/metal/final/metal_change.log``) lists each spare with the cell that it stands for and its distance. The spares left for a later change are, by region:

.. list-table::
   :header-rows: 1

   * - Region
     - Gates left
     - Flops left by domain
   * - channel mouths
     - 282
     - ``clk_core`` 52, ``clk_bunch`` 41
   * - readout
     - 162
     - ``clk_core`` 52
   * - supervisor
     - 72
     - ``clk_core`` 33, SPI 2
   * - north strip
     - 66
     - ``clk_bunch`` 19, SPI 4
   * - west
     - 36
     - ``clk_core`` 12, ``clk_bunch`` 3
   * - east
     - 36
     - ``clk_core`` 7, ``clk_bunch`` 4, ``clk_link`` 1

The supervisor and the west region, beside the register file, gave up most. A later change there will reach further than this one did. The 18 new registers are on no scan chain, and in a scan capture they hold what the last shift left, so a pattern set for the metal-only change's database must take the configuration load, ``busy`` and bits 5:0 of the SPI holding register as unknown after a capture (design review B3).

For the board and the bonding the three databases are the same die. Software that reads the frames needs to know which one it gets: only ``bahia_roc-metal`` has the register at ``7'h31``.

Release 1.3
-----------

Release 1.3 is a new full-mask revision of the three databases, with the RTL, the pads, the pins, the outline, the SRAM placement and the spare sea of release 1.2 (plan, section Area recovery). The standard cells inside changed: 874,557 um2 of them in the frozen chip against 914,316 um2, 878 hold cells against 3,489, and constants from shared tie cells. The SRAM clock pins now hang higher in the clock trees than the registers, and their clock leads the registers that they would otherwise share a leaf with by up to 1.5 ns at the slow corner (clock stage log). The late change and the metal-only change were made again on the new frozen chip by their own stages, with the same patches, and differ from their base as they did in release 1.2: the late change in 136 added and 5 removed cells, the metal-only change in Metal2 to Metal5 and Via1 to Via4 alone. The spares left for a later change, by region:

.. list-table::
   :header-rows: 1

   * - Region
     - Gates left
     - Flops left by domain
   * - channel mouths
     - 290
     - ``clk_core`` 53, ``clk_bunch`` 40
   * - readout
     - 161
     - ``clk_core`` 51, ``clk_bunch`` 1
   * - supervisor
     - 73
     - ``clk_core`` 34, SPI 1
   * - north strip
     - 69
     - ``clk_bunch`` 22, SPI 4
   * - west
     - 38
     - ``clk_core`` 11, ``clk_bunch`` 5
   * - east
     - 23
     - ``clk_core`` 7, ``clk_bunch`` 1

Hand-off
--------

``make signoff`` builds both databases from a clean checkout, writes their views, and runs the sign-off command and the project's own checks on each. ``make handoff`` and ``make late-handoff`` build the views alone, into ``build/handoff`` and ``build/late/handoff``:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``bahia_roc.gds``
     - full chip with pad ring, seal ring and metal fill
   * - LEF
     - ``bahia_roc.lef``
     - abstract of the die with its outline and pad pins
   * - Liberty
     - ``bahia_roc.slow.lib``, ``.typ.lib``, ``.fast.lib``
     - timing model of the chip at its pads, one per corner
   * - netlist
     - ``bahia_roc.v``
     - Verilog of the routed chip with its pads
   * - SPEF
     - ``bahia_roc.slow.spef``, ``.typ.spef``, ``.fast.spef``
     - extracted parasitics, one file for each corner. The kit's extraction rules hold only the nominal RC, so the three files are the same nominal extraction. Sign-off derives its maximum and minimum RC from it with the capacitance scaled by 1.12 and 0.88
   * - SDC
     - ``bahia_roc.func.sdc``, ``.shift.sdc``, ``.capture.sdc``
     - constraints of the three modes, and ``bahia_roc.sdc`` as the timing models were written
   * - pad list
     - ``bahia_roc.pads.csv``
     - every pad with its edge, bonding order along the edge, signal, instance, cell and center, generated from the routed DEF by ``scripts/pad_list.py``

Bond the pads in the order of the tables above, which the generated pad list repeats with the centers of the routed layout. The order is the same for both databases.

The timing reports (``setup.rpt`` and ``hold.rpt`` for each mode and corner) and the static IR-drop reports come from the sign-off runs, in ``build/signoff/bahia_roc`` and ``build/signoff/bahia_roc-eco``, and ``make signoff`` copies them into ``reports/`` of each hand-off folder (since release 1.1; make signoff 3 of release 1.0 predates the copy, and its reports were read in the sign-off folders). Short excerpts of both are kept in the run records (``runs/``, records Release and Release 1.1).
