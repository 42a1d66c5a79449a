Clock trees and test-mode hold
==============================

The first tree was built on the four root mux outputs and every net behind a clock gate, with the SRAM clock pins left on the root nets. Two things were wrong with it. The tree builder put the twelve SRAM clock pins on a tree of their own, and it traded skew for setup slack, so the core tree spread over 659 ps and the bunch tree over 842 ps::

    [INFO CTS-0901]  Latency 1173.0 - 1832.2 ps, skew 659.2 ps, largest slew at a register 88.6 ps, wire 129850 um
    [INFO CTS-0901]  Latency 1321.4 - 2163.0 ps, skew 841.6 ps, largest slew at a register 85.2 ps, wire 51936 um

We now take the SRAM clock pins off the root nets before the tree is built and hang each one on the nearest leaf of its own register tree that still has room under the fanout limit of 8 (``flow/clock.tcl`` prints each choice, 14 to 76 um from the leaf driver). The tree is bounded to 0.25 ns of skew. Both trees then came out near 100 ps::

    [INFO CTS-0901]  Latency 1560.7 - 1661.1 ps, skew 100.4 ps, largest slew at a register 87.7 ps, wire 118316 um
    [INFO CTS-0901]  Latency 1659.6 - 1734.1 ps, skew 74.5 ps, largest slew at a register 80.0 ps, wire 46001 um

The nets behind the gearbox and trigger FIFO clock gates are still built as trees of their own, hung on the root tree at the gate's clock pin, so their registers are clocked about 1.1 ns after the rest of clk_core (``report_clock_skew``). Passing only the root nets instead left those gates driving 33 registers each with no tree (1.3 ns of slew), so we kept the first form. The late registers cost hold buffers but no setup slack, since they capture from the framer and are read by the link domain through bounded crossings.

Sign-off on the first routed layout then failed two checks that the flow had not looked at. Both come from the test modes, where the clk_core pad drives every domain through its own tree::

    fail hold/capture/slow_1p08V_125C: -0.79993 ns (at least 0), u_core.u_spi.wr_req$_DFFE_PN0P_/Q to u_core.u_spi.u_req_sync/meta[0]$_DFF_PN0_/D; 37 of 16294 endpoints miss
    fail port_skew/shift/slow_1p08V_125C/clk_core: 1.2859 ns (at most 1.2), u_core.u_spi.wr_data[5]$_DFFE_PN0P_/CLK at 1.234, mean 2.52; 58 of 3435 port registers over

The crossings that the functional constraints bound become short same-clock paths in test mode, between trees whose latencies differ by over 1 ns. The clock, global-route and routed repairs now load ``shift.sdc`` and ``capture.sdc`` as two more timing modes (``read_test_modes`` in ``flow/setup.tcl``) and repair hold in all three. The SPI tree, about 60 registers, came out over 1.2 ns earlier than the mean of the port registers at the 40 ns test period, so four buffers now follow the SPI root mux. In operation clk_spi is asynchronous to everything else, so the extra latency costs nothing there.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, slow corner)
     - First routed layout
     - Test modes repaired, SPI tree delayed
   * - setup slack, func
     - +0.89 ns
     - +0.69 ns
   * - hold slack, worst mode and corner
     - -0.800 ns (capture)
     - +0.094 ns
   * - port skew, shift and capture
     - 1.286 ns (at most 1.2)
     - within the limit
   * - slack, electrical, clocks, sdc items passed
     - 57 of 63, 10 of 28, 19 of 21, not run
     - 63 of 63, 28 of 28, 21 of 21, 32 of 32
   * - hold buffers at the clock stage
     - 14 (functional mode only)
     - 1,702

The electrical failures of the first run were the monitor pads, which had been given the board's 10 pF load and the board driver. They carry only an analog wire on the chip's side, so the constraints now leave them out of both. Not checked here: the gated branches' late clock is not judged by sign-off, and the typical corner was not repaired, only measured.
