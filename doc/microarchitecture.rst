bahia-roc microarchitecture
===========================

This description fixes the units of the RTL, the signals between them and the pipelines inside the core. What the chip does at its pads is in the interface specification; this document says how the RTL is cut up to do it.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Clock
     - Job
   * - ``bahia_roc``
     - 1
     - all
     - pads, test clock muxes at the four roots, scan output muxes, ``roc_core``
   * - ``roc_core``
     - 1
     - all
     - connects the units below
   * - ``reset_ctrl``
     - 1
     - all
     - chip and datapath resets per domain, soft reset sequence, forced ``busy``
   * - ``hit_rx``
     - 6
     - bunch
     - receiver of one link
   * - ``col_fifo``
     - 12
     - bunch to core
     - asynchronous FIFO on one SRAM wrapper
   * - ``trig_ctrl``
     - 1
     - bunch to core
     - trigger count, bunch counter, trigger FIFO, ``busy``
   * - ``supervisor``
     - 1
     - core
     - event table, record handling, allocation, timeout, close
   * - ``arbiter``
     - 1
     - core
     - drain of the oldest event, round-robin grant, read pointer skips, credits
   * - ``framer``
     - 1
     - core
     - read mux register, header, trailer, CRC-16
   * - ``gearbox``
     - 1
     - core to link
     - 16-word FIFO, 32-to-8 conversion, frame bit, idle bytes
   * - ``spi_slave``
     - 1
     - SPI to core
     - shift logic, held write, read handshake
   * - ``reg_file``
     - 1
     - core and bunch
     - registers, counters, error flags, shadows in the bunch domain, ``error`` level on its own synchronizer
   * - wrappers
     -
     -
     - ``sram_2p_512x32``, ``sram_2p_256x16``, ``clock_gate``, ``load_register``, ``clock_mux``, ``sync_2ff``, ``reset_sync``, ``scan_out_mux``

``roc_pkg`` holds the shared constants: ``NUM_COLUMNS`` = 6, ``EVENT_DEPTH`` = 31 (24 to 48), and the field positions of hit words, records, headers and trailers.

Every crossing between clocks goes through ``sync_2ff`` (levels, toggles and Gray pointers) or through a FIFO whose pointers do. Data words that cross next to a synchronized toggle (SPI read data, configuration shadows) are held stable by their source from before the toggle until after it is taken.

Resets
------

``reset_ctrl`` takes ``rst_n`` from its pad. One ``reset_sync`` per domain gives the chip resets ``core_rst_n``, ``bunch_rst_n``, ``link_rst_n`` and ``spi_rst_n``. The datapath may start once all three datapath domains are out of reset and no soft reset is active, so ``dp_start`` is the AND of ``core_rst_n``, ``bunch_rst_n``, ``link_rst_n`` and the inverted soft-reset pulse. Three more reset synchronizers take ``dp_start`` into ``dp_core_rst_n``, ``dp_bunch_rst_n`` and ``dp_link_rst_n``. In test mode every reset synchronizer passes ``rst_n`` through.

The soft reset runs in the core domain. A write of ``CONTROL`` bit 0 starts it: ``soft_busy`` rises, 184 core cycles later ``soft_active`` is high for 16 core cycles, and ``soft_busy`` falls when the bunch domain reports that every datapath domain has left reset. ``soft_hold`` rises 16 core cycles before ``soft_active`` and falls with it, and its synchronized copy ``rx_hold`` holds the receivers' error toggles, because the datapath reset clears the receivers at a time unrelated to ``clk_bunch`` and a bunch edge in the middle of it could see a half-cleared word. In the bunch domain, ``force_busy`` is high while ``dp_bunch_rst_n`` is low, while the synchronized ``dp_core_rst_n`` or ``dp_link_rst_n`` is low, or while the synchronized ``soft_busy`` is high. It resets high.

