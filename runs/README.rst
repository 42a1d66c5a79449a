Runs
====

Each row is one run of the flow that decided something, failed ones included. Slack is the worst setup slack at slow_1p08V_125C with 5% OCV and the setup uncertainty, and TNS is summed over all clocks. Up to placement the clocks are ideal and hold only shows that no path is short by construction. From the clock tree on, clocks are propagated and hold is the worst over both corners and the three modes. Rows marked sign-off take slack and hold from the sign-off command's extracted timing, the others from the flow's own estimates. Overflow is in global-route tracks, and DRC counts the router's violations on the final database. The records beside this table give the cause and the fix. ``signoff.csv`` is written by ``signoff run --record`` and holds the figures of the last whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Utilization
     - Record
   * - synthesis 1
     - synthesis
     - +0.05 (estimate)
     - 0
     -
     -
     -
     -
     - `synthesis-first <synthesis-first.rst>`_
   * - place 1
     - placement
     - -4.73
     - -9.46
     - 0.00
     -
     - not run
     - 52.1%
     - `place-scan-order <place-scan-order.rst>`_
   * - place 2
     - global route
     - +0.59
     - 0
     - 0.00
     - 3
     - not run
     - 52.1%
     - `place-scan-order <place-scan-order.rst>`_
   * - place 3
     - global route
     - +0.62
     - 0
     - 0.00
     - 1
     - not run
     - 52.1%
     - `groute-channels <groute-channels.rst>`_
   * - place 4
     - global route
     - +0.65
     - 0
     - 0.00
     - 0
     - not run
     - 52.1%
     - `groute-routability <groute-routability.rst>`_
   * - place 5
     - global route
     - +0.67
     - 0
     - 0.00
     - 0
     - not run
     - 52.1%
     - `groute-routability <groute-routability.rst>`_
   * - route 1
     - detailed route
     - +0.84
     - 0
     - 0.00
     - 3
     - 42
     - 53.6%
     - `route-clean <route-clean.rst>`_
   * - route 2
     - detailed route
     - +0.78
     - 0
     - 0.00
     - 1
     - 0
     - 53.6%
     - `route-clean <route-clean.rst>`_
   * - final 1 (sign-off)
     - routed, extracted
     - +0.89
     - 0
     - -0.80 (capture)
     - 8
     - 0
     - 55.2%
     - `clock-tree <clock-tree.rst>`_
   * - final 2 (sign-off)
     - routed, extracted
     - +0.69
     - 0
     - +0.094
     - 2
     - 0
     - 55.4%
     - `clock-tree <clock-tree.rst>`_
   * - final 3 (sign-off)
     - GDS
     - +0.69
     - 0
     - +0.094
     - 2
     - 0
     - 55.4%
     - `signoff-layout <signoff-layout.rst>`_
   * - final 4 (sign-off)
     - GDS, whole sign-off
     - +0.82
     - 0
     - +0.095
     - 4
     - 0
     - 55.4%
     - `signoff-full <signoff-full.rst>`_
   * - clock 1 (gated trees first)
     - global route
     - +1.05
     - 0
     - 0.00
     - 13
     - not run
     - 55.2%
     - `clock-gated-branches <clock-gated-branches.rst>`_
   * - final 5 (gated trees first, timing sign-off)
     - GDS, sign-off timing checks
     - +0.78
     - 0
     - +0.093
     - 8
     - 0
     - 55.3%
     - `clock-gated-branches <clock-gated-branches.rst>`_
   * - make signoff 1 (commit cb3ae8c, sign-off)
     - GDS, whole sign-off, FAIL (crossings, record)
     - +0.93
     - 0
     - +0.047
     - 6
     - 0
     - 55.5%
     - `signoff-make <signoff-make.rst>`_
   * - make signoff 2 (commit 15d3e81, sign-off)
     - GDS, whole sign-off, PASS
     - +0.78
     - 0
     - +0.093
     - 8
     - 0
     - 55.3%
     - `signoff-make <signoff-make.rst>`_
   * - units A (gearbox region)
     - global route
     - -0.29
     - -0.29
     - 0.00
     - 1,211
     - not run
     - 55.5%
     - `groute-overflow-zero <groute-overflow-zero.rst>`_
   * - units B (supervisor region)
     - global route
     - -1.45
     - -80.0
     - 0.00
     - 77,453
     - not run
     - 56.5%
     - `groute-overflow-zero <groute-overflow-zero.rst>`_
   * - units C (supervisor and link regions)
     - placement
     - -3.59
     - -693
     - 0.00
     -
     - not run
     -
     - `groute-overflow-zero <groute-overflow-zero.rst>`_
   * - corners D (one zone)
     - global route
     - +0.73
     - 0
     - 0.00
     - 2
     - not run
     - 55.3%
     - `groute-overflow-zero <groute-overflow-zero.rst>`_
   * - corners E (three zones)
     - detailed route
     - +0.85
     - 0
     - 0.00
     - 2
     - not run
     - 55.3%
     - `groute-overflow-zero <groute-overflow-zero.rst>`_
   * - rail vias F (sign-off timing, grid, power and IR only)
     - final database
     - +0.84
     - 0
     - +0.079
     - 0
     - 0
     - 55.4%
     - `groute-overflow-zero <groute-overflow-zero.rst>`_
   * - rail vias F, routed hold margin 0.10 ns (sign-off timing, grid, power and IR only)
     - final database
     - +0.84
     - 0
     - +0.127
     - 0
     - 0
     - 55.7%
     - `groute-overflow-zero <groute-overflow-zero.rst>`_
   * - late change 1
     - placement of the change
     -
     -
     -
     -
     - not run
     -
     - `late-change-eco <late-change-eco.rst>`_
   * - late change 2 (sign-off logic, layout and timing checks)
     - final database
     - +0.169
     - 0
     - +0.127
     - 0
     - 0
     - 55.7%
     - `late-change-eco <late-change-eco.rst>`_
   * - late change 3 (same checks)
     - final database
     - +0.213
     - 0
     - +0.127
     - 0
     - 0
     - 55.7%
     - `late-change-eco <late-change-eco.rst>`_
   * - late change 4 (same checks)
     - final database
     - +0.841
     - 0
     - +0.127
     - 0
     - 0
     - 55.7%
     - `late-change-eco <late-change-eco.rst>`_
   * - make signoff 3 (clean clone at cd1cde3, sign-off, both databases)
     - GDS, whole sign-off of both, PASS and PASS
     - +0.84
     - 0
     - +0.127
     - 0
     - 0
     - 55.7% (both)
     - `release <release.rst>`_
   * - release 1.0 (commit 09ccbca, signoff run --release on both configurations)
     - whole sign-off of both on the build of make signoff 3, PASS and PASS
     - +0.84
     - 0
     - +0.127
     - 0
     - 0
     - 55.7% (both)
     - `release <release.rst>`_
   * - power 1 (first gated layout, build p2 at 520f6e0, sign-off power, IR and slack)
     - routed, core power 22.2 mW
     - +0.37 (sign-off)
     - 0
     - +0.135 (sign-off)
     - 0
     - 0
     - 55.8%
     - `power-recovery <power-recovery.rst>`_
   * - power 2 (column flags ungated, build p5 at 172684f, sign-off slack)
     - routed, late change made
     - +1.005 (sign-off)
     - 0
     - +0.126 (sign-off)
     - 0
     - 0
     - 55.3%
     - `power-recovery <power-recovery.rst>`_
   * - make signoff 4 (clean clone at 393d3aa, sign-off, both databases)
     - GDS, whole sign-off of both, FAIL (one Metal3 fill width) and PASS
     - +1.005 / +0.858
     - 0
     - +0.126
     - 0
     - 0 router, 1 kit DRC on the frozen chip
     - 55.3% (both)
     - `release-1-1 <release-1-1.rst>`_
   * - make signoff 5 (same clone brought to 4e33b31, sign-off, both databases)
     - GDS, whole sign-off of both, PASS and PASS
     - +1.005 / +0.858
     - 0
     - +0.126
     - 0
     - 0
     - 55.3% (both)
     - `release-1-1 <release-1-1.rst>`_
   * - release 1.1 (commit c916e40, signoff run --release on both configurations)
     - whole sign-off of both on the build of make signoff 5, PASS and PASS
     - +1.005 / +0.858
     - 0
     - +0.126
     - 0
     - 0
     - 55.3% (both)
     - `release-1-1 <release-1-1.rst>`_
   * - flow timing 1
     - report of the routed databases of release 1.1
     - +1.005 (flow's report, matches sign-off)
     - 0
     - +0.126
     -
     -
     - 55.3%
     - `flow-timing <flow-timing.rst>`_
   * - sea 1, 2
     - placement, stopped in the sea step on a register over an SRAM, then on one over the keep-out
     -
     -
     -
     -
     -
     -
     - `spare-sea <spare-sea.rst>`_
   * - sea 3 (development build)
     - final, partial sign-off of the base, DRC and LVS
     - +0.816 (sign-off)
     - 0
     - +0.131
     - 0
     - 0
     - 56.0%
     - `spare-sea <spare-sea.rst>`_
   * - late on sea 1
     - late change, partial sign-off
     - +0.816 (sign-off)
     - 0
     - +0.131
     -
     - 0
     - 56.0%
     - `spare-sea <spare-sea.rst>`_
   * - metal 1 to 4
     - metal-only change: map step, stage, or setup miss
     - -6.74 (metal 3), -0.32 (metal 4)
     -
     -
     -
     - 0
     -
     - `metal-change <metal-change.rst>`_
   * - metal 5
     - metal-only change, partial sign-off, mask compare
     - +0.405 (sign-off)
     - 0
     - +0.131
     -
     - 0
     - 56.0%
     - `metal-change <metal-change.rst>`_
   * - make signoff 6 (release 1.2)
     - whole sign-off of the three databases from a fresh clone, PASS, PASS and PASS
     - +0.816 / +0.816 / +0.405
     - 0
     - +0.131
     - 0
     - 0
     - 56.0% (all three)
     - `release-1-2 <release-1-2.rst>`_
   * - area 1 to 7 (clock stage)
     - clock stage: SRAM clock taps, chain order, test clock delays
     - +1.08 to +1.24 (flow)
     - 0
     - +0.100
     -
     -
     - 54.9 to 55.5%
     - `area-recovery <area-recovery.rst>`_
   * - area 8 (development build, no downsizing)
     - final
     - +1.051 (last report)
     - 0
     - +0.098
     - 0
     - 0
     - 55.0%
     - `area-recovery <area-recovery.rst>`_
   * - area 9 (development build)
     - final, whole sign-off of the three databases, PASS but for the record check
     - +1.287 / +1.287 / +0.313 (sign-off)
     - 0
     - +0.098
     - 0
     - 0
     - 55.0%
     - `area-recovery <area-recovery.rst>`_
   * - area 10, 11 (buffered SRAM taps, tree skew bound 0.10 ns)
     - final, dropped
     - +1.026 for the skew bound (last report; the other's not kept)
     - 0
     - +0.097, +0.099
     - 0
     - 0
     -
     - `area-recovery <area-recovery.rst>`_
   * - make signoff 7 (release 1.3)
     - whole sign-off of the three databases from a fresh clone, PASS, PASS and PASS
     - +1.287 / +1.287 / +0.313
     - 0
     - +0.098
     - 0
     - 0
     - 55.0% (all three)
     - `release-1-3 <release-1-3.rst>`_
   * - wire estimates on release 1.3 (control and corrected)
     - final routes of the base from its floorplan, twice
     - +1.287 / +0.830 (last report)
     - 0
     - +0.098 / +0.098
     - 0
     - 0
     -
     - `wire-estimates <wire-estimates.rst>`_
   * - derivative pass 1 (31 entries, 74 steps)
     - final routes
     - +0.525 (flow)
     - 0
     - +0.098
     - 0
     - 0
     - 56.3%
     - `deep-first-pass <deep-first-pass.rst>`_
   * - derivative pass 2 (32 entries, 75 steps, base estimates), sign-off
     - whole sign-off, FAIL on the 31-entry bench alone
     - +0.582
     - 0
     - +0.099
     - 0
     - 0
     - 55.1%
     - `deep-first-pass <deep-first-pass.rst>`_
   * - derivative at RTL freeze (corrected estimates), sign-off with record
     - whole sign-off, PASS (29 checks), own checks 11 of 11
     - +0.512
     - 0
     - +0.096
     - 0
     - 0
     - 55.0%
     - `deep-rtl-freeze <deep-rtl-freeze.rst>`_
   * - make signoff 8 (four databases)
     - whole sign-off of the four databases from a fresh clone, PASS on all four, own checks 43 of 43, base digests 6 of 6
     - +1.287 / +1.287 / +0.313 / +0.512
     - 0
     - +0.098 / +0.098 / +0.098 / +0.096
     - 0
     - 0
     - 55.0% (all four)
     - `make-signoff-8 <make-signoff-8.rst>`_
   * - release 1.5 (four RTL mends, four databases)
     - whole sign-off: PASS on all four; the metal-only change's first run timed out in mutants and the derivative's first two failed electrical on two SRAM read clock pins and one Metal1 density window, each mended
     - +1.245 / +1.248 / +1.237 / +0.670 (sign-off)
     - 0
     - +0.097 / +0.097 / +0.097 / +0.098
     - 0
     - 0
     - 55.3% / 55.3% / 55.3% / 54.9%
     - `rtl-mends <rtl-mends.rst>`_
