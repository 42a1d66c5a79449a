Routability-driven placement
============================

After the channel fix one track of overflow was left on Metal2 in the middle of the supervisor, where the event table's six update ports and the timeout compare pack tightly. A lower target density (0.55 instead of 0.60) made it worse, 7 tracks at (1267, 1325) um, because the placer then spread the readout and left the supervisor just as dense. Placement with the router's congestion in the loop (``global_placement -routability_driven`` in the timing-driven pass, density 0.60) cleared it::

    Total          3935528        379997            9.66%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (1195.2, 1252.8) (1224.0, 1281.6) um: 105% of what detailed routing can fill; 0.0% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Density 0.60
     - Density 0.55
     - 0.60, routability-driven
   * - overflow (tracks)
     - 1
     - 7
     - 0
   * - clk_core WNS at global route
     - +0.62 ns
     - +0.86 ns
     - +0.65 ns
   * - clk_link_fwd WNS at global route
     - +1.96 ns
     - +1.81 ns
     - +1.64 ns
   * - utilization
     - 52.1%
     - 52.2%
     - 52.1%

Each figure is from one placement seed, so a difference of a few tenths of a nanosecond is within the spread between seeds. Detailed routing was not run, so the 105% at the tightest spot is not yet known to route.

Repeat after the monitor wires
------------------------------

Adding the monitor pads' wires changed the floorplan slightly, and the same settings then left 3 tracks of overflow at (1267, 1253) um, and 4 at a density of 0.55. The spot is the mouth of the passage between the data stacks, just above their top SRAMs, where the readout's wires turn into the supervisor. We lowered the routability target of the placer from the default ratio of demand to capacity of 1.0 to 0.9 (``-routability_target_rc_metric``), which swells the cells there a little more::

    METRIC groute overflow 0
    [INFO GRT-9011] Tightest area (1267.2, 1267.2) (1296.0, 1296.0) um: 102% of what detailed routing can fill

.. list-table::
   :header-rows: 1

   * - Placement seed
     - Overflow (tracks)
     - clk_core WNS at global route
   * - default
     - 0
     - +0.67 ns
   * - 2
     - 0
     - +0.85 ns
   * - 3
     - 1
     - +0.89 ns

One seed in three still leaves one track, so the margin is thin. Moving the framer's output registers east, towards the gearbox strip that the placer now leaves empty, would take load off that passage.
