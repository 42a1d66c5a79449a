Flow checks on bad inputs
=========================

The flow through global placement stops with ``FLOW ERROR`` on four faults that CI must catch. Each was seen to fire once, by loading a clean database and damaging it in a scratch session, or by the first runs themselves.

.. list-table::
   :header-rows: 1

   * - Fault
     - Where it is caught
     - Seen
   * - a constraint that matches nothing or does nothing
     - ``read_constraints`` stops on any timer warning while the SDC is read
     - reading ``shift.sdc`` on top of ``func.sdc`` (``FLOW ERROR: constraints/shift.sdc holds constraints that match nothing or do nothing``)
   * - an unconstrained endpoint or unclocked register
     - ``check_constraints`` runs check_setup and allows only clock sources, analog pads and ``rst_n``
     - first placement, on the clock pins of the spare flops, which are now allowed by name (``FLOW ERROR: check_setup finds 14 unconstrained ports or pins``)
   * - an illegal macro
     - ``check_macros`` after the SRAMs are placed
     - one SRAM turned to R90 (``FLOW ERROR: ...u_sram.u_macro is in R90, not R0 or MX``)
   * - an unconnected supply
     - ``check_supplies`` after the grid is built
     - the VDD pin of one NAND gate cut loose (``FLOW ERROR: supply pin _27907_/VDD is unconnected``)

The routed stage (``flow/eco.tcl``) adds a fifth: it stops when the router's own check, ``check_antennas`` or ``check_wiring`` finds anything on the final database. It was seen to fire on a copy of the final database in which the wire of one net (``u_core.u_gearbox.link_frame``) had been deleted in a scratch session (``FLOW ERROR: the routed database has 1 router violations, 0 antenna violations and 1 wiring faults``).

``make check-bad`` shows the floorplan and scan check failing on ``tests/cases/bad_floorplan.def``, where an SRAM stands in R90 over another one's channel, pads are out of order, two 8 um TopMetal2 supply wires run 2 um apart, and the chains are short, unbalanced, miss a lockup latch and end on a synchronizer. On the placed design the same check measures the TopMetal2 rule on the 203 supply wires of the ring, straps and pad connections, and finds no wide pair closer than 5 um.
