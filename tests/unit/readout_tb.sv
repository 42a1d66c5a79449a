// Unit bench for the arbiter and framer: frame order, CRC-16, skips and gearbox credits
`timescale 1ns/1ps

module readout_tb
  import roc_pkg::*;
();

  localparam int NC = NUM_COLUMNS;
  localparam int RING = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #4.3475 clk = ~clk;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Reference CRC-16, written bit by bit from the polynomial
  function automatic logic [15:0] crc_word(input logic [15:0] crc, input logic [31:0] word);
    logic [15:0] value;
    value = crc;
    for (int i = 31; i >= 0; i--) begin
      logic feedback;
      feedback = value[15] ^ word[i];
      value = value << 1;
      if (feedback) value = value ^ 16'h1021;
    end
    return value;
  endfunction

  // Design under test
  logic                              head_ready;
  logic [TAG_BITS-1:0]               head_tag;
  logic [BCID_BITS-1:0]              head_bcid;
  logic [NC-1:0][COUNT_BITS-1:0]     head_counts;
  logic [NC-1:0][COUNT_BITS-1:0]     head_discards;
  logic [NC-1:0]                     head_overflow;
  logic [3:0]                        head_flags;
  logic [NC-1:0]                     head_reported;
  logic                              drain_take;
  logic                              drain_done;
  logic [NC-1:0]                     skip_valid = '0;
  logic [NC-1:0][COUNT_BITS-1:0]     skip_count = '0;
  logic [NC-1:0]                     data_rd_en;
  logic [NC-1:0][DATA_ADDR_BITS:0]   data_rd_skip;
  logic [NC-1:0][DATA_ADDR_BITS:0]   data_rd_level;
  logic [NC-1:0][31:0]               data_rd_data;
  logic [4:0]                        gbx_wr_level;
  logic                              slot_valid;
  logic [1:0]                        slot_kind;
  logic [2:0]                        slot_column;
  logic [TAG_BITS-1:0]               slot_tag;
  logic [BCID_BITS-1:0]              slot_bcid;
  logic [9:0]                        slot_hits;
  logic [NC-1:0]                     slot_overflow;
  logic [3:0]                        slot_flags;
  logic                              draining;
  logic                              gbx_wr_en;
  logic [31:0]                       gbx_wr_data;
  logic                              gbx_wr_last;

  arbiter u_arbiter (.*);

  framer u_framer (.*);

  // Event queue of the supervisor model
  typedef struct packed {
    logic [7:0]             tag;
    logic [11:0]            bcid;
    logic [NC-1:0][6:0]     counts;
    logic [NC-1:0][6:0]     discards;
    logic [NC-1:0][6:0]     skips;
    logic [NC-1:0]          overflow;
    logic [3:0]             flags;
  } event_t;

  event_t events [RING];
  int     event_wr = 0;
  int     event_rd = 0;
  bit     event_taken = 0;
  bit     skip_sent = 0;

  always_comb begin
    event_t head;
    head = events[event_rd % RING];
    head_ready = (event_rd != event_wr) && !event_taken;
    head_tag = head.tag;
    head_bcid = head.bcid;
    head_counts = head.counts;
    head_discards = head.discards;
    head_overflow = head.overflow;
    head_flags = head.flags;
    for (int c = 0; c < NC; c++) begin
      head_reported[c] = head.counts[c] != 0;
    end
  end

  // Each event's skips go out while it waits at the head, once
  always @(negedge clk) begin
    skip_valid = '0;
    if (rst_n && head_ready && !skip_sent) begin
      event_t head;
      head = events[event_rd % RING];
      for (int c = 0; c < NC; c++) begin
        skip_valid[c] = head.skips[c] != 0;
        skip_count[c] = head.skips[c];
      end
      skip_sent = 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (drain_take) begin
        check(!event_taken && event_rd != event_wr, "take without a ready event");
        event_taken <= 1;
      end
      if (drain_done) begin
        check(event_taken, "done without a take");
        event_taken <= 0;
        skip_sent <= 0;
        event_rd <= event_rd + 1;
      end
    end
  end

  // Data FIFO model: SRAM edge, capture edge, pointer and level as in the column FIFO
  logic [31:0] data_mem [NC][RING];
  int          data_wr [NC];
  int          data_ptr [NC];
  logic [NC-1:0][31:0] sram_out;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < NC; c++) begin
        data_ptr[c] = data_wr[c];
        data_rd_level[c] <= '0;
      end
    end else begin
      for (int c = 0; c < NC; c++) begin
        if (data_rd_en[c]) begin
          check(data_wr[c] - data_ptr[c] >= 1, $sformatf("column %0d read beyond its data", c));
          sram_out[c] <= data_mem[c][data_ptr[c] % RING];
        end
        data_rd_data[c] <= sram_out[c];
        data_ptr[c] = data_ptr[c] + int'(data_rd_skip[c]) + int'(data_rd_en[c]);
        check(data_ptr[c] <= data_wr[c], $sformatf("column %0d skipped beyond its data", c));
        data_rd_level[c] <= 10'(data_wr[c] - data_ptr[c]);
      end
    end
  end

  // Gearbox model: 16 words, drained at a set rate, level after the write edge
  logic [32:0] gearbox [$];
  int          drain_every = 1;
  int          drain_phase = 0;
  bit          link_stopped = 0;
  int          peak_level = 0;
  logic [31:0] written [$];
  logic        written_last [$];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gearbox.delete();
      gbx_wr_level <= '0;
    end else begin
      if (gbx_wr_en) begin
        check(gearbox.size() < GEARBOX_DEPTH, "gearbox written while full");
        gearbox.push_back({gbx_wr_last, gbx_wr_data});
        written.push_back(gbx_wr_data);
        written_last.push_back(gbx_wr_last);
      end
      drain_phase++;
      if (!link_stopped && drain_phase >= drain_every && gearbox.size() != 0) begin
        void'(gearbox.pop_front());
        drain_phase = 0;
      end
      if (gearbox.size() > peak_level) peak_level = gearbox.size();
      gbx_wr_level <= 5'(gearbox.size());
    end
  end

  // Expected frames
  logic [31:0] expected [$];
  logic        expected_last [$];
  int          word_serial = 0;

  task automatic add_event(input event_t item);
    int           left [NC];
    int           hits;
    logic [15:0]  crc;
    logic [31:0]  header;
    logic [31:0]  trailer;

    // Column streams: skipped words, discarded words, then counted words
    hits = 0;
    for (int c = 0; c < NC; c++) begin
      for (int i = 0; i < int'(item.skips[c]) + int'(item.discards[c]); i++) begin
        data_mem[c][data_wr[c] % RING] = 32'hDEAD_0000 | 32'(i);
        data_wr[c]++;
      end
      left[c] = int'(item.counts[c]);
      hits += left[c];
    end

    header = {item.tag, item.bcid, 10'(hits), 2'b00};
    crc = crc_word(16'hFFFF, header);
    expected.push_back(header);
    expected_last.push_back(1'b0);

    // Round robin from column 0
    while (hits > 0) begin
      for (int c = 0; c < NC; c++) begin
        if (left[c] > 0) begin
          logic [31:0] word;
          word = {item.tag, 5'(c), 19'(word_serial)};
          word_serial++;
          data_mem[c][data_wr[c] % RING] = word;
          data_wr[c]++;
          expected.push_back(word);
          expected_last.push_back(1'b0);
          crc = crc_word(crc, word);
          left[c]--;
          hits--;
        end
      end
    end

    trailer = {item.overflow, item.flags[FLAG_LOST], item.flags[FLAG_TIMEOUT], item.flags[FLAG_LATE],
               item.flags[FLAG_TABLE_FULL], 6'b000000, crc};
    expected.push_back(trailer);
    expected_last.push_back(1'b1);
    events[event_wr % RING] = item;
    event_wr++;
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(input int limit, input string phase);
    int waited;
    waited = 0;
    while ((event_rd != event_wr || draining || gearbox.size() != 0 || written.size() < expected.size()) && waited < limit) begin
      cycles(1);
      waited++;
    end
    cycles(10);
    check(waited < limit, {phase, ": frames not all sent"});
  endtask

  task automatic compare_frames(input string phase);
    int count;
    count = (written.size() < expected.size()) ? written.size() : expected.size();
    check(written.size() == expected.size(), $sformatf("%s: %0d words written, %0d expected", phase, written.size(), expected.size()));
    for (int i = 0; i < count; i++) begin
      if (written[i] !== expected[i] || written_last[i] !== expected_last[i]) begin
        errors++;
        $display("ERROR %s: word %0d is %08h last %b, expected %08h last %b", phase, i, written[i], written_last[i],
                 expected[i], expected_last[i]);
        if (errors > 20) break;
      end
    end
    written.delete();
    written_last.delete();
    expected.delete();
    expected_last.delete();
  endtask

  // Slot spacing of one frame when the gearbox never fills
  int slot_cycles [$];
  int cycle_count = 0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (rst_n && slot_valid) slot_cycles.push_back(cycle_count);
  end

  initial begin
    event_t item;
    check(crc_word(16'hFFFF, 32'h00000000) == 16'h84C0, "reference CRC of 32'h00000000");
    check(crc_word(16'hFFFF, 32'h12345678) == 16'h30EC, "reference CRC of 32'h12345678");

    // Long enough that the framer's latency check looks back only into reset
    cycles(8);
    rst_n = 1'b1;
    cycles(3);

    // The example order of the interface specification: c0, c2, c5, c0, c5, c5
    item = '0;
    item.tag = 8'h5A;
    item.bcid = 12'h123;
    item.counts[0] = 7'd2;
    item.counts[2] = 7'd1;
    item.counts[5] = 7'd3;
    add_event(item);
    slot_cycles.delete();
    wait_idle(200, "order");
    check(slot_cycles.size() == 8 && slot_cycles[7] - slot_cycles[0] == 7, "order: slots not in consecutive cycles");
    begin
      int order [6];
      order = '{0, 2, 5, 0, 5, 5};
      for (int i = 0; i < 6; i++) begin
        check(written[i + 1][23:19] == 5'(order[i]), $sformatf("order: word %0d from column %0d", i, written[i + 1][23:19]));
      end
    end
    compare_frames("order");

    // Single-word frames for the CRC vectors: header 32'h00000000 alone
    item = '0;
    add_event(item);
    wait_idle(200, "crc");
    check(written[1][15:0] == 16'h84C0, $sformatf("crc: trailer CRC %04h of header 0", written[1][15:0]));
    compare_frames("crc");

    // Flags, overflow, discards and skips, a full 127-word column
    item = '0;
    item.tag = 8'hFE;
    item.bcid = 12'hFFF;
    item.counts[3] = 7'd127;
    item.counts[1] = 7'd5;
    item.discards[3] = 7'd4;
    item.skips[3] = 7'd2;
    item.skips[0] = 7'd9;
    item.overflow = 6'b101001;
    item.flags = 4'b1111;
    add_event(item);
    wait_idle(400, "flags");
    compare_frames("flags");

    // Random events against a slow and stalling link
    for (int round = 0; round < 4; round++) begin
      drain_every = 1 + round * 2;
      for (int n = 0; n < 150; n++) begin
        item = '0;
        item.tag = 8'(n + 16 * round);
        item.bcid = 12'($urandom);
        for (int c = 0; c < NC; c++) begin
          item.counts[c] = ($urandom % 4 == 0) ? 7'd0 : 7'($urandom % 9);
          item.discards[c] = ($urandom % 8 == 0) ? 7'($urandom % 4) : 7'd0;
          item.skips[c] = ($urandom % 10 == 0) ? 7'(1 + $urandom % 5) : 7'd0;
        end
        item.overflow = 6'($urandom);
        item.flags = 4'($urandom);
        add_event(item);
      end
      for (int t = 0; t < 300; t++) begin
        cycles(20);
        link_stopped = ($urandom % 5 == 0);
      end
      link_stopped = 0;
      wait_idle(40000, "random");
      compare_frames($sformatf("random round %0d", round));
    end
    check(peak_level == GEARBOX_DEPTH, $sformatf("gearbox peak level %0d, credits not used up", peak_level));
    $display("readout_tb: %0d frames, %0d hit words, gearbox peak level %0d", event_wr, word_serial, peak_level);

    if (errors == 0) begin
      $display("readout_tb PASS");
    end else begin
      $display("readout_tb FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("readout_tb FAIL: watchdog");
    $finish;
  end

endmodule
