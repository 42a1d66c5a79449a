RTL freeze
==========

The RTL was frozen at commit cb3ae8c. Every later change to ``rtl/`` needs a reason from a report, a review or a failing test, and a record in this folder.

Last change before the freeze
-----------------------------

The Murphi message model (``model/README.rst``) fails with its ``LOST_MARKER`` switch off: a trigger lost at a full trigger FIFO was allocated only when a later trigger reached the FIFO's head. With no later trigger, the front-ends' records of the lost trigger waited as ahead records at the head of every status FIFO, and the lost trigger's frame was never sent. The bench case ``tests/cases/lost_trigger_at_run_end.rst`` was written from the counterexample.

We added the marker to ``trig_ctrl`` and ``supervisor``. A trigger that finds the FIFO full sets ``lost_pending``. At the first bunch edge with room and no trigger to write, the FIFO takes a marker entry (top bit set) with the newest lost number, and the table allocates every lost number up to it. A written trigger clears ``lost_pending`` too, because its number already shows the gap. The entry grew from 28 to 29 bits. The interface specification (section Triggers) and the microarchitecture description were changed with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (commit 1c2ab71)
     - After (commit cb3ae8c)
   * - ``+test=link_stall`` with the lost trigger at run end phase (bench commit a1905cf)
     - fails, the frames of the lost triggers never come
     - passes
   * - all twelve bench runs, sign-off bench check
     - 18 of 18 items (old bench)
     - 18 of 18 items, old bench and new
   * - logic cells at synthesis
     - 33,088
     - 33,185

Outline at freeze
-----------------

The floorplan step of the clean build of commit cb3ae8c derived the square core from 52% utilization, counting standard cells (every flop at its scan twin's area) and macros over the whole core::

    FLOORPLAN cells 765617 um2, macros 1249024 um2, derived side 1968.3 um, core 1965.60 um, die 2646.24 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cell area at synthesis, scan twins counted
     - 765,617 um2
   * - macro area, 12 SRAMs
     - 1,249,024 um2
   * - core side (derived 1,968.3 um, rounded down to the 30.24 um grid)
     - 1,965.60 um
   * - die side
     - 2,646.24 um
   * - die area
     - 7,002,586 um2
   * - cells and macros over the core
     - 52.1%

The Makefile now passes this side to the floorplan (``CORE_SIDE``). The layout's own buffers, ties and fill raise the placed utilization to about 53.6% and the routed one to about 55.3%.

Release 1.1: clock gates
------------------------

The RTL was opened again for power (run record Power recovery) and frozen again at commit 172684f. The outline, the event table depth and every port stay as they were at the first freeze.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 26e163a
     - the core-domain assertions wait for a reset that the simulation has seen
     - two of ten random starts fired them at the first core edge (weakness of release 1.0)
   * - 49ccb37
     - clock gates for the event table entries and the register file, through ``clock_gate`` and the new ``load_register``
     - power: the event table's registers drew 13.4 mW on the workload
   * - 7358aa9, 44327db
     - the assertions' reset-seen flags written as a set-and-hold register
     - design review P2
   * - 172684f
     - the column flags of each entry back on the free-running clock
     - design review P3, the worst setup path of the first gated layout

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (commit cb3ae8c)
     - Release 1.1 (commit 172684f)
   * - logic cells at synthesis
     - 33,185
     - 28,752
   * - flip-flops
     - 8,162
     - 8,162
   * - clock gates
     - 48
     - 359
   * - unit benches
     - 9 of 9
     - 9 of 9
