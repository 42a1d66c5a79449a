Release 1.5: four mends of the shared RTL
=========================================

Four faults were found in the RTL that the frozen chip, the late change, the metal-only change and the derivative share. Each is mended at its cause in every column and database, and each has a test that fails on the RTL before the mends and passes after them. Since the frozen chip's RTL changes, release 1.5 is a new full-mask revision: the frozen chip is laid out again from synthesis with the same outline, SRAM and pad placement, floorplan and spare-sea rules, and the late change, the metal-only change and the derivative are made again on it by their own stages.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Test, before and after
   * - After a soft reset, old records of a lagging column are sent in the frame of the trigger 256 later
     - The supervisor seeded each column's last accepted number 128 below the first allocation after the datapath reset, so a record more than 128 triggers older was extended to the number 256 above its own.
     - ``last[c]``, ``fresh[c]`` and the enable history run on the chip reset (``core_rst_n``). A column is seeded once, at the first allocation after ``rst_n``, and a column enabled again before the table has started is seeded at the start.
     - Bench case ``old_records_after_soft_reset`` (end of ``+test=soft_reset``): before, 200 frames carry column 0's words of trigger m - 256, ``ERROR_RECORDS`` 255, ``LATE_RECORDS`` 1 of 456; after, 456 late, 0 errors, 0 frames wrong.
   * - A data FIFO read pointer that jumps several words crosses as a mixed Gray value, so a counted hit can be dropped
     - A skip at a drain start moved ``rd_ptr`` by up to 254 words at one core edge, and its Gray copy changed several bits at once. The writer could sample a mix, see the FIFO full with room left and drop a hit that the receiver had counted.
     - ``col_fifo`` publishes a copy of the read pointer that steps one word per core cycle until it reaches ``rd_ptr`` (parameter ``READ_SKIP``). The status FIFOs never skip and keep the direct copy. An assertion holds that a skip never publishes more than one step.
     - Unit bench ``col_fifo_tb``, every mix of the old and new Gray values of reads of one plus skips of 2 to 254 words from full (6,556 runs): before, 2,185 runs fail (first: read one, skip two, mix ``10'h000``, write dropped with 3 words free); after, none. The same sweep at 1,024 words on the derivative's copy.
   * - An SPI write that ``rst_n`` cuts before its 6th rising edge takes effect after the reset
     - The shift registers were cleared only by ``spi_cs_n`` high. ``spi_rst_n`` leaves reset two ``spi_sclk`` edges after ``rst_n``, which is before the address edge when the cut comes before the 6th edge.
     - ``spi_slave`` sets a cut flag when it finds ``spi_rst_n`` low at the third rising edge of a transfer or later. The flag gates the address, the write, the read request and ``spi_miso`` until ``spi_cs_n`` rises. The first transfer after ``rst_n`` sees the reset only at its first two edges and stays whole (design review R7).
     - Bench case ``spi_write_cut_by_rst`` (end of ``+test=rst``), a cut after each rising edge k = 1 to 31: before, ``SCRATCH`` keeps the value for k = 1 to 5; after, it reads 0 for all 31.
   * - The soft reset clears the receivers at a time unrelated to ``clk_bunch``, which can count a framing error that never happened
     - ``dp_bunch_rst_n`` is asserted asynchronously to ``clk_bunch``, so an edge inside the clear can see a partly cleared word state, and the error toggles, which are not cleared, take their next value from it.
     - ``reset_ctrl`` raises ``soft_hold`` 16 core cycles before ``soft_active`` and drops it with it. A ``sync_2ff`` takes it into the bunch domain as ``rx_hold``, and ``hit_rx`` holds its four error toggles while it is high.
     - Unit bench ``rx_soft_reset_tb`` (``reset_ctrl`` and one ``hit_rx``), which forces the registers that the clear has not reached for the edge after it, at eight phases, and again in an event that the receiver drops on a full status FIFO: before, all six variants fail at phase 0, and 20, 24 and 16 of 512 partial clears per word kind and 4 of 64 in the dropped event flip a toggle; after, 6,603 checks pass.

The sign-off crossing list names ``u_core.u_resets.soft_hold`` as a synchronized source, beside the other signals that a ``sync_2ff`` takes across. The specification's sections Resets, Receiver and Event building and the microarchitecture description say what the mended design does.

Layout
------

Synthesis of the mended RTL gives 29,242 logic cells against 28,752 (1,148 buffers). The frozen chip keeps its outline, floorplan and pads, and its placement builds a sea of 64 modules for 8,226 registers, where release 1.3 had 62. Three flow fixes followed from the first runs on the mended RTL:

- Placement stopped on a fixed cell under a partial blockage (DPL-0033): the sea module beside the west stack's corner zone reached into the zone. The shared placement script now passes the corner zones to the sea as keep-outs, which the derivative's placement patch did before, so that patch is gone and the derivative's flow keeps the same content.
- The late change's ``repair_design`` buffered 45 frozen nets that the change never reached, 40 of them for a set or reset risk that the placement estimate saw and the routed wires do not show. Its 132 buffers moved up to 524 um, and one put 1.6 ns on a framer path, which missed setup by 0.283 ns at the slow corner. The frozen nets outside the change are now do-not-touch during that repair: 82 cells added instead of 210 (0.21% against 0.52%), setup +1.185 ns.
- The metal-only change's route cured one of 13 antenna violations with a diode, which the stage's own check refused as a created cell. Its detailed routes now cure antennas with metal bridges alone.

The late change's sign-off configuration names the six gates that the change removes, from ``make late``'s change list on the new frozen netlist (``_34756_`` to ``_34761_``).

Sign-off
--------

The closing build was made in a fresh clone of commit 6eb7bec beside the locked limits, with an empty build folder. The build targets of ``make signoff`` ran as two makes side by side with 7 threads each (00:35 to 01:09): ``make handoff late-handoff late-equivalence metal-handoff metal-equivalence`` for the frozen chip and its two changes, and ``make deep-handoff`` then ``make deep-equivalence`` for the derivative. A first try, ``make -j 2 signoff``, was stopped within a minute: its two derivative targets each start a make in the derivative's tree, and side by side they built the same stages at once. The routed DEFs have SHA-256 ``438e59f3...`` (frozen chip), ``9e0facef...`` (late change), ``bc7ac235...`` (metal-only change) and ``b66fbeb6...`` (derivative, the same as in a development build of the same sources the day before). Each equivalence check ended ``EQUIVALENT: layout netlist, synthesized netlist and RTL``.

The sign-off command then ran with ``--record`` on each configuration as its hand-off views were ready. Four runs side by side took more than the machine's 47 GB: the kernel stopped the metal-only change's first run, which was started again when the frozen chip's run had ended::

    SIGNOFF PASS bahia_roc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bahia_roc-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL bahia_roc-metal (not signed off): 29 passed; failed: mutants; not applicable: rebuilt, levels, faults, record
    ERROR mutants      0 of 1 items passed, 10423 s
            error run: make had not finished after 60 minutes (patience = 3 triples every time-out)

The metal-only change's mutant bench did not finish compiling within the command's time-out. It compiled beside the derivative's run and CI, where single files of the compiled netlist took the compiler up to an hour. Every other check of that run passed. A run of the mutants alone (``--only mutants``), started at 05:25 beside the derivative's whole run, was still compiling at 06:18 and has no result here.

The derivative's run failed one check, and was stopped once that was seen::

    FAIL  electrical   25 of 28 items passed
        fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.g_column[2].u_data_fifo.g_data.u_sram.u_macro/A_CLK
        0.6337 ns (at most 0.5952), u_core.g_column[0].u_data_fifo.g_data.u_sram.u_macro/A_CLK 0.6214 ns (at most 0.5952)

The same two pins failed in shift and capture mode. The clock stage had hung the read clock pins of the data SRAMs of columns 0 to 2 on one tree net, ``clknet_4_1_0__00985_``, driven by a ``sg13g2_buf_4`` and reaching 401, 87 and 556 um from it. The tree builder sizes each buffer for its own sinks, and the SRAM pins join later with the largest loads on the trees. The derivative's clock file now gives every net that takes SRAM clock pins a ``sg13g2_buf_16`` driver (commit 710225d, seven drivers on this layout). The derivative was built again from its clock stage in the same build folder with 8 threads: setup +0.687 ns at the clock stage and +0.669 ns at the final stage (the flow's slow corner, against +0.706 ns before), hold +0.100 ns, 0 router violations, and ``EQUIVALENT`` again. ``signoff run signoff/bahia_roc_deep.toml --only electrical`` on the new layout passed 28 of 28 items, with no pin over its slew limit in any mode or corner. The whole run on the new layout started at 03:42 with 8 threads and had passed lock, design, size, structure, antenna, placement, grid, equiv, routing, crossings, lvs and macros when release 1.5 was recorded at 05:50; its verdict is not in this record. Its timing checks alone (``--only slack,corners,clocks``) gave setup +0.670 ns and hold +0.098 ns, against +0.512 ns and +0.096 ns at the derivative's freeze, with slack 63 of 63, corners 15 of 15 and clocks 21 of 21. CI's ``make deep-bench`` at commit 710225d passed the derivative's bench on its RTL (18 of 18, large events at 140 kHz with 0 hits dropped and a peak of 240 data words).

