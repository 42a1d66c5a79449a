Release
=======

make signoff 3
--------------

The closing run was made in a clean clone of commit cd1cde3 placed beside the locked limits, so that the lock check applies, with ``make signoff THREADS=8``. The first invocation (with ``SIGNOFF_FLAGS="--record --release"``) built both databases from the empty build folder: synthesis, floorplan, placement, clock trees, routing, the routed repair, GDS and hand-off views of the frozen chip, then the patched sources, their synthesis, the late change on the routed database, its GDS, hand-off views and equivalence (``EQUIVALENT: layout netlist, synthesized netlist and RTL``), 23 minutes in all. The sign-off command refused that pair of flags (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so the same command was run again with ``SIGNOFF_FLAGS=--record``. With everything built it ran the sign-off command on both configurations side by side (50 minutes) and the own checks on both layouts (18 minutes). The record was committed as 09ccbca, and ``signoff run --release`` was then run on both configurations at that commit, on the same build (below).

::

    SIGNOFF PASS bahia_roc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bahia_roc-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks: 0 of 8 failed, logs in build/checks
    own checks: 0 of 8 failed, logs in build/checks-eco

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Frozen (bahia_roc)
     - Late change (bahia_roc-eco)
   * - setup slack, worst of func, shift and capture at slow, typ and fast
     - +0.841 ns
     - +0.841 ns
   * - hold slack, same
     - +0.127 ns
     - +0.127 ns
   * - static IR drop VDD, VSS
     - 0.550%, 0.374%
     - 0.546%, 0.372%
   * - power on the workload
     - 61.8 mW
     - 59.4 mW
   * - DRC, router violations, opens, antenna
     - 0, 0, 0 of 48,726 nets, 0
     - 0, 0, 0 of 48,819 nets, 0
   * - LVS
     - 25 of 25 items
     - 25 of 25 items
   * - bench, gate simulation
     - 18 of 18, 24 of 24
     - 18 of 18, 24 of 24
   * - coverage, lines and branches
     - 99.71%, 99.26%
     - 99.71%, 99.26%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - equivalence with the RTL (rtl) and the synthesis (equiv)
     - 8,162 registers
     - 8,168 registers
   * - frozen: pins, pin order, outline, placement
     - not applicable
     - 0 changes each (6 removed gates excepted)
   * - cells added, removed, moved; nets routed again
     - 
     - 95, 6, 0; 214
   * - goal eco_change_pct, at most 2
     - 
     - 0.210% of 48,197 placed cells
   * - placed cells, utilization
     - 48,108, 55.67%
     - 48,197, 55.70%

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - Frozen
     - Late change
   * - scan_shift
     - 4 chains of 2,039 to 2,042 flops
     - 4 chains of 2,040 to 2,044 flops
   * - reset_unknown
     - 13 outputs known from 0.00 ns
     - same
   * - clock_tree
     - clk_core skew 0.246 ns (slow)
     - clk_core skew 0.247 ns (slow)
   * - current_density
     - worst 25.6% of the LEF limit
     - worst 25.5%
   * - readout_latency
     - 5 cycles on 11,177 grants
     - 5 cycles on 10,995 grants (patched unit bench)
   * - cell_count
     - 33,185, +0.0% from the planned 33,185
     - 33,130, -0.2%
   * - floorplan
     - every floorplan and scan target
     - same, with the late chains file
   * - antenna (stricter deck)
     - 0 items under 31 rules
     - 0 items

Worst paths
-----------

The late change leaves every worst path where it was, so one table serves both databases.

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Corner
     - Slack (ns)
     - Startpoint (unit)
     - Endpoint (unit)
   * - func setup
     - slow
     - +0.841
     - ``link_data[4]`` register (gearbox)
     - port ``link_data[4]`` against ``link_clk_out``
   * - func hold
     - fast
     - +0.127
     - ``g_entry[15].word[25]`` (trigger FIFO, clk_bunch)
     - ``scan_lockup_9`` (lockup latch behind it)
   * - shift setup
     - slow
     - +1.829 (late change +1.825)
     - ``miso_shift[15]`` (SPI)
     - port ``spi_miso``
   * - shift hold
     - fast
     - +0.127
     - ``g_entry[15].word[25]`` (trigger FIFO)
     - ``scan_lockup_9``
   * - capture setup
     - slow
     - +1.829 (late change +1.825)
     - ``miso_shift[15]`` (SPI)
     - port ``spi_miso``
   * - capture hold
     - fast
     - +0.127
     - ``g_entry[15].word[25]`` (trigger FIFO)
     - ``scan_lockup_9``

The output link's setup is what its hold leaves. Each data bit carries the delay chain that the serializer's 1.0 ns hold needs at the fast corner, and at the slow corner it then arrives 0.84 ns before the 5.0 ns window closes (func, slow_1p08V_125C, frozen chip)::

         1   55.9297    0.3705    0.4157    2.4974 ^ rebuffer3074/Y (sg13g2_inv_1)
         1    2.5867    0.0547    0.7536    3.2510 ^ hold12144/X (sg13g2_dlygate4sd3_1)
         ...  five more sg13g2_dlygate4sd3_1 of about 0.60 ns each ...
         1   41.9459    0.2833    0.7916    7.3365 ^ hold12150/X (sg13g2_dlygate4sd3_1)
         1 10000.0000   3.7487    4.6102   11.9466 ^ u_pad_link_data_4/pad (sg13g2_IOPadOut16mA)
                                           11.9466   data arrival time
         1 10000.0000   3.7482    4.0445   17.8829 ^ u_pad_link_clk_out/pad (sg13g2_IOPadOut16mA)
                                 -0.2600   17.6229   clock uncertainty
                                  0.1646   17.7875   clock reconvergence pessimism
                                 -5.0000   12.7875   output external delay
                                            0.8409   slack (MET)

The worst hold is a trigger FIFO entry, whose gated clock reaches the register and the lockup latch behind it through the same gate (func, fast_1p32V_m40C)::

         1   22.1404    0.0655    0.0898    0.8506 ^ u_core.u_trig.g_entry[15].u_gate/u_gate/GCLK (sg13g2_slgcp_1)
                        0.0132    0.0007    1.0781 ^ u_core.u_trig.g_entry[15].word[25]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         2   10.8268    0.0408    0.1311    1.2092 ^ u_core.u_trig.g_entry[15].word[25]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                        0.0408    0.0008    1.2099 ^ scan_lockup_9/D (sg13g2_dllrq_1)
                                  0.0500    1.2634   clock uncertainty
                                 -0.1317    1.1317   clock reconvergence pessimism
                                 -0.0490    1.0827   library hold time
                                            0.1272   slack (MET)

The registers that the late change added or changed (``slot_timeout_mask[5:0]`` and ``e1_info[21:16]``) are not among the worst paths of any mode and corner.

Static IR drop
--------------

Static analysis with ideal supplies at the four VDD and four VSS pads, on the workload's activity::

    bahia_roc      drop/VDD 0.54958 % (at most 3), 6.59 mV at clkbuf_0__00942_ (1559.28, 1386.75)
    bahia_roc      drop/VSS 0.37442 % (at most 3), 4.49 mV at clkbuf_4_6_0__00939_ (765.84, 1526.73)
    bahia_roc-eco  drop/VDD 0.54617 % (at most 3), 6.55 mV at clkbuf_0__00942_ (1559.28, 1386.75)
    bahia_roc-eco  drop/VSS 0.37242 % (at most 3), 4.47 mV at clkbuf_4_6_0__00939_ (765.84, 1526.73)

    Net              : VDD                   Net              : VSS
    Total power      : 4.20e-02 W            Total power      : 4.20e-02 W
    Average IR drop  : 5.07e-03 V            Average IR drop  : 2.99e-03 V
    Worstcase IR drop: 6.59e-03 V            Worstcase IR drop: 4.49e-03 V
    Percentage drop  : 0.55 %                Percentage drop  : 0.37 %

Clock trees
-----------

From the own check ``clock_tree`` on the frozen chip (the late change differs by at most 1 ps), rising edges, insertion from the clock pads, without OCV derates:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion, skew at slow (ns)
     - Insertion, skew at fast (ns)
   * - clk_core
     - 5,995
     - 2.435 to 2.681, 0.246
     - 0.988 to 1.105, 0.117
   * - clk_bunch
     - 2,089
     - 2.563 to 2.807, 0.244
     - 1.082 to 1.194, 0.112
   * - clk_link
     - 36
     - 1.381 to 1.495, 0.114
     - 0.558 to 0.610, 0.052
   * - clk_spi
     - 78
     - 1.919 to 2.030, 0.111
     - 0.791 to 0.845, 0.054

Hold buffers
------------

The final database of the frozen chip holds 3,703 hold cells. The clock stage inserted 1,604, global route 427 and the routed repair 1,690, which keeps a margin of 0.10 ns (`groute-overflow-zero <groute-overflow-zero.rst>`_). The cells are 2,387 ``sg13g2_buf_1``, 1,271 delay cells (``dlygate4sd1`` to ``sd3``) and 45 larger buffers. By region: 864 in the north strip (the trigger FIFO's gated entries and the SPI and register crossings), 611, 534 and 522 in the channels of the west data, east data and west status SRAMs (address and data into the SRAM pins), 432 in the supervisor, 431 in the readout between the stacks and 309 beside the east status SRAMs. The late change added none.

What was not run
----------------

The pictures (``make image``) were made from the same build after the run. The Murphi models (``make model``) are run outside ``make signoff``; on the patched copy they pass (7 of 7). Under Verilator's random initial state, seeds 2 and 5 of ten make core-domain assertions fire at the first ``clk_core`` edge, because the datapath reset synchronizer of the core clears on a falling edge of its enable, which a random start can hide. With assertions off the same runs pass with every frame correct, and a planted credit fault is still caught, so the RTL is not at fault; the assertions need a reset-seen condition when the RTL is next opened. The bench of the sign-off run uses seed 3, which is not affected.

Release 1.0
-----------

Release 1.0 is commit 09ccbca, which holds the sources of make signoff 3 and its record in ``signoff.csv``. ``signoff run --release`` was run on both configurations at that commit in the same clone, on the build of make signoff 3 (only ``runs/signoff.csv`` and documents changed after cd1cde3), with the record compared::

    SIGNOFF PASS bahia_roc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bahia_roc-eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       20 of 20 items passed (bahia_roc), 21 of 21 (bahia_roc-eco)

In release mode the command leaves out the kit's extra DRC rules for a design of over 10,000 cells (``note: the kit's extra rules were not run``); make signoff 3 ran them on both databases with 0 violations. A sign-off run that was started by mistake in the same build folder emptied the sign-off folders of make signoff 3 after their figures had been taken into this record, and ran the machine out of memory, which killed the late change's first release run; that run was started again and is the one above.
