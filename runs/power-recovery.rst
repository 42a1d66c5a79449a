Power recovery
==============

Release 1.0
-----------

The figures come from ``signoff run --release`` of release 1.0 at commit 09ccbca, at the typical corner (typ_1p20V_25C) with the activity of the workload test. The frozen chip draws 61.8 mW. The pads take 19.8 mW of it, and nearly all of that is the east output link. The forwarded clock pad draws 9.9 mW and the eight data pads 9.8 mW, as 16 mA drivers into the 10 pF load of the serializer. That leaves 42.0 mW in the core.

In the core, registers take 27.2 mW and the clock tree 13.3 mW, against 1.1 mW of combinational logic and 0.36 mW in the twelve SRAMs. The event table stands out. Its 2,945 registers (31 entries) draw 13.4 mW, almost all of it internal power at the clock pin, because they are clocked on every core cycle while their data rarely changes (0.0004 mW of switching power in all). The core clock's tree draws 11.6 mW of the 13.3 mW, and only 48 clock gates are placed, in the trigger FIFO and the gearbox. So the event table and the core clock tree that feeds it are where we expect to recover power.

Synthesis flattens the combinational logic into unnamed gates, so a unit's row holds its registers and the wrappers that keep their names (clock gates, synchronizers, SRAM ties), while its gates go to "Other and top level". Fill cells count as combinational at zero power. The tables were printed by ``scripts/power_report.py`` from the run's instance table, for example::

    python3 scripts/power_report.py build/signoff/release-bahia_roc/power/instances.tsv \
        --report build/signoff/release-bahia_roc/report.json

Its class sums agree with the sign-off figures on both databases. It misses one clock inverter (the inverted SPI clock) and three antenna diodes that the sign-off counts as clock power, which is 0.0002 mW::

    power total: 61.79 mW on the run test=workload, mode func, corner typ_1p20V_25C
    CHECK clock_power_mw 13.3922 against sign-off 13.3924 (difference -0.0002, allowed 0.0670): pass
    CHECK combinational_power_mw 1.0611 against sign-off 1.0609 (difference +0.0002, allowed 0.0500): pass
    FIGURE core_power_mw 41.965

.. list-table:: Frozen chip by unit
   :header-rows: 1

   * - Unit
     - Instances
     - Registers
     - mW
     - Share
   * - Supervisor event table entries
     - 2945
     - 2945
     - 13.379
     - 21.7%
   * - Supervisor other
     - 470
     - 470
     - 2.123
     - 3.4%
   * - Register file
     - 553
     - 553
     - 2.641
     - 4.3%
   * - Column receivers (6)
     - 510
     - 510
     - 1.122
     - 1.8%
   * - Column data FIFOs (6)
     - 2334
     - 798
     - 2.650
     - 4.3%
   * - Column status FIFOs (6)
     - 1560
     - 708
     - 2.286
     - 3.7%
   * - Trigger logic
     - 1104
     - 1104
     - 0.664
     - 1.1%
   * - Arbiter
     - 164
     - 164
     - 0.795
     - 1.3%
   * - Framer
     - 161
     - 161
     - 0.760
     - 1.2%
   * - Gearbox
     - 585
     - 585
     - 0.316
     - 0.5%
   * - SPI
     - 128
     - 128
     - 0.273
     - 0.4%
   * - Reset logic
     - 43
     - 36
     - 0.125
     - 0.2%
   * - Clock tree
     - 2035
     -
     - 13.344
     - 21.6%
   * - Clock gates
     - 48
     -
     - 0.048
     - 0.1%
   * - Hold and repair buffers
     - 10241
     -
     - 0.678
     - 1.1%
   * - SRAMs
     - 12
     -
     - 0.356
     - 0.6%
   * - Pads
     - 72
     -
     - 19.821
     - 32.1%
   * - Fill, corner and antenna cells
     - 121219
     -
     - 0.000
     - 0.0%
   * - Other and top level
     - 25210
     - 20
     - 0.404
     - 0.7%
   * - Total
     - 169394
     - 8182
     - 61.785
     - 100.0%

.. list-table:: Frozen chip by class
   :header-rows: 1

   * - Class
     - Instances
     - Registers
     - mW
     - Share
   * - Sequential (flops and latches)
     - 8182
     - 8182
     - 27.156
     - 44.0%
   * - Clock tree and clock gates
     - 2083
     -
     - 13.392
     - 21.7%
   * - Combinational
     - 158853
     -
     - 1.061
     - 1.7%
   * - SRAM macros
     - 12
     -
     - 0.356
     - 0.6%
   * - Pads
     - 264
     -
     - 19.821
     - 32.1%
   * - Total
     - 169394
     - 8182
     - 61.785
     - 100.0%

