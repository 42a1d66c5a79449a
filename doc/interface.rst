bahia-roc interface specification
=================================

bahia-roc takes zero-suppressed hit words from six front-end links, builds one event from each trigger, and sends every event as one frame on an 8-bit output link. This document specifies everything that can be seen at the pads and in the registers. It is written so that a testbench and a reference model can be built from it alone.

Numbers in this document use Verilog notation (``8'hA5``). Bit 0 is the least significant bit. A word is 32 bits.

Pads and ports
--------------

All signal pads are 3.3 V I/O cells driven from a 1.2 V core. Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The chip has 72 pads: 56 signal pads and four each of ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS``, one of each kind per edge.

.. list-table:: Signal pads
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Clock
     - Function
   * - ``hit0_data[3:0]``, ``hit0_frame`` to ``hit2_data[3:0]``, ``hit2_frame``
     - in
     - west
     - ``clk_bunch``
     - hit links 0 to 2
   * - ``hit3_data[3:0]``, ``hit3_frame`` to ``hit5_data[3:0]``, ``hit5_frame``
     - in
     - south
     - ``clk_bunch``
     - hit links 3 to 5
   * - ``clk_link``
     - in
     - east
     - (clock)
     - 80 MHz output link clock
   * - ``link_clk_out``
     - out
     - east
     - (clock)
     - forwarded ``clk_link``, in phase with the data
   * - ``link_data[7:0]``
     - out
     - east
     - ``link_clk_out``
     - output link byte; ``link_data[3:0]`` carry the scan outputs in test mode
   * - ``link_frame``
     - out
     - east
     - ``link_clk_out``
     - high on every byte of a frame
   * - ``clk_bunch``
     - in
     - north
     - (clock)
     - 40 MHz bunch clock
   * - ``trigger``
     - in
     - north
     - ``clk_bunch``
     - one trigger for each bunch cycle in which it is high
   * - ``bcr``
     - in
     - north
     - ``clk_bunch``
     - bunch-counter reset
   * - ``clk_core``
     - in
     - north
     - (clock)
     - 115 MHz core clock; 25 MHz scan clock in test mode
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - north
     - ``spi_sclk``
     - SPI slave, mode 0
   * - ``spi_miso``
     - out
     - north
     - ``spi_sclk``
     - SPI read data
   * - ``rst_n``
     - in
     - north
     - async
     - chip reset, active low
   * - ``busy``
     - out
     - north
     - ``clk_bunch``
     - back-pressure to the trigger system
   * - ``error``
     - out
     - north
     - ``clk_bunch``
     - high while an unmasked error flag is set
   * - ``scan_en``
     - in
     - north
     - static
     - scan shift enable (test mode only)
   * - ``test_mode``
     - in
     - north
     - static
     - selects scan test; 0 in operation
   * - ``mon_a``, ``mon_b``
     - analog
     - north
     - none
     - process and radiation monitor, wired to the keep-out edge

Every input is sampled on the rising edge of its clock. The front-end side drives hit links, ``trigger`` and ``bcr`` from 2.0 ns to 12.0 ns after the rising edge of ``clk_bunch``. ``busy`` and ``error`` are valid 10 ns before the next rising edge of ``clk_bunch`` into 10 pF. ``link_data`` and ``link_frame`` change on the rising edge of ``link_clk_out`` and are held from 1.0 ns after it to 5.0 ns before the next one. SPI inputs and ``spi_miso`` have 40 ns on either side of the ``spi_sclk`` edge that uses them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Sinks
   * - ``clk_core``
     - 8.695 ns
     - event table, arbiter, framer, FIFO read sides, gearbox write side, registers
   * - ``clk_bunch``
     - 25 ns
     - receivers, FIFO write sides, trigger logic, ``busy``, ``error``
   * - ``clk_link``
     - 12.5 ns
     - gearbox read side, output link registers
   * - ``spi_sclk``
     - 100 ns or more
     - SPI shift logic; runs only while ``spi_cs_n`` is low

The four input clocks are asynchronous to each other. The chip tolerates any phase between them and either clock of a pair starting first. ``clk_link`` may stop and start again in operation: the link holds its byte and goes on with the next one.

Hit link
--------

Each link carries 32-bit words as eight nibbles on ``hitN_data[3:0]``, most significant nibble first, one nibble per bunch cycle. The frame bit ``hitN_frame`` is high on the first nibble of every word. A word whose frame bit is high on all eight nibbles is an end-of-event word. A word whose frame bit is high on the first nibble only is a hit word. Between words the frame bit is low, and the data bits are ignored. Words may follow each other with no gap.

.. list-table:: Hit word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - trigger tag (trigger number modulo 256)
   * - 23:18
     - pixel column
   * - 17:8
     - pixel row
   * - 7:0
     - time over threshold

.. list-table:: End-of-event word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - trigger tag
   * - 23:0
     - ignored (sent as zero)

For every trigger, each front-end sends the hit words of that trigger, in any number including none, and then one end-of-event word with the same tag. Events follow in trigger order. A front-end may lag its triggers by any amount. A column that is enabled again in ``COLUMN_ENABLE`` must send no record of a trigger 128 or more before the next one that the table allocates.

Receiver
~~~~~~~~

Each column has a data FIFO of 512 words for its hit words and a status FIFO of 256 records, both written on ``clk_bunch`` and read on ``clk_core``. The receiver sees the room that reads free a few cycles late, and the words that a drain skips are freed one per core cycle.

After a reset, and after a framing error, a receiver is out of step. It finds the next word boundary where the frame bit rises after being low for at least one bunch cycle, and receives every word from that one on. A word whose frame bit on nibbles 1 to 7 is neither all low nor all high is a framing error. The word is dropped, the column's framing error counter is incremented, and the receiver is out of step again. The error is only found when the eighth nibble has arrived, even if the frame bit was already mixed earlier in the word, and the search for the next word boundary starts from there. If the frame bit of the eighth nibble is low, a word can start in the next bunch cycle.

The receiver keeps the state of one open event per column. An event opens with its first hit word and takes that word's tag. An end-of-event word closes it and writes exactly one record.

.. list-table:: Receiver rules
   :header-rows: 1

   * - Word
     - Condition
     - Action
   * - hit
     - no open event, or tag equals the open tag
     - store it in the data FIFO if the event holds fewer than 127 stored hits and the data FIFO has room, else drop it, set the event's overflow flag and count a dropped hit
   * - hit
     - tag differs from the open tag
     - drop it, set the overflow flag, count a tag error
   * - end-of-event
     - no open event
     - write record (tag, 0, 0)
   * - end-of-event
     - tag equals the open tag
     - write record (tag, stored hits, overflow flag)
   * - end-of-event
     - tag differs from the open tag
     - write record (open tag, stored hits, 1) and count a tag error

A record has 16 bits: tag in bits 15:8, stored hit count in bits 7:1, overflow flag in bit 0. The hit count is that of the words stored in the data FIFO for the event, so the records of a column always account for every word of its data FIFO.

Before the first word of an event, the receiver checks that the status FIFO (256 records) has room for a record. A record that waits at the head of its FIFO has already left the FIFO's memory for the event table's head register, so up to 257 records of a column can be held. If it has none, every word of the event is dropped, its hits are counted as dropped (a hit with another tag counts as a tag error), no record is written, and the ``EVENT_DROPPED`` error flag is set. Since the receiver is the only writer of its status FIFO, the record always finds room at the end of an admitted event.

A column whose bit in ``COLUMN_ENABLE`` is 0 ignores its link: it stores nothing and writes no record. If it has an open event when it is disabled, it writes that event's record at once (open tag, stored hits, overflow flag set), so every stored word stays accounted for. The event table stops waiting for the column as soon as the write reaches the core, so that record arrives late. Its receiver is out of step when it is enabled again.

Triggers
--------

Every bunch cycle in which ``trigger`` is high is one trigger. Triggers are numbered from 0 after ``rst_n`` with a 16-bit count, which the soft reset does not clear. The tag of a trigger is its number modulo 256, and front-ends count the same triggers. The bunch counter (BCID, 12 bits) counts bunch cycles, wraps from 4095 to 0, and is set to 0 on the rising edge at which ``bcr`` is sampled high. A trigger in the same cycle as ``bcr`` gets BCID 0. The BCID of a trigger is the counter's value in the cycle in which the trigger is sampled.

Until the first ``bcr`` after ``rst_n``, the counter runs from the release of ``rst_n``. A trigger sampled at the k-th rising edge of ``clk_bunch`` after ``rst_n`` rises gets BCID k - 1 (modulo 4096), as if ``bcr`` had been sampled at the first of those edges. The bunch domain's reset synchronizer takes the first two of these edges, so the counter first moves at k = 3, where a trigger would get BCID 2. When ``rst_n`` rises close to an edge, k can be off by one.

Each trigger is written with its number and BCID into a 32-entry trigger FIFO to the core clock. A trigger that finds the FIFO full is lost. It still takes its number, and the event table later allocates it as an empty event marked lost. Its frame is sent with no hits, BCID 0 in the header and the lost flag set in the trailer.

The table allocates the lost numbers in trigger order, when the next trigger that was written reaches the head of the trigger FIFO. When no trigger is written in the first bunch cycle in which the FIFO has room again, the FIFO instead takes a marker entry with the number of the newest lost trigger, and the table allocates the lost numbers up to it when the marker reaches the head. So a lost trigger at the very end of a run also gets its frame, without waiting for a later trigger. The front-ends still send records for a lost trigger. These are ahead records until the entry exists, and late once it does, because a lost entry is closed at allocation.

A trigger that finds the trigger FIFO in reset is not written, and it is not allocated as a lost event either. It still takes its number once the bunch domain has left ``rst_n``, so it shows as a gap in the tags of the frames (section Resets).

Event building
--------------

The event table holds ``EVENT_DEPTH`` entries (31 in this design). Entries are allocated in trigger order from the trigger FIFO while the table has room. A full table delays allocation and sets the table-full flag of the next event allocated. The timeout counts from allocation.

Each column's records are read one at a time from its status FIFO. A record's 8-bit tag is extended to the 16-bit trigger number by following that column's previous records: its number is the smallest one not below the column's last accepted record with the same low eight bits. After ``rst_n``, the last accepted record of every column is taken as 128 below the first trigger that the table allocates. A soft reset keeps each column's last accepted record, so the records that a lagging front-end still sends for triggers before the reset take their own numbers and are late. When a column is enabled again in ``COLUMN_ENABLE``, its last accepted record is taken as 128 below the next trigger that the table will allocate. A record is then handled by the first matching row.

.. list-table:: Record rules (n is the record's trigger number)
   :header-rows: 1

   * - Condition
     - Outcome
   * - n is older than the oldest entry in the table
     - late: its words are discarded at once
   * - entry n is open and the column has not reported
     - counted: the entry takes the hit count and overflow flag, and the column has reported
   * - entry n is closed, not draining, and the column has neither reported nor sent a late record
     - late: the hit count is stored as the entry's discard count for that column
   * - entry n is draining and the column has not reported
     - late: its words are discarded at once
   * - entry n exists and the column has reported or sent a late record
     - duplicate: error, waits as described below
   * - n is newer than the newest entry and not newer than the newest trigger issued
     - ahead: waits at the head of its FIFO until entry n is allocated
   * - n is newer than the newest trigger issued
     - future: error, waits as described below

A duplicate or future record keeps that class while it waits at the head of its FIFO, until every entry that holds counted words of its column is freed, and its words are then discarded at once. A future record therefore stays an error even if its trigger is issued while it waits. When its words are discarded, it sets the ``RECORD_ERROR`` flag and increments ``ERROR_RECORDS``. A late record increments ``LATE_RECORDS`` and sets the ``LATE_RECORD`` flag. Counted, late and error records update the column's last accepted record, with the exception of future records.

An entry closes when every column enabled in ``COLUMN_ENABLE`` has reported, or when ``TIMEOUT`` core cycles have passed since allocation. The timeout is compared for every live entry in every cycle, with the register's present value. A closed entry takes no more counted records. An entry of a lost trigger is closed at allocation.

Events are drained strictly in trigger order. The oldest entry drains once it is closed. Its discard counts are skipped first, then its words are sent, and the entry is freed when its trailer is sent. With ``TRIGGER_THRESHOLD`` at 32 or less, live entries plus pending triggers stay below 128 as long as ``busy`` is obeyed. Above 32 the trigger FIFO never raises ``busy``, and lost triggers can wait in any number.

The words of one event are sent column by column in round-robin order, starting from column 0 at each event: one word from each column that still has words, in column order, until all are sent. For an event with counts (2, 0, 1, 0, 0, 3) the order is c0, c2, c5, c0, c5, c5.

Output link
-----------

Each event becomes one frame: a header, its hit words in the order above, and a trailer. Words are sent as four bytes on ``link_data``, most significant byte first, one byte per ``clk_link`` cycle. ``link_frame`` is high on every byte of a frame. Between frames, and after every trailer for at least one byte, idle bytes (``8'hBC``) are sent with ``link_frame`` low. In normal operation a frame has no gap.

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - trigger tag
   * - 23:12
     - BCID
   * - 11:2
     - hit count (words in the frame between header and trailer)
   * - 1:0
     - reserved, 0

.. list-table:: Trailer
   :header-rows: 1

   * - Bits
     - Field
   * - 31:26
     - overflow mask (bit 26 + c for column c): the column's counted record had its overflow flag set
   * - 25
     - lost trigger
   * - 24
     - closed by timeout
   * - 23
     - a late record of this event arrived before its trailer was granted
   * - 22
     - set in the first event allocated after the head of the trigger FIFO waited with all ``EVENT_DEPTH`` entries live
   * - 21:16
     - timed-out column mask (bit 16 + c for column c), described below; 0 in the frozen database
   * - 15:0
     - CRC-16 of header and hit words

The CRC uses the polynomial x^16 + x^12 + x^5 + 1 (``16'h1021``), starts at ``16'hFFFF``, takes each word most significant bit first, with no reflection and no final inversion. The CRC of the header ``32'h00000000`` alone is ``16'h84C0``, and of ``32'h12345678`` alone ``16'h30EC``.

Timed-out column mask
~~~~~~~~~~~~~~~~~~~~~

The front-ends need to know which columns an event was closed without. Bit 16 + c of the trailer is set when the event was closed by its timeout (bit 24 set), column c is enabled in ``COLUMN_ENABLE``, and column c has no counted record for the event. The mask is formed when the arbiter grants the event's trailer, from the entry's reported columns, its timeout flag and the present value of ``COLUMN_ENABLE``. A closed entry takes no more counted records, so only the enable can change between the close and the trailer. The design as frozen before this field was added (the frozen database) sends 0 in bits 21:16 of every trailer.

.. list-table:: Mask in each case that can meet in one entry
   :header-rows: 1

   * - Case
     - Mask bit of column c
   * - every enabled column reported before the timeout (bit 24 clear)
     - 0
   * - the timeout closed the entry and column c had not reported
     - 1
   * - column c reports after the timeout closed the entry (a late record, bit 23 set)
     - 1, the late record does not clear it
   * - column c's record is counted in the same core cycle in which the timeout closes the entry
     - 0, the record is counted and its words are sent (bit 24 may then be set with a mask of 0)
   * - column c is disabled in ``COLUMN_ENABLE`` when the trailer is granted
     - 0
   * - column c is enabled again after a timeout close and before the trailer
     - 1, since it has no counted record
   * - ``COLUMN_ENABLE`` is written while a timed-out event waits to drain (see below)
     - the old or the new enable, the order is free
   * - the empty event of a lost trigger (bit 25 set, closed at allocation)
     - 0
   * - ``TIMEOUT`` is raised while entries are open
     - entries close later and their masks are formed the same way; an entry already closed stays closed
   * - ``TIMEOUT`` is lowered below the age of open entries
     - each closes by timeout in the next core cycle, with a 1 for every enabled column that has not reported
   * - a soft reset or ``rst_n`` while the entry is open
     - the entry is cleared and sends no trailer; the first event after the reset starts with no column reported and follows the rules above

The enable is read when the trailer is granted, not when the entry closed, so ``COLUMN_ENABLE`` is meant to be changed with the table empty (``OCCUPANCY`` 0), as between runs. A write that takes effect while a timed-out event waits to drain applies to that event's mask or not, and the order is free for every event whose close lies before the write's last SPI clock edge and whose trailer's first byte on ``link_data`` comes later. For example, a column disabled after it timed out in an event that is still queued behind a stalled link leaves a mask of 0 in that event's trailer, with bit 24 set. Holding the enable of each entry at its close would remove this case, but it costs six registers per entry (186 in the table) with their read multiplexers, which is far above what a late change on the routed database can take.

The field adds no state to an event table entry. Per column it adds one register of the trailer slot in the arbiter with its load multiplexer, and a three-input term at the table's head (timeout flag, enable and not reported), and the framer puts the six bits where it put zeros. The six registers are scan registers on the chain of their neighbours, like every other register of the core clock.

A frame that is in flight when a soft reset starts is cut short: ``link_frame`` falls at the reset and the rest of the frame is never sent.

``EVENTS_SENT`` counts a trailer when the framer writes it towards the link, so the trailer of a frame that a soft reset cuts short may already have been counted.

The link carries one word per four ``clk_link`` cycles (20 Mword/s). At 1 MHz triggers with 15 hits per event a frame takes 17 words and one idle byte, which is 69 of the 80 bytes of each trigger period, or 86.25% of the link. The bytes that carry a frame alone fill 68 of the 80, or 85%. The testbench's workload run counts only these, and prints ``link_load_pct`` as 85.0.

Back-pressure and errors
------------------------

``busy`` is high when any of these holds:

- the write-side level of the status FIFO memory of any column that is not set in ``BUSY_MASK`` is at least ``STATUS_THRESHOLD``;
- the trigger FIFO, counting a trigger sampled at that edge, holds at least ``TRIGGER_THRESHOLD`` triggers (so at 33 ``busy`` is high for one bunch cycle when a trigger finds the FIFO full);
- the datapath is in reset, or any side of a datapath FIFO has not yet left reset;
- a soft reset has been requested and has not yet ended.

The status FIFO level counts the records in the SRAM as seen from the bunch clock. A record that waits in the event table's head register has left the memory and is not counted, so a column can hold one record more than the level shows. ``busy`` rises at the third ``clk_bunch`` edge after the one that samples the last nibble of the end-of-event word whose record brings the level to ``STATUS_THRESHOLD``.

``busy`` is high from ``rst_n`` low until the datapath has left reset in all three datapath clock domains. ``busy`` rises at the ``clk_bunch`` edge that samples the trigger that reaches ``TRIGGER_THRESHOLD``. The trigger system may still send a trigger at each of the next 16 ``clk_bunch`` edges, and none after them. With ``TRIGGER_THRESHOLD`` at its default of 16, the FIFO then holds exactly 32 and a trigger is never lost.

``error`` is high while any bit of ``ERROR_FLAGS`` that is set in ``ERROR_MASK`` is set. It follows the register within four bunch cycles.

Busy mask
~~~~~~~~~

``BUSY_MASK`` lets the trigger system keep running when one column's status FIFO fills, for example behind a front-end that repeats its end-of-event words. When bit c is set, the level of column c's status FIFO no longer raises ``busy``. The other causes of ``busy`` stay as listed above: the trigger FIFO level, the resets and the soft reset, and the level of every column whose bit is clear. The register is part of the configuration, so ``rst_n`` clears it and the soft reset keeps it.

A masked column whose status FIFO is full drops events as section Receiver states. Every word of an event that starts then is dropped and counted in ``DROPPED_HITS`` c, no record is written, and ``EVENT_DROPPED`` is set. The other columns and the triggers go on. Because the event table never gets the column's record, the entry closes by its timeout, and the trailer has bit 24 and bit 16 + c of the timed-out column mask set. For example, with ``BUSY_MASK`` at ``16'h0004`` and column 2's status FIFO full, an event with two hits in every column arrives with the ten hits of columns 0, 1, 3, 4 and 5 and with trailer bits 24 and 18 set, and ``DROPPED_HITS`` 2 grows by two. Once its status FIFO has room again, the column stores its next event.

Only the database of the metal-only change of release 1.2 (``bahia_roc-metal``) has the register. In the frozen database and in the late change's database (``bahia_roc-eco``), ``7'h31`` is an unlisted address, which reads 0 and ignores writes, and the level of every column raises ``busy``.

The change adds 18 flip-flops: the six bits of the register in the core domain, their held copy for the transfer to the bunch domain and the six bits in the bunch domain. With them come the address decode, the read term, the compare that starts a transfer and the status level compare of ``busy``, which the base merges two columns at a time, so the change builds it again with the mask. They are made from spare cells, with no clock gate, and none of them is on a scan chain. In a scan capture they hold whatever the last shift or power-up left, so a pattern set must treat the configuration load, ``busy`` and the holding register's bits 5:0 as unknown after a capture in the metal-only change's database.

SPI
---

The SPI slave uses mode 0: ``spi_mosi`` is sampled on the rising edge of ``spi_sclk`` and ``spi_miso`` changes on the falling edge. A transfer starts when ``spi_cs_n`` falls and has 32 bits, most significant first:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 1 for a read, 0 for a write
   * - 30:24
     - register address
   * - 23:16
     - turnaround, ignored; ``spi_miso`` is 0
   * - 15:0
     - write data on ``spi_mosi``, or read data on ``spi_miso`` (``spi_mosi`` is ignored in a read)

The turnaround byte gives the core clock 800 ns to fetch the read data. The value read is the register's value after the third or fourth ``clk_core`` edge that follows the 8th rising edge. A write takes effect at the fourth or fifth ``clk_core`` edge after the 32nd rising edge, even if ``spi_cs_n`` rises at once. ``busy`` acts on a new ``COLUMN_ENABLE``, ``STATUS_THRESHOLD``, ``TRIGGER_THRESHOLD`` or ``BUSY_MASK`` from a ``clk_bunch`` edge that comes no sooner than four ``clk_core`` cycles plus three ``clk_bunch`` cycles and no later than five ``clk_core`` cycles plus four ``clk_bunch`` cycles after the 32nd rising edge (110 ns to 143 ns at the nominal clocks), and the receivers apply it from the nibble sampled at the ``clk_bunch`` edge before that one. These four registers reach the bunch domain together in one transfer. A write that arrives while the bunch domain has not yet taken an earlier transfer waits for it, which can only happen while ``clk_bunch`` is absent. The bunch domain then takes the values of the earlier transfer first and, no later than five ``clk_core`` cycles plus four ``clk_bunch`` cycles after that, the newest values of all four registers. So the newest value of each register always takes effect, and a value that is written over while it waits never does. A transfer that ends before its 32nd rising edge does nothing, and so does a transfer during which ``rst_n`` is low at or after its first rising edge. Bits after the 32nd are ignored. ``spi_miso`` is 0 outside the data field of a read. ``spi_cs_n`` must be high for at least 100 ns between transfers, and ``spi_sclk`` must be low when ``spi_cs_n`` falls or rises.

When an SPI write and a hardware update reach the same register in one core cycle, the SPI write wins, and a counter that is cleared by a write restarts from 0 in that cycle. ``ERROR_FLAGS`` is resolved bit by bit. A bit written with 1 is cleared even if the hardware sets it in that cycle, and a hardware set of a bit written with 0 is kept.

Registers
---------

Registers are 16 bits wide. Unused bits read 0 and ignore writes. Addresses that are not listed read 0 and ignore writes. Counters saturate at ``16'hFFFF`` and a write of any value clears them.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - ``7'h00``
     - ``CHIP_ID``
     - R
     - ``16'hB0C5``
     - identification
   * - ``7'h01``
     - ``CONTROL``
     - W
     - 0
     - bit 0: soft reset of the datapath (self-clearing, reads 0, ignored while a soft reset runs)
   * - ``7'h02``
     - ``COLUMN_ENABLE``
     - RW
     - ``16'h003F``
     - bits 5:0, one per column
   * - ``7'h03``
     - ``TIMEOUT``
     - RW
     - 1150
     - event timeout in core cycles (10 us)
   * - ``7'h04``
     - ``STATUS_THRESHOLD``
     - RW
     - 128
     - bits 8:0, status FIFO level that raises ``busy``
   * - ``7'h05``
     - ``TRIGGER_THRESHOLD``
     - RW
     - 16
     - bits 5:0, trigger FIFO level that raises ``busy``
   * - ``7'h06``
     - ``ERROR_FLAGS``
     - R, W1C
     - 0
     - sticky flags, listed below
   * - ``7'h07``
     - ``ERROR_MASK``
     - RW
     - ``16'h00FF``
     - bits 7:0, flags that drive the ``error`` pad
   * - ``7'h08``
     - ``STATUS``
     - R
     - 
     - bit 0 ``busy``, bit 1 table full, bit 2 from the grant of a frame's header to the grant of its trailer (a grant comes at least five core cycles before its word reaches the link)
   * - ``7'h09``
     - ``OCCUPANCY``
     - R
     - 0
     - live entries in the event table
   * - ``7'h0A``
     - ``PEAK_OCCUPANCY``
     - R, W clears
     - 0
     - largest ``OCCUPANCY`` since ``rst_n`` or the last write
   * - ``7'h0B``
     - ``TRIGGER_COUNT``
     - R
     - 0
     - number of the next trigger, bits 15:0
   * - ``7'h0C``
     - ``LOST_TRIGGERS``
     - R, W clears
     - 0
     - counter of entries allocated as lost
   * - ``7'h0D``
     - ``EVENTS_SENT``
     - R, W clears
     - 0
     - counter of trailers written towards the link
   * - ``7'h0E``
     - ``LATE_RECORDS``
     - R, W clears
     - 0
     - counter
   * - ``7'h0F``
     - ``ERROR_RECORDS``
     - R, W clears
     - 0
     - counter of duplicate and future records
   * - ``7'h10`` + c
     - ``FRAMING_ERRORS`` c
     - R, W clears
     - 0
     - counter per column
   * - ``7'h18`` + c
     - ``DROPPED_HITS`` c
     - R, W clears
     - 0
     - counter per column
   * - ``7'h20`` + c
     - ``TAG_ERRORS`` c
     - R, W clears
     - 0
     - counter per column
   * - ``7'h30``
     - ``SCRATCH``
     - RW
     - 0
     - no function
   * - ``7'h31``
     - ``BUSY_MASK``
     - RW
     - 0
     - bits 5:0, one per column. A set bit keeps the column's status FIFO level from raising ``busy`` (metal-only change's database, section Busy mask)

.. list-table:: ERROR_FLAGS
   :header-rows: 1

   * - Bit
     - Flag
     - Set when
   * - 0
     - ``FRAMING``
     - a framing error is found on any link
   * - 1
     - ``HIT_DROPPED``
     - a hit is dropped for the 127-hit limit, a full data FIFO or a full status FIFO
   * - 2
     - ``TAG``
     - a tag error is counted
   * - 3
     - ``LOST_TRIGGER``
     - an entry is allocated as lost
   * - 4
     - ``LATE_RECORD``
     - a late record is discarded or stored
   * - 5
     - ``RECORD_ERROR``
     - a duplicate or future record is discarded
   * - 6
     - ``EVENT_DROPPED``
     - an event is dropped for a full status FIFO
   * - 7
     - ``TIMEOUT``
     - an entry closes by timeout

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n`` low
     - 50 ns
     - everything, including counters and configuration
   * - soft reset (``CONTROL`` bit 0)
     - set by the chip
     - receivers, all FIFOs, event table, arbiter, framer, gearbox
   * - ``bcr``
     - one bunch cycle
     - the bunch counter only
   * - ``spi_cs_n`` high
     - 100 ns
     - the SPI bit counter and shift register only

``rst_n`` acts at once and asynchronously. Its release is taken up by each clock domain two of that domain's clock edges later. The datapath leaves reset only when the core, bunch and link domains have all left reset, and a domain whose clock is absent stays in reset. So a missing clock holds the whole datapath in reset and ``busy`` high, and the registers are still accessible over SPI if ``clk_core`` runs. The SPI held write and its request are cleared by ``rst_n`` but not by ``spi_cs_n``.

The soft reset keeps the trigger number, the bunch counter, the configuration, the error flags and the counters, and each column's last accepted record (section Event building). When it is written, ``busy`` rises at a ``clk_bunch`` edge within the window that section SPI gives for the configuration registers. 184 core cycles later (1.6 us) the datapath is reset in all three domains for 16 core cycles, and then released in each domain two of its own clock edges later. The domains do not wait for each other here: with ``clk_link`` absent the receivers, the trigger FIFO and the event table take words and triggers, while the link side stays in reset and ``busy`` stays high until ``clk_link`` runs. The receivers count no error from 16 core cycles before the datapath reset until it ends, each bound up to three bunch cycles later, because the reset clears them at a time unrelated to ``clk_bunch``. A word that ends in that window is lost without a count. Events still in the table when the datapath is reset are lost. Triggers that arrive while the trigger FIFO is in reset are not written and are not allocated as lost events later, and a lost-trigger marker that is still waiting for room when the datapath is reset is dropped with the FIFO. Both show only as a gap in the tags of the frames and in ``TRIGGER_COUNT``, since the trigger system is expected to have stopped when ``busy`` rose. After the soft reset the table allocates from the first trigger that reaches the trigger FIFO, each receiver is out of step and finds the next word boundary, and records of older triggers are late. A frame in flight is cut short.

A write of ``CONTROL`` bit 0 while a soft reset is running is ignored. The sequence ends when the core domain sees the datapath out of reset, about four bunch cycles before ``busy`` falls, so a new request is always taken once ``busy`` is low.

No port accepts a transfer while the logic behind it is in reset: triggers arriving while the trigger FIFO is in reset are not written and get no frame, hit words arriving while a receiver is in reset are ignored, an SPI transfer during which ``rst_n`` is low at or after its first rising edge does nothing, and the output link sends idle bytes with ``link_frame`` low.

The first access after each reset ends works: a trigger in the first bunch cycle after the datapath leaves reset is allocated, a word that starts in the first cycle after a receiver leaves reset is received if the frame bit was low in the cycle before, and an SPI transfer that starts right after ``rst_n`` rises is carried out once ``clk_core`` has taken up the release (two core cycles).

Test mode
---------

With ``test_mode`` high, every clock domain runs from ``clk_core``, reset synchronizers pass ``rst_n`` straight through, SRAM enables are held low, and ``link_data[3:0]`` carry the outputs of the four scan chains. The chains start at ``hit0_data[0]``, ``hit1_data[0]``, ``hit3_data[0]`` and ``hit4_data[0]``, and shift while ``scan_en`` is high. In operation ``test_mode`` and ``scan_en`` must be tied low.

Deep-buffer derivative
----------------------

The derivative ``bahia_roc_deep`` behaves as this document specifies for the metal-only change's database (``bahia_roc-metal``), with the differences below. Its data FIFOs are twice as deep, so that a column can hold the hits of large events at lower trigger rates, and the late change and the busy mask are part of its RTL.

.. list-table::
   :header-rows: 1

   * - Item
     - Base databases
     - Derivative
   * - data FIFO of each column
     - 512 words
     - 1,024 words
   * - trailer bits 21:16
     - timed-out column mask, 0 in the frozen database
     - timed-out column mask
   * - ``BUSY_MASK`` at ``7'h31``
     - in ``bahia_roc-metal`` only, on no scan chain
     - present, on a scan chain like the other registers
   * - event table (``EVENT_DEPTH``)
     - 31 entries
     - 32 entries
   * - ``OCCUPANCY`` and ``PEAK_OCCUPANCY``
     - 0 to 31 (bits 4:0)
     - 0 to 32 (bits 5:0)

A hit is dropped for a full data FIFO only when its column holds 1,024 words (section Receiver). Because one event stores at most 127 hits in a column, filling a column takes at least nine events that are stored and not yet sent, against five in the base. The data FIFO's write-side and read-side levels and the arbiter's skip count are 11 bits wide instead of 10. They are internal and appear in no register.

With 32 entries and the default ``TRIGGER_THRESHOLD`` of 16, ``busy`` rises from occupancy at 48 pending triggers instead of 47. Every other register has the address, width, access and reset value of the table in section Registers. ``TIMEOUT`` and the entry's age are 16 bits wide, which covers every value that the integration notes give. The reset value of 1,150 cycles (10 us) serves periodic triggers at 1 MHz. For random triggers, and above all for large events, ``TIMEOUT`` must be programmed to the value of the integration notes, because with the reset value many events close by timeout and lose their late columns' hits.

The busy mask works as section Busy mask states. Its 18 flip-flops are synthesized with the rest of the chip and stitched into the scan chains, so the unknown values after a scan capture that section Busy mask describes for the metal-only change do not occur in the derivative.