The own checks ran on each layout with the parasitics and supply currents of its sign-off folder: ``make own-checks`` with the configurations that ``make signoff-checks`` passes, run one database at a time as its run ended, and ``make power-report`` on the three base folders. On the derivative they read the parasitics of the electrical run, which has no supply currents, so its current-density check was left out::

    own checks: 0 of 11 failed, logs in build/checks-early (frozen chip)
    own checks: 0 of 10 failed, logs in build/checks-eco
    own checks: 0 of 11 failed, logs in build/checks-metal (mask_compare: 8 masks changed, Metal2 to Metal5 and Via1 to Via4)
    own checks: 0 of 10 failed, logs in build/checks-deep (current_density not run)
    power_report: pass, 6 figures agree with build/signoff/bahia_roc/report.json

.. list-table:: Sign-off figures of release 1.5 and of make signoff 8 (release 1.3's sources)
   :header-rows: 1

   * - Figure
     - ``bahia_roc``
     - ``bahia_roc-eco``
     - ``bahia_roc-metal``
     - make signoff 8, same order
   * - logic cells after synthesis
     - 29,242
     - 29,209
     - 29,350
     - 28,752 / 28,726 / 28,907
   * - setup slack, worst of every mode and corner (ns)
     - +1.245
     - +1.248
     - +1.237
     - +1.287 / +1.287 / +0.313
   * - hold slack, worst of every mode and corner (ns)
     - +0.097
     - +0.097
     - +0.097
     - +0.098 / +0.098 / +0.098
   * - core power on the workload (mW)
     - 29.27
     - 29.11
     - 29.12
     - 28.15 / 27.99 / 28.01
   * - standard-cell area (um2)
     - 887,218
     - 888,274
     - 888,274
     - 874,557 / 876,803 / 876,803
   * - hold cells
     - 734
     - 734
     - 734
     - 878
   * - register skew of ``clk_core``, slow (ns)
     - 0.227
     - 0.227
     - 0.227
     - 0.345 / 0.344 / 0.359
   * - static IR drop, VDD and VSS (%)
     - 0.381, 0.257
     - 0.379, 0.256
     - 0.379, 0.256
     - 0.392, 0.258 (frozen chip)

The core draws 1.12 mW more than release 1.3's on the workload, 0.29 mW in the registers and 0.83 mW in the clock tree and clock gates (``make power-report``). The mends add registers in the data FIFOs and the reset logic, the sea has two more modules, and the new placement built other trees; no run separates the parts. The area grows by 12,661 um2 and stays under the frozen chip's 893,000 um2.

Second sign-off pass: the metal-only change and the derivative
--------------------------------------------------------------

Both whole runs ran again with ``--record`` on the same build (``/var/cache/bahia-roc/sig16``; routed DEFs ``bc7ac235...`` for the metal-only change and ``ba3565a0...`` for the derivative of commit 710225d), with the checkout at commit fe5de1f, which sets ``patience = 6`` in both configurations, 7 threads each, two runs side by side and nothing else (07:13 to 10:45)::

    SIGNOFF FAIL bahia_roc-metal (not signed off): 29 passed; failed: mutants; not applicable: rebuilt, levels, faults, record
    FAIL  mutants      2 of 3 items passed, 11885 s
            fail pending/*: nothing fails under the pending row bahia_roc-metal:mutants: remove the row
    SIGNOFF FAIL bahia_roc_deep (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  drc          3 of 4 items passed, 11328 s
            fail rule/M1Fil.h: 1 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 800.00) in bahia_roc

The metal-only change's mutant bench compiled this time (its single largest file took about 45 minutes) and caught 29 of 30 mutants (the same survivor as the frozen chip's, an inverted status SRAM write clock) and 20 of 20 in control logic, so its only failure is the pending row, which the command asks to remove. The row is removed. A run of the mutants alone without the row (``--only mutants``, 10:47 to 12:09) passed 2 of 2. A whole run without the row, with ``--record``, started at 10:47 and ended::

    SIGNOFF PASS bahia_roc-metal: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures are those of the run before (setup +1.237 ns, hold +0.097 ns, core 29.12 mW).

The derivative's density window (800, 400) to (1600, 1200) um holds standard cells alone, and Metal1 with its fill covers 24.795% of it, 1,311 um2 short of 25%. The placement leaves 45% of the core to filler cells, which hold no Metal1 between their rails, and the shared fill script filled Metal2 to Metal5 in the core but not Metal1. ``flow/fill.py`` now fills Metal1 too when called with ``metal1=yes`` (same squares and clearances, 1 um from TRANS), and the derivative's make sets it (commit 2743f17); the base databases keep it off. Run with the option off on the frozen chip's fill input, the changed script gives a layout identical to the released GDS (KLayout layout compare; the files differ only in their time stamps). The derivative's GDS was made again from its unchanged routed DEF (0.791 mm2 of Metal1 fill in the core), and ``signoff run signoff/bahia_roc_deep.toml --only drc,lvs`` on it passed drc 3 of 3 (deck and density with no marker) and lvs 24 of 24. The whole run on the new GDS is in the next section.

Every other check of the derivative's whole run passed: coverage 743 of 743 lines and 284 of 284 branches, mutants 29 of 30 and 20 of 20, gatesim, electrical 28 of 28, slack, corners, clocks, power, IR drop. Its own checks on the whole run's folder, current density included, passed 11 of 11::

    own checks: 0 of 11 failed, logs in /work/sig16/main/build/checks-deep
    current_density: PASS worst 13.2% of the limit over 731752 segments
    FIGURE core_power_mw 29.488

.. list-table:: The derivative of release 1.5 against its freeze
   :header-rows: 1

   * - Figure
     - release 1.5 (whole run above)
     - freeze
   * - setup, hold (ns)
     - +0.670, +0.098
     - +0.512, +0.096
   * - core power, with pads (mW)
     - 29.49, 47.15
     - 29.08, 46.71
   * - standard-cell area (um2), hold cells
     - 895,343, 600
     - 898,190, 1,182
   * - static IR drop, VDD and VSS (%); current density
     - 0.364, 0.269; 13.2% of the limit
     - 0.359, 0.277; 14.6%
   * - coverage; mutants
     - 100% and 100%; 29 of 30, 20 of 20
     - the same

``make kit-timing`` (frozen chip), ``make hold-margin`` (with the first metal-only run's folder as that change's) and ``make deep-kit-timing`` ran on this build at 4 or 2 threads::

    FIGURE kit Liberty slow func setup +1.2791 ns at link_data[5]
    FIGURE kit Liberty fast capture hold +0.0787 ns at u_core.g_column[4].u_status_fifo.u_rd_ptr_sync/meta[0]$_DFF_PN0_/D
    FIGURE hold_margin_slow_ns 0.1185
    FIGURE hold_margin_fast_ns 0.0782
    FIGURE kit Liberty slow func setup +0.6568 ns at u_core.g_column[4].u_data_fifo.rd_data[23]$_DFF_P_/D   (derivative)
    FIGURE kit Liberty fast capture hold +0.0688 ns at u_core.u_regs.status_threshold[2]$_DFFE_PN0P_/D   (derivative)

The fast corner's four hold parts sum to 0.078 ns, under the 0.10 ns that every repair keeps, as in release 1.3 (0.074 ns). With the kit's newer Liberty hold stays positive on both chips.

Third sign-off pass: the derivative on its new GDS, and release runs
--------------------------------------------------------------------

The derivative's whole run ran again with ``--record`` on the same build, with the checkout at commit 5f85d89 (the Metal1 fill of commit 2743f17 and a sentence of the interface specification since the second pass), 7 threads, beside two release runs of 4 threads each (17:08 to 20:29). Its routed DEF is still ``ba3565a0...`` and its GDS is the one with Metal1 fill (``3f6a1ac0...``)::

    PASS  drc          3 of 3 items passed, 10095 s
            deck: ran 863 KLayout rules, density
    SIGNOFF PASS bahia_roc_deep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure that the run wrote to ``runs/signoff.csv`` is the same as in the second pass (setup +0.670 ns, hold +0.098 ns, core 29.488 mW, 47.15 mW with the pads), so the file did not change. The hand-off reports, the power report and the own checks ran again on this run's folder (4 threads)::

    FIGURE core_power_mw 29.488
    current_density: PASS worst 13.2% of the limit over 731752 segments
    own checks: 0 of 11 failed, logs in /work/sig16/main/build/checks-deep

``signoff run --release`` ran on the same build for the frozen chip (17:08 to 19:21, 4 threads), the metal-only change (from 17:11, 4 threads) and the late change (19:22 to 22:17, 4 threads), with nothing pending. The frozen chip's gave::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bahia_roc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The late change's ended at 22:17::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS bahia_roc-eco: 31 passed; not applicable: rebuilt, levels, faults

The metal-only change's was stopped at 22:18, unfinished, with 19 checks passed and none failed. Its bench, coverage, mutant, gate-level and remaining timing-constraint checks had not ended.

The release mode leaves out the kit's extra DRC rules (591 rules run against 863 in the whole run), which the whole runs of this build passed with no marker. The derivative has no release run, since its outline is not in its locked limits.

Not run
-------

- ``make signoff`` as one command, and ``make signoff-checks`` as one target, were not run: the same build targets, sign-off runs and own checks ran as listed above.
- The metal-only change's release run did not end (stopped after 19 checks passed), so it has no release verdict on release 1.5.
- ``make -f scripts/digests.mk base-digests`` was not run, since the mends change every base database.
- The status-size FIFO of the unit bench ``col_fifo_tb`` is checked without skips, since the status FIFOs never skip.
