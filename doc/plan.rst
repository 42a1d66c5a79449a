bahia-roc plan
==============

bahia-roc is the readout concentrator of one hybrid pixel module. Six front-end links bring zero-suppressed hit words in on the 40 MHz bunch clock. Each column buffers its hits and its per-event records in a pair of two-port SRAMs, a supervisor builds one event from each trigger out of the six columns, and the readout sends every event as one frame (header, hits, trailer with CRC-16) over an 8-bit, 80 MHz link to the module's serializer. The chip is built in IHP SG13G2 with a 72-pad wire-bonded ring, about 31,000 standard cells, 12 SRAM macros and a 115 MHz core clock.

We lay the chip out flat, as one level. The router takes 31,000 cells and 12 macros in minutes, and the most critical logic (the six update ports of the event table and the readout mux) touches all six columns every cycle, so a partition boundary would cut through exactly the paths that have the least slack.

What the chip does at its pads and registers is fixed in the interface specification. The microarchitecture description cuts the RTL into modules and names the signals between them. This plan gives the sizes, the floorplan, the clocks, resets and power, and derives the numbers behind them.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Instances
     - Job
     - Region
   * - ``hit_rx``
     - bunch
     - 6
     - deserializes one link, checks framing, writes hit words and event records
     - west mouths (0 to 2), south of the readout (3 to 5)
   * - ``col_fifo``
     - bunch and core
     - 12
     - asynchronous FIFO around one SRAM, Gray pointers, write-side level
     - SRAM channels
   * - ``trig_ctrl``
     - bunch
     - 1
     - trigger and bunch counters, 32-entry trigger FIFO of number and BCID, ``busy``
     - north strip
   * - ``supervisor``
     - core
     - 1
     - event table, six record ports, timeout, allocation, close
     - supervisor
   * - ``arbiter``
     - core
     - 1
     - drain of the oldest event, round-robin grant, read pointers, credits
     - readout
   * - ``framer``
     - core
     - 1
     - six-to-one read mux register, header, trailer, CRC-16
     - readout (mux), east end of the supervisor (framer register)
   * - ``gearbox``
     - core and link
     - 1
     - 16-word FIFO, 32-to-8 conversion, frame bit, idle bytes
     - east strip
   * - ``spi_slave``, ``reg_file``
     - SPI, core and bunch
     - 1
     - configuration, status and counters
     - north strip
   * - ``reset_ctrl``
     - all
     - 1
     - chip and datapath resets, soft reset sequence
     - north strip

A hit travels as follows. Take trigger 1000, whose tag is ``8'hE8``. Some microseconds later the front-end of column 2 sends, say, three hit words tagged ``E8`` and then an end-of-event word tagged ``E8``. The receiver of column 2 writes the three hits into its data FIFO and one record (tag ``E8``, count 3, no overflow) into its status FIFO. Meanwhile the trigger has crossed to the core through the trigger FIFO and the supervisor has allocated an entry for trigger 1000. When the record of column 2 reaches the head of its status FIFO, the supervisor extends its tag to the number 1000 and stores the count 3 in that entry. Once all six columns have reported, the entry is closed. When every older entry has been sent, the arbiter drains this one: a header, the hits of the six columns in round-robin order, and a trailer, each one slot per core cycle, into the gearbox and out on the link.

The cell count is dominated by the event table, whose depth ``EVENT_DEPTH`` is the one sizing parameter. Each entry holds about 100 bits (BCID, allocation time, flags, and per column the reported and late bits, a 7-bit word count and the overflow flag) with the update logic of six record ports, so each step of eight entries moves the cell count by several thousand cells. The depth was planned at 32 and may lie from 24 to 48. At the first synthesis we counted logic cells (buffers and ties aside) and set the depth within that range to come nearest 31,000 cells, but never below the bound derived in the section Event table depth. That gave 31 (run record ``runs/synthesis-first.rst``), and the RTL has ``EVENT_DEPTH`` = 31.

Event building
--------------

The rules of event building are those of the interface specification (sections Triggers and Event building). This section explains the design choices behind them.

Each trigger crosses to the core as one entry of the trigger FIFO, which holds its 16-bit trigger number and its BCID together, so the two can never disagree. The supervisor allocates entries in trigger order while the table has room. A full table only delays allocation, and the timeout counts from allocation, so a late allocation never shortens the time that the columns get to report.

Records carry an 8-bit tag, which the supervisor extends to the 16-bit trigger number by following each column's previous records. Comparing tags modulo 256 is not enough, because a column that lags by 128 triggers or more would have its records taken for an event 256 triggers later. With full numbers, a record is late, counted, ahead or in error by plain comparison against the oldest entry, the newest entry and the newest trigger issued.

Events leave strictly in trigger order, because each data FIFO holds its words in event order. A younger event that closes first waits. A late record for a closed entry that is not yet draining stores its word count in that entry, and the drain skips those words before sending the event. A late record for a draining or freed entry discards its words at once, which is safe because the column has no counted words ahead of them. Either way the next record of the column is counted without waiting, so one late column does not hold up the events behind it.

This record protocol is checked in two Murphi models before its RTL is written: one of the messages between receivers, FIFOs and the supervisor (``model/messages.m``) and one of the supervisor pipeline cycle by cycle (``model/pipeline.m``).

Event table depth
-----------------

An entry is live from allocation until the trailer of its event is issued. Its life has two parts: waiting for all six columns to report (or for the timeout), and waiting in the drain queue behind older events.

We assume that a front-end starts sending an event at most 4 us after the trigger. At 15 hits per event a column sends on average 2.5 hit words and one end-of-event word, which is 3.5 words of 200 ns (eight nibbles at 25 ns), or 0.7 us. The receiver, the status FIFO crossing and the record pipeline add about 0.1 us. So in normal running an entry closes about 4.8 us after its trigger. If a column that is enabled never reports (a broken link), every entry waits for the timeout instead, which is 1150 core cycles or 10 us.

The drain is a single server, the output link. One event of 17 words plus the idle byte after the trailer is 69 bytes of 12.5 ns, which is 0.8625 us, so at 1 MHz the link is 86% busy. The arrivals are triggers, which we take as random (Poisson) at 1 MHz. The service time is nearly constant. With Poisson hits the frame time has a standard deviation of 0.19 us, a relative variance of 0.05. We therefore treat the drain as an M/D/1 queue. Because the close time is nearly the same for every event, the entries still waiting to close form an independent Poisson count (mean 4.8 in normal running, 10 with timeouts), and the occupancy is that count plus the M/D/1 queue length.

The table below is printed by ``doc/occupancy.py``, which computes the M/D/1 distribution from its embedded Markov chain and convolves it with the Poisson count. A rate in the first table is the number of times per second that the occupancy rises above the depth D, that is the rate at which allocation has to wait for a free entry.

.. list-table:: Times per second that more than D events are live
   :header-rows: 1

   * - Case
     - Mean
     - D = 24
     - D = 32
     - D = 48
   * - drain queue alone
     - 3.6
     - 297
     - 29
     - 0.29
   * - normal running, closed 4.8 us after the trigger
     - 8.4
     - 1,480
     - 147
     - 1.4
   * - every event closed by the 10 us timeout
     - 13.6
     - 8,402
     - 838
     - 8.2

At 86% load the queue tail falls by a factor of only 0.75 per event, so no depth in the accepted range keeps the table from ever filling. A full table costs nothing by itself, though. Allocation waits, the next event allocated carries the table-full flag, and the waiting triggers sit in the trigger FIFO. Only when 16 triggers wait there does ``busy`` rise and the trigger system pause, which is dead time. That happens when D + 16 events or more are pending:

.. list-table:: Share of time with D + 16 events or more (busy)
   :header-rows: 1

   * - Case
     - D = 24
     - D = 32
     - D = 48
   * - normal running, closed 4.8 us after the trigger
     - 5.8e-05
     - 5.7e-06
     - 5.7e-08
   * - every event closed by the 10 us timeout
     - 3.3e-04
     - 3.3e-05
     - 3.2e-07

We require that occupancy alone raises ``busy`` for less than 1e-5 of the time in normal running at 1 MHz. The smallest depth that meets this is 31, which is the lower bound of ``EVENT_DEPTH``. At the first synthesis the chip had 33,536 logic cells at a depth of 32 and 32,950 at 31, so every allowed depth lies above 31,000 and the design takes the bound itself, 31. A depth of 24 misses it by a factor of six. With one dead column that is still enabled, every event closes by timeout, and even a depth of 32 gives 3.3e-5 of dead time until the column is disabled in ``COLUMN_ENABLE``.

Planned cell count
^^^^^^^^^^^^^^^^^^

The statement of work's 31,000 cells is an estimate, made before the occupancy bound fixed the smallest depth. The planned size is therefore corrected to the synthesis of the RTL at its depth of 31. At RTL freeze that synthesis had 33,185 logic cells, and no allowed depth (31 to 48, at about 540 cells per entry) came nearer 31,000 than the bound itself.