.. list-table:: Which reset each unit takes
   :header-rows: 1

   * - Reset
     - Units
   * - ``core_rst_n``
     - ``reg_file`` core side, ``spi_slave`` core side, soft reset sequence, ``issued`` in ``trig_ctrl``, ``last[c]`` and its seeding state in ``supervisor``
   * - ``bunch_rst_n``
     - input registers, trigger count and bunch counter in ``trig_ctrl``, ``busy`` register, ``reg_file`` bunch shadows and ``error`` register, error toggles of ``hit_rx``
   * - ``spi_rst_n``
     - held address, held write and request toggles of ``spi_slave``
   * - ``spi_cs_n`` high
     - bit counter, shift register, cut flag and ``spi_miso`` register of ``spi_slave``
   * - ``dp_bunch_rst_n``
     - ``hit_rx`` word and event state, FIFO write sides, trigger FIFO write side, ``force_busy``
   * - ``dp_core_rst_n``
     - FIFO read sides and the trigger FIFO's, ``supervisor``, ``arbiter``, ``framer``, gearbox write side
   * - ``dp_link_rst_n``
     - gearbox read side and link output registers

Column FIFO
-----------

``col_fifo`` has parameters ``DATA_BITS`` (32 or 16), ``ADDR_BITS`` (9 or 8) and ``READ_SKIP`` (1 or 0), and picks the matching SRAM wrapper. Pointers have ``ADDR_BITS + 1`` bits and cross in Gray code.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``wr_clk``, ``wr_rst_n``
     - in
     -
     - write side
   * - ``wr_en``, ``wr_data``
     - in
     - write
     - write one word (ignored when full)
   * - ``wr_level``
     - out
     - write
     - words held, counted against the synchronized read pointer (a register that already counts the write at the same edge)
   * - ``wr_full``
     - out
     - write
     - ``wr_level`` equals the depth
   * - ``rd_clk``, ``rd_rst_n``
     - in
     -
     - read side
   * - ``rd_en``
     - in
     - read
     - read the word at the read pointer: the SRAM samples the address at the next edge, and the read pointer advances at that edge
   * - ``rd_skip``
     - in
     - read
     - ``ADDR_BITS + 1`` bits added to the read pointer at the next edge, together with ``rd_en``
   * - ``rd_data``
     - out
     - read
     - capture register at the SRAM pins, loaded one edge after the SRAM edge
   * - ``rd_valid``
     - out
     - read
     - ``rd_en`` delayed by two edges, aligned with ``rd_data``
   * - ``rd_level``
     - out
     - read
     - words available, counted against the synchronized write pointer (a register that already counts the read and skip at the same edge)
   * - ``test_mode``
     - in
     - static
     - holds the SRAM enables low

The write pointer is published in Gray code after the write edge, so the read side never reads a word that is still being written. A read or skip beyond ``rd_level`` is a caller's error and is caught by an assertion.

A skip moves the read pointer by up to 254 words at one edge. Its Gray code would then change several bits at once, and the writer's synchronizer could take a mix of old and new bits, which decodes to neither value. With ``READ_SKIP`` set (the data FIFOs), the writer is therefore shown a copy of the read pointer, ``rd_ptr_shown``, that steps one word per core cycle until it reaches the read pointer, so the words of a skip are freed to the writer one per core cycle. The status FIFOs never skip (``READ_SKIP`` 0, which an assertion holds) and publish the read pointer itself.

Trigger control and back-pressure
---------------------------------

