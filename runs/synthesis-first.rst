First synthesis
===============

The first synthesis of the full RTL, with ``EVENT_DEPTH`` at 32, gave 35,004 cells at the slow corner. The plan expects about 31,000 logic cells, buffers and ties aside. The count below comes from ``scripts/cell_count.py`` on the synthesized netlist (``make synth``).

.. list-table::
   :header-rows: 1

   * - Kind
     - First run
     - After the RTL updates of the same day
   * - logic cells
     - 33,342
     - 33,503
   * - buffers
     - 1,576
     - 1,590
   * - ties
     - 2
     - 2
   * - flops
     - 8,194
     - 8,219
   * - pads and SRAMs
     - 84
     - 84
   * - all cells
     - 35,004
     - 35,179

Synthesis estimated that clk_core is met with 0.05 ns to spare (0.02 ns after the updates), on the path from the supervisor's timeout counters to ``timeout_close``::

    Note: [FLOW-040] 35004 cells, 8194 of them registers, area 2937102.4; the clock of 8.69 ns is met with 0.05 ns to spare

The logic count is 8% over the plan, so ``EVENT_DEPTH`` can come down within 24 to 48 once the occupancy bound of the specification allows it. The standard cells take 0.65 mm2, or 0.77 mm2 with every flop counted as its scan twin. With the SRAMs' 1.249 mm2 at 52% the core is 1,971 um on a side, which the floorplan rounds up to 1,995.84 um on its 30.24 um grid. The die is then 2,676 um, against about 2,560 um in the plan. Both are provisional until the depth is set and the outline frozen.

Event table depth
-----------------

Each entry of the event table costs about 590 logic cells. Synthesis of the same RTL with the two depths nearest the occupancy bound of the plan (31) gave:

.. list-table::
   :header-rows: 1

   * - ``EVENT_DEPTH``
     - logic cells
     - flops
   * - 32
     - 33,536
     - 8,225
   * - 31
     - 32,950
     - 8,128

Every depth from the bound up to 48 lies above 31,000 cells, so the one nearest the plan is the bound itself. ``EVENT_DEPTH`` is set to 31. The depth is not a power of two, which the supervisor's ring index handles with one compare and subtract.
