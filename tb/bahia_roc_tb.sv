// Self-checking chip-level testbench of bahia-roc
module bahia_roc_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import bahia_roc_tb_pkg::*;

  localparam realtime INPUT_DELAY = 5.0;
  localparam realtime SPI_HALF = 50.0;
  localparam realtime SPI_RST_LENGTH = 60.0;

  // Run selection
  string test_list;
  string test_names[$];
  string test_name;
  int seed;
  realtime core_period;
  realtime watchdog_ns;
  // Made at once, because a four-state simulation sees link_clk_out step from X to 0 before the
  // first initial block runs. The run replaces it with a model of its own clock period.
  roc_model model = new(8.695);

  //--------------------------------------------------------------------
  // Clocks
  //--------------------------------------------------------------------

  logic clk_core = 0;
  logic clk_bunch = 0;
  logic clk_link = 0;
  bit core_running = 1;
  bit bunch_running = 1;
  bit link_running = 1;
  realtime core_phase = 0;
  realtime bunch_phase = 0;
  realtime link_phase = 0;
  bit clocks_configured = 0;

  initial begin
    wait (clocks_configured);
    #(core_phase);
    forever begin
      wait (core_running);
      clk_core = 1;
      #(core_period / 2);
      clk_core = 0;
      #(core_period - core_period / 2);
    end
  end

  initial begin
    wait (clocks_configured);
    #(bunch_phase);
    forever begin
      wait (bunch_running);
      clk_bunch = 1;
      #(BUNCH_PERIOD / 2);
      clk_bunch = 0;
      #(BUNCH_PERIOD / 2);
    end
  end

  initial begin
    wait (clocks_configured);
    #(link_phase);
    forever begin
      wait (link_running);
      clk_link = 1;
      #(LINK_PERIOD / 2);
      clk_link = 0;
      #(LINK_PERIOD / 2);
    end
  end

  //--------------------------------------------------------------------
  // Chip
  //--------------------------------------------------------------------

  logic [3:0] hit_data [COLUMNS];
  logic hit_frame [COLUMNS];
  logic trigger = 0;
  logic bcr = 0;
  logic spi_sclk = 0;
  logic spi_cs_n = 0;
  logic spi_mosi = 0;
  logic rst_n = 1;
  logic scan_en = 0;
  logic test_mode = 0;
  wire link_clk_out;
  wire [7:0] link_data;
  wire link_frame;
  wire spi_miso;
  wire busy;
  wire error;
  wire mon_a;
  wire mon_b;

  bahia_roc dut (
    .hit0_data(hit_data[0]), .hit0_frame(hit_frame[0]),
    .hit1_data(hit_data[1]), .hit1_frame(hit_frame[1]),
    .hit2_data(hit_data[2]), .hit2_frame(hit_frame[2]),
    .hit3_data(hit_data[3]), .hit3_frame(hit_frame[3]),
    .hit4_data(hit_data[4]), .hit4_frame(hit_frame[4]),
    .hit5_data(hit_data[5]), .hit5_frame(hit_frame[5]),
    .clk_link(clk_link),
    .link_clk_out(link_clk_out),
    .link_data(link_data),
    .link_frame(link_frame),
    .clk_bunch(clk_bunch),
    .trigger(trigger),
    .bcr(bcr),
    .clk_core(clk_core),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rst_n(rst_n),
    .busy(busy),
    .error(error),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .mon_a(mon_a),
    .mon_b(mon_b)
  );

  //--------------------------------------------------------------------
  // Front-end queues and traffic profile
  //--------------------------------------------------------------------

  typedef struct {
    bit [31:0] word;
    bit [7:0] pattern;
    int release_serial;
    realtime not_before;
    int gap;
    bit after_ready;
  } link_word_t;

  // One object per link, for the same Verilator queue fault as in the model
  class word_fifo;
    link_word_t items[$];

    function void push(link_word_t item);
      items.push_back(item);
    endfunction

    function link_word_t pop();
      return items.pop_front();
    endfunction

    function int size();
      return items.size();
    endfunction

    function link_word_t front();
      return items[0];
    endfunction

    function void clear();
      items.delete();
    endfunction

    function void release_all();
      foreach (items[index]) begin
        items[index].release_serial = -1;
        items[index].not_before = 0;
      end
    endfunction
  endclass

  word_fifo link_queue [COLUMNS];
  link_word_t link_current [COLUMNS];
  int link_nibble [COLUMNS];
  int link_idle [COLUMNS];
  bit link_paused [COLUMNS];
  bit link_need_low [COLUMNS];
  bit link_last_frame [COLUMNS];

  bit auto_events = 1;
  int event_hits_min = 0;
  int event_hits_max = 0;
  int lag_triggers [COLUMNS] = '{0, 0, 0, 0, 0, 0};
  realtime lag_ns [COLUMNS] = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
  int gap_max = 2;
  int sent_hits[int];
  int skip_plans = 0;
  bit random_faults = 0;
  // Hits per column of each automatic event: a Poisson draw of this mean, or the mean itself
  real column_hit_mean = 0.0;
  bit column_hits_fixed = 0;

  //--------------------------------------------------------------------
  // Bunch-side monitor: triggers, BCR and hit nibbles as the chip samples them
  //--------------------------------------------------------------------

  longint bunch_edge = 0;
  longint rst_release_edge = 0;
  bit rst_seen_high = 0;
  bit trigger_maybe_missing = 0;
  int last_serial = -1;
  realtime trigger_time[$];
  int busy_high_cycles = 0;
  bit busy_seen = 1;
  realtime rst_release_time = 0;

  // Set through the scan phase of test mode, whose triggers make no frame that the model can check
  bit scan_test = 0;

  always @(posedge clk_bunch) begin
    bunch_edge++;
    if (rst_n && !rst_seen_high) begin
      rst_seen_high = 1;
      rst_release_edge = bunch_edge;
      model.rst_released(bunch_edge, $realtime);
    end
    model.soft_reset_tick($realtime);
    if (rst_n === 1'b1 && !scan_test) begin
      if (bcr)
        model.bcr_sampled(bunch_edge);
      if (trigger) begin
        last_serial = model.trigger_sampled(bunch_edge, $realtime);
        if (last_serial >= 0) begin
          model.triggers[last_serial].maybe_missing |= trigger_maybe_missing;
          trigger_time.push_back($realtime);
          plan_event(last_serial);
        end
      end
    end
    for (int column = 0; column < COLUMNS; column++)
      model.column_nibble(column, hit_frame[column], hit_data[column], $realtime);
  end

  // busy and error as the trigger system sees them
  realtime soft_busy_from = 0;
  realtime soft_busy_until = 0;
  bit busy_must_stay_low = 0;

  always @(negedge clk_bunch) begin
    busy_seen = busy;
    if (busy === 1'b1)
      busy_high_cycles++;
    else
      busy_high_cycles = 0;
    if (rst_n === 1'b0 && $realtime - model.last_reset_request > BUNCH_PERIOD && busy !== 1'b1)
      fail_now("busy is low while rst_n is low");
    if ($realtime > soft_busy_from && $realtime < soft_busy_until && busy !== 1'b1)
      fail_now($sformatf("busy is low %0.1f ns after a soft reset was written", $realtime - model.soft_written));
    if (busy_must_stay_low && busy !== 1'b0)
      fail_now("busy rose during the steady-state window");
    if (model.reset_pending && busy === 1'b0 && rst_n === 1'b1 && !model.soft_pending
        && $realtime > soft_busy_until && $realtime > rst_release_time + 2 * BUNCH_PERIOD) begin
      model.datapath_ready($realtime);
      // receivers are out of step now, so each front-end leaves a low cycle before its next word
      for (int column = 0; column < COLUMNS; column++)
        link_need_low[column] = 1;
    end
  end

  //--------------------------------------------------------------------
  // Output link monitor
  //--------------------------------------------------------------------

  longint link_out_edges = 0;
  realtime link_out_last = 0;
  logic link_out_mode = 0;

  // the link domain's clock mux switches at once, so the period across a change of test_mode is free
  always @(negedge link_clk_out) begin
    link_out_edges++;
    if (link_out_edges > 2 && $realtime - link_out_last > LINK_PERIOD * 1.01 && link_running
        && $realtime - link_out_last < LINK_PERIOD * 1.99 && test_mode === link_out_mode)
      fail_now($sformatf("link_clk_out period %0.3f ns", $realtime - link_out_last));
    link_out_last = $realtime;
    link_out_mode = test_mode;
    // scan outputs replace link_data[3:0] in test mode
    if (test_mode === 1'b0)
      model.link_sample(link_frame, link_data, $realtime, !rst_n);
  end

  //--------------------------------------------------------------------
  // Trigger and BCR driver
  //--------------------------------------------------------------------

  int trigger_requests = 0;
  int trigger_period = 0;
  int trigger_period_count = 0;
  bit obey_busy = 1;
  int busy_reaction = 1;
  int bcr_requests = 0;

  always @(posedge clk_bunch) begin
    #(INPUT_DELAY);
    if (trigger_period > 0) begin
      trigger_period_count++;
      if (trigger_period_count >= trigger_period) begin
        trigger_period_count = 0;
        trigger_requests++;
      end
    end
    // the scan phase drives trigger from clk_core itself
    if (!scan_test) begin
      if (trigger_requests > 0 && (!obey_busy || busy_high_cycles < busy_reaction) && rst_n === 1'b1
          && bunch_edge >= rst_release_edge + 6) begin
        trigger = 1;
        trigger_requests--;
        trigger_maybe_missing = model.reset_pending;
      end else begin
        trigger = 0;
      end
    end
    // BCR, like a trigger, is held while the bunch counter may be in reset
    bcr = bcr_requests > 0 && rst_n === 1'b1 && bunch_edge >= rst_release_edge + 6;
    if (bcr)
      bcr_requests--;
  end

  //--------------------------------------------------------------------
  // Front-end drivers
  //--------------------------------------------------------------------

  initial
    for (int column = 0; column < COLUMNS; column++) begin
      hit_data[column] = 0;
      hit_frame[column] = 0;
      link_nibble[column] = 0;
      link_idle[column] = 100;
      link_paused[column] = 0;
      link_need_low[column] = 0;
      link_last_frame[column] = 0;
      link_queue[column] = new;
    end

  function automatic bit word_ready(int column);
    link_word_t next;
    if (link_queue[column].size() == 0 || link_paused[column])
      return 0;
    next = link_queue[column].front();
    if (next.release_serial > last_serial || $realtime < next.not_before || link_idle[column] < next.gap)
      return 0;
    if (next.after_ready && (model.reset_pending || busy_seen))
      return 0;
    // an out-of-step receiver needs a low frame bit before the word
    if (link_need_low[column] && link_last_frame[column])
      return 0;
    return 1;
  endfunction

  always @(posedge clk_bunch) begin
    #(INPUT_DELAY);
    for (int column = 0; column < COLUMNS; column++) begin
      // hit pads are the scan inputs, held low through the scan phase
      if (scan_test) begin
        hit_data[column] = 0;
        hit_frame[column] = 0;
        link_last_frame[column] = 0;
        continue;
      end
      if (link_nibble[column] == 0 && word_ready(column)) begin
        link_current[column] = link_queue[column].pop();
        link_nibble[column] = 8;
        link_need_low[column] = 0;
      end
      if (link_nibble[column] > 0) begin
        hit_data[column] = link_current[column].word[4 * link_nibble[column] - 1 -: 4];
        hit_frame[column] = link_current[column].pattern[8 - link_nibble[column]];
        link_nibble[column]--;
        link_idle[column] = 0;
      end else begin
        hit_data[column] = 4'($urandom);
        hit_frame[column] = 0;
        link_idle[column]++;
      end
      link_last_frame[column] = hit_frame[column];
    end
  end

  function automatic void push_word(int column, bit [31:0] word, bit [7:0] pattern, int release_serial,
                                    realtime not_before = 0, int gap = 0, bit after_ready = 0);
    link_word_t item;
    item.word = word;
    item.pattern = pattern;
    item.release_serial = release_serial;
    item.not_before = not_before;
    item.gap = gap;
    item.after_ready = after_ready;
    link_queue[column].push(item);
  endfunction

  function automatic bit [7:0] tag_of(int serial);
    return model.triggers[serial].number[7:0];
  endfunction

  // hits of one trigger and its end-of-event word
  function automatic void push_event(int column, int serial, int hits, int release_serial = -1, realtime not_before = 0,
                                     int gap_max = 0);
    bit [7:0] tag = tag_of(serial);
    for (int index = 0; index < hits; index++)
      push_word(column, model.make_hit(column, tag, serial), 8'h01, release_serial < 0 ? serial : release_serial,
                not_before, gap_max > 0 ? $urandom_range(gap_max) : 0);
    push_word(column, {tag, 24'h0}, 8'hFF, release_serial < 0 ? serial : release_serial, not_before,
              gap_max > 0 ? $urandom_range(gap_max) : 0);
    sent_hits[serial] += hits;
  endfunction

  // Front-end faults: a hit with a bad tag, a framing error, and a missing,
  // repeated or future end-of-event word
  function automatic void push_faulty_event(int column, int serial, int hits, realtime not_before);
    bit [7:0] tag = tag_of(serial);
    int fault = $urandom_range(80);
    for (int index = 0; index < hits; index++) begin
      if (index > 0 && $urandom_range(40) == 0)
        push_word(column, model.make_hit(column, tag ^ (8'h01 << $urandom_range(7)), serial), 8'h01, serial, not_before);
      else
        push_word(column, model.make_hit(column, tag, serial), 8'h01, serial, not_before, $urandom_range(gap_max));
      if ($urandom_range(60) == 0) begin
        push_word(column, model.make_hit(column, tag, serial), 8'h03, serial, not_before);
        push_word(column, model.make_hit(column, tag, serial), 8'h01, serial, not_before, 2);
      end
    end
    case (fault)
      0: ;
      1: begin
        push_word(column, {tag, 24'h0}, 8'hFF, serial, not_before);
        push_word(column, {tag, 24'h0}, 8'hFF, serial, not_before);
      end
      2: push_word(column, {tag + 8'd100, 24'h0}, 8'hFF, serial, not_before);
      default: push_word(column, {tag, 24'h0}, 8'hFF, serial, not_before, $urandom_range(gap_max));
    endcase
  endfunction

  // Front-ends reset together with the chip: queues emptied and any word cut
  function automatic void silence_links();
    for (int column = 0; column < COLUMNS; column++) begin
      link_queue[column].clear();
      link_nibble[column] = 0;
    end
  endfunction

  function automatic int queued_words();
    int count = 0;
    for (int column = 0; column < COLUMNS; column++)
      count += link_queue[column].size() + (link_nibble[column] > 0);
    return count;
  endfunction

  //--------------------------------------------------------------------
  // Automatic events: what the front-ends send for each trigger
  //--------------------------------------------------------------------

  // Poisson draw by products of uniform numbers, which is quick for the small means used here
  function automatic int poisson(real mean);
    real limit = $exp(-mean);
    real product = 1.0;
    int count = -1;
    do begin
      product = product * (real'($urandom) + 0.5) / 4294967296.0;
      count++;
    end while (product > limit);
    return count;
  endfunction

  function automatic void plan_event(int serial);
    int hits[COLUMNS] = '{0, 0, 0, 0, 0, 0};
    int total;
    int enabled[$];
    sent_hits[serial] = 0;
    if (skip_plans > 0) begin
      skip_plans--;
      return;
    end
    if (!auto_events)
      return;
    for (int column = 0; column < COLUMNS; column++)
      if (model.column_enable[column])
        enabled.push_back(column);
    if (enabled.size() == 0)
      return;
    if (column_hit_mean > 0.0) begin
      foreach (enabled[position])
        hits[enabled[position]] = column_hits_fixed ? int'(column_hit_mean) : poisson(column_hit_mean);
    end else begin
      total = $urandom_range(event_hits_max, event_hits_min);
      for (int index = 0; index < total; index++)
        hits[enabled[$urandom_range(enabled.size() - 1)]]++;
    end
    foreach (enabled[position]) begin
      int column = enabled[position];
      if (random_faults)
        push_faulty_event(column, serial, hits[column], $realtime + lag_ns[column]);
      else
        push_event(column, serial, hits[column], serial + lag_triggers[column], $realtime + lag_ns[column], gap_max);
    end
  endfunction

  //--------------------------------------------------------------------
  // SPI master, mode 0
  //--------------------------------------------------------------------

  bit spi_in_use = 0;
  int rst_low_count = 0;
  realtime last_edge_32 = 0;
  int spi_writes_done = 0;

  // A transfer of 32 bits, or one cut after stop_after rising edges. With rst_after set, rst_n is low
  // in the middle of the low phase after that rising edge.
  task automatic spi_transfer(input bit read, input int address, input bit [15:0] data, output bit [15:0] result,
                              input int stop_after = 32, input realtime cs_delay = SPI_HALF, input realtime half = SPI_HALF,
                              input int rst_after = 0);
    bit [31:0] command = {read, 7'(address), 8'h00, data};
    bit [15:0] received = 0;
    realtime edge_32 = 0;
    int resets_before;
    while (spi_in_use)
      #(SPI_HALF);
    spi_in_use = 1;
    resets_before = rst_low_count + (rst_n !== 1'b1);
    spi_sclk = 0;
    spi_cs_n = 0;
    spi_mosi = command[31];
    #(half);
    for (int index = 0; index < stop_after; index++) begin
      spi_sclk = 1;
      if (index >= 16 && read)
        received[31 - index] = spi_miso;
      else if (spi_miso !== 1'b0 && rst_n === 1'b1)
        fail_now($sformatf("spi_miso is %b outside the read data, bit %0d of a transfer to %02h", spi_miso, 31 - index, address));
      if (index == 31) begin
        edge_32 = $realtime;
        last_edge_32 = edge_32;
        spi_writes_done++;
      end
      #(half);
      spi_sclk = 0;
      if (index < 31)
        spi_mosi = command[30 - index];
      if (index + 1 == rst_after && index < stop_after - 1) begin
        #((half - SPI_RST_LENGTH) / 2);
        pulse_rst(SPI_RST_LENGTH);
        #((half - SPI_RST_LENGTH) / 2);
      end else if (index < stop_after - 1) begin
        #(half);
      end
    end
    #(cs_delay);
    spi_cs_n = 1;
    // a transfer that rst_n met does nothing
    if (stop_after >= 32 && !read && rst_n === 1'b1 && rst_low_count == resets_before)
      model.spi_written(address, data, edge_32);
    #(2 * SPI_HALF);
    spi_in_use = 0;
    result = received;
  endtask

  task automatic spi_write(input int address, input bit [15:0] data, input realtime cs_delay = SPI_HALF);
    bit [15:0] ignored;
    spi_transfer(0, address, data, ignored, 32, cs_delay);
  endtask

  task automatic spi_read(input int address, output bit [15:0] data);
    spi_transfer(1, address, 0, data);
  endtask

  // Compare a register with the model's expectation while the chip is idle
  task automatic check_register(input int address, input string context_text = "");
    bit [15:0] value;
    range_t expected;
    bit [15:0] must_set;
    bit [15:0] may_set;
    spi_read(address, value);
    model.refresh($realtime);
    if (!model.expected(address, expected, must_set, may_set))
      return;
    if (address == REG_ERROR_FLAGS) begin
      if ((value & must_set) != must_set || (value & ~may_set) != 0)
        fail_now($sformatf("%s ERROR_FLAGS %04h, expected set %04h, possibly %04h", context_text, value, must_set, may_set));
    end else if (value < expected.low || value > expected.high) begin
      fail_now($sformatf("%s register %02h reads %04h (%0d), expected %s", context_text, address, value, value, range_text(expected)));
    end
  endtask

  task automatic check_counters(input string context_text);
    check_register(REG_TRIGGER_COUNT, context_text);
    check_register(REG_LOST_TRIGGERS, context_text);
    check_register(REG_EVENTS_SENT, context_text);
    check_register(REG_LATE_RECORDS, context_text);
    check_register(REG_ERROR_RECORDS, context_text);
    for (int column = 0; column < COLUMNS; column++) begin
      check_register(REG_FRAMING_ERRORS + column, context_text);
      check_register(REG_DROPPED_HITS + column, context_text);
      check_register(REG_TAG_ERRORS + column, context_text);
    end
    check_register(REG_ERROR_FLAGS, context_text);
  endtask

  task automatic clear_counters();
    for (int address = REG_LOST_TRIGGERS; address <= REG_ERROR_RECORDS; address++)
      spi_write(address, 16'hFFFF);
    for (int column = 0; column < COLUMNS; column++) begin
      spi_write(REG_FRAMING_ERRORS + column, 0);
      spi_write(REG_DROPPED_HITS + column, 0);
      spi_write(REG_TAG_ERRORS + column, 0);
    end
    spi_write(REG_ERROR_FLAGS, 16'h00FF);
  endtask

  // The error pad follows ERROR_FLAGS and ERROR_MASK within four bunch cycles
  task automatic check_error_pad(input string context_text);
    bit [15:0] flags;
    bit [15:0] mask;
    spi_read(REG_ERROR_FLAGS, flags);
    spi_read(REG_ERROR_MASK, mask);
    #(4 * BUNCH_PERIOD);
    if (error !== ((flags & mask) != 0))
      fail_now($sformatf("%s error pad %b with flags %04h and mask %04h", context_text, error, flags, mask));
  endtask

  //--------------------------------------------------------------------
  // Checks, waits and resets
  //--------------------------------------------------------------------

  int bench_errors = 0;

  function automatic void fail_now(string message);
    bench_errors++;
    if (bench_errors <= 30)
      $display("ERROR %0t bench: %s", $realtime, message);
  endfunction

  task automatic wait_bunch(input int cycles);
    repeat (cycles) @(posedge clk_bunch);
  endtask

  task automatic wait_ns(input realtime delay);
    #(delay);
  endtask

  // Wait for busy to fall after a reset
  task automatic wait_ready(input realtime limit = 20000.0);
    realtime start = $realtime;
    while (model.reset_pending) begin
      @(negedge clk_bunch);
      if ($realtime - start > limit) begin
        fail_now("busy stayed high after a reset");
        return;
      end
    end
  endtask

  // Wait until every trigger has its frame and the front-ends are quiet
  task automatic drain(input realtime limit = 100000.0, input string context_text = "drain");
    realtime start = $realtime;
    realtime quiet_since = $realtime;
    while ($realtime - quiet_since < 2000.0) begin
      #(200.0);
      if (model.outstanding() > 0 || queued_words() > 0 || link_frame !== 1'b0 || trigger_requests > 0)
        quiet_since = $realtime;
      if ($realtime - start > limit) begin
        fail_now($sformatf("%s: %0d triggers still without a frame after %0.0f ns", context_text, model.outstanding(), limit));
        return;
      end
    end
  endtask

  task automatic pulse_rst(input realtime length);
    rst_n = 0;
    model.rst_asserted($realtime);
    rst_low_count++;
    soft_busy_from = 0;
    soft_busy_until = 0;
    rst_seen_high = 0;
    #(length);
    rst_n = 1;
    rst_release_time = $realtime;
  endtask

  task automatic soft_reset(input realtime cs_delay = SPI_HALF);
    spi_write(REG_CONTROL, 16'h0001, cs_delay);
    soft_busy_from = model.soft_written + WRITE_EFFECT + 4 * BUNCH_PERIOD;
    soft_busy_until = model.windows[$].start_min + SOFT_RESET_LENGTH * core_period;
  endtask

  task automatic startup();
    pulse_rst(100.0);
    wait_ready();
    wait_bunch(2);
    bcr_requests = 1;
    wait_bunch(4);
    model.link_checking = 1;
  endtask

  // Issue one trigger at the next bunch edge and return its serial
  task automatic fire_trigger(output int serial);
    int count_before = model.triggers.size();
    @(posedge clk_bunch);
    #(1.0);
    trigger_requests++;
    while (model.triggers.size() == count_before)
      @(posedge clk_bunch);
    serial = model.triggers.size() - 1;
  endtask

  //--------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------

  `include "bahia_roc_runs.svh"
  `include "bahia_roc_test_mode.svh"

  // A list of runs separated by commas runs them one after another in one simulation
  function automatic void split_list(string text);
    int first = 0;
    for (int last = 0; last <= text.len(); last++)
      if (last == text.len() || text[last] == ",") begin
        test_names.push_back(text.substr(first, last - 1));
        first = last + 1;
      end
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    split_list(test_list);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.695;
    void'($urandom(seed));
    model = new(core_period);
    model.verbose = $test$plusargs("verbose");
    watchdog_ns = 0;
    foreach (test_names[index])
      watchdog_ns += test_names[index] == "large_event" ? 12.0e6 : 6.0e6;
    core_phase = 1.0 + $urandom_range(8000) / 1000.0;
    bunch_phase = 1.0 + $urandom_range(24000) / 1000.0;
    link_phase = 1.0 + $urandom_range(12000) / 1000.0;
    clocks_configured = 1;

    // power-up: both resets asserted by an edge, since an asynchronous reset acts on an edge in simulation
    #(0.5);
    rst_n = 0;
    spi_cs_n = 1;
    $display("bench: run %s, seed %0d, core period %0.3f ns, clock phases %0.3f %0.3f %0.3f ns", test_list, seed, core_period,
             core_phase, bunch_phase, link_phase);
    if (crc16_word(16'hFFFF, 32'h00000000) != 16'h84C0 || crc16_word(16'hFFFF, 32'h12345678) != 16'h30EC)
      fail_now("CRC-16 of the bench disagrees with the examples of the specification");
    foreach (test_names[index]) begin
      if (index > 0)
        between_runs();
      test_name = test_names[index];
      run_selected();
    end
    model.final_checks($realtime);
    model.summary();
    finish_run();
  end

  // Watchdog
  initial begin
    #(1.0);
    #(watchdog_ns);
    fail_now($sformatf("watchdog: run %s did not end within %0.0f ns", test_list, watchdog_ns));
    finish_run();
  end

  function automatic void finish_run();
    if (bench_errors == 0 && model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("run %s: %0d bench errors, %0d model errors", test_list, bench_errors, model.errors);
    end
    $finish;
  endfunction

endmodule
