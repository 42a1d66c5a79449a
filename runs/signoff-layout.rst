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

Logic checks and static drop
----------------------------

The whole run on this layout (the first with every check) then failed structure, crossings and equivalence on items that the configuration had not listed yet: the 12 scan lockup latches, 1,816 functional crossings, and the scan that the layout adds after synthesis. The static drop check could not run, because the pads' bond points lie on no wire of VDD or VSS. We listed the lockup latches under ``[[allow]]``, the crossings under ``[[crossing]]`` by scheme (Gray pointers and toggles through ``sync_2ff``, the resets through ``reset_sync``, and FIFO words and held requests as qualified data), and the scan under ``[[inserted]]`` with ``scan_en`` and ``test_mode`` low. The core supplies are now fed where each supply pad joins the core ring. A run of those four checks alone on the same layout then passed::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    11 of 11 items passed
    PASS  ir           2 of 2 items passed
    drop/VDD: 0.44458 % (at most 3), 5.33 mV at clkbuf_leaf_518__00939_ (1557.58, 1545.53)
    drop/VSS: 0.27525 % (at most 3), 3.3 mV at clkbuf_leaf_441__00939_ (1346.28, 1111.7)

Not checked by that drop: the pads' own resistance and current, which sign-off leaves out, and current density, which the project's own check reads from the run's current files.

Core fill, second try
---------------------

The whole run on the GDS with the first core fill passed density and Pad.fR, but broke the fill's own rules and LVS::

    fail rule/M2Fil.a1: 445964 of 'Min. Metal2:filler width = 1.00'
    fail rule/M2Fil.b: 1824 of 'Min. Metal2:filler space = 0.42'
    fail rule/M2Fil.c: 1742 of '5.18. M2Fil.c : Min. Metal2:filler space to Metal2 is 0.42 um' at (337.13, 1324.18) ...
    fail shorts: 3 shorts: _11781_ [_38210_/Y (1488.24, 1158.57)] with net5920 [_38697_/A1 (1509.12, 1139.67)], ...
    fail macro/RM_IHPSG13_2P_256x16_c2_bm_bist: 4 faults at the macro's edge: a wire touches its inner Metal2 at (1837.20, 1331.72) ...

The fill pieces had been opened only to 0.2 um, while fill must be 1 um wide. Every MFil.c marker and every short lay on a tile edge (x = 337.2, 1337.2 um, y = 739.98, 1139.98, 2039.98 um): each tile saw only the metal that overlapped it, so fill at its edge could touch a wire just across, and one piece touching two nets shorted them. Fill had also gone over the SRAMs, up to their edges. The fill now takes the metal within 2 um around each tile, leaves out SRAMs and pad cells, is opened to 1 um, and drops every piece that still breaks the width or the 0.42 um fill spacing. In the window from (800, 800) to (1600, 1600) um, Metal2 now holds 15.6% of wires and 19.2% of fill, and the global densities are 40.6 to 52.3% on Metal2 to Metal5.