``trig_ctrl`` registers ``trigger`` and ``bcr``. Each trigger increments the 16-bit trigger count and is written as ``{0, count, bcid}`` (29 bits) into a 32-entry FIFO of flip-flops when it has room, from the second bunch edge after ``dp_bunch_rst_n`` rises. A trigger that finds the FIFO full sets ``lost_pending``. At the first edge with room and no trigger, the FIFO takes the marker ``{1, count - 1, bcid}`` instead, whose number is the newest lost one because every trigger since it was lost too, and ``lost_pending`` clears. A written trigger clears it as well, since its number already shows the gap. The trigger count also crosses to the core in Gray code as ``issued``. ``busy`` is a register in the bunch domain, set while ``force_busy`` is high, any status FIFO's ``wr_level`` is at least the status threshold, or the trigger FIFO, counting a trigger sampled at that edge, holds at least the trigger threshold.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Meaning
   * - ``trig_rd_en``
     - core
     - pop one trigger, in a cycle in which ``trig_empty`` is low
   * - ``trig_rd_data[28:0]``
     - core
     - marker flag (28), trigger number (27:12) and BCID (11:0) at the head (a register, showing the next head from the edge that pops); a marker entry carries the newest lost number and no BCID
   * - ``trig_empty``
     - core
     - no trigger available (a register)
   * - ``issued[15:0]``
     - core
     - synchronized trigger count (number of the next trigger), which moves one bunch edge before the trigger's FIFO entry becomes visible, so every popped number is below it
   * - ``trigger``, ``bcr``
     - bunch
     - from the pads, registered here
   * - ``force_busy``
     - bunch
     - from ``reset_ctrl``
   * - ``status_wr_level[5:0][8:0]``
     - bunch
     - ``wr_level`` of the six status FIFOs
   * - ``status_threshold[8:0]``, ``trigger_threshold[5:0]``
     - bunch
     - shadows from ``reg_file``
   * - ``busy``
     - bunch
     - register to the pad. The level it compares counts the write at this edge and the trigger sampled at this edge, so ``busy`` rises at the edge that samples the trigger that reaches the threshold

Receiver
--------

``hit_rx`` registers its link inputs on ``clk_bunch``, assembles words, and applies the receiver rules of the interface specification. It writes the data FIFO and, at the end of an event, the status FIFO. It reports each framing error, dropped hit, tag error and dropped event as a toggle of a register, which ``reg_file`` synchronizes and counts. The toggles hold while ``rx_hold`` is high. Words arrive at most once every eight bunch cycles, so a toggle never changes faster than the synchronizer can follow.

Supervisor
----------

The supervisor holds ``EVENT_DEPTH`` entries in a ring indexed by trigger number modulo ``EVENT_DEPTH``. Its state is the oldest live number ``head``, the next number to allocate ``alloc``, and for each column the last accepted number ``last[c]``, all 16 bits. An entry holds its BCID, allocation time, closed, lost, timeout, late and table-full flags, and per column a reported bit, a late bit, one 7-bit word count and an overflow flag. The word count is the column's hit count when the column has reported and its discard count when it has sent a late record; a column can never be both.

Each column's record takes this path:

.. list-table::
   :header-rows: 1

   * - Stage
     - Action
   * - F0
     - read request to the status FIFO (a register) when its ``rd_level`` is not zero and the column holds no record
   * - F1
     - the status SRAM samples the address
   * - F2
     - capture register at the SRAM pins
   * - R0
     - head register: the record and its 16-bit number from ``last[c]``. Every cycle a lookup register takes the number's position against ``head``, the live count and ``issued``, and its entry index
   * - R1
     - class from the lookup register, corrected for a free at the last edge, and from the entry's flags in this cycle, where a ``drain_take`` in this cycle counts as draining. Table update (count, discard or wait), skip request, ``last[c]`` update, pop of the head register

All six columns run this path side by side, and each updates only its own fields of an entry, so no two updates meet on one field. A record that waits stays in its head register. An ahead record is classed again every cycle, while a duplicate or future record keeps its class (``error_held``) until its column holds no counted words. The class in R1 is computed from the lookup register and the entry's registered flags. Where an edge changes what the lookup register holds (an entry freed at that edge), R1 corrects for it, and a ``drain_take`` in the same cycle counts as draining, so a record is never classed against a stale entry.

