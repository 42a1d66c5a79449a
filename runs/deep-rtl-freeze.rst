Derivative RTL freeze
=====================

The derivative's RTL was frozen at commit 50cd6ce. Its RTL is release 1.3's frozen RTL with the patches of ``eco/``, ``eco/metal/`` and ``deep/rtl.patch``, and the last change before the freeze was the 32nd event-table entry (commit 3b44b8e), which the occupancy model with the hit links' queues called for (plan, section Busy from occupancy). Every later change to ``deep/rtl.patch`` needs a reason from a report, a review or a failing test, and a record in this folder.

Outline at freeze
-----------------

The floorplan step derived the side from the frozen RTL's synthesis, with every flop counted as its scan twin::

    FLOORPLAN cells 757875 um2, macros 1930127 um2, derived side 2273.6 um (75.19 steps of 30.24 um), core 2268.00 um (75 steps, utilization 52.3%), die 2948.64 um

The Makefile gives the derivative this side (``DEEP_CORE_SIDE``, 2,268.00 um), and the die is 2,948.64 um square. Synthesis gives 30,454 logic cells, which the own check ``cell_count`` holds within 0.5%.

Wire estimates
--------------

The derivative's setup file takes the estimate correction of the run record Wire estimates before routing: extracted per-layer values, one set of wire values for every corner, and a 0.6 ns read clock lead on the SRAMs before placement. The freeze database was built with it (build folder ``/var/cache/bahia-roc/dev14b``, 4 threads). Against the second pass, built with the base's estimates, placement reads much closer to sign-off and global route stays close. The clock stage reads 0.317 ns under, because its hold repair put in 1,264 buffers on the estimate. Before that repair it read +0.511 ns, 1 ps from the last report, and global route won the setup back.

.. list-table:: Worst functional setup at slow in ns, each stage's difference from sign-off in ps
   :header-rows: 1

   * - Build
     - Sign-off
     - placement
     - clock stage
     - global route
     - last report
   * - second pass, base estimates
     - +0.5823
     - +0.2105 (-371.8)
     - +0.4637 (-118.6)
     - +0.5848 (+2.5)
     - +0.5949 (+12.6)
   * - freeze, corrected estimates
     - +0.5123
     - +0.6368 (+124.5)
     - +0.1951 (-317.2)
     - +0.5651 (+52.8)
     - +0.5123 (+0.0)

The correction changed the layout as well. The SRAM read clock taps went onto stronger tree nets, so the registers of ``clk_core`` spread by 0.216 ns at slow instead of 0.491 ns (run record Register skew of clk_core on the derivative). The read taps lead by 0.54 to 0.88 ns instead of the planned 0.80 ns, which the read path's +0.51 ns covers. The hold repairs put in more cells, 1,182 hold cells against 982, still within the limit of 1,700.

Sign-off at the freeze
----------------------

``signoff run signoff/bahia_roc_deep.toml -D build=/var/cache/bahia-roc/dev14b -j 8 --record`` on the freeze database (commit 50cd6ce, 03:51 to 05:37) gave::

    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 19 (all): ... a_clk inverted at pin A_CLK of u_core.g_column[1].u_status_fifo.g_status.u_sram.u_macro
    PASS  slack        63 of 63 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bahia_roc_deep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures went to ``runs/signoff.csv`` as the derivative's first record. The project's own checks on the same layout and sign-off folder, as ``make signoff`` runs them (``DEEP_CHECKS``), passed all eleven.

.. list-table:: Freeze database
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - setup, func, slow
     - +0.512 ns (shift and capture +0.821 ns)
     - sign-off
   * - hold, func, fast
     - +0.096 ns (shift and capture +0.112 ns)
     - sign-off
   * - sustained trigger rate, 1 MHz random triggers, 15 hits
     - 1,000 kHz
     - ``+test=bcid,poisson,large_event``
   * - large events, 140 kHz, 120 hits
     - 140 kHz, 0 hits dropped, peak 240 words
     - ``+test=bcid,poisson,large_event``
   * - core power on the workload, typical
     - 29.08 mW (pads 17.62 mW)
     - sign-off, ``make power-report``
   * - static IR drop
     - VDD 0.359%, VSS 0.277%
     - sign-off
   * - coverage, mutants
     - 100% lines and branches, 29 of 30 and 20 of 20
     - sign-off
   * - DRC, LVS, antennas
     - 0 with 863 rules and density, 24 of 24, 0
     - sign-off
   * - standard-cell area, utilization
     - 898,190 um2, 55.0%
     - sign-off
   * - registers of ``clk_core``, slow
     - 0.216 ns (0.345 ns in release 1.3)
     - own check ``clock_tree``
   * - hold cells
     - 1,182 (limit 1,700)
     - own check ``hold_cells``
   * - setup behind downsized cells
     - +0.832 ns over 337 endpoints of 716 cells (floor 0.50 ns)
     - own check ``downsize_floor``
   * - current density
     - 14.6% of the limit
     - own check ``current_density``
   * - scan chains
     - 2,086 to 2,088 flops in four chains
     - own check ``scan_shift``

The base was rebuilt from the same sources through its three databases (``make metal`` with 8 threads in ``/var/cache/bahia-roc/base14``), and ``make base-digests`` found all six netlists and routed DEFs equal to make signoff 7's::

    base_digests: PASS 6 of 6 files in /var/cache/bahia-roc/base14 match runs/base_digests.txt

``make deep-kit-timing`` timed the freeze database with the kit's newer standard-cell Liberty, on the parasitics and constraints of the sign-off run above (``/var/cache/bahia-roc/dev14b``, 4 threads)::

    FIGURE kit Liberty slow func setup +0.4831 ns at u_core.g_column[4].u_data_fifo.rd_data[25]$_DFF_P_/D
    FIGURE kit Liberty slow func hold +0.1736 ns at u_core.g_column[4].u_data_fifo.g_data.u_sram.u_macro/A_DIN[22]
    FIGURE kit Liberty slow shift setup +0.9551 ns at spi_miso
    FIGURE kit Liberty fast func hold +0.0760 ns at u_core.g_column[4].u_data_fifo.g_data.u_sram.u_macro/B_ADDR[7]
    FIGURE kit Liberty fast capture hold +0.0889 ns at u_core.u_trig.g_entry[21].word[24]$_DFF_P_/SCD

Both stay positive with it: setup 29 ps under sign-off's +0.512 ns on the same column 4 read path, and hold at the fast corner 20 ps under sign-off's +0.096 ns, as in release 1.3 (+0.078 ns against +0.098 ns).

Not run on the freeze database: ``make hold-margin``, whose fourth part is a change on a signed-off database that the derivative does not have, and the release run, which waits for the outline to join the locked limits. ``make signoff`` with all four databases in one clean build was not run: the base's rebuild, the derivative's build and its sign-off ran as separate steps, in separate build folders. It ran later as make signoff 8, which passed on all four databases (record make signoff 8).
