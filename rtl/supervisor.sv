// Event table, record handling, allocation and close
//
// We allocate one table entry per trigger, in trigger order, from the trigger FIFO, and
// make lost entries for trigger numbers that never reached it, up to the next trigger or
// up to the number that a lost marker carries. Each column fetches one
// record at a time from its status FIFO, extends its tag to a 16-bit trigger number,
// looks up the entry one cycle ahead and classes the record in the next cycle against
// the entry's present flags. Entries close when every enabled column has reported or
// their timeout expires, and the arbiter drains them from the oldest one.
module supervisor
  import roc_pkg::*;
#(
  parameter int EVENT_DEPTH = roc_pkg::EVENT_DEPTH
) (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        core_rst_n,
  input  logic                                        scan_en,

  // Status FIFOs
  output logic [NUM_COLUMNS-1:0]                      status_rd_en,
  input  logic [NUM_COLUMNS-1:0][15:0]                status_rd_data,
  input  logic [NUM_COLUMNS-1:0]                      status_rd_valid,
  input  logic [NUM_COLUMNS-1:0][STATUS_ADDR_BITS:0]  status_rd_level,

  // Trigger FIFO
  output logic                                        trig_rd_en,
  input  logic [TRIGGER_BITS-1:0]                     trig_rd_data,
  input  logic                                        trig_empty,
  input  logic [NUMBER_BITS-1:0]                      issued,

  // Configuration
  input  logic [NUM_COLUMNS-1:0]                      column_enable,
  input  logic [15:0]                                 timeout,

  // Arbiter
  output logic                                        head_ready,
  output logic [TAG_BITS-1:0]                         head_tag,
  output logic [BCID_BITS-1:0]                        head_bcid,
  output logic [NUM_COLUMNS-1:0][COUNT_BITS-1:0]      head_counts,
  output logic [NUM_COLUMNS-1:0][COUNT_BITS-1:0]      head_discards,
  output logic [NUM_COLUMNS-1:0]                      head_overflow,
  output logic [3:0]                                  head_flags,
  output logic [NUM_COLUMNS-1:0]                      head_reported,
  input  logic                                        drain_take,
  input  logic                                        drain_done,
  output logic [NUM_COLUMNS-1:0]                      skip_valid,
  output logic [NUM_COLUMNS-1:0][COUNT_BITS-1:0]      skip_count,

  // Status and events
  output logic [5:0]                                  occupancy,
  output logic                                        table_full,
  output logic [NUM_COLUMNS-1:0]                      late_record,
  output logic [NUM_COLUMNS-1:0]                      error_record,
  output logic                                        lost_alloc,
  output logic                                        timeout_close
);

  // Checks wait for a reset that the simulation has seen, since a two-state run from a random
  // start may hold the reset low from time zero without the edge that would apply it.
  bit reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  localparam int INDEX_BITS = $clog2(EVENT_DEPTH);
  localparam int LIVE_BITS = $clog2(EVENT_DEPTH + 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(EVENT_DEPTH - 1);
  localparam logic [LIVE_BITS-1:0] DEPTH = LIVE_BITS'(EVENT_DEPTH);
  localparam logic [NUMBER_BITS-1:0] TAG_WINDOW = 16'd128;

  // Table pointers
  logic                   started;
  logic [15:0]            cycle;
  logic [NUMBER_BITS-1:0] head;
  logic [NUMBER_BITS-1:0] alloc;
  logic [INDEX_BITS-1:0]  head_index;
  logic [INDEX_BITS-1:0]  alloc_index;
  logic [LIVE_BITS-1:0]   live;
  logic                   full_seen;
  logic                   freed_last;

  // Entry state, padded with empty slots to a power of two so that every index reads a defined value
  localparam int SLOTS = 1 << INDEX_BITS;

  logic [SLOTS-1:0]                            entry_valid;
  logic [SLOTS-1:0]                            entry_closed;
  logic [SLOTS-1:0]                            entry_taken;
  logic [SLOTS-1:0]                            entry_lost;
  logic [SLOTS-1:0]                            entry_timed_out;
  logic [SLOTS-1:0]                            entry_table_full;
  logic [SLOTS-1:0]                            entry_timeout_close;
  logic [BCID_BITS-1:0]                        entry_bcid [SLOTS];
  logic [NUM_COLUMNS-1:0]                      entry_reported [SLOTS];
  logic [NUM_COLUMNS-1:0]                      entry_late [SLOTS];
  logic [NUM_COLUMNS-1:0]                      entry_overflow [SLOTS];
  logic [NUM_COLUMNS-1:0]                      entry_holds [SLOTS];
  logic [NUM_COLUMNS-1:0][COUNT_BITS-1:0]      entry_words [SLOTS];

  // Record paths
  logic [NUM_COLUMNS-1:0]                      fetch;
  logic [NUM_COLUMNS-1:0]                      column_busy;
  logic [NUM_COLUMNS-1:0]                      record_valid;
  logic [NUM_COLUMNS-1:0][COUNT_BITS-1:0]      record_count;
  logic [NUM_COLUMNS-1:0]                      record_overflow;
  logic [NUMBER_BITS-1:0]                      record_number [NUM_COLUMNS];
  logic [NUMBER_BITS-1:0]                      last [NUM_COLUMNS];
  logic [NUM_COLUMNS-1:0]                      fresh;
  logic [NUM_COLUMNS-1:0]                      enable_last;
  logic [NUM_COLUMNS-1:0]                      enable_rise;
  logic [NUM_COLUMNS-1:0]                      lookup_ok;
  logic [NUM_COLUMNS-1:0]                      lookup_older;
  logic [NUM_COLUMNS-1:0]                      lookup_in_table;
  logic [NUM_COLUMNS-1:0]                      lookup_at_head;
  logic [NUM_COLUMNS-1:0]                      lookup_future;
  logic [INDEX_BITS-1:0]                       lookup_index [NUM_COLUMNS];
  logic [NUM_COLUMNS-1:0]                      error_held;
  logic [NUM_COLUMNS-1:0]                      error_future;
  logic [NUM_COLUMNS-1:0]                      column_holds;
  logic [NUM_COLUMNS-1:0]                      pop;
  logic [NUM_COLUMNS-1:0]                      count_write;
  logic [NUM_COLUMNS-1:0]                      late_write;
  logic [NUM_COLUMNS-1:0]                      skip_now;
  logic [NUM_COLUMNS-1:0]                      late_now;

  // Allocation
  logic                   trig_marker;
  logic [NUMBER_BITS-1:0] trig_number;
  logic [BCID_BITS-1:0]   trig_bcid;
  logic                   room;
  logic                   first_alloc;
  logic                   in_order;
  logic                   alloc_real;
  logic                   alloc_skip;
  logic                   allocate;
  logic                   rebase;
  logic [NUMBER_BITS-1:0] seed_base;
  logic [NUMBER_BITS-1:0] seed;

  assign trig_marker = trig_rd_data[TRIGGER_BITS-1];
  assign trig_number = trig_rd_data[TRIGGER_BITS-2:BCID_BITS];
  assign trig_bcid = trig_rd_data[BCID_BITS-1:0];
  assign room = live != DEPTH;
  assign first_alloc = ~started & ~trig_empty;
  assign in_order = trig_number == alloc;
  assign alloc_real = started & ~trig_empty & room & in_order & ~trig_marker;
  assign alloc_skip = started & ~trig_empty & room & (~in_order | trig_marker);
  assign allocate = first_alloc | alloc_real | alloc_skip;
  assign trig_rd_en = first_alloc | (started & ~trig_empty & room & in_order);

  // Until the first allocation, head and alloc follow issued. Every jump of them
  // invalidates the lookups of the next cycle, which only track single steps.
  assign rebase = first_alloc | (~started & (issued != alloc));

  // Last accepted number of a column that has accepted nothing yet
  assign seed_base = first_alloc ? trig_number : issued;
  assign seed = seed_base - TAG_WINDOW;

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    return (index == LAST_INDEX) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started        <= 1'b0;
      cycle          <= '0;
      head           <= '0;
      alloc          <= '0;
      head_index     <= '0;
      alloc_index    <= '0;
      live           <= '0;
      full_seen      <= 1'b0;
      freed_last     <= 1'b0;
      lost_alloc     <= 1'b0;
      timeout_close  <= 1'b0;
    end else begin
      cycle <= cycle + 1'b1;
      started <= started | first_alloc;

      if (!started) begin
        if (first_alloc) begin
          head  <= trig_number;
          alloc <= trig_number + 1'b1;
        end else begin
          head  <= issued;
          alloc <= issued;
        end
      end else begin
        if (drain_done) begin
          head <= head + 1'b1;
        end
        if (allocate) begin
          alloc <= alloc + 1'b1;
        end
      end

      if (drain_done) begin
        head_index <= next_index(head_index);
      end
      if (allocate) begin
        alloc_index <= next_index(alloc_index);
      end
      live <= live + LIVE_BITS'(allocate) - LIVE_BITS'(drain_done);

      full_seen <= (full_seen & ~allocate) | (~trig_empty & ~room);
      freed_last <= drain_done;
      lost_alloc <= alloc_skip;
      timeout_close <= |entry_timeout_close;
    end
  end

  // Entries
  for (genvar e = 0; e < EVENT_DEPTH; e++) begin : g_entry
    logic                   here_alloc;
    logic                   here_head;
    logic [NUM_COLUMNS-1:0] here_count;
    logic [NUM_COLUMNS-1:0] here_late;

    assign here_alloc = allocate & (alloc_index == INDEX_BITS'(e));
    assign here_head = head_index == INDEX_BITS'(e);

    for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_write
      assign here_count[c] = count_write[c] & (lookup_index[c] == INDEX_BITS'(e));
      assign here_late[c] = late_write[c] & (lookup_index[c] == INDEX_BITS'(e));
    end

    event_entry u_entry (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .allocate         (here_alloc),
      .alloc_lost       (alloc_skip),
      .alloc_table_full (full_seen),
      .alloc_bcid       (alloc_skip ? '0 : trig_bcid),
      .cycle            (cycle),
      .column_enable    (column_enable),
      .timeout          (timeout),
      .count_write      (here_count),
      .late_write       (here_late),
      .record_count     (record_count),
      .record_overflow  (record_overflow),
      .take             (drain_take & here_head),
      .free             (drain_done & here_head),
      .valid            (entry_valid[e]),
      .closed           (entry_closed[e]),
      .taken            (entry_taken[e]),
      .lost             (entry_lost[e]),
      .timed_out        (entry_timed_out[e]),
      .table_full       (entry_table_full[e]),
      .bcid             (entry_bcid[e]),
      .reported         (entry_reported[e]),
      .late             (entry_late[e]),
      .overflow         (entry_overflow[e]),
      .words            (entry_words[e]),
      .holds            (entry_holds[e]),
      .timeout_close    (entry_timeout_close[e])
    );
  end

  for (genvar e = EVENT_DEPTH; e < SLOTS; e++) begin : g_empty
    assign entry_valid[e] = 1'b0;
    assign entry_closed[e] = 1'b0;
    assign entry_taken[e] = 1'b0;
    assign entry_lost[e] = 1'b0;
    assign entry_timed_out[e] = 1'b0;
    assign entry_table_full[e] = 1'b0;
    assign entry_timeout_close[e] = 1'b0;
    assign entry_bcid[e] = '0;
    assign entry_reported[e] = '0;
    assign entry_late[e] = '0;
    assign entry_overflow[e] = '0;
    assign entry_holds[e] = '0;
    assign entry_words[e] = '0;
  end

  // Columns with counted words still in the table
  always_comb begin
    column_holds = '0;
    for (int e = 0; e < EVENT_DEPTH; e++) begin
      column_holds = column_holds | entry_holds[e];
    end
  end

  // Record paths, one per column
  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_column
    logic                   busy_next;
    logic [TAG_BITS-1:0]    tag_step;
    logic [NUMBER_BITS-1:0] extended;
    logic [NUMBER_BITS-1:0] distance;
    logic [NUMBER_BITS-1:0] issued_distance;
    logic                   near;
    logic [LIVE_BITS:0]     index_sum;
    logic [INDEX_BITS-1:0]  index;
    logic                   freed_here;
    logic                   older;
    logic                   in_table;
    logic                   active;
    logic                   target_closed;
    logic                   target_taken;
    logic                   marked;
    logic                   counted;
    logic                   late_stored;
    logic                   late_draining;
    logic                   late_older;
    logic                   duplicate;
    logic                   future;
    logic                   release_error;

    // F0: one record in flight or held per column
    assign busy_next = (column_busy[c] & ~pop[c]) | fetch[c];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fetch[c]       <= 1'b0;
        column_busy[c] <= 1'b0;
      end else begin
        fetch[c]       <= ~busy_next & (status_rd_level[c] != '0);
        column_busy[c] <= busy_next;
      end
    end

    assign status_rd_en[c] = fetch[c];

    // R0: head register with the extended number
    assign tag_step = status_rd_data[c][15:RECORD_TAG_LSB] - last[c][TAG_BITS-1:0];
    assign extended = last[c] + NUMBER_BITS'(tag_step);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        record_valid[c] <= 1'b0;
      end else if (status_rd_valid[c]) begin
        record_valid[c] <= 1'b1;
      end else if (pop[c]) begin
        record_valid[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (status_rd_valid[c]) begin
        record_count[c]    <= status_rd_data[c][RECORD_TAG_LSB-1:RECORD_COUNT_LSB];
        record_overflow[c] <= status_rd_data[c][0];
        record_number[c]   <= extended;
      end
    end

    // Lookup against the pointers of this cycle, used in the next one
    assign distance = record_number[c] - head;
    assign issued_distance = record_number[c] - issued;
    assign near = distance[NUMBER_BITS-1:LIVE_BITS] == '0;
    assign index_sum = (LIVE_BITS + 1)'(head_index) + (LIVE_BITS + 1)'(distance[LIVE_BITS-1:0]);
    assign index = (index_sum >= (LIVE_BITS + 1)'(EVENT_DEPTH))
                 ? INDEX_BITS'(index_sum - (LIVE_BITS + 1)'(EVENT_DEPTH))
                 : INDEX_BITS'(index_sum);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lookup_ok[c] <= 1'b0;
      end else begin
        lookup_ok[c] <= record_valid[c] & ~pop[c] & ~rebase;
      end
    end

    always_ff @(posedge clk) begin
      lookup_older[c]    <= distance[NUMBER_BITS-1];
      lookup_in_table[c] <= near & (distance[LIVE_BITS-1:0] < live);
      lookup_at_head[c]  <= distance == '0;
      lookup_future[c]   <= ~issued_distance[NUMBER_BITS-1];
      lookup_index[c]    <= index;
    end

    // R1: class from the lookup, corrected for a free at the last edge, and from the entry
    // flags of this cycle. A take in this same cycle counts as draining, because the arbiter
    // copies the discard counts now. A record whose entry was allocated at the last edge
    // still looks ahead and waits one more cycle.
    assign freed_here = lookup_at_head[c] & freed_last;
    assign older = lookup_older[c] | freed_here;
    assign in_table = lookup_in_table[c] & ~freed_here;
    assign active = record_valid[c] & lookup_ok[c] & ~error_held[c];

    assign target_closed = entry_closed[lookup_index[c]];
    assign target_taken = entry_taken[lookup_index[c]] | (drain_take & (lookup_index[c] == head_index));
    assign marked = entry_reported[lookup_index[c]][c] | entry_late[lookup_index[c]][c];

    assign late_older    = active & older;
    assign counted       = active & in_table & ~target_closed & ~marked;
    assign late_stored   = active & in_table & target_closed & ~target_taken & ~marked;
    assign late_draining = active & in_table & target_closed & target_taken & ~marked;
    assign duplicate     = active & in_table & marked;
    assign future        = active & ~older & ~in_table & lookup_future[c];

    // Duplicate and future records wait until no entry holds counted words of the column
    assign release_error = record_valid[c] & lookup_ok[c] & (error_held[c] | duplicate | future) & ~column_holds[c];

    assign count_write[c] = counted;
    assign late_write[c] = late_stored | late_draining;
    assign late_now[c] = late_older | late_stored | late_draining;
    assign skip_now[c] = late_older | late_draining | release_error;
    assign pop[c] = late_now[c] | counted | release_error;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        error_held[c]   <= 1'b0;
        error_future[c] <= 1'b0;
      end else if (pop[c]) begin
        error_held[c]   <= 1'b0;
        error_future[c] <= 1'b0;
      end else if (duplicate || future) begin
        error_held[c]   <= 1'b1;
        error_future[c] <= future;
      end
    end

    // Last accepted number; future records leave it alone.
    // It runs on the chip reset: the soft reset keeps the trigger numbers and so does the
    // front-end, and a lagging column's old records must still extend to their own numbers.
    // A column is seeded 128 below the first allocation after rst_n. A column enabled again
    // starts 128 below the next allocation, so that a column switched off for a long time
    // does not read its new records against an old number.
    assign enable_rise[c] = column_enable[c] & ~enable_last[c];

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        enable_last[c] <= 1'b1;
      end else begin
        enable_last[c] <= column_enable[c];
      end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        fresh[c] <= 1'b1;
        last[c]  <= '0;
      end else if (enable_rise[c]) begin
        fresh[c] <= ~started & ~first_alloc;
        last[c]  <= started ? alloc - TAG_WINDOW : seed;
      end else if (pop[c] && !(error_future[c] || future)) begin
        fresh[c] <= 1'b0;
        last[c]  <= record_number[c];
      end else if (fresh[c] && !started) begin
        fresh[c] <= ~first_alloc;
        last[c]  <= seed;
      end
    end

    // Skips and events
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        skip_valid[c]   <= 1'b0;
        late_record[c]  <= 1'b0;
        error_record[c] <= 1'b0;
      end else begin
        skip_valid[c]   <= skip_now[c];
        late_record[c]  <= late_now[c];
        error_record[c] <= release_error;
      end
    end

    always_ff @(posedge clk) begin
      skip_count[c] <= record_count[c];
    end
  end

  // Oldest entry
  assign head_ready = entry_valid[head_index] & entry_closed[head_index] & ~entry_taken[head_index];
  assign head_tag = head[TAG_BITS-1:0];
  assign head_bcid = entry_bcid[head_index];
  assign head_overflow = entry_overflow[head_index];
  assign head_reported = entry_reported[head_index];

  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_head
    assign head_counts[c] = entry_reported[head_index][c] ? entry_words[head_index][c] : '0;
    assign head_discards[c] = entry_late[head_index][c] ? entry_words[head_index][c] : '0;
  end

  always_comb begin
    head_flags = '0;
    head_flags[FLAG_LOST] = entry_lost[head_index];
    head_flags[FLAG_TIMEOUT] = entry_timed_out[head_index];
    head_flags[FLAG_LATE] = |entry_late[head_index];
    head_flags[FLAG_TABLE_FULL] = entry_table_full[head_index];
  end

  // Status
  assign occupancy = 6'(live);
  assign table_full = ~room;

  // Invariants
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !drain_take || head_ready);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !drain_done || entry_taken[head_index]);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !allocate || !entry_valid[alloc_index]);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !alloc_skip || $signed(trig_number - alloc) > 0 || (trig_marker && in_order));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !first_alloc || !trig_marker);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) live <= DEPTH);

  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !status_rd_valid[c] || !record_valid[c]);
  end

endmodule