Allocation pops the trigger FIFO when the table has room. A trigger whose number is ahead of ``alloc`` makes the skipped numbers lost entries first, one per cycle, and is allocated after them. A lost marker (the entry's top bit) makes lost entries up to and including its own number, and is popped with the last of them. The first trigger after a reset is allocated at its own number, and ``head`` and ``alloc`` start there. Until then, ``head`` and ``alloc`` follow ``issued`` in every cycle. ``last[c]`` runs on ``core_rst_n``, so the soft reset keeps it. After ``rst_n`` it is 128 below ``issued`` until the first allocation, which seeds it 128 below that trigger. A column enabled again takes ``alloc`` less 128, or is seeded at the next first allocation when the table has not started.

Each cycle every live entry compares the cycle counter minus its allocation time with ``TIMEOUT``, and checks whether every enabled column has reported. Either closes it at the next edge.

An entry is touched only a few times per event, so its registers are clocked through ``clock_gate`` wrappers, each enabled in exactly the cycles in which its group can change. The gate takes the place of the group's load enable. Gates are open while ``scan_en`` is high, and the gated registers stay on the scan chains.

.. list-table:: Clock gates of one event table entry
   :header-rows: 1

   * - Gate
     - Registers
     - Enabled by
   * - ``u_control_gate``
     - valid, closed, taken, lost, timed-out and table-full flags, ``timeout_close`` (7)
     - reset, allocation, take, free, close, a ``timeout_close`` pulse to clear
   * - ``u_bcid_gate``
     - BCID (12)
     - allocation
   * - ``u_time_gate``
     - allocation time (16)
     - allocation
   * - ``g_words_gate[c].u_gate``
     - word count of column c (7)
     - a record or late write of column c to the entry

The reported, late and overflow bits of the six columns stay on the free-running clock. They change on the record writes of all six columns, and an enable built from all six paths through the entry lookup was the worst setup path of the chip (0.37 ns of slack against 0.81 ns for one column's word count). The BCID and the allocation time load together but are read in different places (the head of the table and the entry's own timeout compare), and the placer puts them hundreds of microns apart, so each has its own gate. The control gate is also open during reset, so that a two-state simulation whose reset is low from time zero, with no falling edge, still resets the entry at the first clock edge.

.. list-table:: Supervisor to arbiter
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``head_ready``
     - out
     - the oldest entry is closed and not yet taken
   * - ``head_tag``, ``head_bcid``, ``head_counts``, ``head_discards``, ``head_overflow``, ``head_flags``, ``head_reported``
     - out
     - fields of the oldest entry (flags: lost, timeout, late, table full). The arbiter copies tag, BCID and counts at ``drain_take``, and overflow and flags at ``drain_done``, so that the trailer also shows a late record taken during the drain
   * - ``drain_take``
     - in
     - the arbiter takes the oldest entry in this cycle; from this cycle on the entry is draining and its discard counts are frozen
   * - ``drain_done``
     - in
     - the trailer slot is issued; the entry is freed at this edge
   * - ``skip_valid[5:0]``, ``skip_count`` (6 x 7)
     - out
     - discard these words of a column at once (late records of a draining or freed entry, duplicate and future records)
   * - ``status_rd_en[5:0]``, ``status_rd_data`` (6 x 16), ``status_rd_valid[5:0]``, ``status_rd_level`` (6 x 9)
     - out, in
     - read side of the six status FIFOs
   * - ``occupancy[5:0]``, ``table_full``
     - out
     - live entries, and all ``EVENT_DEPTH`` entries live (to ``reg_file``)
   * - ``late_record[5:0]``, ``error_record[5:0]``
     - out
     - one-cycle pulse per column for each late record, and for each duplicate or future record when it is discarded (to ``reg_file``)
   * - ``lost_alloc``, ``timeout_close``
     - out
     - one-cycle pulse for each lost entry allocated, and for any entry closed by timeout (to ``reg_file``)

Readout
-------

The arbiter sends one slot per core cycle into a fixed pipeline: a header slot, one word slot per hit, then a trailer slot. A word slot is the grant of one column, registered at E0, which drives ``rd_en`` of that column's data FIFO. At drain start the arbiter adds each column's discard count to the FIFO's read pointer with ``rd_skip``, together with any ``skip_count`` from the supervisor for that column.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Unit
   * - E0
     - slot (kind and column); for a word the grant, read pointer increment and credit
     - ``arbiter``
   * - E1
     - SRAM port B samples address and read enable
     - ``col_fifo``
   * - E2
     - capture register at the SRAM pins
     - ``col_fifo``
   * - E3
     - six-to-one read mux register
     - ``framer``
   * - E4
     - framer register: header, word or trailer, CRC update
     - ``framer``
   * - E5
     - gearbox FIFO write
     - ``gearbox``

The grant for the next edge is decided in one cycle from registered state: the remaining count of each column, the round-robin pointer and the credits. A slot is issued only when the gearbox FIFO's write-side level plus the slots in E0 to E4 is below 16, so no stage ever stalls. The header and trailer carry the drained entry's fields, which the arbiter copies at ``drain_take`` and passes along the pipeline.

.. list-table:: Arbiter, framer and gearbox
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``data_rd_en[5:0]``, ``data_rd_skip``
     - arbiter
     - data ``col_fifo``
     - grant and skips
   * - ``data_rd_data``, ``data_rd_level``
     - data ``col_fifo``
     - framer, arbiter
     - capture registers and levels
   * - ``slot_valid``, ``slot_kind``, ``slot_column``, ``slot_tag``, ``slot_bcid``, ``slot_hits[9:0]``, ``slot_overflow``, ``slot_flags``
     - arbiter
     - framer
     - the slot at E0 with the event fields of its header or trailer, delayed inside the framer to E3 and E4
   * - ``gbx_wr_en``, ``gbx_wr_data``, ``gbx_wr_last``
     - framer
     - gearbox
     - E5 write; ``last`` marks the trailer
   * - ``gbx_wr_level``
     - gearbox
     - arbiter
     - write-side level, 0 to 16, counting a word from the edge that writes it
   * - ``draining``
     - arbiter
     - ``reg_file``
     - an entry is taken and its trailer slot is not yet issued

The gearbox FIFO has 16 entries of 33 bits in flip-flops behind clock gates. Its read side sends four bytes per word, most significant first, with ``link_frame`` high, and after each trailer at least one idle byte ``8'hBC`` with ``link_frame`` low. It sends idle bytes whenever it is empty. ``link_data`` and ``link_frame`` leave from registers on ``clk_link``.

SPI and registers
-----------------

``spi_slave`` shifts on ``clk_spi``. Its bit counter and shift register reset while ``spi_cs_n`` is high. After the eighth rising edge of a read it holds the address and toggles ``rd_req``. The core side synchronizes the toggle, reads the register with ``reg_rd_en`` and ``reg_rd_addr``, keeps ``reg_rd_data`` in a holding register and toggles ``rd_ack``. The SPI side synchronizes ``rd_ack`` on the turnaround edges and loads the shift register from the holding register on the falling edge after the 16th rising edge. If the acknowledge has not arrived by then, it loads zeros. After the 32nd rising edge of a write it stores address and data in held registers, which only ``spi_rst_n`` clears, and toggles ``wr_req``. ``spi_rst_n`` leaves reset two ``spi_sclk`` edges after ``rst_n`` rises, so after ``rst_n`` it is low only at the first two edges of the first transfer. A transfer that finds it low at its third rising edge or later began before a reset, and sets the cut flag, which stops the held registers, the request toggles and the read data for the rest of the transfer. The core side synchronizes it and writes with ``reg_wr_en``, ``reg_wr_addr`` and ``reg_wr_data``.

``reg_file`` holds the registers of the interface specification. Hardware events reach it as pulses in the core domain (supervisor, arbiter) or as toggles from the bunch domain (receivers), which it synchronizes. It drives ``column_enable``, ``timeout`` and ``soft_reset_req`` in the core domain, and keeps shadows of ``column_enable`` and the two thresholds in the bunch domain. A shadow is reloaded from a held copy of the core registers when a toggle from the core arrives, two bunch edges after the copy last changed. The held copy changes only once the previous toggle has been acknowledged.

The configuration registers, the error flags, the peak occupancy, the toggle history, the held copy and every event counter are clocked only when they load, through ``load_register`` (a register behind a ``clock_gate`` whose enable is the load condition or the reset) or, for the held copy, a gate of its own. An event counter loads on a step or a clear. The bunch-domain shadows and the synchronizers are not gated.

The ``error`` level takes a path of its own, so that the pad follows ``ERROR_FLAGS`` within four bunch cycles. A core register holds the OR of the flags under ``ERROR_MASK``, a ``sync_2ff`` takes it to ``clk_bunch``, and a bunch register drives the pad.