The clock gates of release 1.1 moved the count again. A gated register loads on its gate's clock and needs no load multiplexer, and an event table entry has 70 such registers (BCID, allocation time and six word counts), as does most of the register file. That RTL at depth 31 synthesized to 28,752 logic cells, and depths 30 and 32 to 28,213 and 28,978, which is 226 to 539 cells per entry. The present RTL, with the stepped read pointer of each data FIFO, the receivers' error hold, the SPI cut flag and the last accepted records on the chip reset, synthesizes to 29,242 logic cells at depth 31 (1,148 buffers and 2 ties aside). The planned size is 29,242 at depth 31. The depth stays at 31, with the outline that was fixed with it. A deeper table would come nearer 31,000 (about depth 37), but the extra entries would serve only to reach the estimate, since the occupancy bound asks for 31.

The project's cell count check holds the synthesized netlist to 29,242 logic cells within 0.5% (29,096 to 29,388). The band is narrower than one entry's worth of cells, so the syntheses at depths 30 and 32 both fail the check, and it is wide enough for the few cells that a resynthesis or the late change moves.

The model is slightly pessimistic in one respect. An entry is freed when its trailer slot is issued, not when the trailer leaves the link, so the gearbox FIFO holds up to 16 words (about one event) of the queue outside the table. The spread of the hit count works the other way and lengthens the queue by about 5% in the mean. The workload run of the testbench prints the peak occupancy that it saw, which can be held against the first table.

Readout path and latency
------------------------

The arbiter issues one slot per core cycle into a fixed pipeline. A slot is a header, one hit word of one column, or a trailer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Where
   * - E0
     - grant register, read pointer increment, credit taken
     - arbiter, north end of the readout
   * - E1
     - SRAM port B samples address and read enable
     - data SRAM pins
   * - E2
     - capture register samples ``B_DOUT``
     - data SRAM pin edge
   * - E3
     - six-to-one read mux register
     - readout, between the data stacks
   * - E4
     - framer register: header or trailer insert, CRC-16 update
     - east end of the supervisor
   * - E5
     - gearbox FIFO write
     - east strip

The grant is decided in one core cycle from registered state, and a word reaches the gearbox five cycles (43 ns) after its grant. Nothing in this pipeline stalls. Instead, the arbiter issues a slot only while the gearbox FIFO's write-side level plus the slots in E0 to E4 is below 16, so every slot in flight already owns a FIFO entry.

Sixteen entries are far more than the link needs. The link takes one word every 50 ns, which is 5.75 core cycles. After a word leaves, the core side sees the freed entry about three core cycles later (Gray pointer synchronization), and a word granted in the next cycle lands at E5 five cycles after that. That loop of about nine cycles (78 ns) is 1.6 words of link time, so the link never waits for a word while the FIFO holds two words or more. The remaining entries cover the few cycles between the trailer of one event and the header of the next, and the level seen by the core is never too low because the read pointer it sees is late.

Each word of the link is four bytes of 12.5 ns. An event of 15 hits is 17 words and one idle byte, 69 bytes or 0.8625 us, so at 1 MHz the link is loaded to 86% (85% without the idle byte). The largest rate that the link can carry at 15 hits per event is 1.16 MHz.

Memories
--------

Each column has one ``RM_IHPSG13_2P_512x32_c2_bm_bist`` for its data FIFO (685.5 x 219.8 um) and one ``RM_IHPSG13_2P_256x16_c2_bm_bist`` for its status FIFO (420.0 x 137.0 um). Port A writes on the bunch clock and port B reads on the core clock. The macros have no conflict handling, so a FIFO publishes its write pointer only after the write edge and never reads an address that the synchronized write pointer has not passed. BIST inputs are tied off, ``A_DLY`` and ``B_DLY`` are tied to 1, and every pin sits on the macro's lower edge.

At the slow corner, ``B_CLK`` to ``B_DOUT`` of the 512x32 macro is 6.59 ns into 10 fF. With the 5% derate that is 6.91 ns, and with 0.26 ns of uncertainty and 0.19 ns of flip-flop setup, 1.33 ns of the 8.695 ns period remain. That leaves no room for logic or a long wire, so every read data bit is captured by a register right at the pin edge (E2). The 256x16 macro (5.10 ns) leaves 2.9 ns.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Port
     - Period
     - Sinks
   * - ``clk_core``
     - ``clk_core``
     - 8.695 ns
     - supervisor, arbiter, framer, FIFO read sides, gearbox write side, registers
   * - ``clk_bunch``
     - ``clk_bunch``
     - 25 ns
     - receivers, FIFO write sides, trigger logic, ``busy`` and ``error``, register shadows
   * - ``clk_link``
     - ``clk_link``
     - 12.5 ns
     - gearbox read side, link output registers
   * - ``clk_link_fwd``
     - ``link_clk_out``
     - 12.5 ns
     - generated from ``clk_link`` and forwarded to the serializer
   * - ``clk_spi``
     - ``spi_sclk``
     - 100 ns
     - SPI shift logic, runs only during a transfer

The four input clocks are asynchronous to each other. Every crossing goes through a two-stage synchronizer or a Gray-coded FIFO pointer. Uncertainty is 0.26 ns for setup and 0.05 ns for hold, with 5% on-chip variation, at the corners slow_1p08V_125C (maximum RC, setup and hold), typ_1p20V_25C and fast_1p32V_m40C (minimum RC, hold).

Each clock has its root (a ``clock_mux`` for test mode) next to its pad. The roots of ``clk_core``, ``clk_bunch`` and ``spi_sclk`` sit in the north strip, and the root of ``clk_link`` in the east strip with the link output registers. ``link_clk_out`` is taken straight from the ``clk_link`` root.

Link data and frame leave from registers on the rising edge of ``clk_link``, and the forwarded clock is in phase. The serializer needs data from 1.0 ns after its edge to 5.0 ns before the next. At the fast corner into 10 pF the output pad rises in 1.81 ns and falls in 1.49 ns. A data bit that falls while the clock pad rises therefore arrives 0.33 ns early, so each data bit gets about 1.5 ns of delay cells at the fast corner, sized bit by bit. At the slow corner the same cells take about 3.2 ns, and the data still arrives about 3 ns before the serializer's setup limit (12.5 ns less 5.0 ns, less uncertainty and derate).

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - ``clk_core`` pad at 40 ns (25 MHz) drives every domain
   * - ``capture``
     - 1
     - 0
     - ``clk_core`` pad at 40 ns drives every domain

Resets
------

``rst_n`` is asserted asynchronously at every flip-flop and released through one ``reset_sync`` per domain. The datapath has its own resets, which follow the chip resets and the soft reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Released
     - Clears
   * - ``core_rst_n``
     - two ``clk_core`` edges after ``rst_n`` rises
     - registers, SPI core side, soft reset sequence
   * - ``bunch_rst_n``
     - two ``clk_bunch`` edges after ``rst_n`` rises
     - trigger and bunch counters, register shadows, ``busy`` register
   * - ``link_rst_n``
     - two ``clk_link`` edges after ``rst_n`` rises
     - (only gates the datapath start)
   * - ``spi_rst_n``
     - two ``spi_sclk`` edges after ``rst_n`` rises
     - SPI held write and request toggles
   * - ``spi_cs_n`` high
     - when ``spi_cs_n`` falls
     - SPI bit counter and shift register
   * - ``dp_core_rst_n``, ``dp_bunch_rst_n``, ``dp_link_rst_n``
     - two edges of their clock after the core, bunch and link resets are all released and no soft reset is active
     - receivers, all FIFOs, event table, arbiter, framer, gearbox

The release order is fixed by this chain. The chip resets come out first, each on its own clock. The datapath start waits for the slowest of the three datapath clocks, and each datapath domain then comes out two of its own edges later. ``busy`` falls last, when the bunch domain has seen every datapath domain leave reset. With all clocks running that takes about 175 ns after ``rst_n`` rises: 50 ns for ``bunch_rst_n``, 50 ns for ``dp_bunch_rst_n``, 50 ns to synchronize the other datapath resets into the bunch domain and one bunch cycle for the ``busy`` register. A domain whose clock is absent stays in reset and holds the whole datapath in reset with ``busy`` high, while the registers stay reachable over SPI as long as ``clk_core`` runs.

The SPI shift logic is reset by ``spi_cs_n`` and not by a synchronized reset, because ``spi_sclk`` runs only inside a transfer and a synchronizer on it would lose the first two bits of the first transfer. The held write and its request are cleared only by ``rst_n``, so a ``spi_cs_n`` that rises right after the last clock edge cannot clear a completed write before the core takes it.

The minimum lengths in the interface specification follow from this structure:

