Area recovery
=============

Release 1.2's frozen chip held 914,316 um2 of standard cells, of which 36,878 um2 were 3,489 hold cells and 17,426 um2 were 2,401 tie cells. These runs found where the hold cells came from, fixed each class where it starts, and took the ties and the flow's padding out. They ran in development folders of one machine, 8 threads each, from the synthesis and floorplan of release 1.2, which this release keeps.

Classing release 1.2
--------------------

``scripts/hold_cells.py`` classed the hold cells of make signoff 6 by the endpoint that each protects, and ``scripts/hold_classes.tcl`` timed those endpoints on sign-off's parasitics, one session a corner (97 s at slow, 105 s at fast). Two findings set the work:

- The 1,429 cells on scan hops sat on hops that would have kept +0.090 ns without them. They came from the 0.10 ns margin and from the repair's padding of endpoints that already met it. The routed repair alone added 1,624 cells for 37 endpoints under the margin::

      [INFO RSZ-0046] Found 37 endpoints with hold violations.
      [INFO RSZ-0032] Inserted 1624 hold buffers.

- The SRAM classes (1,300 cells) are worst at the slow corner, where the write data's hold requirement is 0.97 ns against the registers' clock to output of some 0.4 ns. The macro was clocked 0.06 ns after its registers (median, after the reconvergence credit).

The repairs also timed with the kit's standard-cell Liberty, not the flow platform's that sign-off reads, and on nominal wire capacitance at both corners.

Clock stage
-----------

Each idea was judged at the clock stage, by the hold cells that its repair added, classed on the stage's DEF.

.. list-table:: Hold cells added at the clock stage
   :header-rows: 1

   * - Clock stage
     - SRAM write data
     - SRAM addresses
     - scan hops
     - register data
     - other
     - all
   * - release 1.2
     - 539
     - 310
     - 150
     - 341
     - 123
     - 1,463
   * - one timing view, chains regrouped by leaf clock, SRAM clock one level above the leaf
     - 488
     - 211
     - 2
     - 316
     - 140
     - 1,157
   * - SRAM clocks three (write) and two (read) levels up
     - 246
     - 157
     - 7
     - 314
     - 112
     - 836
   * - SRAM clocks by a lead of 0.65 ns at slow alone
     - 289
     - 183
     - 4
     - 332
     - 105
     - 913
   * - leads of 0.65 and 0.30 ns at slow and fast, within 400 um
     - 184
     - 128
     - 18
     - 317
     - 93
     - 740
   * - leads of 0.90/0.40 (write) and 0.80/0.35 ns (read), within 600 um
     - 125
     - 111
     - 20
     - 355
     - 119
     - 730
   * - with the test clock delays of the short trees
     - 125
     - 110
     - 20
     - 320
     - 97
     - 672

Levels count differently in different parts of a tree, so one SRAM ended two levels below the root and others one level up. A lead at the slow corner alone fell short at the fast one: a status SRAM led by 0.41 ns at slow but 0.13 ns at fast, since its tap's ``sg13g2_buf_4`` is slower against the tree's larger buffers at slow. Leads at both corners fixed that.

Regrouping the chains by leaf clock cut the hops into a later-clocked leaf from 1,086 to 214, and the scan-hop cells from 150 to a handful. In the test modes the link and SPI trees had come out 1.2 and 0.7 ns ahead of the core tree at slow, and three delay cells on the muxes' test clock inputs levelled them (capture mode, median arrival 2.794 ns link, 2.691 ns SPI, 2.804 ns core).

Two ideas were dropped. A buffer between each SRAM clock pin and its tap, to keep the pin's load off the tree, cost the lead its own delay and brought the final hold cells to 1,032 against 852, with the same register skew. A tree skew bound of 0.10 ns in place of 0.25 ns brought 1,243 hold cells and the same register skew (0.347 ns at slow).

Whole frozen flow
-----------------

.. list-table:: Final stage
   :header-rows: 1

   * - Run
     - Hold cells
     - Cell area (um2)
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - release 1.2 (make signoff 6)
     - 3,489
     - 914,316
     - +0.816
     - +0.131
   * - all of the above, shared ties, derived margin
     - 852
     - 877,438
     - +1.051
     - +0.098
   * - and downsizing at global route
     - 878
     - 874,557
     - +1.287
     - +0.098

The shared ties took the ties from 2,401 to 1,029 (17,426 um2 to 7,468 um2). Downsizing resized 1,218 cells for 3,000 um2, and the worst endpoint behind a resized cell kept +1.287 ns at the last report. The last reports agreed with ``signoff run --only slack,electrical,clocks,sdc,constrained`` on the downsized layout to the picosecond (+1.2866 ns setup, +0.0982 ns hold), and those five checks passed.

The margin's parts came from ``scripts/hold_margin.py`` on the tables of the build before downsizing, with the late and metal-only changes of release 1.2 for the fourth part:

.. code-block:: text

   PART fast flow to sign-off after routing: 0.0097 ns over 26498 endpoints
   PART fast routed repair to final routes: 0.0110 ns over 26498 endpoints
   PART fast kit's newer Liberty, early paths: 0.0371 ns over 26498 endpoints
   PART fast frozen endpoints lost to the changes: 0.0373 ns over 26427 endpoints
   FIGURE hold_margin_fast_ns 0.0951
   PART slow: no endpoint under 0.25 ns at sign-off, so this corner does not bind

The slow corner's verdict came from the fourth part alone: release 1.2's frozen chip had no endpoint under 0.25 ns at slow, so no part could be measured there. Measured again on the released layouts with their own changes (record Release 1.3), the slow corner has 63 such endpoints and its parts sum to 0.220 ns, while no repair brings a slow endpoint to the margin (plan, section Area recovery).

The kit's newer Liberty, on the same parasitics, gave +0.0766 ns of hold at fast and +1.027 ns of setup at slow.

Changes on the new base
-----------------------

The late change first stopped on the shared ties: a new register's reset and a cone's constant took a frozen tie's net, which is now kept from edits. Each constant of the change now gets a tie cell of its own, and the list of the change's cells is taken again after its repair, which may merge such ties. It then added 136 cells and removed 5, 0.35% of the frozen cells, and its hold repair found no frozen endpoint under the margin. The metal-only change took 167 spares, 8 of them for repairs, and its worst path, the SPI read path through two spares 377 and 398 um away, kept +0.313 ns at slow against +0.405 ns in release 1.2. No downsized cell lies on that path.

Clock skew
----------

The registers of ``clk_core`` spread by 0.344 ns at the slow corner on the final layout, against 0.153 ns in release 1.2 (own check ``clock_tree``, registers alone). The flow of this release on release 1.2's placement gave 0.247 ns, so the view and the placement each add about half. The tree builder's own figure rose from 94 to 131 ps on the core tree, and neither a buffer at the SRAM taps nor a tighter bound changed the routed spread. Setup and hold are met with it, and sign-off's clock check passes.

Not checked here
----------------

These runs judged the clock stage and the final stage. The whole sign-off of all three databases is in the record of release 1.3.
