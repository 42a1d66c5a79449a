Scan chain order and clock crossings
====================================

The first timing-driven placement missed clk_core by 4.73 ns on two endpoints. Both were scan inputs of the first flop of a chain::

    Startpoint: hit4_data[0] (input port clocked by clk_bunch)
    Endpoint: u_core.g_column[4].u_status_fifo.rd_data[15]$_DFF_P_ (... clocked by clk_core)
    12.000   12.246 v input external delay
    ...      -4.730   slack (VIOLATED)

The chains had been cut from one list ordered by clock domain, so two of them began in the core domain. A hit-link pad, timed on clk_bunch with 12 ns of input delay, then fed a core flop through its scan input, and the bunch-to-core crossing bound of 8.695 ns could not hold it. The same run also showed that the chains made crossings that the functional logic does not have (bunch to SPI and back), which had no bound at all.

We changed the stitching so that every chain takes an equal share of each domain in a fixed order: falling-edge flops first, then bunch, SPI, core and link. Each chain now starts next to its hit-link pad on a bunch flop and ends on a link flop beside the scan output mux. The two scan-only crossings got their own bounds in ``constraints/func.sdc``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - clk_core WNS at placement
     - -4.73 ns
     - +0.59 ns
   * - clk_core TNS
     - -9.46 ns
     - 0
   * - lockup latches
     - 4
     - 12
   * - chain lengths
     - 2048, 2049, 2048, 2049
     - 2054, 2055, 2054, 2056

Not checked here: the shift itself, which the scan shift simulation covers, and hold, which is judged after the clock tree.
