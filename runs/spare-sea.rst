Spare-cell sea
==============

Release 1.2 gives the frozen chip a sea of spare cells for later metal-only changes (plan, section Spare cells). The RTL is that of release 1.1. Only the placement step (the sea), the clock step (spare flops fixed once the trees exist) and the late change (nearest spare within reach) changed. These runs used a development build from the release 1.1 synthesis, with ``make place``, ``make final`` and ``make late`` at 8 threads, and partial sign-off runs of the result (``--only logic,layout,timing``, and ``--only drc,lvs``).

Sizing
------

The sites came first from a study of the registers of the release 1.1 placement: with a module at each of the 24 channel mouths, covering the registers outside the channels at 150 um took 36 to 40 more modules over four orders of the greedy choice, 32 to 35 at 160 um and 26 to 30 at 175 um. So 2% of the cells (about 43 modules) cannot keep 150 um, and the sea is sized by the reach instead.

The first placement run stopped in ``scripts/spare_sea.py`` on a register that global placement had left over an SRAM (no site within 135 um of (801.3, 589.6)). The sea is now laid after the timing-driven placement, and a register over an SRAM or the keep-out counts at the nearest edge that lies inside the core. The second stopped on a register over the keep-out that counted at the core edge, which has no site beside it. With both fixed, the sites are chosen at 140 um:

::

    SEA east: 3 modules
    SEA mouth: 24 modules
    SEA north: 6 modules
    SEA readout: 13 modules
    SEA supervisor: 11 modules
    SEA west: 5 modules
    SEA 62 modules for 8162 registers
    SPARES 62 modules, 1364 cells
    CLOCK 248 spare flops fixed on the trees

The own check ``spare_sea`` on the routed layout gave the worst register at 141.8 um from a module and a spare flop, 318.9 um in a data channel and 185.8 um in a status channel. It was seen to fail on the same layout with the module at one mouth taken out (``FAIL mouth ... x=337: no module``).

The base
--------

.. list-table:: Release 1.1 against the base with the sea (development build)
   :header-rows: 1

   * - Figure
     - Release 1.1 (make signoff 5)
     - Base with the sea
   * - setup slack, sign-off timing
     - +1.005 ns
     - +0.816 ns
   * - hold slack, sign-off timing
     - +0.126 ns
     - +0.131 ns
   * - core power on the workload
     - 25.98 mW
     - 27.99 mW
   * - utilization at the final stage
     - 55.3%
     - 56.0%
   * - clock buffers (power report's clock tree instances)
     - 2,166
     - 2,311
   * - routed ``clk_core`` skew at slow, rise
     - 0.262 ns
     - 0.257 ns

The power report by unit puts the rise in the 248 spare flops (1.2 mW, under other and top level) and the clock tree (0.8 mW). The partial sign-off run passed all 20 checks that it ran (goals lacked the bench figures, which it did not run). The DRC and LVS run on the base's GDS passed (drc 3 of 3 in 45 minutes, lvs 25 of 25), and its memory peaked at about 15 GB.

The late change on the base took three spares (an inverter, an OAI and a NAND within 110 to 118 um of their neighbours) and added 109 cells, against 91 on release 1.1, since the sea's modules hold none of the cone's NOR4 and AND-OR cells. Its partial sign-off run passed all 21 checks that it ran, the frozen check included.

Clock skew
----------

The routed ``clk_core`` skew at the slow corner is 0.257 ns on the rising edge, 7 ps over the tree builder's bound of 0.25 ns. The builder reports each subtree within a few picoseconds on its own wire model, so the bound does not bind: a build with the bound at 0.20 ns gave exactly the same arrivals at every corner (2.379 to 2.636 ns at slow). The spread appears only with the routed parasitics at the slow corner (typical 0.176 ns, fast 0.126 ns). Sign-off's clocks check, which holds the port registers to their tolerance, passes. The skew stays listed as open in the README.
