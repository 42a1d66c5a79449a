Register skew of clk_core on the derivative
============================================

On the derivative's first signed-off layout the clock tree check measured a wider spread of clk_core's registers alone than the base has ever had (slow corner, functional mode, no OCV derates)::

    slow_1p08V_125C   clk_core        6333          8     2.006 to 3.313     1.307     2.606 to 3.784     1.178
                                      6321 registers alone: 2.823 to 3.313, skew 0.491

Release 1.3 gave 0.345 ns on the same check and release 1.2 gave 0.153 ns. We traced every register of the clock back to the root mux with ``scripts/clock_arrivals.py``. It loads the layout, the constraints and one corner's sign-off parasitics as the clock tree check does, and writes each register's arrival, place, plan region, leaf buffer, tree depth and clock gate. It also prints the latest and earliest paths stage by stage. Its regions are the plan's, moved where a layout differs, so the derivative's east data stack starts at x = 1,433 um, 150 um in from the core edge. Its arrivals are those of the check to the picosecond (2.823 and 3.313 ns on the derivative, 2.639 and 2.984 ns on release 1.3).

Cause
-----

Most of the late registers are the read logic of the data FIFOs. Of the 430 registers above 3.05 ns, 350 are, with 33 of the gearbox and 26 of the arbiter, and every one of them sits under one of two tree nets that also carry SRAM read clock pins. There are 239 registers in the east data stack and 33 in the readout under ``clknet_4_4_0`` (3.246 to 3.313 ns), and 139 in the west data stack with 19 in the readout under ``clknet_4_5_0`` (3.086 to 3.158 ns). The clock stage hangs each SRAM clock pin on the tree net that leads the pin's leaf by 0.8 ns at slow, within 600 um. That puts the pin four to six levels above the leaves, on a net whose buffer the tree builder sized for its own subtree. Two of the derivative's taps landed in series on the path to the east data stack. Here is that path, from the same run:

.. code-block:: text

   net                            driver          wire ps cell ps slew ps fanout  SRAM pins
   clknet_2_1_0__00951_           sg13g2_buf_16        33     172      82      2
   clknet_3_2_0__00951_           sg13g2_buf_4         17     321     281      2  g_column[5].u_data_fifo
   clknet_4_4_0__00951_           sg13g2_buf_8         10     298     181      4  g_column[3].u_data_fifo g_column[4].u_data_fifo
   clknet_5_9__f__00951_          sg13g2_buf_16        34     191      62      2

A stage of this tree otherwise takes 120 to 220 ps. The branch to column 5's SRAM adds 133 fF of wire to a ``sg13g2_buf_4``, and the branch to column 3's adds 119 fF to the ``sg13g2_buf_8`` below it. The SRAM pins themselves are only 4 fF each.

To separate the taps from the tree, the script can take every SRAM read clock branch off its net before timing. It removes the wire that serves only SRAM pins and disconnects the pins (``--sram-taps remove``). Each tree net keeps its other routes and parasitics as extracted. With the taps removed, the derivative's registers spread 0.150 ns and release 1.3's 0.215 ns. The taps therefore account for 0.341 ns of the derivative's skew and 0.130 ns of the base's. That is 0.211 ns of growth, more than the whole 0.146 ns. The derivative's tree without its taps is 0.065 ns tighter than the base's.

.. list-table::
   :header-rows: 1

   * - Taps of the derivative
     - Driver
     - Branch wire
     - Registers below
     - Added at the latest register below
   * - column 5 data, ``clknet_3_2_0``
     - buf_4
     - 133 fF
     - 272
     - 131 ps at its own stage
   * - columns 3 and 4 data, ``clknet_4_4_0``
     - buf_8
     - 121 fF
     - 272 (the same)
     - 204 ps more, 340 ps in all
   * - columns 0 and 1 data, ``clknet_4_5_0``
     - buf_4
     - 113 fF
     - 158
     - 214 ps
   * - column 2 data, ``clknet_5_14__f``
     - buf_4
     - 38 fF
     - 361
     - 87 ps
   * - six status SRAMs, four nets
     - buf_8 and buf_16
     - 7 to 74 fF
     - 245 to 1,616
     - 18 to 40 ps

Release 1.3's taps fell mostly on ``sg13g2_buf_16`` nets. Its worst stack, columns 2 and 3 status on a buf_4 and column 1 status on a buf_8 below it, delays the west status stack by 271 ps. Its earliest register also sits under two tapped nets and comes 51 ps late, so the base's taps cost only 0.130 ns of skew.

