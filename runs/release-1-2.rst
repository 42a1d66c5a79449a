Release 1.2
===========

make signoff 6
--------------

The closing run of release 1.2 was made in a fresh clone of commit 6e1736b, placed beside the locked limits so that the lock check applies, with an empty build folder and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. It built the three databases in 29 minutes: synthesis, floorplan, placement with the spare sea, clock trees, routing, the routed repair, GDS and hand-off views of the frozen chip (13:41 to 13:50), the late change on it, then the metal-only change's patched sources, synthesis, cones, mapping onto spares, stage, GDS, hand-off views and equivalence (13:50 to 14:10). The sign-off command ran on the frozen chip and the late change side by side (51 and 48 minutes, with memory at 23 GB of 47 GB), and on the metal-only change once the frozen chip's run had ended. The own checks then ran on all three layouts::

    SIGNOFF PASS bahia_roc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bahia_roc-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS bahia_roc-metal: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks: 0 of 9 failed, logs in build/checks
    own checks: 0 of 9 failed, logs in build/checks-eco
    own checks: 0 of 10 failed, logs in build/checks-metal

The metal-only change's frozen check and the mask comparison::

    PASS  frozen       6 of 6 items passed, 122 s
      base_layers: 0 changes, pins: 0 changes, pin_order: 0 changes, outline: 0 changes,
      layer/TopMetal1: 0 changes, layer/TopMetal2: 0 changes
    mask_compare: PASS 8 masks changed, all within Metal1 to Metal5 and their vias (Metal2, Via1, Via2,
      Metal3, Via3, Metal4, Via4, Metal5), the other 39 of 51 layers identical

The flow's layout steps gave the same databases as the development build of the run records Spare-cell sea and Metal-only change: the same sea (62 modules, 1,364 cells, 248 flops fixed on the trees), the same three spares for the late change, and the same 167 spares for the metal-only change.

Release runs
------------

The record of make signoff 6 was committed as 4da5962, the release commit, and the clone was brought to it. ``signoff run --release`` then ran on the three configurations side by side, on the build of make signoff 6 (16:23 to 17:25)::

    SIGNOFF PASS bahia_roc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bahia_roc-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bahia_roc-metal: 31 passed; not applicable: rebuilt, levels, faults

The record check passed 21 of 21, 22 of 22 and 22 of 22 items. The release mode leaves out the kit's extra DRC rules, which make signoff 6 ran with 0 violations on all three databases.

Figures
-------

.. list-table:: Sign-off figures of make signoff 6
   :header-rows: 1

   * - Figure
     - Frozen chip
     - Late change
     - Metal-only change
   * - setup slack (slow corner, func)
     - +0.816 ns
     - +0.816 ns
     - +0.405 ns
   * - hold slack (fast corner)
     - +0.131 ns
     - +0.131 ns
     - +0.131 ns
   * - core power on the workload
     - 27.99 mW
     - 27.84 mW
     - 27.86 mW
   * - power with the pads
     - 47.81 mW
     - 45.49 mW
     - 45.51 mW
   * - static IR drop, VDD and VSS
     - 0.352%, 0.245%
     - 0.351%, 0.245%
     - 0.351%, 0.245%
   * - coverage, lines and branches
     - 100% (706 of 706), 100% (261 of 261)
     - 100%, 100%
     - 100% (721 of 721), 100% (271 of 271)
   * - mutants, main and control draws
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - placed cells, spares included
     - 44,551
     - 44,655 (109 added, 5 removed, 0.26%)
     - 44,655 (none created, removed, moved or resized; 167 spares taken)
   * - DRC, LVS
     - 0 (863 rules with the extra deck), 25 of 25
     - 0, 25 of 25
     - 0, 25 of 25

The one mutant that survives on each database inverts a status SRAM's write clock, which no port can tell apart (README). The test-mode phase of ``+test=clocks`` and the saturation phase of ``+test=receiver`` catch the two that survived in release 1.1.

Flow timing against sign-off
----------------------------

The last report of each routed stage (``report_corner_timing``, run record Flow timing against sign-off) against the sign-off command, worst slack of each check in each mode at the slow and fast corners. The flow's figure is the lower of its setup and clock gating setup (or hold and gating hold) slack, as sign-off's slack figure is:

.. list-table::
   :header-rows: 1

   * - Database
     - Corner
     - Mode
     - Check
     - Flow (ns)
     - Sign-off (ns)
     - Difference (ps)
   * - ``bahia_roc``
     - slow
     - func
     - setup
     - +0.8156
     - +0.8156
     - 0.0
   * - ``bahia_roc``
     - slow
     - func
     - hold
     - +0.3172
     - +0.3172
     - 0.0
   * - ``bahia_roc``
     - slow
     - shift
     - setup
     - +2.0592
     - +2.0592
     - 0.0
   * - ``bahia_roc``
     - slow
     - shift
     - hold
     - +0.3971
     - +0.3971
     - 0.0
   * - ``bahia_roc``
     - slow
     - capture
     - setup
     - +2.0592
     - +2.0592
     - 0.0
   * - ``bahia_roc``
     - slow
     - capture
     - hold
     - +0.3972
     - +0.3972
     - 0.0
   * - ``bahia_roc``
     - fast
     - func
     - setup
     - +3.9398
     - +3.9398
     - 0.0
   * - ``bahia_roc``
     - fast
     - func
     - hold
     - +0.1308
     - +0.1308
     - 0.0
   * - ``bahia_roc``
     - fast
     - shift
     - setup
     - +4.2329
     - +4.2329
     - 0.0
   * - ``bahia_roc``
     - fast
     - shift
     - hold
     - +0.1308
     - +0.1308
     - 0.0
   * - ``bahia_roc``
     - fast
     - capture
     - setup
     - +4.2329
     - +4.2329
     - 0.0
   * - ``bahia_roc``
     - fast
     - capture
     - hold
     - +0.1308
     - +0.1308
     - 0.0
   * - ``bahia_roc-eco``
     - slow
     - func
     - setup
     - +0.8160
     - +0.8160
     - 0.0
   * - ``bahia_roc-eco``
     - slow
     - func
     - hold
     - +0.3172
     - +0.3172
     - 0.0
   * - ``bahia_roc-eco``
     - slow
     - shift
     - setup
     - +2.0589
     - +2.0589
     - 0.0
   * - ``bahia_roc-eco``
     - slow
     - shift
     - hold
     - +0.3971
     - +0.3971
     - 0.0
   * - ``bahia_roc-eco``
     - slow
     - capture
     - setup
     - +2.0589
     - +2.0589
     - 0.0
   * - ``bahia_roc-eco``
     - slow
     - capture
     - hold
     - +0.3972
     - +0.3972
     - 0.0
   * - ``bahia_roc-eco``
     - fast
     - func
     - setup
     - +3.9400
     - +3.9400
     - 0.0
   * - ``bahia_roc-eco``
     - fast
     - func
     - hold
     - +0.1308
     - +0.1308
     - 0.0
   * - ``bahia_roc-eco``
     - fast
     - shift
     - setup
     - +4.2330
     - +4.2330
     - 0.0
   * - ``bahia_roc-eco``
     - fast
     - shift
     - hold
     - +0.1308
     - +0.1308
     - 0.0
   * - ``bahia_roc-eco``
     - fast
     - capture
     - setup
     - +4.2330
     - +4.2330
     - 0.0
   * - ``bahia_roc-eco``
     - fast
     - capture
     - hold
     - +0.1308
     - +0.1308
     - 0.0
   * - ``bahia_roc-metal``
     - slow
     - func
     - setup
     - +0.4053
     - +0.4053
     - 0.0
   * - ``bahia_roc-metal``
     - slow
     - func
     - hold
     - +0.3172
     - +0.3172
     - 0.0
   * - ``bahia_roc-metal``
     - slow
     - shift
     - setup
     - +2.0582
     - +2.0582
     - 0.0
   * - ``bahia_roc-metal``
     - slow
     - shift
     - hold
     - +0.3984
     - +0.3984
     - 0.0
   * - ``bahia_roc-metal``
     - slow
     - capture
     - setup
     - +2.0582
     - +2.0582
     - 0.0
   * - ``bahia_roc-metal``
     - slow
     - capture
     - hold
     - +0.3984
     - +0.3984
     - 0.0
   * - ``bahia_roc-metal``
     - fast
     - func
     - setup
     - +3.9398
     - +3.9398
     - 0.0
   * - ``bahia_roc-metal``
     - fast
     - func
     - hold
     - +0.1308
     - +0.1308
     - 0.0
   * - ``bahia_roc-metal``
     - fast
     - shift
     - setup
     - +4.2332
     - +4.2332
     - 0.0
   * - ``bahia_roc-metal``
     - fast
     - shift
     - hold
     - +0.1308
     - +0.1308
     - 0.0
   * - ``bahia_roc-metal``
     - fast
     - capture
     - setup
     - +4.2332
     - +4.2332
     - 0.0
   * - ``bahia_roc-metal``
     - fast
     - capture
     - hold
     - +0.1308
     - +0.1308
     - 0.0

Every figure agrees within 0.1 ps.

Not run or not met
------------------

Every target was met on the three databases, and nothing is pending. The routed ``clk_core`` skew at the slow corner is 0.257 ns on the frozen chip (0.255 and 0.253 ns on the changes), 7 ps over the tree builder's pre-route bound, which does not bind (run record Spare-cell sea). Not run: the typical corner in the flow's last report (sign-off times it, and its slack is above both other corners').