The late change draws 59.4 mW, with 41.7 mW in the core. Nearly all of the 2.4 mW difference is in the link data pads (2.15 mW less). Their activity comes from the late change's own workload run, which lasts 344 us against 215 us for the frozen chip, so the difference is no saving of the change. The six timeout mask registers that the change adds to the arbiter draw 0.03 mW.

.. list-table:: Late change by class
   :header-rows: 1

   * - Class
     - Instances
     - Registers
     - mW
     - Share
   * - Sequential (flops and latches)
     - 8188
     - 8188
     - 26.932
     - 45.4%
   * - Clock tree and clock gates
     - 2083
     -
     - 13.407
     - 22.6%
   * - Combinational
     - 158881
     -
     - 1.029
     - 1.7%
   * - SRAM macros
     - 12
     -
     - 0.354
     - 0.6%
   * - Pads
     - 264
     -
     - 17.659
     - 29.7%
   * - Total
     - 169428
     - 8188
     - 59.381
     - 100.0%

The activity comes from a simulation without cell delays, so glitch power is left out of every figure here. Only the typical corner was run.

Clock gates
-----------

The target of release 1.1 is at most 30 mW in the core on the workload, the pads' power aside. The event table and the register file are banks of registers that load a few times per event or per configuration write and are clocked on every core edge. We put them behind ``clock_gate`` wrappers whose enables are the conditions under which each group changes, reset included (microarchitecture description, section Supervisor, and design review P1 to P3). That is 311 new gates on 2,596 registers, nine per table entry and 32 in the register file, next to the 48 gates of the trigger FIFO and the gearbox.

The placer leaves clock nets out, so each gate first landed beside its enable logic, on average 208 um and at most 688 um from the middle of its registers. Placement now moves every gate to the middle of its registers before legalization (``flow/place.tcl``), which puts it 4.6 um away on average and 33 um at most. The clock stage then needed 1,484 hold buffers instead of 1,853, and global routing showed no overflow (1 track before). The clock stage builds the gated branches first and then the root trees, as in release 1.0 (run record Gated branches of the clock trees), so each gate is clocked ahead of the registers by the delay of its branch.

First gated layout
------------------

The first routed layout with every group gated (build ``p2``, at commit 520f6e0) drew 22.2 mW in the core, against 42.0 mW in release 1.0, by ``signoff run --only power,ir``:

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Release 1.0
     - First gated layout
   * - sequential
     - 27.16
     - 11.77
   * - clock tree and clock gates
     - 13.39
     - 8.93
   * - combinational
     - 1.06
     - 1.10
   * - SRAM macros
     - 0.36
     - 0.36
   * - core, pads aside
     - 41.97
     - 22.16

The event table fell from 13.38 to 0.32 mW and the register file from 2.64 to 0.32 mW. The core clock tree lost 5.0 mW, since the buffers below the gates now toggle only when their gate opens, and the 359 gates themselves take 0.59 mW.

Sign-off timing of the same layout (``--only slack,clocks``) failed the margin of release 1.0 on setup::

    0.3678 Startpoint: u_core.u_supervisor.lookup_index[2][3]$_DFF_P_
           Endpoint: u_core.u_supervisor.g_entry[23].u_entry.u_control_gate/u_gate (clock gating check)

The enable of an entry's control gate took the record writes of all six columns through the entry lookup, the same logic that drives the reported bits, and the gate's clock pin is reached about 0.87 ns before that of the launching register (2.08 ns against 2.95 ns of insertion delay at the slow corner). Five control gates were between 0.37 and 0.56 ns, and the next paths were a column's word gate (0.81 ns) and ``skip_valid`` (0.77 ns), both behind the same chain of five buffers that carries a column's write enable to the 31 entries.

Column flags on the free clock
------------------------------

We took the reported, late and overflow bits (18 per entry) off the control gate and back onto the free-running clock, so that the control gate's enable holds no record write (commit 172684f, design review P3). It costs about 2.5 mW on the workload by the first layout's figure of 4.5 uW per ungated table register. The next layout (build ``p5``) gave, by ``signoff run --only slack``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - First gated layout
     - Column flags ungated
   * - setup slack, worst mode and corner (ns)
     - +0.841
     - +0.368
     - +1.005
   * - worst setup path
     - data SRAM read
     - control gate enable
     - data SRAM read (``u_data_fifo.rd_data[29]`` of column 3)
   * - hold slack, worst mode and corner (ns)
     - +0.127
     - +0.135
     - +0.126
   * - hold cells in the final layout
     - 3,703
     - 3,604
     - 3,394
   * - clock tree buffers
     - 2,027
     - 2,201
     - 2,158
   * - clock gates
     - 48
     - 359
     - 359

