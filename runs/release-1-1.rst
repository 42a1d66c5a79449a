Release 1.1
===========

make signoff 4
--------------

The closing run of release 1.1 was made in a clean clone of commit 393d3aa placed beside the locked limits, so that the lock check applies, with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. It built both databases from the empty build folder in 35 minutes (synthesis, floorplan, placement, clock trees, routing, the routed repair, GDS and hand-off views of the frozen chip, then the patched sources, the late change on the routed database, its GDS, hand-off views and equivalence), ran the sign-off command on both configurations side by side (65 minutes) and then the own checks on both layouts::

    SIGNOFF FAIL bahia_roc (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bahia_roc-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks: 0 of 8 failed, logs in build/checks
    own checks: 0 of 8 failed, logs in build/checks-eco

The frozen chip failed one rule of the kit's extra deck::

    FAIL  drc          3 of 4 items passed, 3628 s
            fail rule/M3Fil.a1: 1 of 'Min. Metal3:filler width = 1.00' at (1214.32, 845.15) in bahia_roc

The shape was a piece of our own core metal fill (``flow/fill.py``), a staircase whose two inner corners at (1214.07, 844.72) and (1214.58, 845.58) um stand 0.9998 um apart across the piece. The fill step opens every piece to 1 um and drops pieces that fail a width check, but that check does not measure between two inner corners, and the kit's filler width rule does. The late change's layout, whose fill is drawn afresh, had no such piece and passed DRC.

Commit 4e33b31 keeps only rectangles in the core metal fill: a piece that is not a rectangle is replaced by the largest rectangle of at least 1 um each way inside it, and the fill step stops if it would write any other shape. On the frozen chip's GDS this takes 5% to 17% of the core fill away (Metal2 0.359 to 0.298 mm2, Metal5 0.602 to 0.591 mm2). The lowest Metal2 density of an 800 um window moved from 35.6% to 32.1%, against the 25% of MFil.h, and the global Metal2 density stays near 40% against 35%.

Every other figure of make signoff 4 equals that of make signoff 5 below, since the routed databases did not change.

make signoff 5
--------------

The same clone was brought to commit 4e33b31 (``git pull``) and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was run again in its build folder. Make rebuilt what the fill fix and the file dates called for and nothing else: the GDS and hand-off GDS of both databases, and the late change's patched sources, synthesis, change list, ECO stage and equivalence, because copying the locked limits in again had renewed the testbench's file dates. The late change's DEF and netlist came out with the same SHA-256 as in make signoff 4 (``e22ee4ab...`` and ``8edfd5a7...``), and the frozen chip's routed database was not touched. The sign-off command then ran on both configurations and the own checks on both layouts::

    SIGNOFF PASS bahia_roc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bahia_roc-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    FIGURE core_power_mw 25.983
    FIGURE core_power_mw 25.829
    own checks: 0 of 8 failed, logs in build/checks
    own checks: 0 of 8 failed, logs in build/checks-eco

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Frozen (bahia_roc)
     - Late change (bahia_roc-eco)
   * - setup slack, worst of func, shift and capture at slow, typ and fast
     - +1.005 ns (data SRAM read of column 3)
     - +0.858 ns
   * - hold slack, same
     - +0.126 ns (scan hop into a lockup latch, fast corner)
     - +0.126 ns
   * - core power on the workload, goal ``core_power_mw`` at most 30
     - 25.98 mW (45.80 mW with the pads)
     - 25.83 mW (43.48 mW)
   * - static IR drop VDD, VSS
     - 0.339%, 0.258%
     - 0.338%, 0.256%
   * - DRC, router violations, antenna
     - 0 (3,257 s with the extra rules), 0, 0
     - 0 (3,818 s), 0, 0
   * - LVS
     - 25 of 25 items
     - 25 of 25 items
   * - bench, gate simulation
     - 18 of 18, 24 of 24
     - 18 of 18, 24 of 24
   * - coverage, lines and branches
     - 99.72%, 99.23%
     - 99.72%, 99.23%
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - equivalence with the RTL (rtl) and the synthesis (equiv)
     - 8,162 registers
     - 8,168 registers
   * - cells added, removed, moved; nets routed again
     -
     - 91, 5, 0; 179
   * - goal eco_change_pct, at most 2
     -
     - 0.223% of 43,061 placed cells
   * - own checks
     - 8 of 8
     - 8 of 8

The three mutants that survive on both databases are a status SRAM's write clock inverted (no port can see it, as in release 1.0), the saturation value of an event counter (65,536 events of one counter), and a scan output multiplexer held in its functional position, which the top-level testbench cannot see since it never enters test mode. The own check ``scan_shift`` shifts through all four chains and their output multiplexers on each layout.

Worst paths of the frozen chip in make signoff 5, from the sign-off command's reports (``timing/MODE/CORNER``)::

    func slow  setup  1.0052  u_core.g_column[3].u_data_fifo.g_data.u_sram.u_macro -> u_core.g_column[3].u_data_fifo.rd_data[29]
    func fast  hold   0.1263  u_core.u_trig.g_entry[11].word[7] -> scan_lockup_9 (negative level-sensitive latch, clk_bunch)
    func fast  hold   0.1328  u_core.u_supervisor.fetch[3] -> u_core.g_column[3].u_status_fifo.g_status.u_sram.u_macro

.. list-table:: Worst slack by mode and corner, frozen chip (ns)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - func
     - 1.005
     - 3.329
     - 3.925
     - 0.355
     - 0.217
     - 0.126
   * - shift
     - 2.098
     - 3.966
     - 4.215
     - 0.384
     - 0.217
     - 0.126
   * - capture
     - 2.098
     - 3.966
     - 4.215
     - 0.384
     - 0.217
     - 0.126

Release 1.1
-----------

Release 1.1 is commit c916e40, which holds the sources of make signoff 5 and its record in ``signoff.csv``. ``signoff run --release`` was run on both configurations at that commit in the same clone, on the build of make signoff 5 (only ``runs/signoff.csv`` and documents changed after 4e33b31), with the record compared::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bahia_roc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS bahia_roc-eco: 31 passed; not applicable: rebuilt, levels, faults

In release mode the command leaves out the kit's extra DRC rules for a design of over 10,000 cells (``note: the kit's extra rules were not run``). Make signoff 5 ran them on both databases with 0 violations.
