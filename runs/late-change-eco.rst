Late change on the routed database
==================================

The timed-out column mask (interface specification, section Output link) was added as an ECO on the routed database of the frozen chip, with the flow's late-change stage (``make late``). The runs below were made on the layout of run rail vias F (`groute-overflow-zero <groute-overflow-zero.rst>`_), and judged with the sign-off command's logic, layout and timing checks on the late change's configuration (``signoff run signoff/bahia_roc_eco.toml --only frozen,equiv,rtl,structure,crossings,placement,routing,antenna,timing``).

The change list
---------------

The patched RTL was synthesized, and ``scripts/eco_cones.py`` compared it with the frozen synthesis by net signatures (the same random words on every register output, input and macro output of both netlists, biased per register vector so that wide compares also toggle). It found six new registers (``u_arbiter.slot_timeout_mask[5:0]``) and six whose next state changed (``u_framer.e1_info[21:16]``). Their cones took 24 cells, reusing 22 frozen nets, and six AND gates of the frozen netlist became dead. Applied to the frozen netlist, the list gives every register and output of the patched synthesis under a second seed of 256 words, and the equivalence checker proved the result equal to the patched synthesis.

Runs
----

1. The six new flip-flops could not be legalized: the fill cells cleared around each new cell left five places for six flops next to ``slot_tag``. The clearing now spans two rows on each side and three cell widths.
2. The change routed with 0 violations, 26 cells added (four of them on spare cells) and six removed. The [frozen] check failed on the six removed gates, which are now listed with their reason, and on an exception for fill cells that matched nothing (sign-off does not count fill). The electrical check failed on four pins over the slew limit (``eco_1/Y`` 2.77 ns against 2.51 ns) and on three frozen drivers that the new logic had taken past the fanout limit of 8 (``_30048_/X`` with 18). The stage now repairs slew, load and fanout after placing the new cells.
3. The repair moved five frozen cells by 2.4 um to legalize its buffers, which the [frozen] placement check refused. Every frozen cell is now locked from the start of the stage. Setup fell to +0.213 ns, on ``u_supervisor.head_index[2]`` to ``u_arbiter.slot_hits[7]``: the new logic tapped a net of the head multiplexer, ``_33039_/Y`` (nand3_1), which then drove 85 fF with a 1.16 ns slew. A new load on a frozen net now hangs on a buffer placed beside the net's driver.
4. 95 cells added (6 registers, 20 cone cells, 4 spares reused, 22 tap buffers, 47 repair buffers) and 6 removed, 0.21% of the frozen database's 48,384 cells without fill. 1,247 fill cells were cleared and 1,186 put back. 0 router violations, 0 antenna violations, 0 wiring faults. Every check that was run passed, and the timing equals the frozen chip's.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells added, removed
     - Setup, hold (ns)
     - Failed checks
   * - 1
     - placement failed
     - not run
     - stage stopped (DPL-0036)
   * - 2
     - 26, 6
     - +0.169, +0.127
     - frozen (placement, listed), electrical (slew 4 pins, fanout 3 nets)
   * - 3
     - 45, 6
     - +0.213, +0.127
     - frozen (5 frozen cells moved)
   * - 4
     - 95, 6
     - +0.841, +0.127
     - none of those run

The new registers are scan flip-flops on the chain right behind the register that they are clocked like (``slot_tag[k]``), so one chain grows by six. The floorplan and scan check passes on the late change's layout with its chains file. The equivalence checker proved the routed netlist of run 4 equal to the patched RTL (``make late-equivalence``, through the patched synthesis).
