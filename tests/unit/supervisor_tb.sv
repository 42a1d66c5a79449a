// Unit bench for the supervisor: directed record classes and a random run with word accounting
`timescale 1ns/1ps

module supervisor_tb
  import roc_pkg::*;
#(
  parameter int EVENT_DEPTH = 32
);

  localparam int NC = NUM_COLUMNS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;
  int   errors = 0;
  int   now = 0;

  always #4.3475 clk = ~clk;

  always @(posedge clk) begin
    now <= now + 1;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Design under test
  logic [NC-1:0]                    status_rd_en;
  logic [NC-1:0][15:0]              status_rd_data;
  logic [NC-1:0]                    status_rd_valid;
  logic [NC-1:0][STATUS_ADDR_BITS:0] status_rd_level;
  logic                             trig_rd_en;
  logic [TRIGGER_BITS-1:0]          trig_rd_data;
  logic                             trig_empty;
  logic [NUMBER_BITS-1:0]           issued = '0;
  logic [NC-1:0]                    column_enable = '1;
  logic [15:0]                      timeout = 16'd1000;
  logic                             head_ready;
  logic [TAG_BITS-1:0]              head_tag;
  logic [BCID_BITS-1:0]             head_bcid;
  logic [NC-1:0][COUNT_BITS-1:0]    head_counts;
  logic [NC-1:0][COUNT_BITS-1:0]    head_discards;
  logic [NC-1:0]                    head_overflow;
  logic [3:0]                       head_flags;
  logic [NC-1:0]                    head_reported;
  logic                             drain_take = 1'b0;
  logic                             drain_done = 1'b0;
  logic [NC-1:0]                    skip_valid;
  logic [NC-1:0][COUNT_BITS-1:0]    skip_count;
  logic [5:0]                       occupancy;
  logic                             table_full;
  logic [NC-1:0]                    late_record;
  logic [NC-1:0]                    error_record;
  logic                             lost_alloc;
  logic                             timeout_close;

  supervisor #(.EVENT_DEPTH(EVENT_DEPTH)) u_dut (.*);

  // Status FIFO model: data two edges after the read request, level after the read edge.
  // Ring buffers stand in for queues, which the simulator mishandles in arrays.
  localparam int RING = 4096;

  logic [15:0] status_mem [NC][RING];
  int          status_wr [NC];
  int          status_rd [NC];
  logic [NC-1:0]       status_stage_valid = '0;
  logic [NC-1:0][15:0] status_stage_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < NC; c++) begin
        status_rd[c] = status_wr[c];
      end
      status_stage_valid <= '0;
      status_rd_valid <= '0;
      status_rd_level <= '0;
    end else begin
      for (int c = 0; c < NC; c++) begin
        logic [15:0] word;
        word = '0;
        if (status_rd_en[c]) begin
          if (status_rd[c] == status_wr[c]) begin
            errors++;
            $display("ERROR %0t: column %0d read from an empty status FIFO", $time, c);
          end else begin
            word = status_mem[c][status_rd[c] % RING];
            status_rd[c]++;
          end
        end
        status_stage_valid[c] <= status_rd_en[c];
        status_stage_data[c] <= word;
        status_rd_valid[c] <= status_stage_valid[c];
        status_rd_data[c] <= status_stage_data[c];
        status_rd_level[c] <= 9'(status_wr[c] - status_rd[c]);
      end
    end
  end

  // Trigger FIFO model, show-ahead
  logic [TRIGGER_BITS-1:0] trigger_queue [$];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_queue.delete();
      trig_empty <= 1'b1;
      trig_rd_data <= '0;
    end else begin
      if (trig_rd_en) begin
        check(trigger_queue.size() != 0, "trigger FIFO popped while empty");
        if (trigger_queue.size() != 0) begin
          void'(trigger_queue.pop_front());
        end
      end
      trig_empty <= trigger_queue.size() == 0;
      trig_rd_data <= (trigger_queue.size() != 0) ? trigger_queue[0] : '0;
    end
  end

  // Data FIFO model: one tag per word. Discards and skips only move the read pointer, as in
  // the column FIFO, and commute with each other; drains read and check every word.
  logic [7:0] data_mem [NC][RING];
  int         data_wr [NC];
  int         data_rd [NC];

  function automatic int data_size(input int column);
    return data_wr[column] - data_rd[column];
  endfunction

  task automatic skip_words(input int column, input int count, input string why);
    if (data_size(column) < count) begin
      errors++;
      $display("ERROR %0t: column %0d %s of %0d words finds %0d in the data FIFO", $time, column, why, count, data_size(column));
      data_rd[column] = data_wr[column];
    end else begin
      data_rd[column] += count;
    end
  endtask

  task automatic consume(input int column, input int count, input logic [7:0] tag, input string why);
    for (int i = 0; i < count; i++) begin
      if (data_size(column) == 0) begin
        errors++;
        $display("ERROR %0t: column %0d %s of %0d words finds the data FIFO empty", $time, column, why, count);
        return;
      end
      begin
        logic [7:0] word_tag;
        word_tag = data_mem[column][data_rd[column] % RING];
        data_rd[column]++;
        if (word_tag != tag) begin
          errors++;
          $display("ERROR %0t: column %0d %s takes a word of tag %02h, expected %02h", $time, column, why, word_tag, tag);
        end
      end
    end
  endtask

  // Expected events
  typedef struct packed {
    logic            check_counts;
    logic [NC-1:0]   discard_care;
    logic [3:0]      flags_care;
    logic [3:0]      flags;
    logic [NC-1:0][7:0] counts;
    logic [NC-1:0][7:0] discards;
    logic [11:0]     bcid;
    logic            bcid_care;
  } expect_t;

  expect_t expected [int];

  // Arbiter model
  bit   hold_take = 0;
  bit   hold_done = 0;
  int   drain_gap = 2;
  bit   draining = 0;
  int   drain_timer = 0;
  int   taken_events = 0;
  logic [15:0] next_number;
  logic [15:0] drain_number;
  logic [7:0]  drain_tag;
  logic [NC-1:0][COUNT_BITS-1:0] drain_counts;
  int   frames_lost = 0;
  int   frames_timeout = 0;
  int   frames_late = 0;
  int   frames_full = 0;

  // Pulse counts
  int   late_pulses = 0;
  int   error_pulses = 0;
  int   lost_pulses = 0;
  int   timeout_pulses = 0;
  int   skip_events = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      drain_take = 1'b0;
      drain_done = 1'b0;
      draining = 0;
    end else begin
      drain_take = 1'b0;
      drain_done = 1'b0;

      for (int c = 0; c < NC; c++) begin
        if (skip_valid[c]) begin
          skip_events++;
          skip_words(c, int'(skip_count[c]), "skip");
        end
        if (late_record[c]) late_pulses++;
        if (error_record[c]) error_pulses++;
      end
      if (lost_alloc) lost_pulses++;
      if (timeout_close) timeout_pulses++;

      if (draining) begin
        if (drain_timer > 0) begin
          drain_timer--;
        end else if (!hold_done) begin
          drain_done = 1'b1;
          draining = 0;
          for (int c = 0; c < NC; c++) begin
            consume(c, int'(drain_counts[c]), drain_tag, "drain");
          end
        end
      end else if (head_ready && !hold_take) begin
        drain_take = 1'b1;
        draining = 1;
        check(head_tag == next_number[7:0], $sformatf("took tag %02h, expected %02h", head_tag, next_number[7:0]));
        drain_number = next_number;
        next_number = next_number + 1'b1;
        taken_events++;
        drain_tag = head_tag;
        drain_counts = head_counts;
        drain_timer = drain_gap;
        for (int c = 0; c < NC; c++) begin
          drain_timer += int'(head_counts[c]);
          check(head_counts[c] == 0 || head_reported[c], $sformatf("tag %02h column %0d has words but no report", head_tag, c));
          skip_words(c, int'(head_discards[c]), "discard");
        end
        if (head_flags[FLAG_LOST]) frames_lost++;
        if (head_flags[FLAG_TIMEOUT]) frames_timeout++;
        if (head_flags[FLAG_LATE]) frames_late++;
        if (head_flags[FLAG_TABLE_FULL]) frames_full++;
        check_expected();
      end
    end
  end

  task automatic check_expected();
    expect_t entry;
    int      key;
    key = int'(drain_number);
    if (!expected.exists(key)) begin
      return;
    end
    entry = expected[key];
    if (entry.bcid_care) begin
      check(head_bcid == entry.bcid, $sformatf("tag %02h BCID %03h, expected %03h", head_tag, head_bcid, entry.bcid));
    end
    check((head_flags & entry.flags_care) == (entry.flags & entry.flags_care),
          $sformatf("tag %02h flags %b, expected %b under %b", head_tag, head_flags, entry.flags, entry.flags_care));
    for (int c = 0; c < NC; c++) begin
      if (entry.check_counts) begin
        check(8'(head_counts[c]) == entry.counts[c],
              $sformatf("tag %02h column %0d count %0d, expected %0d", head_tag, c, head_counts[c], entry.counts[c]));
      end
      if (entry.discard_care[c]) begin
        check(8'(head_discards[c]) == entry.discards[c],
              $sformatf("tag %02h column %0d discards %0d, expected %0d", head_tag, c, head_discards[c], entry.discards[c]));
      end
    end
    expected.delete(key);
  endtask

  // Stimulus
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Each phase starts from a chip reset, since it sets the trigger numbers anew
  task automatic reset_all(input logic [15:0] base);
    rst_n = 1'b0;
    core_rst_n = 1'b0;
    issued = base;
    hold_take = 0;
    hold_done = 0;
    drain_gap = 2;
    next_number = base;
    expected.delete();
    for (int c = 0; c < NC; c++) begin
      data_rd[c] = data_wr[c];
    end
    cycles(3);
    rst_n = 1'b1;
    core_rst_n = 1'b1;
    cycles(3);
    late_pulses = 0;
    error_pulses = 0;
    lost_pulses = 0;
    timeout_pulses = 0;
    skip_events = 0;
    taken_events = 0;
    frames_lost = 0;
    frames_timeout = 0;
    frames_late = 0;
    frames_full = 0;
  endtask

  task automatic trigger(input logic [11:0] bcid);
    trigger_queue.push_back({issued, bcid});
    issued = issued + 1'b1;
  endtask

  task automatic trigger_lost();
    issued = issued + 1'b1;
  endtask

  task automatic record(input int column, input logic [15:0] number, input int count, input bit overflow);
    for (int i = 0; i < count; i++) begin
      data_mem[column][data_wr[column] % RING] = number[7:0];
      data_wr[column]++;
    end
    status_mem[column][status_wr[column] % RING] = {number[7:0], 7'(count), overflow};
    status_wr[column]++;
  endtask

  task automatic expect_event(input logic [15:0] number, input int counts [NC], input logic [3:0] flags,
                              input logic [3:0] flags_care);
    expect_t entry;
    entry = '0;
    entry.check_counts = 1;
    entry.flags = flags;
    entry.flags_care = flags_care;
    for (int c = 0; c < NC; c++) begin
      entry.counts[c] = 8'(counts[c]);
    end
    expected[int'(number)] = entry;
  endtask

  task automatic expect_discard(input logic [15:0] number, input int column, input int count);
    expect_t entry;
    entry = expected.exists(int'(number)) ? expected[int'(number)] : '0;
    entry.discard_care[column] = 1'b1;
    entry.discards[column] = 8'(count);
    expected[int'(number)] = entry;
  endtask

  task automatic expect_bcid(input logic [15:0] number, input logic [11:0] bcid);
    expect_t entry;
    entry = expected.exists(int'(number)) ? expected[int'(number)] : '0;
    entry.bcid_care = 1'b1;
    entry.bcid = bcid;
    expected[int'(number)] = entry;
  endtask

  task automatic wait_idle(input int limit, input string phase);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit empty;
      empty = occupancy == 0 && !draining && trigger_queue.size() == 0;
      for (int c = 0; c < NC; c++) begin
        empty = empty && status_wr[c] == status_rd[c];
      end
      if (empty) begin
        cycles(12);
        break;
      end
      cycles(1);
      waited++;
    end
    check(waited < limit, {phase, ": table did not drain"});
    for (int c = 0; c < NC; c++) begin
      check(data_size(c) == 0, $sformatf("%s: column %0d keeps %0d words", phase, c, data_size(c)));
    end
    check(expected.num() == 0, $sformatf("%s: %0d expected events never drained", phase, expected.num()));
  endtask

  function automatic int counts_of(input int pattern, input int column);
    return (pattern >> (4 * column)) & 15;
  endfunction

  // Directed phases
  task automatic phase_basic();
    int counts [NC];
    logic [15:0] first;
    reset_all(16'h0010);
    first = issued;
    for (int t = 0; t < 4; t++) begin
      trigger(12'(16'h100 + t));
    end
    cycles(5);
    for (int t = 0; t < 4; t++) begin
      for (int c = 0; c < NC; c++) begin
        counts[c] = (t + c) % 4;
        record(c, first + 16'(t), counts[c], c == 2 && t == 1);
      end
      expect_event(first + 16'(t), counts, 4'b0000, 4'b1111);
      expect_bcid(first + 16'(t), 12'(16'h100 + t));
    end
    wait_idle(2000, "basic");
    check(taken_events == 4, $sformatf("basic: %0d events taken", taken_events));
    check(late_pulses == 0 && error_pulses == 0 && lost_pulses == 0 && timeout_pulses == 0, "basic: unexpected pulses");
  endtask

  // A closed entry takes a late record as discards; a draining one and a freed one skip it at once
  task automatic phase_late();
    int counts [NC];
    logic [15:0] first;
    reset_all(16'h0200);
    timeout = 16'd60;
    first = issued;
    hold_take = 1;
    trigger(12'h001);
    cycles(4);
    for (int c = 0; c < NC - 1; c++) begin
      record(c, first, 2, 0);
      counts[c] = 2;
    end
    counts[NC-1] = 0;
    expect_event(first, counts, 4'b0110, 4'b1111);
    expect_discard(first, NC - 1, 3);
    cycles(80);
    check(occupancy == 1 && head_ready, "late: entry not closed by timeout");
    record(NC - 1, first, 3, 0);
    cycles(20);
    check(late_pulses == 1, "late: stored late record not counted");
    hold_take = 0;
    cycles(30);

    // Late record while its entry drains
    trigger(12'h002);
    cycles(4);
    for (int c = 0; c < NC; c++) begin
      if (c != 4) record(c, first + 1'b1, 1, 0);
      counts[c] = (c == 4) ? 0 : 1;
    end
    expect_event(first + 1'b1, counts, 4'b0100, 4'b1111);
    hold_done = 1;
    cycles(80);
    check(draining, "late: second entry not draining");
    record(4, first + 1'b1, 5, 0);
    cycles(20);
    check(skip_events == 1, "late: record for a draining entry not skipped");
    hold_done = 0;
    cycles(10);

    // Late record after its entry has left the table
    trigger(12'h003);
    cycles(4);
    for (int c = 0; c < NC; c++) begin
      if (c != 3) record(c, first + 2'd2, 1, 0);
      counts[c] = (c == 3) ? 0 : 1;
    end
    expect_event(first + 2'd2, counts, 4'b0100, 4'b1111);
    cycles(100);
    check(occupancy == 0, "late: third entry not freed");
    record(3, first + 2'd2, 4, 0);
    cycles(20);
    check(skip_events == 2, "late: record for a freed entry not skipped");
    wait_idle(2000, "late");
    check(late_pulses == 3, $sformatf("late: %0d late pulses", late_pulses));
    check(timeout_pulses == 3, $sformatf("late: %0d timeout pulses", timeout_pulses));
    timeout = 16'd1000;
  endtask

  // Records ahead of allocation wait; a full table delays allocation and flags the next event
  task automatic phase_ahead_full();
    int counts [NC];
    logic [15:0] first;
    reset_all(16'h1000);
    first = issued;
    hold_take = 1;
    for (int t = 0; t < EVENT_DEPTH; t++) begin
      trigger(12'(t));
    end
    cycles(EVENT_DEPTH + 5);
    check(table_full && occupancy == 6'(EVENT_DEPTH), $sformatf("full: occupancy %0d", occupancy));
    trigger(12'hABC);
    for (int c = 0; c < NC; c++) begin
      counts[c] = c;
      record(c, first, 0, 0);
    end
    for (int t = 1; t < EVENT_DEPTH; t++) begin
      for (int c = 0; c < NC; c++) begin
        record(c, first + 16'(t), 0, 0);
      end
    end
    for (int c = 0; c < NC; c++) begin
      record(c, first + 16'(EVENT_DEPTH), c, 0);
    end
    expect_event(first + 16'(EVENT_DEPTH), counts, 4'b0001, 4'b1111);
    expect_bcid(first + 16'(EVENT_DEPTH), 12'hABC);
    cycles(400);
    check(table_full, "full: table not full while held");
    hold_take = 0;
    wait_idle(4000, "ahead");
    check(frames_full == 1, $sformatf("full: %0d frames with the table-full flag", frames_full));
    check(late_pulses == 0 && error_pulses == 0, "ahead: unexpected late or error records");
  endtask

  // Duplicate and future records wait for the column's counted words, then skip
  task automatic phase_errors();
    int counts [NC];
    logic [15:0] first;
    reset_all(16'h0300);
    first = issued;
    hold_take = 1;
    trigger(12'h010);
    trigger(12'h011);
    cycles(4);
    for (int c = 0; c < NC; c++) begin
      counts[c] = 2;
      record(c, first, 2, 0);
    end
    expect_event(first, counts, 4'b0000, 4'b1111);

    // Duplicate of column 2 and future of column 1
    record(2, first, 3, 0);
    record(1, first + 16'd40, 4, 0);
    for (int c = 0; c < NC; c++) begin
      counts[c] = 1;
      record(c, first + 1'b1, 1, 0);
    end
    expect_event(first + 1'b1, counts, 4'b0000, 4'b1111);
    cycles(100);
    check(error_pulses == 0, "errors: an error record was released before its column drained");
    check(skip_events == 0, "errors: a skip came before the column drained");
    hold_take = 0;
    wait_idle(2000, "errors");
    check(error_pulses == 2, $sformatf("errors: %0d error pulses", error_pulses));
    check(skip_events == 2, $sformatf("errors: %0d skips", skip_events));

    // A duplicate with no counted words left skips at once
    trigger(12'h012);
    cycles(4);
    for (int c = 0; c < NC; c++) begin
      counts[c] = (c == 0) ? 0 : 1;
      record(c, first + 2'd2, counts[c], 0);
    end
    hold_take = 1;
    record(0, first + 2'd2, 2, 0);
    expect_event(first + 2'd2, counts, 4'b0000, 4'b1111);
    cycles(40);
    check(error_pulses == 3, "errors: duplicate of an empty report not released at once");
    hold_take = 0;
    wait_idle(2000, "errors");
  endtask

  // Triggers lost at the full FIFO become lost entries; their records are discarded
  task automatic phase_lost();
    int counts [NC];
    logic [15:0] first;
    reset_all(16'h0400);
    first = issued;
    trigger(12'h020);
    trigger(12'h021);
    trigger_lost();
    trigger_lost();
    trigger(12'h024);
    cycles(10);
    for (int t = 0; t < 5; t++) begin
      for (int c = 0; c < NC; c++) begin
        counts[c] = (t == 2 || t == 3) ? 0 : 1;
        record(c, first + 16'(t), 1, 0);
      end
      if (t == 2 || t == 3) begin
        // Records of a lost trigger are late, so the late flag depends on the drain time
        expect_event(first + 16'(t), counts, 4'b1000, 4'b1101);
        expect_bcid(first + 16'(t), 12'h000);
      end else begin
        expect_event(first + 16'(t), counts, 4'b0000, 4'b1111);
        expect_bcid(first + 16'(t), 12'(16'h020 + t));
      end
    end
    wait_idle(2000, "lost");
    check(lost_pulses == 2, $sformatf("lost: %0d lost allocations", lost_pulses));
    check(frames_lost == 2, $sformatf("lost: %0d lost frames", frames_lost));
    check(taken_events == 5, $sformatf("lost: %0d events", taken_events));
  endtask

  // After reset the table starts at the first trigger that arrives; older records are late
  task automatic phase_first();
    int counts [NC];
    logic [15:0] first;
    reset_all(16'h0500);
    trigger_lost();
    trigger_lost();
    first = issued;
    next_number = first;
    cycles(10);
    for (int c = 0; c < NC; c++) begin
      record(c, first - 2'd2, 1, 0);
      record(c, first - 1'b1, 2, 0);
    end
    cycles(60);
    check(late_pulses == 2 * NC, $sformatf("first: %0d late pulses before the first trigger", late_pulses));
    trigger(12'h055);
    cycles(4);
    for (int c = 0; c < NC; c++) begin
      counts[c] = c + 1;
      record(c, first, c + 1, 0);
    end
    expect_event(first, counts, 4'b0000, 4'b1111);
    expect_bcid(first, 12'h055);
    wait_idle(2000, "first");
    check(taken_events == 1, "first: first trigger not drained");
  endtask

  // A disabled column is not waited for; a lower timeout closes every older entry at once
  task automatic phase_config();
    int counts [NC];
    logic [15:0] first;
    reset_all(16'h0600);
    first = issued;
    column_enable = 6'b011111;
    trigger(12'h061);
    cycles(4);
    for (int c = 0; c < NC - 1; c++) begin
      counts[c] = 1;
      record(c, first, 1, 0);
    end
    counts[NC-1] = 0;
    expect_event(first, counts, 4'b0000, 4'b1111);
    wait_idle(500, "enable");
    column_enable = '1;

    for (int t = 1; t <= 5; t++) begin
      trigger(12'(16'h061 + t));
      cycles(3);
      for (int c = 1; c < NC; c++) begin
        counts[c] = 1;
        record(c, first + 16'(t), 1, 0);
      end
      counts[0] = 0;
      expect_event(first + 16'(t), counts, 4'b0100, 4'b1101);
    end
    cycles(100);
    check(occupancy == 5 && !head_ready, "timeout: entries closed before the timeout");
    timeout = 16'd50;
    cycles(4);
    check(timeout_pulses == 1, $sformatf("timeout: %0d close pulses", timeout_pulses));
    for (int t = 1; t <= 5; t++) begin
      record(0, first + 16'(t), 2, 0);
    end
    wait_idle(1000, "timeout");
    check(frames_timeout == 5, $sformatf("timeout: %0d frames closed by timeout", frames_timeout));
    check(late_pulses == 5, $sformatf("timeout: %0d late records", late_pulses));
    timeout = 16'd1000;
  endtask

  // Random traffic with late, duplicate and future records, lost triggers and slow drains
  typedef struct {
    int          time_due;
    logic [15:0] number;
    int          count;
  } scheduled_t;

  scheduled_t schedule_mem [NC][RING];
  int         schedule_wr [NC];
  int         schedule_rd [NC];

  task automatic schedule(input int column, input scheduled_t item);
    schedule_mem[column][schedule_wr[column] % RING] = item;
    schedule_wr[column]++;
  endtask

  task automatic deliver_due();
    for (int c = 0; c < NC; c++) begin
      while (schedule_rd[c] != schedule_wr[c] && schedule_mem[c][schedule_rd[c] % RING].time_due <= now) begin
        scheduled_t item;
        item = schedule_mem[c][schedule_rd[c] % RING];
        schedule_rd[c]++;
        record(c, item.number, item.count, 0);
      end
    end
  endtask

  task automatic phase_random(input logic [15:0] base, input int triggers, input int seed, input bit fill);
    int column_free [NC];
    int errors_sent;
    int futures_sent;
    int lost_sent;
    int lag;
    reset_all(base);
    errors_sent = 0;
    futures_sent = 0;
    lost_sent = 0;
    void'($urandom(seed));
    timeout = 16'd300;
    for (int c = 0; c < NC; c++) begin
      schedule_rd[c] = schedule_wr[c];
      column_free[c] = now;
    end
    for (int t = 0; t < triggers; t++) begin
      logic [15:0] number;
      number = issued;
      if (t > 0 && t < triggers - 3 && $urandom % 40 == 0) begin
        trigger_lost();
        lost_sent++;
      end else begin
        trigger(12'($urandom % 4096));
      end
      for (int c = 0; c < NC; c++) begin
        scheduled_t item;
        lag = 30 + $urandom % 120;
        if ($urandom % 25 == 0) lag = 250 + $urandom % 200;
        item.time_due = (now + lag > column_free[c]) ? now + lag : column_free[c] + 1;
        item.number = number;
        item.count = $urandom % 5;
        column_free[c] = item.time_due;
        schedule(c, item);
        if ($urandom % 80 == 0) begin
          item.time_due = column_free[c] + 1;
          item.count = 1 + $urandom % 3;
          column_free[c] = item.time_due;
          schedule(c, item);
          errors_sent++;
        end else if ($urandom % 120 == 0) begin
          item.time_due = column_free[c] + 1;
          item.number = number + 16'd120;
          futures_sent++;
          item.count = 1 + $urandom % 3;
          column_free[c] = item.time_due;
          schedule(c, item);
          errors_sent++;
        end
      end
      drain_gap = 1 + $urandom % 6;
      hold_take = ($urandom % 30 == 0) || (fill && t % 150 >= 100 && t % 150 < 100 + EVENT_DEPTH + 8);
      for (int wait_cycles = 5 + $urandom % 40; wait_cycles > 0; wait_cycles--) begin
        cycles(1);
        deliver_due();
      end
    end
    hold_take = 0;
    while (1) begin
      bit pending;
      pending = 0;
      for (int c = 0; c < NC; c++) begin
        pending = pending || schedule_rd[c] != schedule_wr[c];
      end
      if (!pending) break;
      cycles(1);
      deliver_due();
    end
    wait_idle(20000, "random");
    check(taken_events == triggers, $sformatf("random: %0d of %0d events taken", taken_events, triggers));
    check(lost_pulses == lost_sent && frames_lost == lost_sent, $sformatf("random: %0d lost pulses, %0d lost frames, %0d lost triggers",
          lost_pulses, frames_lost, lost_sent));
    // A repeated record whose entry has already left the table is late, not a duplicate
    check(error_pulses <= errors_sent && error_pulses >= futures_sent,
          $sformatf("random: %0d error pulses for %0d repeated and %0d future records", error_pulses, errors_sent - futures_sent, futures_sent));
    check(frames_full != 0 || !fill, "random: the table never filled");
    $display("random base %04h: %0d events, %0d lost, %0d timeouts, %0d late records, %0d late frames, %0d table-full frames, %0d error records, %0d skips",
             base, taken_events, lost_sent, timeout_pulses, late_pulses, frames_late, frames_full, error_pulses, skip_events);
  endtask

  // A late record meets the take, the close or the free in every cycle around it
  task automatic phase_same_cycle();
    int counts [NC];
    logic [15:0] number;
    for (int offset = 0; offset < 10; offset++) begin
      reset_all(16'h0700 + 16'(offset));
      timeout = 16'd40;
      number = issued;
      hold_take = 1;
      trigger(12'h070);
      cycles(4);
      for (int c = 1; c < NC; c++) begin
        record(c, number, 1, 0);
      end
      cycles(60);
      record(0, number, 2, 0);
      cycles(offset);
      hold_take = 0;
      wait_idle(1000, $sformatf("take offset %0d", offset));
      check(late_pulses == 1, $sformatf("take offset %0d: %0d late pulses", offset, late_pulses));

      reset_all(16'h0800 + 16'(offset));
      timeout = 16'd40;
      number = issued;
      trigger(12'h080);
      cycles(4);
      for (int c = 1; c < NC; c++) begin
        record(c, number, 1, 0);
      end
      cycles(30 + offset);
      record(0, number, 3, 0);
      wait_idle(1000, $sformatf("close offset %0d", offset));

      reset_all(16'h0900 + 16'(offset));
      timeout = 16'd40;
      number = issued;
      drain_gap = 20;
      trigger(12'h090);
      cycles(4);
      for (int c = 1; c < NC; c++) begin
        record(c, number, 1, 0);
      end
      cycles(40 + 3 * offset);
      record(0, number, 2, 0);
      wait_idle(1000, $sformatf("free offset %0d", offset));
      check(late_pulses == 1, $sformatf("free offset %0d: %0d late pulses", offset, late_pulses));
    end
    timeout = 16'd1000;
  endtask

  initial begin
    $display("supervisor_tb: EVENT_DEPTH %0d", EVENT_DEPTH);
    phase_basic();
    phase_late();
    phase_ahead_full();
    phase_errors();
    phase_lost();
    phase_first();
    phase_config();
    phase_same_cycle();
    phase_random(16'h2000, 300, 1, 0);
    phase_random(16'hFF80, 400, 2, 1);
    if (errors == 0) begin
      $display("supervisor_tb PASS");
    end else begin
      $display("supervisor_tb FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("supervisor_tb FAIL: watchdog");
    $finish;
  end

endmodule
