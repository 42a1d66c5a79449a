Whole sign-off from a clean checkout
====================================

``make signoff`` was run twice as one command, each time in a fresh clone with an empty build folder and ``THREADS=8``. It builds synthesis, floorplan, placement with scan, clock trees, global and detailed routing, the routed repair, the GDS and the hand-off views, then runs the whole sign-off command (8 jobs) and the project's own checks.

First run, commit cb3ae8c
-------------------------

The first RTL with the lost marker, with the flow as it stood. The layout took about 7 minutes and the GDS 6, the sign-off command 49 and the own checks 4, about 61 minutes in all. The command ended ``SIGNOFF FAIL`` with 26 checks passed::

    FAIL  crossings    10 of 11 items passed, 174 s
            fail synchroniser/...: u_core.u_spi.rd_ack to u_core.u_spi.u_rd_ack_sync.meta: stage 1 of 2
            (u_core.u_spi.u_rd_ack_sync.meta) must feed one flip-flop of its own clock and nothing else,
            and feeds scan_lockup_10, u_core.u_spi.u_rd_ack_sync.q
    OPEN  mutants      1 of 2 items passed, 1416 s
    FAIL  record       18 of 20 items passed, 0 s
            fail excepted_endpoints: 906, recorded as 904 (within 0.02)
            fail wire_length_um: 2.9763e+06, recorded as 2.829e+06 (within 5.66e+04)

The RTL change had moved the placement, so the chain order changed and one SPI synchronizer's first stage ended the chain's run of the SPI domain, where a lockup latch followed. ``flow/scan.tcl`` kept only the end of a whole chain off a first stage. It now keeps the end of every run of one domain off one (commit ccbe05e). The record check compares the main figures with ``runs/signoff.csv`` of the layout before the RTL change, so it fails whenever the layout changes until a run records its figures again. The mutant score was still 25 of 30 with the old bench. Timing passed at +0.931 ns setup and +0.047 ns hold, and the own clock check showed 1.041 ns of skew on clk_bunch, from the late gated branches (``runs/clock-gated-branches.rst``).

Second run, commit 15d3e81
--------------------------

With the scan fix, the gated clock trees built first, the new bench phases and ``SIGNOFF_FLAGS=--record``. The run took about 68 minutes and gave ``SIGNOFF PASS``::

    PASS  crossings    11 of 11 items passed, 264 s
    PASS  slack        63 of 63 items passed, 787 s
    PASS  ir           2 of 2 items passed, 1185 s
    PASS  gatesim      24 of 24 items passed, 1593 s
    PASS  mutants      2 of 2 items passed, 1826 s
    PASS  lvs          25 of 25 items passed, 2188 s
    PASS  drc          3 of 3 items passed, 2946 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bahia_roc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    own checks: 1 of 7 failed, logs in build/checks

The lock check is not applicable in a clone outside the project's work area, which has no locked copy to compare. The record check wrote ``runs/signoff.csv``, which is committed, so a later ``make signoff`` is held to these figures.

.. list-table:: Slack by mode and corner (ns), sign-off timing on extracted parasitics
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - func
     - +0.783
     - +3.221
     - +4.033
     - +0.216
     - +0.137
     - +0.093
   * - shift
     - +1.816
     - +3.538
     - +3.912
     - +0.364
     - +0.212
     - +0.115
   * - capture
     - +1.816
     - +3.538
     - +3.912
     - +0.364
     - +0.212
     - +0.115

Other figures of the same run: static IR drop 0.430% on VDD and 0.273% on VSS at 61.64 mW on the workload (typical corner), 0 DRC violations with the kit's main and extra rules and density, LVS 25 of 25, 0 router violations, 0 opens of 46,955 signal nets, 27 of 30 mutants (17 of 20 in control logic), 99.7% line and 99.3% branch coverage, global-route overflow 8 tracks before detailed routing.

The own checks, on the same layout and on the sign-off run's parasitics and currents:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan_shift
     - pass, four chains of 2,039 to 2,042 flops shift a 2,305-bit pattern
   * - reset_unknown
     - pass, all 13 outputs known from 0.00 ns after ``rst_n`` falls
   * - clock_tree
     - pass, largest skew 0.270 ns (clk_core, slow corner), clk_bunch 0.234 ns
   * - current_density
     - pass, worst 30.0% of the technology LEF's limit over 846,582 supply segments
   * - readout_latency
     - pass, 11,177 grants, every slot reaches the gearbox in 5 cycles
   * - floorplan
     - pass, every floorplan and scan target, TopMetal2 spacing 0 wide pairs closer than 5 um on 200 supply wires
   * - cell_count
     - fail, 33,185 logic cells, 7.0% over the planned 31,000

A stricter copy of the kit's antenna deck, which takes no credit for a diode that only a higher metal joins, was run by hand on this run's merged GDS (before fill and seal ring) and reported no violation. The deck is made at run time from the kit's own, with the diode credit taken out, and is not part of ``make signoff``.

The cell count stays open. The event table depth is at its occupancy bound (31), below which the plan does not go, so no allowed depth comes nearer 31,000 cells. The design is therefore not signed off by the project's definition, although the sign-off command passes.