We ruled out the other causes with the same runs. Both the latest and the earliest register of the derivative are 10 buffers from the root. With the taps removed, depths 9, 10 and 11 span 2.862 to 2.961, 2.823 to 2.973 and 2.859 to 2.937 ns. No leaf wire takes more than 4.1 ps, on either chip. The 3,468 gated registers (336 gates) lie inside the free-running ones, at 2.862 to 3.284 ns against 2.823 to 3.313 ns. The larger die shows in insertion delay, not in skew. The root mux output arrives at 1.155 ns against 0.872 ns, and the clock pad is about 940 um from the mux against 680 um on the base. The wires of the second and third levels take 32 to 34 ps against 13 to 14 ps. Every register shares the first of them, and the two halves after it take 33 and 34 ps.

Fix
---

We suggest that ``flow/deep/clock.tcl`` put each SRAM read clock pin behind a buffer of its own. The tree net would then see one buffer input of 8 fF in place of a branch of up to 133 fF. To estimate the effect, the script rewires each branch onto a new ``sg13g2_buf_8`` at its branch point, keeping the routes (``--sram-taps buffer``). This gives 0.188 ns on the derivative, 0.193 ns on the second derivative layout and 0.198 ns on release 1.3. The buffer also sharpens the read clock. The data SRAMs' B_CLK slew falls from 159 to 412 ps to 39 to 227 ps, while the plan's read path figure of 7.47 ns assumes 0.15 ns.

The buffer moves each SRAM clock by -122 to +146 ps. The earliest read data register of each data FIFO then leads its B_CLK by 0.51 to 0.69 ns instead of 0.45 to 0.88 ns. The net choice must therefore ask for the lead at the buffer's output, which means adding the buffer's delay to ``driver_arrival`` of each candidate. A smaller change is to leave out candidate nets driven by anything weaker than ``sg13g2_buf_16``. On this layout the three taps on buf_16 nets cost 18 to 40 ps at the latest register below them, and the four data taps on buf_4 and buf_8 nets cost 87 to 340 ps. We have not estimated this one, because the tree builder would have to be run again.

The second derivative layout was built with the derivative's present setup file, whose wire models are described in the run record Wire estimates before routing. It already comes to 0.216 ns, and only 0.035 ns of that is its taps (0.181 ns with them removed). Its data taps landed three or four levels above the leaves, and the layout pays for this in lead. At the clock stage they got 0.54 to 0.88 ns of the 0.8 ns wanted, and at sign-off the earliest read data registers lead B_CLK by only 0.39 to 0.67 ns.

.. list-table::
   :header-rows: 1

   * - clk_core registers, slow (ns)
     - Release 1.3
     - Derivative
     - Second derivative layout
   * - as built
     - 2.639 to 2.984, skew 0.345
     - 2.823 to 3.313, skew 0.491
     - 2.848 to 3.065, skew 0.216
   * - SRAM read clock branches removed
     - 2.548 to 2.763, skew 0.215
     - 2.823 to 2.973, skew 0.150
     - 2.841 to 3.023, skew 0.181
   * - each branch behind a buf_8
     - 2.570 to 2.767, skew 0.198
     - 2.823 to 3.011, skew 0.188
     - 2.854 to 3.048, skew 0.193
   * - registers traced
     - 6,151
     - 6,321
     - 6,311

Runs
----

Every run was ``python3 scripts/clock_arrivals.py --corner slow_1p08V_125C --threads 4`` with ``--sram-taps keep``, ``remove`` or ``buffer``, writing to ``/var/cache/bahia-roc/skew14/runs/<name>``. The inputs are listed below.

- Derivative (``deep``, ``deep-remove``, ``deep-buffer``): ``/var/cache/bahia-roc/dev14/deep/final/bahia_roc.def`` with the parasitics of its first whole sign-off run (``/var/cache/bahia-roc/dev14/signoff/bahia_roc_deep``), and the constraints of its build tree (``/var/cache/bahia-roc/dev14/deep/root/constraints/func.sdc``).
- Second derivative layout (``deepb``, ``deepb-remove``, ``deepb-buffer``): ``/var/cache/bahia-roc/dev14b/deep/final/bahia_roc.def`` with the parasitics of ``/var/cache/bahia-roc/dev14b/signoff/bahia_roc_deep``.
- Release 1.3 (``base``, ``base-remove``, ``base-buffer``): ``/var/cache/bahia-roc/release13_build/final/bahia_roc.def`` with the parasitics of ``/var/cache/bahia-roc/release13_build/signoff/bahia_roc`` and ``constraints/func.sdc``.

Not checked
-----------

The figures are for the slow corner only. The typical and fast corners, the test modes and OCV derates were not traced. The removed and buffered cases are what-ifs on the routed layouts. They do not place or route the buffers, they ground the coupling of the moved branches, and they run neither the clock stage nor the routed repair again. So the hold cost of the moved SRAM clocks on the B port's address and enable pins, and the setup cost on the read path, are unknown until the change is built. The second layout traces 10 registers fewer than the first, and we did not look into why. No repository file other than this record and the script was changed.
