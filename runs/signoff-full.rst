Whole sign-off run
==================

The whole sign-off run (``signoff run signoff/bahia_roc.toml -D build=build/pnr3 -j 8 --record``) on a layout built from a clean folder, with the RTL as of the busy fix, ended open on one check that is not the layout's::

    SIGNOFF OPEN bahia_roc (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  mutants      1 of 2 items passed, 1127 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Every layout, timing and logic check passed, DRC with the kit's main and extra rules included (2,542 s) and LVS (25 of 25 items, 1,757 s). The run took about 44 minutes on 8 jobs, most of it in DRC. It wrote its figures to ``runs/signoff.csv``, which the record check of later runs compares against.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +0.820 ns
   * - hold slack, worst mode and corner
     - +0.095 ns
   * - static drop, VDD and VSS
     - 0.44% and 0.28% (at most 3%)
   * - power on the workload
     - 61.3 mW
   * - cell area and core area
     - 889,905 um2 in 3,863,580 um2
   * - die area
     - 7.003 mm2 (2646.24 um square)
   * - signal wire length
     - 2.829 m

Not checked by this run: current density (the project's own check reads the run's current files), the pads' own drop, the monitor pads' paths beyond their typical-only tables, and the gated clock branches' late clock, which no check bounds. The hand-off views were written from this database afterwards, and their SPEF at the two corners comes from the same nominal extraction rules.
