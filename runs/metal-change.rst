Metal-only change
=================

The busy mask (``BUSY_MASK``, interface specification, section Busy mask) is the first change made on the spare sea with metal layers alone. ``make metal`` synthesizes the patched copy, finds the registers whose next state differs from the late change's routed netlist, maps their cones onto the masters of the free spares and wires each mapped cell to a spare on the late change's routed database. These runs used the development build of the run record Spare-cell sea.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Patched RTL
     - Cone cells
     - Spares needed
     - Reach
     - Result
   * - metal 1
     - the register as first written
     - 231
     - 350 gates, 18 flops
     - 150 um
     - map step stops: 65 AOI and 134 NAND gates wanted, 62 and 123 free on the chip
   * - metal 2
     - level flags, read value and compare kept as nets
     - 186
     - 234 gates, 18 flops
     - 150 um
     - 123 cells find no spare within reach
   * - metal 3
     - as metal 2
     - 186
     - 268 with repairs
     - 1,200 um
     - placed and routed, setup -6.74 ns at slow (SPI read path over five spares up to 1 mm apart)
   * - metal 4
     - base read path, held-copy compare and holding register's next value kept as nets
     - 140
     - 159
     - 400 to 800 um
     - 16 cells without a spare at 400 um, 2 at 600 um, placed at 800 um with setup -0.32 ns at slow
   * - metal 5
     - as metal 4
     - 140
     - 167 with 8 repair buffers
     - 800 um, core-clock cones first
     - setup +0.405 ns at slow, hold +0.131 ns at fast, EQUIVALENT

Cause
-----

Synthesis of the patched RTL merges the new register into the structures that exist already: the status levels of ``busy`` are compared two columns at a time, the read multiplexer and the compare that starts a configuration transfer take the new terms inside their trees. No net of the late change's database then carries the old value of those structures, so the cone of each changed register runs back to its registers. The read path was the worst: 14 to 32 cells a bit for three of the six bits. A register also keeps its name only if it keeps its kind, so writing the holding register as a plain register (not an enabled one) made the cone step stop with ``read_hold[0] is gone from the patched netlist``.

Fix
---

The patched RTL keeps, as nets, exactly the values that the base computes: the holding register's next value from the base read path (``read_hold_base`` in the SPI slave) and the base load condition of the configuration transfer (``config_load_base``). The new read term and compare join them with one gate a bit, so the read cones came down to 5 cells a bit and the transfer's to 10. The level compare of ``busy`` has no such net and is built again with the mask (55 cells). This is the bunch domain's path, with 25 ns.

With 140 cells the two-gate modules near the register file run out, and the change reaches 800 um. In metal 4 the SPI read path still took two AOI spares 1.4 and 1.2 ns apart, because cones of the slower bunch domain had taken the nearer AOI cells first. The stage now gives the cells in the cones of ``clk_core`` registers their spares first, which took the read path to +0.405 ns.

::

    METAL 68 items in the cones of core-clock registers take their spares first
    METRIC metal instances 161745 start 161745 changed 0
    METRIC metal drc 0 antenna 0 wiring 0
    METRIC metal spares_taken 166 repairs 7 cells_added 0 cells_removed 0
    METRIC metal/final timing slow func setup 0.4053 gating_setup 1.2043 hold 0.3172 gating_hold 0.8598
    METRIC metal/final timing fast func setup 3.9396 gating_setup 5.5679 hold 0.1308 gating_hold 0.3228
    EQUIVALENT: layout netlist, synthesized netlist and RTL

The first partial sign-off run of that database failed the electrical check on three pins at the slow corner (``spare_supervisor_4_6/B1`` at 2.54 ns against 2.507 ns), which the stage's own check had passed on the extracted nominal wires. The stage now checks slew and load on the slow corner's wires, with the capacitance scaled by 1.12 as sign-off does, and took one more spare buffer (8 repairs in all). Sign-off's electrical and slack checks of the result then passed (28 of 28 and 63 of 63), with setup +0.405 ns against the stage's own +0.4053 ns.

The spares were taken at a median of 152 um from their neighbours, 435 um at the 90th percentile and 699 um at most. The partial sign-off run of ``bahia_roc-metal`` (``--only logic,layout,timing``) passed the frozen check (base layers, pins, pin order, outline and the two top metals, 6 of 6) and the crossings with the busy mask's entry (12 of 12).

Not done
--------

Forcing the 13 pins of the base's merged compare while a mask bit is set would make the same change in about 70 gates (design review, B1). That needs a change list written by hand, outside the flow that derives the change from the patched RTL, and it was not done.
