make signoff 8
==============

The first ``make signoff`` with the derivative built all four databases in one clean build and ran the sign-off command and the own checks on each. It ran in a fresh clone of commit cd9f4d6, beside the locked limits so that the lock check applies, with an empty build folder, as ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. The derivative's sources and flow are those of its RTL freeze (commit 50cd6ce); later commits changed documents, the large-event case's paths and CI only.

The build took 66 minutes (07:28 to 08:34): the frozen chip to GDS and hand-off views, the late change, the metal-only change and the derivative's tree, stages, GDS and hand-off views. The sign-off command then ran two at a time: the frozen chip (08:35 to 09:28) and the late change (08:35 to 09:35), then the metal-only change (09:28 to 11:15) and the derivative (09:36 to 11:28). The power reports, the own checks on the four layouts and ``make base-digests`` followed::

    SIGNOFF PASS bahia_roc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bahia_roc-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS bahia_roc-metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS bahia_roc_deep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own checks: 0 of 11 failed, logs in build/checks
    own checks: 0 of 10 failed, logs in build/checks-eco
    own checks: 0 of 11 failed, logs in build/checks-metal
    own checks: 0 of 11 failed, logs in /work/sig14/main/build/checks-deep
    base_digests: PASS 6 of 6 files in build match runs/base_digests.txt

The record step wrote ``runs/signoff.csv`` with the same figures that it holds, so the file is unchanged. The derivative's synthesized netlist and routed DEF are equal to those of the freeze sign-off run in the record Derivative RTL freeze (SHA-256 ``2fb8b8f0...`` and ``3da771f9...``).

.. list-table:: Sign-off figures of make signoff 8
   :header-rows: 1

   * - Figure
     - ``bahia_roc``
     - ``bahia_roc-eco``
     - ``bahia_roc-metal``
     - ``bahia_roc_deep``
   * - setup slack, func slow (ns)
     - +1.287
     - +1.287
     - +0.313
     - +0.512
   * - hold slack, fast (ns)
     - +0.098
     - +0.098
     - +0.098
     - +0.096
   * - core power (mW)
     - 28.15
     - 27.99
     - 28.01
     - 29.08
   * - standard-cell area (um2)
     - 874,557
     - 876,803
     - 876,803
     - 898,190
   * - sustained trigger rate (kHz)
     - 1,000
     - 1,000
     - 1,000
     - 1,000
   * - large events (kHz, dropped hits, peak words)
     -
     -
     -
     - 140, 0, 240
   * - register skew of ``clk_core``, slow (ns)
     - 0.345
     - 0.344
     - 0.359
     - 0.216

Not run here: ``make hold-margin`` and ``make kit-timing`` on the base, whose outputs on make signoff 7 stand in the record Release 1.3, and the release run of the derivative, which waits for its outline to join the locked limits.
