Derivative first pass
=====================

The first full passes of ``bahia_roc_deep`` took the derivative from its patches to a routed, filled and sealed layout with its hand-off views, and then through the whole sign-off command, before its RTL was frozen. Every run used 8 threads in the build folder ``/var/cache/bahia-roc/dev14``.

Floorplan and placement
-----------------------

The first floorplan (commit 98499a5, 31 entries) failed twice before placement finished:

- The east link pads were centred on the east strip, as the base centres them on its gearbox strip, and the two supply pads above them overlapped (``PAD-0001``). Eleven link pads at 100 um take 1,000 um of the edge, while the east strip is only 306 um high, so the group is now held low enough to leave the upper supply pads the same pitch.
- The spare sea found no site within 140 um of a link output register at (2561.6, 1493.0), which stood in the 50 um inset beside the top east data SRAM, facing the link pads. The sea keeps 12 um from each SRAM and 90 um from the link pads' strip, so no site was left there. The east data stack now stands 150 um from the core edge (plan, section Floorplan).

With these the pass placed at +0.227 ns (slow, scan flops, clock gates, OCV and uncertainty in), routed with no overflow and no DRC, and ended at +0.525 ns setup and +0.098 ns hold.

The occupancy model with the link queue then showed that 31 entries miss the busy bound at 1 MHz with random triggers (plan, section Busy from occupancy), and the derivative's patch moved to 32 entries (commit 3b44b8e). Synthesis grew from 30,474 to 31,733 standard cells and the derived side from 74.99 to 75.19 steps, so the core went from 74 to 75 steps (2,268.00 um, die 2,948.64 um), and the feed points of the sign-off configuration moved with the pads. On that floorplan the spare sea put a module under a corner zone, a partial placement blockage, and the placement check stopped on it (``DPL-0033``). ``deep/flow.patch`` passes the zones to the sea as keep-outs.

Sign-off of the second pass
---------------------------

``signoff run signoff/bahia_roc_deep.toml`` on the second pass (commit 3b44b8e, sign-off folder ``/var/cache/bahia-roc/dev14/signoff/bahia_roc_deep``, 01:47 to 03:50) gave ``SIGNOFF FAIL`` with 24 checks passed. The bench at that time still took 31 entries, and every failure came from it::

    FAIL  bench        13 of 18 items passed
    ERROR coverage     1 of 2 items passed
            error run: run test=registers of bahia_roc_tb does not pass: ... bench: 1 triggers waiting, threshold 1: busy is 0, expected 1
    FAIL  gatesim      14 of 24 items passed
    ERROR mutants      0 of 1 items passed
    ERROR goals        1 of 5 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL bahia_roc_deep (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, goals, record

The layout checks all passed: placement, routing, antennas, DRC (0), LVS (24 of 24), the supply grid, IR drop, macros, clocks, constraints and every corner.

.. list-table:: Second pass at sign-off
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func, slow
     - +0.582 ns, the read path of column 4's data SRAM (B_DOUT[29] to its capture register)
   * - setup, shift and capture, slow
     - +1.032 ns
   * - hold, func, fast
     - +0.099 ns
   * - arbiter to port B of a data SRAM (B_MEN), slow
     - +5.861 ns
   * - core power on the workload, typical
     - 29.28 mW (pads 17.63 mW)
   * - static IR drop
     - 0.365%
   * - standard-cell area, utilization
     - 906,423 um2, 55.1%

The own checks on the same layout and sign-off folder (``clock_tree``, ``current_density``, ``downsize_floor``, ``hold_cells``, ``spare_sea``) all passed. The registers of ``clk_core`` spread by 0.491 ns at slow (0.345 ns in release 1.3, 0.153 ns in release 1.2), current density reached 14.2% of the limit, 696 endpoints behind 1,689 downsized cells kept at least +1.297 ns, 982 hold cells stood against the limit of 1,700, and the sea has 66 modules (1,452 cells).

Wire estimates
--------------

The flow's stages read worst setup against sign-off as below (``scripts/stage_timing.py`` on the logs of the second pass and its sign-off report). The last report times the saved layout as sign-off does.

.. list-table:: Second pass, base estimates: worst slack in ns, each stage's difference from sign-off in ps
   :header-rows: 1

   * - Check
     - Mode
     - Corner
     - Sign-off
     - placement
     - clock stage
     - global route
     - last report
   * - setup
     - func
     - slow
     - +0.5823
     - +0.2105 (-371.8)
     - +0.4637 (-118.6)
     - +0.5848 (+2.5)
     - +0.5949 (+12.6)
   * - setup
     - func
     - fast
     - +4.0607
     - +3.8702 (-190.5)
     - +3.9855 (-75.2)
     - +4.0212 (-39.5)
     - +4.0243 (-36.4)
   * - setup
     - shift
     - slow
     - +1.0323
     - none
     - +0.4652 (-567.1)
     - +0.3672 (-665.1)
     - +0.9795 (-52.8)

The causes traced on release 1.3 (run record Wire estimates before routing) apply here too, and the derivative's setup file takes the correction from there. Its effect on the derivative is in the run record Derivative RTL freeze.
