Sign-off of the first GDS
=========================

The first layout checks of sign-off on a GDS (placement, macros, grid, routing, antenna, LVS and DRC) passed placement, macros, antenna and LVS (25 of 25 items) and failed three checks::

    fail fed/VDD: has no block pin (define_pdn_grid -pins) and no power.sources
    fail top_layer: 56 nets above Metal5: bcr on TopMetal2 at 690.000 2504.500 um, ...
    fail rule/M2Fil.h: 7 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
    fail rule/Pad.fR_M3: 72 of '6.9. Pad.fR_M3 : Min. recommended M3 exit length is 7.0 um' at (373.00, 145.00) ...

The supply nets had no feed point, since the chip's supplies enter through the pads. The sign-off configuration now names the bond point of every supply pad (the centre of its outer pin on TopMetal2) as a source of its net. The ports had been put on the pads' pins by ``place_io_terminals``, which took the pin's top layer, TopMetal2, so every port counted as signal wiring above Metal5. The floorplan now moves each port shape to Metal5 on the same rectangle, which the pad pin covers on every layer.

The kit's metal fill uses 5 x 2 um shapes, which find little room between the wires of the standard-cell area. The 800 um windows over the core held 16 to 21% of routing metal and 1 to 6% of fill on Metal2 to Metal5, under the 25% of MFil.h. ``flow/fill.py`` now adds fill in each 100 um tile of the core that stays under 33%: the space that keeps 0.42 um from metal, cut into 2 um squares. In the window from (800, 800) to (1600, 1600) um that took the fill from 2.2% to 22.0% on Metal2 and from 5.6% to 35.0% on Metal5, and the global densities stay under the 60% limit (Metal5 53.7%).

The bond pads had been put directly against their pad cells, as the kit's bond pad abuts its I/O cell, but sign-off counted the Pad.fR markers since our bond pads are drawn from the kit's PCell rather than taken from a cell of the I/O library. Each bond pad now stands 8 um off its pad cell on a stub of its own width on Metal3 to TopMetal2, so the metal that leaves the pad runs 8 um before it meets the cell.

.. list-table::
   :header-rows: 1

   * - Check
     - First GDS
     - After the fixes
   * - grid
     - 7 of 11
     - 11 of 11
   * - routing
     - 5 of 6
     - 6 of 6
   * - lvs
     - 25 of 25
     - see the whole run
   * - drc
     - 3 of 12 (MFil.h on Metal2 to Metal5, Pad.fR)
     - see the whole run