- ``rst_n`` low for 50 ns. Assertion is asynchronous, so the pulse only has to pass the input pad and the reset tree, which the constraints bound to 8 ns. 50 ns is six times that.
- ``bcr`` for one bunch cycle, because it is sampled like any other front-end input.
- ``spi_cs_n`` high for 100 ns, one ``spi_sclk`` period, which is ample for the asynchronous clear of the bit counter and shift register.
- The soft reset is timed by the chip. Writing ``CONTROL`` bit 0 raises ``busy`` 110 to 143 ns after the 32nd SPI clock edge, as a configuration write takes effect. 184 core cycles (1.6 us) later the datapath is reset in all three domains for 16 core cycles (139 ns), then released in each domain two of its own clock edges later. The 1.6 us wait covers the 16 bunch cycles (0.4 us) that the trigger system may take to stop after ``busy`` rises, plus the crossing of ``busy`` into the bunch domain, more than three times over, so no trigger normally arrives while the trigger FIFO is in reset. The 16 cycles of reset are far longer than the asynchronous assertion needs in any domain. The whole sequence keeps ``busy`` high for about 1.9 us.

After a soft reset the table allocates from the first trigger that reaches the trigger FIFO, records of older triggers are late (each column keeps its last accepted record, so they take their own numbers), a frame in flight is cut short with ``link_frame`` low, and each receiver starts again at the first word boundary where the frame bit rises after being low. ``busy`` resets high and stays high until every side of every datapath FIFO has left reset, so no trigger is accepted while the logic behind the trigger port is in reset.

Test mode
---------

In test mode a clock mux at each domain root selects the ``clk_core`` pad, the reset synchronizers pass ``rst_n`` straight through, the SRAM enables are held low, and ``link_data[3:0]`` carry the scan outputs. Four chains start at ``hit0_data[0]``, ``hit1_data[0]``, ``hit3_data[0]`` and ``hit4_data[0]``. The chip has about 7,000 flip-flops, so a chain holds about 1,750 and a full load takes 70 us at 25 MHz. Chains are balanced within 5% and ordered by placement. A chain gets a lockup latch wherever it passes from one clock domain's tree to another, because in test mode the four trees share one source but not one latency. No chain ends on the first stage of a synchronizer. The SRAMs themselves are not tested by scan, since their BIST inputs are tied off.

Floorplan
---------

The core is square and its side follows from 52% utilization, counting standard cells and macros over the whole core, keep-out included.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - data SRAMs
     - 6 x 685.49 x 219.77 um
     - 0.904 mm2
   * - status SRAMs
     - 6 x 419.95 x 136.97 um
     - 0.345 mm2
   * - standard cells
     - about 31,000 cells (the first estimate; 33,185 logic cells at the frozen depth, 28,752 since the clock gates of release 1.1, 29,242 with the mends of release 1.5, see Planned cell count)
     - 0.60 mm2
   * - core side
     - sqrt(1.849 mm2 / 0.52)
     - 1,886 um
   * - core side as placed
     - rounded up to 30.24 um (8 rows of 3.78 um and 63 Metal2 tracks)
     - 1,905 um
   * - keep-out
     - 24.5% of each side in the north-east corner, 467 x 467 um
     - 6.0% of the core
   * - die side
     - core + 2 x 337 um (bond pad and seal ring 140, pad 180, core ring band 17)
     - 2,579 um
   * - pad row
     - die - 2 x (140 + 180) um between the corner cells, 19 pads of 80 um on the fullest edge
     - 1,939 um, 419 um spare

Outside the macros and the keep-out, the cells fill only 28% of the area, so the floorplan is set by the macros and their routing, not by cell area.

The sizes in the table are the plan's estimates. The floorplan script (``flow/floorplan.tcl``) derives the side from the synthesized netlist, with every flop counted at the area of its scan twin, and prints it. At the first synthesis (depth 32) the standard cells took 0.77 mm2, the derived side was 1,971 um, and the script rounded it up to a core of 1,995.84 um and a die of 2,676.48 um (``runs/synthesis-first.rst``). Since then the script rounds down to the 30.24 um grid, so that cells and macros fill at least the planned 52%. The outline was fixed at RTL freeze from the frozen RTL's synthesis, where the floorplan step printed ``FLOORPLAN cells 765617 um2, macros 1249024 um2, derived side 1968.3 um, core 1965.60 um, die 2646.24 um`` (clean build of commit cb3ae8c). Cells and macros then fill 52.1% of a core of 1,965.60 um, in a die of 2,646.24 um (7,002,586 um2). The Makefile now gives the floorplan this side (``CORE_SIDE``) instead of deriving it. The core is 60.6 um and the die 67 um larger than planned, because the logic came out 7% over 31,000 cells and the scan twins are larger.

Every SRAM is placed in R0, so its pin edge faces south onto a channel of its own, and its Metal4 supply bars run vertically under the horizontal Metal5 straps. The SRAMs block Metal1 to Metal4, so each one is a wall for vertical routing and a barrier for Metal3. We keep full-height vertical passages between the stacks. The channel below each data SRAM is at least 80 um and below each status SRAM at least 60 um, rounded up to whole rows, and every channel opens at both ends.

Coordinates below are for the planned 1,905 um core, from its lower left corner. The stacks keep their sizes when the side changes, and the strips and passages take up the difference, which is 60.6 um in the layout.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - west data stack
     - 0 to 686
     - 0 to 907
     - data SRAMs of columns 0, 1, 2 at a pitch of 302.4 um, receivers 0 to 2 at the west mouths of their channels
   * - west status stack
     - 0 to 420
     - 907 to 1,709
     - status SRAMs of columns 0 to 3 at a pitch of 200.3 um, channels opening east
   * - east data stack
     - 1,170 to 1,855
     - 0 to 907
     - data SRAMs of columns 3, 4, 5, 50 um in from the east edge
   * - east status stack
     - 1,170 to 1,590
     - 907 to 1,308
     - status SRAMs of columns 4 and 5, channels opening west
   * - readout
     - 686 to 1,170
     - 0 to 907
     - receivers 3 to 5 at the south, capture buses, read mux, arbiter at the north end
   * - supervisor
     - 420 to 1,170
     - 907 to 1,709
     - event table between the status stacks, framer register at the east end
   * - open area
     - 1,170 to 1,438
     - 1,308 to 1,709
     - framer to gearbox bus, left to the placer
   * - east strip
     - 1,590 to 1,905
     - 907 to 1,438
     - gearbox, ``clk_link`` root, link output registers facing the link pads
   * - north strip
     - 0 to 1,438
     - 1,709 to 1,905
     - trigger control, SPI and registers, reset control, clock roots, ``busy`` and ``error``
   * - keep-out
     - 1,438 to 1,905
     - 1,438 to 1,905
     - process and radiation monitor, no cells and no rows

