Detailed route without violations
=================================

The first detailed route ended with 42 violations, all on the supply grid and the monitor wires rather than on signal nets::

    12 violation type: Cut Short        (TopVia1, VDD and VSS)
    27 violation type: Cut Spacing      (TopVia1)
     1 violation type: Metal Spacing    (Metal5, VSS)
     2 violation type: Short            (Metal2, mon_a_monitor and mon_b_monitor against their pads)

The TopVia1 faults sat at x = 2020 and 2286 um, the east edges of the east status and data SRAMs. A TopMetal1 strap ran across each of those edges, so the SRAM grid's Metal5-to-TopMetal1 vias and the core grid's via stacks from the first row beside the SRAM landed on the same strap less than a cut spacing apart, or left a single cut where the wide strap needs two (11 ``Minimum Cut`` faults appeared once the first were cleared). We now place the TopMetal1 straps by query: VDD and VSS straps alternate every 37.8 um, and the floorplan takes every SRAM's left and right edge modulo that spacing and centres the straps in the widest gap. They now stand 27.98 um from the core edge and at least 6.82 um clear of every SRAM edge. The SRAM grid also got a 2 um halo and the rows a 2 um cut around each SRAM.

The monitor wires were 2 um wide and ran over the pad's whole 33 um Metal2 pin, into the pad's Metal2 obstruction on both sides of the 0.29 um pin. The wire now stops 1 um short of the pad, and only a strip of the pin's own Metal2 shape crosses the pad edge. Ten ``Off Grid`` faults came from TopMetal2 straps that ended at the keep-out, whose corner was 0.245 of the core side and so off the 5 nm grid. The keep-out corner is now snapped to the site and row grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Straps placed by query
     - Monitor wires and keep-out fixed
   * - router violations
     - 42
     - 14
     - 0
   * - antenna violations after repair
     - 0
     - 0
     - 0
   * - clk_core WNS, estimated after route
     - +0.84 ns
     - +0.83 ns
     - +0.78 ns

The routed stage's checks (``detailed_route -check_only``, ``check_antennas``, ``check_wiring``) found nothing on the final database, and sign-off's routing check ran its own checker. Global route still reports a few tracks of overflow (2 to 8, one gcell edge each, spread over the supervisor and the readout passage) since the core was rounded down to hold 52% utilization. Detailed routing clears them, but the margin is thin.
