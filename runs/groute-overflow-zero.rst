Global route without overflow
=============================

make signoff 2 started detailed routing with 8 tracks of global-route overflow, against the capacity that the layer adjustments leave, on 7 gcell edges of Metal2 and Metal4. The router reported that all of them still had free tracks, and detailed routing finished clean, but detailed routing is meant to start from a global route without overflow. The runs below were judged at global route, each from the floorplan of the frozen netlist, at 8 threads.

Unit regions
------------

The placement by unit (registers grouped by their instance names) showed the gearbox between the data stacks at (1,023, 280) um, the framer and arbiter beside it, the supervisor reaching down to y = 639 um into the readout, and the east strip beside the keep-out almost empty. We first tried the plan's regions as placement groups:

- A: the gearbox in the east strip. The framer followed it into the east data stack's channels, and the framer-to-gearbox bus then crossed the 60 um channel between the two east status SRAMs, which the SRAMs wall on both sides for Metal1 to Metal4: 1,211 tracks of overflow there, and clk_core -0.29 ns.
- B: the supervisor's registers north of the data stacks, between the status SRAMs. The event table's logic and the head multiplexers then sat 300 um and more from the arbiter that reads them every cycle: clk_core -1.48 ns at placement and 77,453 tracks of overflow.
- C: B with the link side of the gearbox in the strip: clk_core -3.59 ns at placement, stopped there.

The placer without regions keeps the readout pipeline compact between the stacks, which the six-column readout paths need, so the design is placed without unit regions. The east strip stays sparse.

Corner zones
------------

The tightest area of make signoff 2 was (1,037, 1,238) um, just east of the top corner of the west data stack. The SRAMs close Metal2 and Metal4 to vertical wires, so every net between the readout and the west status SRAMs turns round that corner, where the placer had packed cells against the SRAM edge. A zone 60 um wide beside the corner, from 120 um below to 60 um above the stack's top, was given a placement density of 0.35 (run D): 8 to 2 tracks. The last two then sat at the same kind of corner of the east status SRAMs. Run E put the same zone beside the three corners that face the corridor between the stacks (west data stack north-east, east data stack and east status SRAMs north-west): still 2 tracks, at (1,180, 1,109) and (1,368, 1,332) um.

Rail via stacks
---------------

Both remaining edges lie on the columns of the TopMetal1 straps (at 992.8 and 1,030.6 um from the core edge, every half pitch of 37.8 um), where global routing saw a capacity of 2 tracks instead of about 10. The via stacks from each 6 um strap down to the Metal1 rails took the strap's full width on Metal2 to Metal5, at every row, so each strap closed a 6 um column of the core to vertical wires. The stacks are now limited to two cut columns (``add_pdn_connect -max_columns``, run F). That gave back 8.7% of the vertical resources at global route (Metal2 1,073,222 to 1,167,038 tracks, Metal4 1,079,234 to 1,172,996) and no overflow. The rails carry little current, so the static IR drop rose only from 0.43% to 0.55% and the worst current density fell from 30.0% to 25.6% of the LEF limit.

Routed hold margin
------------------

The sign-off timing of run F (timing, grid, power and IR checks only) gave setup +0.841 ns, but hold +0.079 ns into the status SRAM of column 5 at the fast corner, below the +0.093 ns of make signoff 2. The routed repair kept a hold margin of 0.05 ns, so what sign-off saw above that was left to the placement. The routed repair now keeps the same 0.10 ns as the repair at global route. It added 1,690 hold buffers (167 before), the utilization rose from 55.4% to 55.7%, and the layout still routes with no violation.

.. list-table::
   :header-rows: 1

   * - Run
     - clk_core WNS at placement
     - clk_core WNS at global route
     - Overflow (tracks)
     - Sign-off setup, hold (ns)
   * - make signoff 2
     - +0.616
     - +0.797
     - 8
     - +0.783, +0.093
   * - A, gearbox region
     - -0.118
     - -0.293
     - 1,211
     - not run
   * - B, supervisor region
     - -1.476
     - -1.454
     - 77,453
     - not run
   * - C, supervisor and link regions
     - -3.586
     - not run
     - not run
     - not run
   * - D, one corner zone
     - +0.534
     - +0.729
     - 2
     - not run
   * - E, three corner zones
     - +0.717
     - +0.845
     - 2
     - not run
   * - F, E with narrow rail via stacks
     - +0.840
     - +0.952
     - 0
     - +0.841, +0.079
   * - F with routed hold margin 0.10 ns
     - +0.840
     - +0.952
     - 0
     - +0.841, +0.127

The sign-off figures of F are the worst over the func, shift and capture modes at the slow and fast corners, from ``signoff run --only timing,grid,power,ir`` on the final database; the typical corner and the other checks come with the whole run. Detailed routing of F started with no overflow (the route stage's own global route reported none) and ended with 0 violations, 0 antenna violations and 0 wiring faults.

``placement-corner-zones.png`` shows the placed chip of make signoff 2 (left) and of run F (right). The zones beside the stack corners are thinner, and the cells have moved into the corridor and the supervisor's south edge.