Hits enter on the west and south, wait in the two data stacks, converge on the readout between them and leave through the east strip. The supervisor and framer sit between the status stacks, which is also where the late change (the trailer's mask of timed-out columns) will land. The monitor pads ``mon_a`` and ``mon_b`` are on the north edge facing the keep-out, and their core-side pins are brought to its edge.

Routing tracks
^^^^^^^^^^^^^^

Vertical routes use Metal2 and Metal4 (pitch 0.48 um in x) and horizontal routes Metal3 and Metal5 (pitch 0.42 um in y), per the technology LEF. Over an SRAM only Metal5 is free. We count 15% of the tracks in the core area as lost to the via stacks that join the TopMetal1 straps to the Metal1 rails. Net counts come from the signals between the units in the microarchitecture description and are estimates.

.. list-table::
   :header-rows: 1

   * - Passage or channel
     - Size
     - Layers
     - Tracks
     - Nets
     - Use
   * - readout passage, at its north end (y = 907)
     - 484 um wide
     - Metal2, Metal4
     - 1,710
     - about 370
     - 22%
   * - readout passage, above the lowest channels
     - 484 um wide
     - Metal2, Metal4
     - 1,710
     - about 270
     - 16%
   * - east passage
     - 50 um wide
     - Metal2, Metal4
     - 175
     - about 10
     - 6%
   * - supervisor to north strip (y = 1,709)
     - 750 um wide
     - Metal2, Metal4
     - 2,650
     - about 150
     - 6%
   * - data channel
     - 82.6 um high
     - Metal3, Metal5
     - 330
     - about 130
     - 39%
   * - status channel
     - 60 um high
     - Metal3, Metal5
     - 240
     - about 75
     - 31%
   * - open area above the east status stack
     - 130 um high
     - Metal3, Metal5
     - 525
     - about 45
     - 9%
   * - over one data SRAM
     - 219.8 um high
     - Metal5 only
     - 430 (after SRAM straps)
     - as needed
     -

The readout passage is the busy one. At its north end it carries the records of all six receivers up to their status FIFOs (6 x 18 nets, because the west data stack leaves the west receivers no way north), the fields of the oldest entry down to the arbiter (about 136), the slot fields and the read mux register up to the framer (about 80), the receivers' counter toggles and configuration shadows (about 30), and clocks, resets, scan and the gearbox level (about 20). Lower down, it carries the capture buses of the lowest channels to the read mux (2 x 32), the write data of receivers 4 and 5 to the east stack (2 x 34), four receivers' records, and the read controls and levels of two data FIFOs.

A data channel is fullest at the mouth that faces the readout. There the write data and the captured read data (32 each for an east channel), the address and control bits of both ports, the FIFO pointers, the column's record and the column's clocks, resets and toggles all pass, plus five hit link wires in the lowest channel of a stack whose hit pads face it. A status channel carries the record in, the captured record out, both ports' addresses, the pointers and the write-side level that ``busy`` compares.

The pad order of the floorplan script spreads the west, south and north pads evenly along their edges and centers the link pads on the gearbox, 100 um apart. The east strip faces only 531 um of the east edge, so the link pads spill over on both sides. ``clk_link``, ``link_data[0]`` and ``link_data[1]`` face the east data stack and reach the strip through the east passage.

Two more consequences of the pad order matter for routing. Most pads of hit links 1 and 2 face SRAMs of the west stacks, which block vertical routes along the west edge inside the core. Their wires reach the receivers either along the 17 um band outside the core (35 tracks on each vertical layer) or through the channels, the supervisor area and the readout passage (up to about 2.5 mm). At 40 MHz, with 13 ns left after the input budget, either way costs no timing. Five signal pads face the keep-out: ``link_data[6]``, ``link_data[7]`` and ``link_frame`` on the east edge, and ``spi_mosi`` and ``spi_miso`` on the north edge. The floorplan blocks the keep-out for cells only, so their wires may cross it. Whether the monitor can share the area with them is open until its layout is known.

Power
-----

The core has one supply (``VDD``, ``VSS``) at 1.2 V, and the pad ring has ``IOVDD`` and ``IOVSS`` at 3.3 V. The core ring and grid use TopMetal1 (vertical) and TopMetal2 (horizontal), with Metal1 followpins on the rows and Metal5 straps over every SRAM, and they are fed from the four ``VDD`` and four ``VSS`` pads.

Core power
^^^^^^^^^^

The estimate below is for the typical corner at 1 MHz triggers and 15 hits per event. The measured figures of both releases follow it.

.. list-table::
   :header-rows: 1

   * - Part
     - Basis
     - Power
   * - ``clk_core`` and its flip-flops
     - 5,300 flip-flops x 0.046 pJ per cycle x 115 MHz
     - 28 mW
   * - ``clk_bunch``
     - 1,800 flip-flops x 0.046 pJ x 40 MHz
     - 3.3 mW
   * - ``clk_link``
     - 100 flip-flops x 0.046 pJ x 80 MHz
     - 0.4 mW
   * - logic
     - 24,000 gates x 0.1 transitions per cycle x 8 fJ x 115 MHz
     - 2.2 mW
   * - SRAM accesses
     - 15 M words/s written (42 pJ) and read (36 pJ), 6 M records/s written (18 pJ) and read (14 pJ)
     - 1.4 mW
   * - leakage
     - 31,000 cells at about 1 nW (slow corner, 125 C)
     - below 0.1 mW
   * - total
     -
     - 35 mW, 29 mA

A flip-flop costs 0.032 pJ per clock cycle inside ``sg13g2_dfrbp_1`` (typical Liberty) plus about 10 fF of clock pin, wire and tree buffer at 1.2 V, which is 0.046 pJ. About 3,200 of the 7,000 flip-flops are the event table, and nearly all flip-flops on the core clock see every clock edge, which is why the clock dominates. The SRAM energies are the typical Liberty values of the two macros.

We size the grid for 100 mA, about three times the estimate scaled to the fast corner (43 mW at 1.32 V, 32 mA). That puts 25 mA through each ``VDD`` pad and each ``VSS`` pad.

Measured power
^^^^^^^^^^^^^^

The sign-off command's power analysis uses the typical corner, the routed parasitics and the activity of the workload run of the testbench. The core figure leaves out the pads, whose power goes into the board loads of the output link.

.. list-table::
   :header-rows: 1

   * - Part
     - Estimate
     - Release 1.0
     - Release 1.1
   * - flip-flops and latches
     - 31.7 mW with the tree
     - 27.2 mW
     - 14.5 mW
   * - clock tree and clock gates
     -
     - 13.4 mW
     - 10.1 mW
   * - logic
     - 2.2 mW
     - 1.1 mW
     - 1.0 mW
   * - SRAMs
     - 1.4 mW
     - 0.4 mW
     - 0.4 mW
   * - core, pads aside
     - 35 mW
     - 42.0 mW
     - 26.0 mW
   * - pads
     -
     - 19.8 mW
     - 19.8 mW

The estimate missed release 1.0 by 7 mW, all of it in the flip-flops and the tree, which came to 40.6 mW against 31.7 mW. The chip has 8,162 flip-flops against the 7,200 of the estimate. Every one is a scan flop (``sg13g2_sdfrbpq``), and an event table flop drew 4.5 uW at 115 MHz, which is 0.039 pJ per clock inside the cell where the estimate used the 0.032 pJ of a plain flop. The tree's 2,027 buffers and their wires took another 13.4 mW, more than the 10 fF per flop that the estimate allowed for pin, wire and tree. The logic and the SRAMs came out below the estimate, because most nets and SRAM ports are quiet at 85% link load.

Release 1.1 gates the clocks of the event table and the register file, which load only a few times per event or per configuration write (microarchitecture description, section Supervisor). That took 12.7 mW out of the flip-flops and 3.2 mW out of the tree, and the 359 gates cost about 0.6 mW. The run record Power recovery has the breakdown by unit.

Grid
^^^^

.. list-table::
   :header-rows: 1

   * - Element
     - Layer
     - Width
     - Pitch
   * - core ring, ``VDD`` and ``VSS``
     - TopMetal1 on the east and west sides, TopMetal2 on the north and south
     - 4.8 um, 2.4 um apart, 3.0 um off the core
     -
   * - core straps
     - TopMetal1 (vertical)
     - 6.0 um
     - 75.6 um for each net, ``VDD`` and ``VSS`` alternating
   * - core straps
     - TopMetal2 (horizontal)
     - 4.8 um
     - 75.6 um for each net
   * - SRAM straps
     - Metal5 over each macro
     - 1.8 um
     - 20 um
   * - row rails
     - Metal1 followpins
     - 0.44 um
     - 3.78 um rows

The ring takes 3.0 + 4.8 + 2.4 + 4.8 = 15.0 um of the 17 um band between core and pads. Every TopMetal2 shape of the grid is narrower than 5 um, so only the 2 um minimum spacing applies to it. Any wider TopMetal2 shape, such as a pad connection, must keep 5 um from a parallel TopMetal2 line where the two run side by side for more than 50 um.

The data SRAM brings ``VDD!`` up on eight full-height Metal4 bars and 32 short ones in the lower 47 um, ``VDDARRAY!`` on 32 bars above 53 um, and ``VSS!`` on 40 full-height bars. The Metal5 straps at a 20 um pitch cross every kind, including the short bars, and join them to the TopMetal1 straps above. ``VDDARRAY!`` is tied to ``VDD``.

The DC current limits are the ``DCCURRENTDENSITY`` values of the technology LEF: 1 mA/um for Metal1, 2 mA/um for Metal2 to Metal5, 15 mA/um for TopMetal1 and 16 mA/um for TopMetal2. The cut layers have 0.4 (Via1 to Via4), 1.4 (TopVia1) and 10 (TopVia2), which we read in the stricter way, as mA per um2 of cut (0.0144 mA for one 0.19 um Via1 cut).

.. list-table::
   :header-rows: 1

   * - Element
     - Worst current
     - Density
     - Limit
   * - core ring next to a pad
     - 25 mA (one pad)
     - 5.2 mA/um
     - 15 mA/um
   * - TopMetal1 strap next to a pad
     - 12.5 mA (half a pad)
     - 2.1 mA/um
     - 15 mA/um
   * - TopMetal2 strap next to a pad
     - 12.5 mA
     - 2.6 mA/um
     - 16 mA/um
   * - Metal5 straps over a data SRAM
     - 4 mA (a read every core cycle) over 11 straps
     - 0.2 mA/um
     - 2 mA/um
   * - Metal1 rail at a strap
     - 0.026 mA
     - 0.06 mA/um
     - 1 mA/um
   * - rail to strap via stack
     - 0.053 mA over 14 cuts of each layer
     - 0.004 mA per cut
     - 0.0144 mA per cut

The rail figures assume twice the average current density in the densest logic: 100 mA over the 2.16 mm2 outside macros and keep-out, doubled, is 9.2e-5 mA/um2. A ``VDD`` rail feeds two rows (7.56 um), so it takes 7.0e-4 mA per um of length, and half a strap pitch of it (37.8 um) flows into each strap.

Static IR drop
^^^^^^^^^^^^^^

The limit is 3% of the supply on each rail, 32 mV at the slow corner's 1.08 V. The straps act as two sheets: TopMetal1 gives 0.021 x 75.6 / 6.0 = 0.26 ohm per square north to south and TopMetal2 gives 0.0145 x 75.6 / 4.8 = 0.23 ohm per square east to west, which behave like one sheet of 0.25 ohm per square. Current spreading from a pad contact of half-width 35 um into a sheet that draws its load evenly drops::

   I_pad x R_sheet / (a pi) x (ln(R / 35 um) - 1/2)

where a is 1 for a pad in the middle of an edge (feeding a half disk of radius R = 760 um) and 1/2 for a pad near a corner (a quarter disk of R = 1,075 um). With 25 mA per pad that is 5.0 mV in the middle of an edge and 11.4 mV near a corner. The Metal1 rails add 0.15 mV (7.0e-4 mA/um x 75.6 um squared x 0.31 ohm/um / 8). We take the corner case, since the pad order puts the ``VDD`` pads of the west, south and north edges next to a corner, and expect about 12 mV per rail at the design current, under 40% of the limit, and about 3.5 mV at the estimated current. The sign-off run measures the real drop with the workload's activity.

Spare cells
-----------

Once the masks are made, a fix can only go into the metal layers, so the frozen chip carries a sea of spare cells that such a fix can be wired from. The sea is built by the placement step from the placed design (``flow/place.tcl`` with ``scripts/spare_sea.py``). No coordinate is typed in, so the sea follows the floorplan and the logic when they move.

Modules
^^^^^^^

Spares come in modules. A module's gates follow the synthesized cell histogram of the frozen chip, where two-input NAND, NOR and inverters make up 30% of the logic, AOI and OAI cells 34% and XOR and XNOR 11%. Two-input multiplexers are rare in the netlist (22 of 28,752), because register enables became clock gates, but a new register on a spare flop sits on a free-running clock and needs one in front of D for its enable.

.. list-table:: One module
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - any function, decodes and compares
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - AND-OR and OR-AND terms in one cell
   * - ``sg13g2_mux2_1``
     - 2
     - register load enables, selects
   * - ``sg13g2_xor2_1``
     - 1
     - compares and parity
   * - ``sg13g2_buf_4``
     - 1
     - a long or heavily loaded new net
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - a hold fix
   * - ``sg13g2_dfrbpq_1``
     - 4
     - new registers, with asynchronous reset
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 and 1
     - the module's own ties

A spare's inputs sit on its module's tie nets and its outputs are open. Each tie cell drives at most eight pins, the Liberty fanout limit that sign-off holds every net to, so the 26 gate inputs and four D pins take four tie-low cells and the four resets one tie-high cell. A module is 22 cells.

Spare flops have D tied low and the reset tied high, and their clock pin is a sink of the free-running tree of one clock domain. A new register on a gated leaf would get no edge while its gate is shut (472 of the register file's 526 registers and most of the trigger FIFO are behind gates), and a leaf that already has eight sinks cannot take a ninth. The four flops of a module are shared out between the domains of the registers that the module serves (those for which it is the nearest module) by largest remainder. The flops cost clock power all the time (see Cost below). They are plain flops, made after the scan chains are stitched, so no chain passes through a spare.

Gates and ties are placed on legal sites and fixed from placement on, and kept from every repair. Flops stay free through placement, because the tree builder cannot connect a fixed cell, and the clock step fixes them and keeps them from repair once the trees are built.

Where modules go
^^^^^^^^^^^^^^^^

The sea is laid after the timing-driven placement, from the registers' places and clock domains:

#. Every SRAM channel gets a module at each mouth, centered in the channel height and 25 um in from the channel's end. That is 24 modules for 12 channels.
#. Further modules are picked one at a time from candidate sites on a 15 um grid, each at the site that brings the most registers outside the channels within the reach, until every such register has one. Sites inside the channels, within 12 um of an SRAM, within 30 um of the keep-out, in the output-link strip (60 um along the east edge over the span of the link pads) and in the placement's lower-density zones beside the stack corners are left out, and no two modules stand closer than 60 um. A module made redundant by later ones is dropped.

The count of modules in each region then follows the count of registers there, since the choice is driven by the registers alone. Module names give their region (``mouth``, ``readout``, ``supervisor``, ``west``, ``east``, ``north``).

.. list-table:: The sea of the release 1.2 base
   :header-rows: 1

   * - Region
     - Modules
     - Spare flops by domain
   * - channel mouths
     - 24
     - ``clk_core`` 52, ``clk_bunch`` 44
   * - readout
     - 13
     - ``clk_core`` 52
   * - supervisor
     - 11
     - ``clk_core`` 41, ``clk_bunch`` 1, SPI 2
   * - north strip
     - 6
     - ``clk_bunch`` 19, ``clk_core`` 1, SPI 4
   * - west
     - 5
     - ``clk_core`` 15, ``clk_bunch`` 5
   * - east
     - 3
     - ``clk_core`` 7, ``clk_bunch`` 4, ``clk_link`` 1
   * - all
     - 62
     - 248 flops, 1,364 cells

Reach
^^^^^

A fix wires its new cells to registers and gates that already exist, so every register should have a full module nearby. Outside the channels the reach is 150 um from a register to the middle of a module and to a spare flop. At the core clock, 150 um of Metal2 to Metal5 adds about 40 ps through a spare gate, and one hop of twice that leaves nanoseconds on every path of a configuration register. The sites are chosen at 140 um, to leave 10 um for the detailed placement and the clock step, which move registers a few microns.

Inside a channel a module cannot stand without taking the channel's tracks, so a channel register is served from a mouth of its own channel. A data channel is 685.5 um long, so its middle lies 343 um from either end and 318 um from a mouth module 25 um in, plus up to 40 um across the channel: the data channel reach is 345 um. A status channel is 420 um long, which gives 185 um plus 30 um across, and a reach of 240 um.

The own check ``spare_sea`` (``scripts/check_spares.py``) reads the routed layout, counts the modules and spare flops by region and domain and the spares that are still free, checks that each module is complete, that each spare flop is on a free-running tree, that every channel has a module at each mouth and none in its middle, and that every register is within its reach.

Sizing
^^^^^^

The first sizing rule was 2% of the placed standard cells, about 43 modules. The reach cannot hold with that many: the mouths alone take 24 modules, and covering the registers outside the channels at 150 um takes about 38 more, because the logic runs in a long band between the stacks and along the north strip. The sea is therefore sized by the reach, and comes to 62 modules, 1,364 cells, 3.1% of the 44,551 placed standard cells (fill aside) of the release 1.2 base. The count is fixed before any change is mapped onto it.

Use by a change
^^^^^^^^^^^^^^^

A change takes, for each new gate, the nearest free spare of the wanted cell within the reach of the middle of the placed cells that the new gate connects to, and never the first one in the database. So a change in the supervisor does not use up the spares that a later change in the register file needs. The late change takes spares within the sea's reach of 150 um, and adds cells where none matches. Its log gives the distance of each spare that it takes and counts the spares left by region and domain.

The metal-only change may create no cell, so every cell of its logic must find a spare. One module holds two gates of each common kind, and a change with more than a few gates in one place takes spares from further away. Its reach is therefore 800 um, set by timing: the change is configuration logic that loads on SPI writes, and with 800 um the busy mask's worst path keeps 0.4 ns at the slow corner. Cells in the cones of ``clk_core`` registers take their spares first, so that the nearest spares go to the paths with the least time. The busy mask adds 181 logic cells to the late change's synthesis (28,907 against 28,726), so the cell count check holds the metal-only change's synthesis to the planned size plus 180, within the same 0.5%. The integration notes (section Release 1.2) list the spares that the change took and those left.

Cost
^^^^

The sea's cells add 0.7 points of utilization (55.3% to 56.0% at the final stage). The spare flops and the clock buffers that drive them draw power on every edge: in the sign-off power analysis of the workload, core power rose from 26.0 mW in release 1.1 to 28.0 mW, of which 1.2 mW is the 248 spare flops and 0.8 mW the 145 more clock buffers (about 4.8 uW a flop at 115 MHz, pin and tree together). That is more than the 1 mW first estimated, which counted the flops' pins alone, and it stays under the 30 mW goal. The gates, whose inputs are tied, draw leakage only.

Area recovery
-------------

Release 1.2's frozen chip held 914,316 um2 of standard cells, and about a tenth of that was buffering that the flow, not the design, asked for. Release 1.3 keeps the RTL, the outline, the floorplan, the SRAM and pad placement and the sea, and takes that area back. The figures below are those of ``scripts/hold_cells.py``, whose total equals sign-off's ``cell_area_um2``.

.. list-table:: Standard-cell area by class (um2, fill left out)
   :header-rows: 1

   * - Class
     - Release 1.2
     - Release 1.3
   * - logic
     - 194,424
     - 196,197
   * - scan flops and lockup latches
     - 518,835
     - 518,942
   * - clock tree
     - 67,879
     - 66,601
   * - clock gates
     - 11,073
     - 11,073
   * - spare sea
     - 23,061
     - 23,061
   * - tie cells
     - 17,426
     - 7,468
   * - hold cells
     - 36,878 (3,489 cells)
     - 10,182 (878 cells)
   * - repair buffers: placement buffering of nets over the fanout limit (``rebuffer``)
     - 28,833 (4,244 cells)
     - 23,692 (3,466 cells)
   * - repair buffers: placement buffering of other nets (``rebuffer``)
     - 8,056 (1,169 cells)
     - 8,482 (1,241 cells)
   * - repair buffers: fanout limit (``fanout``)
     - 3,549
     - 4,489
   * - repair buffers: slew (``load_slew``)
     - 2,065
     - 2,119
   * - repair buffers: capacitance (``max_cap``)
     - 278
     - 198
   * - repair buffers: setup, rebuilt logic (``remap``)
     - 1,858
     - 1,981
   * - antenna diodes
     - 103
     - 71
   * - total
     - 914,316
     - 874,557

.. list-table:: Goals
   :header-rows: 1

   * - Figure
     - Goal
   * - ``cell_area_um2`` of each database (locked)
     - at most 895,000 um2
   * - standard-cell area of the frozen chip
     - at most 893,000 um2, so that the late change's cells still fit under the locked goal
   * - hold cells of the frozen chip (own check ``hold_cells``)
     - at most 1,700
   * - setup slack of every endpoint behind a downsized cell (own check ``downsize_floor``)
     - at least +0.50 ns at sign-off
   * - setup slack of the metal-only change
     - positive, reported against release 1.2's +0.405 ns; under +0.25 ns the cones that it extends leave the downsizing
   * - hold slack at sign-off, every mode and corner, three databases
     - positive, with the 50 ps uncertainty of the constraints
   * - every other target of release 1.2
     - unchanged

One timing view
^^^^^^^^^^^^^^^

Every layout step that times, sizes or buffers now reads what sign-off reads: the flow platform's standard-cell Liberty with the kit's I/O and SRAM views, and wires at the corner's capacitance factor (1.12 at the slow corner, 0.88 at the fast one). Before routing, the estimates take the factor per corner (``set_wire_models``). On routed wires, the routed repair, the late change and the metal-only change extract once, write a copy of the parasitics scaled for each corner and time each corner's scenes on its own copy (``read_routed_wires``). The last report of each routed stage stays in OpenROAD's own timer with OpenRCX extraction (run record Flow timing against sign-off).

Synthesis keeps the kit's Liberty. It only chooses the gates, its netlist sets the planned cell count, and the late change's sign-off configuration names the gates that the change removes by their synthesized names. A new synthesis Liberty would re-derive both for no gain, since no repair times with it any longer.

The kit's newer Liberty stays as a cross-check. The final frozen layout is timed with it on sign-off's parasitics (``scripts/endpoint_slacks.tcl``), and hold must stay positive there too.

Hold at its cause
^^^^^^^^^^^^^^^^^

The hold cells of release 1.2 were classed by the endpoint that they protect and timed without them at both corners and in every mode (``scripts/hold_cells.py`` and ``scripts/hold_classes.tcl``, on sign-off's parasitics).

.. list-table:: Hold cells of release 1.2 by class
   :header-rows: 1

   * - Class
     - Cells
     - Worst corner and mode
     - Slack without them (ns)
     - What sets it
   * - SRAM write data (``A_DIN``)
     - 726
     - slow, functional
     - -0.825
     - hold requirement 0.97 ns at slow and 0.37 ns at fast; the SRAM clocked 0.06 ns after its registers
   * - SRAM write and read addresses
     - 564
     - slow, functional
     - -0.641
     - hold requirement 0.80 ns at slow and 0.33 ns at fast
   * - scan hops
     - 1,429
     - fast, every mode
     - +0.090
     - hops to a leaf clocked up to 84 ps later, padded to the 0.10 ns margin
   * - register data
     - 643
     - slow, functional and test
     - -1.312
     - hit-link inputs captured 2.7 ns after the bunch edge at slow; synchronizer first stages between trees in the test modes
   * - output link pads
     - 52
     - fast, functional
     - -1.416
     - the link data delay that the floorplan sizes bit by bit
   * - other (scan-out muxes, SRAM enables, reset pins, lockup latches)
     - 75
     - 
     - 
     - 

Each class is then fixed where it starts, sized at the corner where it is worst:

- SRAM pins. The clock stage hangs each SRAM clock pin on the net of its tree whose clock leads the leaf that it would otherwise take by 0.90 ns at slow and 0.40 ns at fast (write port) or 0.80 and 0.35 ns (read port), within 600 um. Slow binds the write data, where the registers' clock to output and wire come to some 0.55 ns against a hold requirement and uncertainty of 1.04 ns. The write port has a bunch clock period of setup slack, and the read port's earlier clock takes its read data out sooner, on the chip's tightest paths.
- Scan hops. After the tree is built, each run of one domain in a chain is regrouped by leaf net, and in each window of eight neighbouring leaves the later-clocked leaf goes first, so that shift data runs from later to earlier clocks. The last flop of a run stays last, since the lockup latch, the scan output and the synchronizer rule depend on it. Hops to a leaf clocked over 10 ps later fell from 1,086 to 214.
- Test-mode crossings. In the test modes every tree runs from the ``clk_core`` pad, and the link and SPI trees came out 1.2 and 0.7 ns (slow) ahead of the core and bunch trees. Two delay cells on the link mux's test clock input and one on the SPI mux's level them in the test modes alone.
- Inputs and the output link. The hit links' inputs are captured well after the bunch edge at slow, and the output link's delay is designed, so these classes stay.

The repair margin is the sum of four parts, measured by ``scripts/hold_margin.py`` on the endpoints under 0.25 ns of sign-off hold slack, where a repair to the margin leaves them. It was set from a development build of this flow, before downsizing, with the fourth part taken from the release 1.2 rebuilds as planned, and measured again on the released layouts by ``make hold-margin`` (make signoff 7, its late and metal-only changes as the fourth part).

.. list-table:: Hold margin (ns)
   :header-rows: 1

   * - Part
     - Set from, fast corner
     - Released, fast corner
     - Released, slow corner
   * - flow to sign-off after routing (router's extraction against OpenRCX)
     - 0.010
     - 0.007
     - 0.127
   * - hold lost between the routed repair and the final routes
     - 0.011
     - 0.015
     - 0.047
   * - the kit's newer Liberty on early paths
     - 0.037
     - 0.037
     - 0.042
   * - hold lost on frozen endpoints by the late and metal-only changes
     - 0.037 (release 1.2, a re-stitched scan hop)
     - 0.016
     - 0.004
   * - sum
     - 0.095
     - 0.074
     - 0.220
   * - endpoints under 0.25 ns
     - 26,498
     - 26,548
     - 63

The fast corner sets the margin: there every repair brings endpoints to it, and 26,548 endpoints stand within 0.25 ns of zero. At the slow corner the repairs leave no endpoint near the margin, and the worst sign-off hold is +0.205 ns. Of its 63 endpoints under 0.25 ns, 61 are SRAM write data and address pins and two a synchronizer's first stage in the test modes, and on an SRAM write pin the router's extraction reads up to 127 ps more hold than OpenRCX. That difference was not traced to its nets. The margin of 0.10 ns would not cover a slow-corner endpoint brought to it; this layout has none, and sign-off's slow hold is checked on every database.

Every hold repair keeps 0.10 ns, the sum rounded up, and pads no endpoint that already meets it. The blanket margin of release 1.2 was the same size; what it cost was the padding on top (the routed repair of release 1.2 added 1,624 hold cells for 37 endpoints under the margin) and the classes above. The late change repairs hold on the frozen endpoints that it touches, on its routed wires, within its share of cells.

.. list-table:: Hold cells of the frozen chip by class after the fixes
   :header-rows: 1

   * - Class
     - Release 1.2
     - Release 1.3
   * - SRAM write data
     - 726
     - 207
   * - SRAM addresses and enables
     - 574
     - 148
   * - scan hops and lockup latches
     - 1,433
     - 34
   * - register data
     - 643
     - 420
   * - output link pads
     - 52
     - 62
   * - other
     - 61
     - 7
   * - all
     - 3,489
     - 878

Of the 420 register-data cells, 274 stand in the SRAM channels in front of the synchronizers' first stages, which only the test modes time as same-clock paths between two trees. Without them those endpoints would keep +0.007 ns at fast, under the margin.

Tie cells and repair buffers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Synthesis gives each constant one tie cell. The placement's buffering spread the two constants over 1,565 buffers and inverters, and the design repair then replaced those by a tie cell for every SRAM pin on a constant, 2,401 in all. The placement step now hands each constant out from shared tie cells, up to the fanout limit of eight neighbouring pins each, along an SRAM's edge or within a 100 um bin elsewhere, and keeps their nets from later repairs: 1,029 ties, 9,958 um2 less.

The other repair buffers are classed by the repair that named them, and the placement's buffers also by whether their tree serves more than eight loads. Trees over the fanout limit of eight, which is sign-off's bar, and the fanout repair's buffers (``fanout``) stay. The placement's trees of eight loads or fewer (1,241 cells) buffer long or late nets, and slew and capacitance buffers (``load_slew``, ``max_cap``) and rebuilt logic for setup (``remap``) are few. The fanout trees lost 778 cells (5,100 um2) between the two releases, where both the Liberty and the constant trees changed, and no run separates the two causes. The trees of other nets grew by 72 cells, so the change of view did not thin them.

Downsizing
^^^^^^^^^^

The global-route stage makes cells smaller where every path through them keeps 0.50 ns of setup at that stage, which reads setup some 0.3 ns worse than sign-off. It writes each resized cell with its worst endpoint (``downsized.tsv``), and the own check ``downsize_floor`` times those endpoints on sign-off's slow-corner parasitics and fails on any under 0.50 ns. The metal-only change's read path runs through none of the resized cells.

Release 1.4: deep-buffer derivative
-----------------------------------

The derivative ``bahia_roc_deep`` is the chip of release 1.3 with each data FIFO on one ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` instead of the 512x32. Its RTL is the frozen RTL with the late change's patches, the busy mask's patches and its own patch applied in that order, so its trailer carries the timed-out column mask and ``BUSY_MASK`` is an ordinary register. Its own patch sets ``DATA_ADDR_BITS`` to 10, puts the 1024x32 behind the SRAM wrapper, and sets ``EVENT_DEPTH`` to 32 (section Busy from occupancy below). The status FIFOs, the pads, clocks, modes, constraints and targets are those of release 1.3.

Why 1,024 words
^^^^^^^^^^^^^^^

Modules of the innermost layer, and heavy-ion running, see events of about 120 hits (20 per column) at up to 140 kHz. Such a frame is 122 words and one idle byte, 6.11 us of the output link, which is then 85.6% busy, about as busy as at 1 MHz with 15 hits. A column's data FIFO holds the words of every event that it has received and the arbiter has not yet read. At 20 hits a column, 512 words are about 25 events.

For this release the occupancy model follows every event through the hit links as well, because each front-end's link is a queue of its own. It draws random (Poisson) triggers and a Poisson hit count for each column of each event, and then:

- A front-end starts an event 4 us after its trigger, or when its link has sent the previous event if that is later, and sends each word in 200 ns, the hits first and then the end-of-event word.
- The record of a column reaches the supervisor 0.1 us after its end-of-event word, and the event closes when all six records are in.
- Events leave in trigger order on the output link, at 50 ns a word plus the idle byte. The arbiter reads each column's words in the round-robin order of the interface specification, up to 16 gearbox words ahead of the link less the 78 ns loop, and frees the entry with the trailer slot.

A column's level is the words written less the words read, and the model integrates it over time exactly between the points where either side changes slope. It leaves out the 127-hit limit and the timeout, so an event always waits for its last column. Each workload runs 20 times for 10^6 events, and the 1 MHz workload with random triggers 100 times, each run on its own seed derived from the command's seed. The level is taken from one column in each of the first 20 runs.

.. list-table:: Data FIFO level of one column (``python3 doc/occupancy.py``, seed 1)
   :header-rows: 1

   * - Workload
     - Mean (words)
     - Peak (words)
     - Share of time above 512 words
     - Share of time above 1,024 words
   * - 1 MHz, 15 hits an event, random triggers
     - 7
     - 114
     - 0
     - 0
   * - 140 kHz, 120 hits an event, random triggers
     - 59
     - 972
     - 3.4e-4 (1.3e-4 to 7.6e-4 by run)
     - 1.4e-7 (fitted tail, none simulated)

At 512 words a column of the large-event workload is full for 3.4e-4 of the time and drops hits, so the base chip cannot serve this workload. The runs of 7 s each spread by a factor of six, because the time above 512 words comes in a few long bursts. With 1,024 words no run went above 972 words. Between 384 and 768 words the share falls by a factor of e every 66 words, and that tail puts 1,024 words at 1.4e-7 of the time. Seeds 2 and 3 (``--seed 2``, ``--seed 3``) give 2.6e-4 and 3.4e-4 above 512 words, peaks of 867 and 930 words, and fitted tails of 2.1e-8 and 7.5e-8 at 1,024 words, so the share above 1,024 words is known only to within a factor of seven.

The method of the section Event table depth (the drain as an M/D/1 queue, a Poisson count of events still closing, and Poisson words for each event) gives 9.0e-4 and 4.0e-7 with the simulated mean close of 13.4 us. It lies above every seed at both depths, because it counts the words still queued in the front-ends as if they were in the FIFO.

At 1 MHz with 15 hits a column holds 7 words on average, so the depth matters only for large events.

Close time and TIMEOUT
^^^^^^^^^^^^^^^^^^^^^^

The section Event table depth took the close time as 4.8 us, which holds only while every hit link is idle when its event is due. At 1 MHz a column's link is busy 70% of the time (3.5 words of 200 ns per trigger), and at 140 kHz with 20 hits 59%, so an event often waits behind the previous ones on some column.

.. list-table:: Close time after the trigger in us (``python3 doc/occupancy.py``, seed 1)
   :header-rows: 1

   * - Workload
     - Events
     - Mean
     - 99.9th percentile
     - Maximum (of one run of 10^6 events)
     - Share past 10 us
   * - 1 MHz, periodic triggers
     - 2x10^7
     - 5.3
     - 6.9
     - 9.3 (8 to 9)
     - 0
   * - 1 MHz, random triggers
     - 10^8
     - 6.7
     - 15.3
     - 27.8 (20 to 28)
     - 4.5e-2
   * - 140 kHz, 120 hits, random triggers
     - 2x10^7
     - 13.4
     - 42.5
     - 79.7 (64 to 80)
     - 0.68

With random triggers at 1 MHz, 4.5% of events close after the 10 us reset value of ``TIMEOUT``. The timeout would close them without their last column, whose hits are then discarded as late and whose bit is set in the trailer's timed-out mask. With a trigger every 1 us the links hardly queue, and no event closed after 9.3 us.

Busy from occupancy
"""""""""""""""""""

The longer close keeps more events pending. Busy from occupancy is the time with ``EVENT_DEPTH`` live entries and ``TRIGGER_THRESHOLD`` (16) triggers waiting, that is 47 triggers or more that have been issued and not yet freed. The model counts them from the trigger to the trailer slot, with no feedback from ``busy`` to the triggers.

.. list-table:: Triggers pending at ``EVENT_DEPTH`` 31 (``python3 doc/occupancy.py``, seed 1)
   :header-rows: 1

   * - Workload
     - Mean
     - Peak
     - Share of time with the table full
     - Share of time with 47 or more (busy)
   * - 1 MHz, periodic triggers
     - 5.7
     - 10
     - 0
     - 0
   * - 1 MHz, random triggers
     - 8.5
     - 61
     - 8.6e-4
     - 1.1e-5
   * - 140 kHz, 120 hits, random triggers
     - 4.7
     - 49
     - 1.2e-4
     - 5.7e-7

.. list-table:: Share of time with busy from occupancy at 1 MHz, random triggers, 10^8 events (``python3 doc/occupancy.py --seed N``)
   :header-rows: 1

   * - Depth
     - Seed 1
     - Seed 2
     - Seed 3
   * - 31
     - 1.1e-5
     - 1.2e-5
     - 1.2e-5
   * - 32
     - 8.3e-6
     - 9.6e-6
     - 9.0e-6
   * - 33
     - 6.2e-6
     - 7.9e-6
     - 6.8e-6
   * - 34
     - 4.6e-6
     - 6.5e-6
     - 5.1e-6

``EVENT_DEPTH`` 31 therefore does not hold the requirement that occupancy alone raises ``busy`` for less than 1e-5 of the time at 1 MHz. With the link queue it misses by 10% to 20% in each seed, and the method of the section Event table depth gives 1.5e-5 at the simulated mean close of 6.7 us. Depth 32 meets the requirement by 4% to 17%, and 33 by at least 20%. Busy comes in rare long bursts, so one run of 10^6 events (1 s of running) sees anything from no busy at all to 1e-4, and a short simulation can miss it entirely. The tail falls by only about a quarter per event, so the model's details matter. Without the gearbox's lead on the link, every count would be about one event higher.

The derivative's patch therefore sets ``EVENT_DEPTH`` to 32, the depth that the requirements plan for, which meets the bound by 4% to 17% in the three seeds. At 32 entries the table's 5-bit index is used in full, where 31 left one slot empty, while 33 entries would need a 6-bit index and 64 slots in every table multiplexer. The 32nd entry added 1,259 cells to the derivative's synthesis (30,474 to 31,733 standard cells), and the outline moved from 74 to 75 steps (section Outline).

The base keeps 31 entries, since its RTL is frozen, so this stays an open item of the base. Its user can program ``TRIGGER_THRESHOLD`` to 18, which moves busy to 49 pending triggers, the same as two more entries, and needs no RTL. It leaves 14 places in the 32-entry trigger FIFO for the triggers that arrive in the 16 bunch cycles before the trigger system stops, so a burst of 15 triggers or more in that time would be lost and sent as lost events. Random triggers at 1 MHz give 0.4 triggers in that time on average.

TIMEOUT
"""""""

``TIMEOUT`` should close an event only when a column has failed. For one column the hit link is a single-server queue whose service time S is 200 ns times the hits plus one. With random triggers at rate r, Kingman's bound limits the chance that the column finishes more than x after its earliest start to E[exp(g S)] exp(-g x), where g is the positive root of r (E[exp(g S)] - 1) = g. With a trigger every 1 us, the wait stays on the 200 ns word grid, and the model computes its distribution exactly. An event closes late when any of its six columns does, so at most six times that share of events closes later than 4.1 us plus x. The close time from the trigger also bounds the age at close, since the timeout counts from allocation, which comes a few cycles after the trigger or later when the table is full. For random triggers the simulation lies below the bound by a factor of 1.5 to 4 (at 1 MHz 3.2e-5 against 4.9e-5 past 20 us, at 140 kHz 2.5e-5 against 6.8e-5 past 60 us). For periodic triggers the six links queue almost independently, and the simulation lies on it.

We program ``TIMEOUT`` where the bound falls to 1e-9 of events. A timeout that cuts a healthy event loses the late column's hits and sets the ``TIMEOUT`` error flag, which drives ``error`` with the default mask, and 1e-9 of events is at most once in 17 minutes at 1 MHz and once in 2 hours at 140 kHz. A longer ``TIMEOUT`` costs only while a dead column is still enabled. Every event then waits the full time, and at 1 MHz with 34 us about 34 events are still closing, so the table stays full and ``busy`` rises often until the column is disabled in ``COLUMN_ENABLE``.

.. list-table:: ``TIMEOUT`` by workload (``python3 doc/occupancy.py``, seed 1)
   :header-rows: 1

   * - Workload
     - Tail falls by e every
     - Bound at 10 us
     - ``TIMEOUT``
     - Margin over the simulated maximum
   * - 1 MHz, periodic triggers
     - (exact on the word grid)
     - 8.6e-10
     - 1,150 core cycles (10.0 us), the reset value; 1,140 would do
     - 0.7 us
   * - 1 MHz, random triggers
     - 1.29 us
     - 0.11
     - 3,910 core cycles (34.0 us)
     - 6.2 us
   * - 140 kHz, 120 hits, random triggers
     - 4.53 us
     - 1
     - 12,710 core cycles (110.5 us)
     - 30.9 us

The ``TIMEOUT`` register is 16 bits wide with a reset value of 1,150. The entry's age is the 16-bit difference between the supervisor's free-running cycle counter and the entry's 16-bit allocation time, and the entry closes once the age is at least ``TIMEOUT``. Both reach 65,535 cycles (569.8 us), so 12,710 cycles, which needs 14 bits, takes no change in the derivative's patch.

The reset value of the base is frozen RTL, and under random triggers at 1 MHz it times out 4.5% of events. This stays an open item of the base. The integration notes give the value to program for each workload, and every run with random triggers programs it.

Read path
^^^^^^^^^

The 1024x32's read access is the path that tightens. Its Liberty gives B_CLK to B_DOUT as 7.41 ns at slow into the smallest load, 7.47 ns at a 0.15 ns clock slew and 5 fF, and 7.84 ns with the 5% derate. With 0.26 ns of setup uncertainty and the 0.32 ns setup of a scan flop, 0.27 ns of the 8.695 ns period remain before any clock lead. The clock stage gives each read clock pin a lead of 0.80 ns at slow on the leaves of its tree (release 1.3's setting), which leaves the capture registers about 1.0 ns. The same lead comes off the arbiter's address and enable paths into port B, which start at leaves and end at the SRAM, so those paths must stay short.

At the derivative's freeze sign-off (run record Derivative RTL freeze) the read paths of the six data SRAMs keep +0.584, +0.879, +0.610, +0.836, +0.512 and +0.750 ns at slow (columns 0 to 5), the worst path of the chip being column 4's. The read taps got leads of 0.54 to 0.88 ns. The arbiter's enable and address paths into port B keep at least +5.623 ns (column 3's ``B_MEN``).

Floorplan
^^^^^^^^^

The 1024x32 is 685.49 x 385.37 um, so three data SRAMs at a pitch of 468.72 um (385.56 um plus an 83.16 um channel, both on whole rows) stand 1,406 um high, and the base's stacks no longer fit beside the status SRAMs. Each side keeps its three data SRAMs and takes the status SRAMs of its own three columns above them. The macros take 1.930 mm2 against 1.249 mm2 in the base.

Coordinates are for the 75-step core of 2,268.00 um, from its lower left corner, as ``flow/deep/floorplan.tcl`` places the macros by query.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - west data stack
     - 0 to 685
     - 0 to 1,406
     - data SRAMs of columns 0 to 2, receivers 0 to 2 at the west mouths
   * - west status stack
     - 0 to 420
     - 1,406 to 2,007
     - status SRAMs of columns 0 to 2 at a pitch of 200.34 um, channels opening east
   * - readout
     - 685 to 1,433
     - 0 to 1,406
     - receivers 3 to 5 at the south, capture buses, read multiplexer, arbiter at the north end
   * - east data stack
     - 1,433 to 2,118
     - 0 to 1,406
     - data SRAMs of columns 3 to 5, 150 um in from the east edge
   * - east status stack
     - 1,232 to 1,652
     - 1,406 to 2,007
     - status SRAMs of columns 3 to 5, channels opening west and east
   * - east passage
     - 1,652 to 1,712
     - 1,406 to 2,007
     - framer to gearbox bus, along the keep-out's west edge
   * - supervisor
     - 420 to 1,232
     - 1,406 to 2,007
     - event table between the status stacks, framer at its east end
   * - east strip
     - 1,712 to 2,268
     - 1,406 to 1,712
     - gearbox and link output registers under the keep-out
   * - north strip
     - 0 to 1,712
     - 2,007 to 2,268
     - trigger logic, SPI and registers, resets, clock roots
   * - keep-out
     - 1,712 to 2,268
     - 1,712 to 2,268
     - monitor, 556 x 556 um, 6.0% of the core

The east data stack stands 150 um from the core edge, not 50 um. The eleven link pads take 1,000 um of the east edge at their 100 um pitch, and with the two supply pads above them at the same pitch the group rises only to 1,049 to 2,029 um of the core, so the lower link pads face the top east data SRAM and their output registers stand beside it. The spare sea keeps 90 um clear of the link pads' strip and 12 um clear of each SRAM, so a 50 um inset left those registers without a spare module in reach, and the placement stage stopped there. At 150 um a module fits between the stack and the strip. The readout passage is 748 um wide instead of 846 um.

Tracks
""""""

Metal2 and Metal4 run vertically and Metal3 and Metal5 horizontally, on a 0.48 um and a 0.42 um pitch. The global router reserves 30% of Metal2, 25% of Metal3 and 15% of Metal4 and Metal5 for pin access and the supply grid.

.. list-table::
   :header-rows: 1

   * - Passage
     - Width (um)
     - Tracks left by the router's reserve
     - Nets that must cross it
   * - east passage, vertical
     - 60
     - 88 on Metal2 and 106 on Metal4
     - about 45, the framer's 32-bit word, its valid and kind, and the gearbox's level back
   * - readout passage, vertical
     - 748
     - 1,090 on Metal2 and 1,324 on Metal4
     - 6 x 32 read data, the six columns' addresses and enables, levels and skips, and the capture buses to the framer, about 420
   * - status channel, horizontal
     - 60.48
     - 108 on Metal3 and 122 on Metal5
     - one status SRAM's two 8-bit addresses, 32 data and 6 control pins, and the nets that pass under the stack
   * - data channel, horizontal
     - 83.16
     - 148 on Metal3 and 168 on Metal5
     - one data SRAM's two 10-bit addresses, 64 data and 6 control pins, and the nets that pass under the stack

Every status channel opens at both ends outside the keep-out. The east ones open west into the supervisor and east into the east passage, and the east stack's top channel ends 60 um west of the keep-out, so each keeps its spare module at its mouth. Global route of the derivative's first pass had no overflow.

Outline
^^^^^^^

The floorplan step derives the side from the derivative's own synthesis, with every flop counted at the area of its scan twin, by the base's rule: the side at 52% utilization of cells and macros, rounded down to the 30.24 um grid (8 rows and 63 Metal2 tracks), so that they fill at least 52% of the core. At the derivative's RTL freeze it printed::

    FLOORPLAN cells 757875 um2, macros 1930127 um2, derived side 2273.6 um (75.19 steps of 30.24 um), core 2268.00 um (75 steps, utilization 52.3%), die 2948.64 um

The core is 2,268.00 um (75 steps), the die 2,948.64 um (8,694,478 um2), and the coordinates above are those of the architecture's plan. With 31 entries the same step printed 744,125 um2 of cells, 74.99 steps and a core of 74 steps (2,237.76 um at 53.4%), so the 32nd entry moved the outline by one step. The Makefile now gives the floorplan this side (``DEEP_CORE_SIDE``) instead of deriving it.

At freeze the RTL synthesized to 30,454 logic cells, against 28,932 for the metal-only change's sources (the base's 28,752, the busy mask's 180). With 31 entries it gave 29,273, so the late change and the 10-bit data addresses cost 341 cells and the 32nd entry 1,181. With the mends of release 1.5 it synthesizes to 29,767 logic cells: the mends add about 500 cells as in the base, and the mapping of the new netlist takes 1,100 fewer inverters for almost the same area (3,603,981 against 3,603,477 um2 with the SRAMs). The own check ``cell_count`` holds the derivative's synthesis to 29,767 within 0.5%.