The hold cells fell by 309 against release 1.0. The clock trees grew by 131 buffers, the small branches below the new gates. The worst hold path of the last layout is a scan hop into a lockup latch at the fast corner (``u_trig.g_entry[11].word[7]`` to ``scan_lockup_9``, +0.126 ns), held by the routed repair's margin of 0.10 ns as in release 1.0. The hold margins of the flow were not changed.

Release 1.1
-----------

Make signoff 5 (record Release 1.1) measured the frozen chip of release 1.1 at 25.98 mW in the core and the late change at 25.83 mW, against the goal of 30 mW, on the same workload and corner as release 1.0. With the pads the chip draws 45.8 mW, against 61.8 mW before. The table was printed by ``scripts/power_report.py`` from that run's instance table, with release 1.0's release run as the "before" column (``--compare``), and its class sums agree with the sign-off figures.

.. list-table:: Frozen chip by unit, release 1.0 (before) and 1.1 (after), mW
   :header-rows: 1

   * - Unit
     - Instances before
     - Instances after
     - Before
     - After
     - Change
   * - Supervisor event table entries
     - 2945
     - 2945
     - 13.379
     - 2.995
     - -10.384
   * - Supervisor other
     - 470
     - 470
     - 2.123
     - 2.123
     - 0.000
   * - Register file
     - 553
     - 553
     - 2.641
     - 0.317
     - -2.324
   * - Column receivers (6)
     - 510
     - 510
     - 1.122
     - 1.129
     - +0.006
   * - Column data FIFOs (6)
     - 2334
     - 2334
     - 2.650
     - 2.652
     - +0.002
   * - Column status FIFOs (6)
     - 1560
     - 1560
     - 2.286
     - 2.286
     - 0.000
   * - Trigger logic
     - 1104
     - 1104
     - 0.664
     - 0.665
     - 0.000
   * - Arbiter
     - 164
     - 164
     - 0.795
     - 0.796
     - +0.001
   * - Framer
     - 161
     - 161
     - 0.760
     - 0.761
     - +0.001
   * - Gearbox
     - 585
     - 585
     - 0.316
     - 0.314
     - -0.002
   * - SPI
     - 128
     - 128
     - 0.273
     - 0.273
     - +0.001
   * - Reset logic
     - 43
     - 43
     - 0.125
     - 0.126
     - 0.000
   * - Clock tree
     - 2035
     - 2166
     - 13.344
     - 9.565
     - -3.779
   * - Clock gates
     - 48
     - 359
     - 0.048
     - 0.584
     - +0.536
   * - Hold and repair buffers
     - 10241
     - 9492
     - 0.678
     - 0.648
     - -0.031
   * - SRAMs
     - 12
     - 12
     - 0.356
     - 0.356
     - 0.000
   * - Pads
     - 72
     - 72
     - 19.821
     - 19.816
     - -0.005
   * - Fill, corner and antenna cells
     - 121219
     - 118801
     - 0.000
     - 0.000
     - 0.000
   * - Other and top level
     - 25210
     - 20390
     - 0.404
     - 0.393
     - -0.010
   * - Total
     - 169394
     - 161849
     - 61.785
     - 45.798
     - -15.987

The event table keeps 3.0 mW, most of it in the 558 column flags that stay on the free clock. The core clock tree draws 3.8 mW less, because the buffers below each gate switch only in the cycles when it opens, and the gates themselves draw 0.58 mW. Nothing outside the two gated units moved by more than a few microwatts.

.. list-table:: Core power by class, mW
   :header-rows: 1

   * - Class
     - 1.0 frozen
     - 1.1 frozen
     - 1.0 late change
     - 1.1 late change
   * - sequential
     - 27.16
     - 14.45
     - 26.93
     - 14.32
   * - clock tree and clock gates
     - 13.39
     - 10.15
     - 13.41
     - 10.16
   * - combinational
     - 1.06
     - 1.02
     - 1.03
     - 0.99
   * - SRAM macros
     - 0.36
     - 0.36
     - 0.35
     - 0.35
   * - core
     - 41.97
     - 25.98
     - 41.72
     - 25.83

The static IR drop fell with the current, from 0.550% to 0.339% on the worse rail of the frozen chip. The clock trees of the routed frozen chip have 0.262 ns of skew on ``clk_core`` at the slow corner (0.164 ns typical, 0.117 ns fast), against 0.246 ns in release 1.0. The tree builder held every tree to its bound of 0.25 ns at the clock stage, and routing added 12 ps at the slow corner. The sign-off clock check passed 21 of 21 items.
