bahia-roc design review
=======================

The plan was reviewed before design work started. Each case below was worked through the plan step by step until it failed: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Findings R1 to R13 come from the first review. S1 to S6 come from a second review of the corrected plan and the interface specification. Every fix is now part of the plan, the interface specification or the microarchitecture description.

A test named ``+test=NAME`` is a run of the top-level testbench ``tb/bahia_roc_tb.sv`` with that plusarg, and the phase of the run that covers the finding is given in parentheses. The twelve runs are listed in ``design.json`` and written in ``tb/bahia_roc_runs.svh``. All twelve passed in the whole sign-off run of commit cd1cde3 on the frozen chip and on the late change (bench 18 of 18 items, and on both netlists from four starts each), which is recorded in the run record Release. The Murphi models are ``model/messages.m`` (messages between receivers, FIFOs and the supervisor) and ``model/pipeline.m`` (the supervisor pipeline), and their results are in ``model/README.rst``. Layout figures name the run record in ``runs/`` and the run in its table. A finding stays open until the test or run that covers it passes.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 15 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - high
     - The trigger count and the BCIDs crossed to the core on separate synchronizers. With 0.3 ns of skew between them, about 3.5% of core edges saw count n+1 before BCID n, so an allocation popped an empty FIFO or every later header carried the wrong BCID.
     - One crossing. The 32-entry trigger FIFO holds each trigger's number and BCID together, and allocation pops it.
     - ``+test=bcid`` (triggers swept over all 16 phases of the core clock, BCR next to triggers, counter wrap, every header's BCID against the trigger's bunch)
     - passes
   * - R2
     - high
     - A row of status SRAMs 1,260 um long spanned the whole 515 um gap between the data stacks at any offset. The SRAMs block every vertical layer, so about 275 nets from the readout had no route north.
     - Floorplan redrawn with full-height vertical passages and the status SRAMs in two stacks beside the supervisor. The plan budgets the tracks of every passage and channel.
     - global route of the final floorplan with no overflow (`groute-routability <../runs/groute-routability.rst>`_), then detailed routing with no violations (`route-clean <../runs/route-clean.rst>`_)
     - passes, 0 tracks of overflow at place 4 and 5, and 0 on the final layout since the corner zones and the narrow rail via stacks (`groute-overflow-zero <../runs/groute-overflow-zero.rst>`_, run rail vias F)
   * - R3
     - medium
     - Events ended only on an end-of-event word that the statement of work did not define. Without it a column with no hits (8% of columns at 2.5 hits) never reports, and 40% of events would close by timeout.
     - The end-of-event word is part of the hit link's framing in the interface specification, and a front-end ends every trigger with one, also a trigger with no hits.
     - ``+test=workload`` (columns without hits in steady traffic), ``+test=receiver`` (empty columns, missing end-of-event word after an event with hits and after an empty one)
     - passes
   * - R4
     - medium
     - The east strip between the south-east stack and the keep-out faces only about 6 of the 15 east pads, and the stack sat flush on the east edge. Link outputs would have run 0.3 to 1 mm with unequal skew to ``link_clk_out``.
     - East data stack 50 um in from the edge, which opens a passage. Link pads grouped around ``link_clk_out``, and the link data delay sized bit by bit.
     - sign-off timing on the routed, extracted layout, both corners (`clock-tree <../runs/clock-tree.rst>`_, `signoff-layout <../runs/signoff-layout.rst>`_)
     - passes, slack 63 of 63 items, worst setup +0.69 ns and worst hold +0.094 ns over all paths (final 2 and 3). The record gives no figure for the link outputs alone.
   * - R5
     - high
     - Soft resets of one clock domain at a time cleared both pointers of a FIFO while the other domain's table still counted the lost words. A reset of the bunch domain also restarted tags at 0 while the front-ends kept counting.
     - One datapath soft reset for all three datapath domains. Trigger and bunch counters keep counting, allocation restarts from the next trigger, older records are late, and the receivers find the next word boundary.
     - ``+test=soft_reset`` (soft resets in mid-traffic with trigger numbers past 256), ``+test=rst`` (``rst_n`` at minimum length in each cycle of each crossing), ``+test=clocks`` (all resets together), ``+test=random`` (soft resets among faults)
     - passes
   * - R6
     - high
     - With the table full, pending triggers overran the 16-entry BCID FIFO after 48 us and could alias in the 256-tag window, while ``busy`` waited for a status FIFO that filled only after 160 us.
     - ``busy`` also rises on the trigger FIFO level. A trigger that finds the trigger FIFO full is counted and later allocated as an empty event marked lost. Live entries plus pending triggers stay below 128.
     - ``+test=link_stall`` (link stopped under triggers: full table, ``busy`` on the trigger FIFO level, 20 lost triggers allocated once the link runs again)
     - passes
   * - R7
     - high
     - The SPI domain's reset synchronizer needed two ``spi_sclk`` edges, but that clock runs only inside a transfer, so the first transfer after a reset lost its first two bits.
     - SPI shift logic reset by ``spi_cs_n`` high. The registers live in the core domain behind a handshake.
     - ``+test=rst`` (SPI read as ``rst_n`` rises), ``+test=clocks`` (first read after all resets together), ``+test=registers`` (transfers cut by ``spi_cs_n``)
     - passes
   * - R8
     - high
     - A 7-bit hit count cannot describe the 128 to 512 hits of one event that the data FIFO would accept, so one event of 130 hits shifted every later event of that column.
     - The receiver keeps at most 127 hits of an event, and drops, counts and flags the rest.
     - ``+test=receiver`` (127, 128 and 512 hits of one event in column 0)
     - passes
   * - R9
     - medium
     - The late-record rule held a column's next record until the late event had drained, which lost on-time events at 85% load. A late record that arrived while its event was draining fitted neither case of the rule.
     - A closed entry that is not draining stores the late record's word count, a draining or freed entry discards the words at once, and the column's next record is counted without waiting.
     - ``+test=records`` (late records after the timeout, a late record stored as discard count behind a stalled drain), both Murphi models
     - passes, message model 8,684,409 states and pipeline model 3,900,721 states without an error (``model/README.rst``, section Results)
   * - R10
     - medium
     - A die of 2.45 mm cannot hold a 1.886 mm core with 337 um per side for pad, bond pad and seal ring.
     - Die derived in the plan (section Floorplan) as the core plus 2 x 337 um.
     - floorplan of the flow, derived from the cell and SRAM area at 52% (``flow/floorplan.tcl``, plan section Floorplan), and sign-off placement on the final GDS (`signoff-layout <../runs/signoff-layout.rst>`_)
     - passes, core 1,965.60 um and die 2,646.24 um in the latest routed layout, so 340.32 um per side (1,995.84 um and 2,676.48 um at the first synthesis, `synthesis-first <../runs/synthesis-first.rst>`_)
   * - R11
     - medium
     - Choosing the table depth only to reach 31,000 cells could set it to 24, where the drain queue alone passes 24 events several hundred times a second at 1 MHz.
     - Depth nearest 31,000 logic cells within 24 to 48, but never below the bound of 31 derived in the plan (section Event table depth).
     - cell count at the first synthesis (`synthesis-first <../runs/synthesis-first.rst>`_), ``+test=workload`` (peak occupancy)
     - passes, depth 31, 32,950 logic cells, peak occupancy 3
   * - R12
     - medium
     - About 1 ns of delay on the link data missed the serializer's 1.0 ns hold by 0.45 ns at the fast corner, because the output pad falls about 0.33 ns faster than it rises.
     - About 1.5 ns of delay at the fast corner, sized bit by bit.
     - sign-off timing, output link hold at the fast corner (`clock-tree <../runs/clock-tree.rst>`_)
     - passes, worst hold +0.094 ns over both corners and three modes (final 2)
   * - R13
     - medium
     - The output pads' Liberty limit is 2.1 pF at the slow corner, below the 10 pF board load, so the electrical check failed on all 13 outputs.
     - Each outside pad pin listed as a board load in the sign-off configuration and held to the pad's tables (1 to 15 pF).
     - sign-off electrical (`clock-tree <../runs/clock-tree.rst>`_)
     - passes, 28 of 28 items (final 2)
   * - S1
     - high
     - A column that lagged 128 triggers or more had its records accepted into an event 256 triggers later, because tags were compared modulo 256.
     - Each column's records are extended to 16-bit trigger numbers (interface specification, section Event building).
     - ``+test=lagging`` (a column 130 and then 260 triggers behind, columns disabled for 270 triggers and enabled again), ``+test=soft_reset`` (numbers past 256)
     - passes
   * - S2
     - high
     - A hit with a wrong tag ended the event. That made two records for one event and shifted the column's data against its records.
     - The hit is dropped, counted and flagged, and the event still gets exactly one record, at its end-of-event word.
     - ``+test=receiver`` (a hit with a corrupted tag inside an event), ``+test=random`` (front-end faults)
     - passes
   * - S3
     - high
     - An end-of-event tag with a bit error that pointed beyond the newest trigger waited at the head of its FIFO forever and stopped the chip.
     - Such a future record is an error. It waits only until the column's counted words have drained and is then discarded with its words.
     - ``+test=records`` (end-of-event tags beyond the issued triggers, with and without hits), ``+test=random``
     - passes
   * - S4
     - medium
     - ``spi_cs_n`` rising soon after the last ``spi_sclk`` edge cleared a completed write before the core had taken it.
     - The completed word and its request are held in registers that only ``rst_n`` clears.
     - ``+test=registers`` (``spi_cs_n`` rising 0 to 40 ns after the last ``spi_sclk`` edge)
     - passes
   * - S5
     - medium
     - After a soft reset each receiver restarted only at the next end-of-event word, so the hits of the first event were lost.
     - A receiver restarts at the first word boundary where the frame bit rises after being low.
     - ``+test=soft_reset`` (first event after each soft reset, its words starting in the first cycle), ``+test=rst`` (a trigger and its words in the first cycle of ``busy`` low)
     - passes
   * - S6
     - high
     - ``busy`` was low while the FIFOs behind the trigger port were still in reset, so triggers were taken and lost.
     - ``busy`` resets high and stays high until every side of every datapath FIFO has left reset, and it rises at once on a soft reset request.
     - ``+test=clocks`` (``clk_core`` 10 us late, ``busy`` held and no trigger lost), ``+test=soft_reset`` (triggers that ignore ``busy`` through the reset), ``+test=link_stall`` (soft reset with the link stopped)
     - passes
   * - M1
     - high
     - A trigger lost at a full trigger FIFO was allocated only when a later trigger arrived. After a lost trigger at the very end of a run, its records waited as ahead records at the head of every column and its frame never came (message model with ``LOST_MARKER`` off).
     - Once the trigger FIFO has room and no trigger is written, it takes a marker entry with the newest lost number, and the table allocates the lost numbers up to it (interface specification, section Triggers).
     - ``+test=link_stall`` (lost trigger at run end, ``tests/cases/lost_trigger_at_run_end.rst``, with no trigger after the burst)
     - passes
   * - M2
     - medium
     - A late record classed in the cycle in which its entry was taken, freed or closed by timeout could leave its words in the data FIFO (pipeline model with ``TAKE_COUNTS_AS_DRAINING`` or ``FREE_CORRECTION`` off).
     - A take counts as draining, and the class corrects for an entry freed at the last edge (microarchitecture description, section Supervisor).
     - ``+test=lagging`` (``tests/cases/late_record_at_take.rst``, ``TIMEOUT`` swept from 60 to 160 core cycles in steps of one)
     - passes
   * - M3
     - medium
     - A duplicate record right behind its original was classed before the original's table write, counted again, and left the original's words in the data FIFO (pipeline model of the first supervisor description).
     - A column holds one record at a time, so the second record is classed against the entry after the first one's write.
     - ``+test=records`` (``tests/cases/duplicate_behind_original.rst``)
     - passes
   * - E1
     - high
     - The late change came with the RTL alone. The testbench's model still required trailer bits 21:16 to be 0, so ``+test=lagging`` on the patched RTL ended with 626 model errors ("trailer reserved bits 000001"), and the specification's claim that every frame's mask is checked was untrue.
     - The bench patch in ``eco/`` gives the reference model the mask, with the enable window of the specification, and checks it in every trailer of every run.
     - the twelve bench runs on the patched copy (every trailer), with explicit phases in ``+test=records``, ``+test=lagging``, ``+test=link_stall``, ``+test=workload``, ``+test=rst`` and ``+test=soft_reset``
     - passes on the patched copy, and 10 of the 12 runs fail on the frozen RTL
   * - E2
     - high
     - The unit benches connect ports by name, so ``readout_tb`` and ``supervisor_tb`` stopped at elaboration on the patched RTL, and the readout latency check, which builds on ``readout_tb``, could not run on the late change.
     - The unit bench patch in ``eco/`` declares the new ports and checks the mask at the head and in the trailer.
     - ``readout_tb`` (608 frames, mask in every trailer) and ``supervisor_tb`` (mask at every take and trailer), own check ``readout_latency`` on the patched copy
     - passes
   * - E3
     - medium
     - The mask takes ``COLUMN_ENABLE`` when the trailer is granted, while bit 24 comes from the close. A column disabled after it timed out, in an event queued behind a stopped link, leaves a trailer with bit 24 set and a mask of 0. A column enabled again before the trailer is marked although the event never waited for it.
     - Kept, and stated: the enable is meant to change with the table empty, and a write that takes effect while a timed-out event waits to drain may or may not apply to it. Holding the enable of each entry at its close costs 186 registers with their multiplexers, about 650 to 700 cells, which a late change on the routed database cannot take.
     - ``+test=records`` (column 5 disabled after the close gives 0, column 4 enabled again gives 011000), ``supervisor_tb`` (``phase_mask``)
     - passes
   * - E4
     - low
     - The case "enable written while the trailer is granted" was tied to an internal cycle that a test at the ports cannot see, so no model could tell which value to expect.
     - The window is stated at the ports: from the write's last SPI clock edge to the trailer's first byte on ``link_data``, where either value is allowed.
     - reference model of the bench (either value inside the window, required outside it)
     - passes
   * - E5
     - low
     - The cost statement left out the load multiplexer of each new slot register and the scan stitching of the six new registers, which plain flops would have escaped.
     - Both stated in the specification. The late-change script stitches each new register into the chain right behind the register it is clocked like.
     - own check ``scan_shift`` on the late change's layout (four chains of 2,040 to 2,044 flops, make signoff 3)
     - passes
   * - P1
     - high
     - A gated register with an asynchronous reset resets only when its clock edge or a falling reset edge wakes it. In two-state simulation a reset that is low from time zero never falls, and a closed gate gives no edge, so after reset TIMEOUT read ``16'haaba`` instead of 1150 (``reg_file_tb`` from a random start, 15 to 19 of 67 checks failed), event table entries came out of reset valid and closed, and all twelve runs of the top-level testbench failed in the simulator that sign-off uses.
     - Every gate of a group with a reset is open while that reset is asserted (``load_register``, the entry's control gate, the held configuration). The gates of the BCID, the allocation time and the word counts have no reset and need none.
     - the twelve bench runs (sign-off bench 18 of 18), ``reg_file_tb`` and ``supervisor_tb``
     - passes
   * - P2
     - low
     - The assertions' reset-seen flags were written as registers with an asynchronous set and no else branch. Synthesis warned about their start values and dropped them, and the sign-off's RTL reader refused the form, so the mutant check could not run. Putting them under a synthesis guard, as suggested, failed the sign-off's design check instead, since one tool would read code that another skips.
     - Each flag is a plain register that is set by the reset and holds its value. Synthesis drops it as unread, and the netlist is the same as before.
     - sign-off design check (14 of 14) and the mutant check's RTL reader, synthesis netlist compared with the previous one
     - passes
   * - P3
     - medium
     - Found on the first gated layout, not in the review: the enable of an entry's control gate took the record writes of all six columns through the entry lookup, and the gate is clocked about 0.9 ns ahead of the registers that launch it. In sign-off timing it was the chip's worst setup path, 0.37 ns, where release 1.0 had 0.84 ns.
     - The reported, late and overflow bits stay on the free-running clock, and the control gate keeps the seven entry flags, whose enable has no record write.
     - sign-off setup timing of the layout of release 1.1 (run record Power recovery)
     - passes

The late change (the timed-out column mask) was reviewed in the same way, by a reviewer who had no part in it and got only the requirements, the specification of the field and the RTL patch (E1 to E5). The Murphi models were extended with the mask too (``model/README.rst`` on the patched copy).

The clock gates of release 1.1 were reviewed the same way (P1 and P2), by a reviewer who got the requirements, the interface specification and the RTL change. The reviewer worked allocation with a record or late write in one cycle, late records to closed entries (not yet draining and draining), soft and chip resets with entries open, scan shift and capture, and the register file's write-and-set, clear-and-step, saturation, peak and shadow cases, in four-state lockstep benches against the released RTL (58,871 supervisor cycles and 400,000 register file cycles with no difference) and a bounded proof that a closed gate holds what the ungated entry would hold. Those cases came out sound. P3 came from the layout.

The Murphi models found three more cases after both reviews (M1 to M3). Each counterexample is written up in ``tests/cases/`` and runs as a phase of a bench run.

The first review also recomputed the following and found them sound as planned: macro area and core size at 52%, the keep-out share, the 72 pads and their ring length, SRAM read timing after derate and uncertainty, the five-cycle readout latency, the gearbox credits, the port budgets of ``busy``, ``error``, SPI and the hit links, the 85% link load, the SRAMs' no-conflict rule and the test-mode tie-offs.

Release 1.2
-----------

The plan's section on the spare-cell sea and the metal-only change was reviewed by a reviewer who had the requirements, the plan and the project as built (C1 to C4). The change itself, the ``BUSY_MASK`` register, was then reviewed by a reviewer who had no part in it and got the specification, the plan and the patched RTL (B1 to B3). That reviewer worked reset, soft reset, scan capture and an SPI write during a handshake in flight through the patched RTL in four-state simulation, and recomputed the configuration window (109.8 ns to 143.5 ns), the crossing's timing, hold in the test modes and the nets' fanout. Those came out sound.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 15 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - C1
     - high
     - A spare flop with a tied clock that joins the nearest leaf later lands near the register file on a gated leaf (472 of its 526 registers are behind gates), so a ``BUSY_MASK`` write gets no edge and is lost. A leaf that already has eight sinks also breaks the fanout limit with a ninth.
     - Spare flops are sinks of the free-running tree of their domain in the base, with D tied, so a change needs no tree edit (plan, section Spare cells).
     - ``+test=registers`` (busy mask cases) on the patched RTL and on the changed layout's netlist in sign-off's gate-level runs, sign-off clocks and electrical checks of ``bahia_roc-metal``
     - release run
   * - C2
     - medium
     - Spares fixed and kept from repair from placement on cannot be connected by the tree builder, so the clock stage stops at the first spare flop.
     - Spare flops stay free until the trees are built and are then fixed and kept from repair. Spare gates are fixed from placement on.
     - clock stage log (``CLOCK 248 spare flops fixed on the trees``), sign-off frozen check of ``bahia_roc-metal`` (base layers, 6 of 6)
     - passes
   * - C3
     - medium
     - The late change took the first spare of a type in database order, wherever it stood, so it could use up the spares that a later change near the register file needs.
     - A change takes the nearest free spare within reach of the middle of the cells that the new cell connects to. The late change logs the distance of each spare and counts the spares left by region and domain.
     - late change stage log (three spares taken, 110 to 118 um; spares left by region)
     - passes
   * - C4
     - medium
     - A register in the middle of a data SRAM channel is about 343 um from either end, so a 150 um reach cannot hold there without a module in the channel, where the read path is tightest.
     - A module at both mouths of every channel, and a reach of 345 um for data channels and 240 um for status channels.
     - own check ``spare_sea`` (worst 318.9 um in a data channel and 185.8 um in a status channel)
     - passes
   * - B1
     - high
     - The change had no per-column level flag to gate: synthesis compares the status levels two columns at a time, and merges the new register into the read multiplexer and the compare that starts a transfer. The cones that differ ran back to the registers: 231 cells, 350 spare gates, more two-input NANDs and AOI cells than the chip has free, and 123 of the cells found no spare within 150 um.
     - The patched RTL keeps the base read path, the held-copy compare and the holding register's next value as nets, so that the new read term and compare join them with one gate a bit. The level compare of ``busy`` is still rebuilt with the mask (55 cells). The change takes 159 spares for its logic (141 gates and 18 flops). Forcing the 13 pins of the merged compare directly would take about 70 gates, but it needs a change list written by hand outside the flow, and was not done.
     - metal-only change stage log, ``make metal-equivalence`` (EQUIVALENT), sign-off equiv and rtl checks of ``bahia_roc-metal``
     - passes
   * - B2
     - high
     - The six bunch-domain bits cannot meet the 150 um reach: the free ``clk_bunch`` spare flops nearest to the mask gates stand 167 to 281 um away, because the supervisor's modules serve mostly ``clk_core`` registers.
     - The metal-only change has a reach of its own, 800 um, stated with its reason in the plan. Cells in the cones of ``clk_core`` registers take their spares first, and the bunch domain's slower paths take what is left.
     - metal-only change stage log (bunch flops 118 to 456 um, every cell within 700 um), sign-off slack of ``bahia_roc-metal`` at both corners
     - release run
   * - B3
     - medium
     - The 18 new registers are on no scan chain, so in a scan capture they hold what the last shift or power-up left, and the configuration load, ``busy`` and the holding register's bits 5:0 capture unknown values: 29 scan cells that a pattern set must mask.
     - None in the change. Holding them in reset while ``test_mode`` is high would put a test-mode gate on the reset nets, which the reset crossings and the scan constraints of the base do not have. The specification states which capture cells are unknown in the metal-only change's database.
     - none; listed in the README as a weakness
     - open

Release 1.3
-----------

The plan's section on area recovery was reviewed by a reviewer who had the requirements, the plan and the project as built, and who looked for faults against the budgets, at limits and at mode changes (R1 to R5). The reviewer found the flow platform's Liberty present for all three corners, and halving the hold cells plausible, since the routed repair of release 1.2 had added 167 cells at 0.05 ns and 1,690 at 0.10 ns.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 15 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - R1
     - high
     - The locked area goal binds all three databases, but was sized for the frozen chip. 914,316 less 895,000 leaves 19,316 um2, while the late change adds 1,631 um2, so the late and metal-only databases would land near 896,600 um2 and fail.
     - The frozen chip is held to 893,000 um2; the locked goal stays at 895,000 um2 on every database.
     - ``cell_area_um2`` of the three databases in make signoff 7 and its release runs (874,557, 876,803 and 876,803 um2)
     - passes
   * - R2
     - high
     - A setup floor of +0.50 ns on the frozen chip's worst path does not protect the metal-only change, whose worst path (+0.405 ns) is the SPI read path plus the detour to spares up to 699 um away. Downsizing that read cone to +0.50 ns would push the rebuilt change negative, and the metal stage cannot resize.
     - Downsizing leaves every endpoint that it touches at +0.50 ns or more; the rebuilt metal-only change must stay positive and is reported against +0.405 ns; below +0.25 ns the cones that it extends leave the downsizing.
     - own check ``downsize_floor`` on sign-off's parasitics (worst +1.287 ns), sign-off setup of the rebuilt ``bahia_roc-metal`` (+0.313 ns)
     - passes
   * - R3
     - medium
     - Agreement within 50 ps at placement, clock and global route cannot be reached, since sign-off times routed, extracted wires. One path read +0.840 ns at placement, +0.952 at global route and +0.841 at sign-off.
     - The 50 ps bound holds for the routed repair's own timing and the last report of every routed stage. Earlier stages read the same Liberty and corner factor, and their difference is recorded without a bound.
     - flow-to-sign-off table of the frozen, late and metal-only databases (run record Release 1.3); the largest difference in a bounded column is 45 ps
     - passes
   * - R4
     - medium
     - Hold classed at the fast corner alone misses classes that are worst at slow. The data SRAM's ``A_DIN`` hold requirement is 1.03 ns at slow against 0.40 ns at fast, and capture mode once failed hold at slow by 0.800 ns on an SPI request synchronizer.
     - Classes by mode at both corners; each fix sized at the corner where its class is worst.
     - hold classing table by class, mode and corner, before and after (run record Release 1.3)
     - passes
   * - R5
     - medium
     - The margin's parts were to be measured on the frozen flow only. The late stage repaired no hold and re-stitches scan hops and reroutes tapped frozen nets, and the metal stage repairs only its own endpoints. Without the blanket 0.10 ns a touched frozen path can go negative. A new synthesis Liberty would also rename the five gates that the late change's sign-off configuration names.
     - A fourth part of the margin, the hold lost on frozen endpoints by the late and metal-only stages, measured on their release 1.2 rebuilds. The late change repairs hold on the frozen endpoints that it touches. Synthesis keeps its Liberty, so the gates keep their names.
     - hold of the rebuilt ``bahia_roc-eco`` and ``bahia_roc-metal`` at sign-off (+0.098 ns each); the margin in the plan, measured again by ``make hold-margin``
     - passes

Release 1.4
-----------

The plan's section on the deep-buffer derivative was read by one reviewer who had the requirements, the plan and the kit's SRAM views, and who looked for faults in ordinary operation, at limits and mode changes, and against the budgets (D1 to D6). Occupancy and close times were checked with the reviewer's own queue simulation of 10^6 events. The reviewer found the 1024x32 read path sound with the clock lead (0.27 ns before it, about 1.0 ns with it), the arbiter's address paths sound, and 1,024 words enough at 140 kHz (simulated peak 745 words).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 15 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - D1
     - high
     - Built from the frozen RTL alone, the derivative would send zeros in trailer bits 21:16 and have no ``BUSY_MASK``, though the mask is required in every trailer. At 140 kHz close times reach 42 us at the 99.9th percentile, so with a 50 us ``TIMEOUT`` about 1.5e-4 of events would lose a column's hits with no flag.
     - The derivative's RTL is the frozen RTL with the late change's, the busy mask's and its own patches applied in that order to a copy (``scripts/deep.mk``). ``BUSY_MASK`` is an ordinary register on a scan chain.
     - the late change's and busy mask's bench cases in the derivative's twelve runs on its RTL and both netlists, and the large-event run, which checks every trailer's mask (sign-off of ``bahia_roc_deep``, record Deep-buffer derivative)
     - passes, sign-off of the freeze database (SIGNOFF PASS) and own checks 11 of 11
   * - D2
     - high
     - Making the depth a parameter of the shared RTL edits frozen files that the late and busy-mask patches also edit, so those patches may fail or apply with fuzz, and a changed late or metal-only netlist, floorplan or clock script would pass a check of the frozen netlist alone.
     - The derivative's changes are patches in ``deep/`` on a copy, with its own setup, floorplan and clock files in ``flow/deep/``. The base's files change only in a revision of the base, and release 1.5 is one: its four RTL mends change every database, which is laid out and signed off again.
     - ``make -f scripts/digests.mk base-digests`` against make signoff 7's digests, and ``base-digests-bad`` (a moved cell, a missing database), for builds of commit 37361b3 and earlier
     - passed 6 of 6 on the release 1.3 build and on a rebuild of the base at the derivative's freeze; not run on release 1.5, whose base databases differ by intent
   * - D3
     - medium
     - The plan's 2,238 um core (74 steps) assumed standard cells of about 0.70 mm2 or less, while the base's freeze area of 0.766 mm2 would give 75 or 76 steps.
     - The outline comes from the derivative's own synthesis by the 52% rule, and the floorplan step prints its derivation.
     - the floorplan step at the derivative's RTL freeze: 757,875 um2 of cells, 75.19 steps, core 2,268.00 um (plan, section Outline)
     - passes
   * - D4
     - medium
     - With the east status stack's east side on the keep-out's west edge, the channels above y = 1,690 open into the keep-out, losing a spare-module mouth and leaving the framer-to-gearbox bus one or two 63 um channels.
     - The east status stack stands 60 um west of the keep-out, leaving an east passage along its edge down to the east strip. Every status channel opens at both ends outside the keep-out.
     - own checks ``floorplan`` and ``spare_sea`` on the derivative's layout, and the track budget of the east passage (plan, section Floorplan)
     - passes, sign-off of the freeze database (SIGNOFF PASS) and own checks 11 of 11
   * - D5
     - medium
     - The large-event ``TIMEOUT`` is near 11,000 core cycles, which needs 14 bits. A 12-bit field or age counter (35.6 us) would time out 3.8e-3 of events.
     - The ``TIMEOUT`` register and the entry's age are 16 bits wide in the frozen RTL, so the derivative's patch widens nothing. The integration notes give 12,710 cycles for large events.
     - ``+test=bcid,poisson,large_event`` on the derivative with 12,710 cycles programmed: 1,000 triggers at 140 kHz, no event timed out
     - passes, sign-off of the freeze database (SIGNOFF PASS) and own checks 11 of 11
   * - D6
     - medium
     - The base's workload run uses periodic triggers, while the occupancy model takes random ones. Under Poisson triggers at 1 MHz a hit link busy 70% of the time starts some events late, so the mean close is 6.6 us and 4% of events pass the 10 us reset value of ``TIMEOUT``, whose late hits are then discarded.
     - Every database gets a 1 MHz run with Poisson triggers and Poisson hits, which gives ``FIGURE sustained_trigger_khz`` and prints the share that the reset value would time out. The integration notes give ``TIMEOUT`` by workload. The occupancy model now has the link queue, with which 31 entries left ``busy`` from occupancy at 1.1e-5 of the time, so the derivative takes 32. The base's reset value and depth are frozen RTL and stay open items of the base.
     - ``+test=bcid,poisson`` on every database (1,000 triggers, 3,910 cycles programmed, 3.9% of events past 10 us with Verilator's seed 1); ``python3 doc/occupancy.py``
     - passes on the derivative; open in the base
