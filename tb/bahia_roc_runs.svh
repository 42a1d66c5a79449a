// Runs of the chip-level testbench, included in bahia_roc_tb

localparam int LATE_SWEEP_STEP = 1;
// Events of 127 hits that overfill a data FIFO: 5 for 512 words
localparam int FULL_FIFO_EVENTS = DATA_FIFO_WORDS / HIT_LIMIT + 1;
localparam int SCAN_FLUSH = 2300;
localparam int SCAN_CHECK = 1500;
bit verbose_cases = $test$plusargs("cases");

//----------------------------------------------------------------------
// Common tasks
//----------------------------------------------------------------------

task automatic set_traffic(input int period, input int hits_min, input int hits_max);
  event_hits_min = hits_min;
  event_hits_max = hits_max;
  trigger_period_count = 0;
  trigger_period = period;
endtask

task automatic stop_traffic();
  trigger_period = 0;
  trigger_requests = 0;
endtask

// One trigger whose words the run sends itself
task automatic fire_bare(output int serial);
  skip_plans++;
  fire_trigger(serial);
endtask

// One trigger and the given hits on every enabled column, sent at once
task automatic fire_event(input int hits[COLUMNS], output int serial);
  fire_bare(serial);
  for (int column = 0; column < COLUMNS; column++)
    if (model.column_enable[column])
      push_event(column, serial, hits[column]);
endtask

task automatic fire_uniform(input int hits, output int serial);
  int counts[COLUMNS];
  for (int column = 0; column < COLUMNS; column++)
    counts[column] = hits;
  fire_event(counts, serial);
endtask

// The words of the first trigger after a reset, ready to leave in the first
// bunch cycle that busy is seen low, together with that trigger
task automatic first_access_event(input int hits, output int serial);
  bit [7:0] tag = model.trigger_count[7:0];
  int total = 0;
  for (int column = 0; column < COLUMNS; column++)
    if (model.column_enable[column]) begin
      for (int index = 0; index < hits; index++)
        push_word(column, model.make_hit(column, tag, -1), 8'h01, -1, 0, 0, 1);
      push_word(column, {tag, 24'h0}, 8'hFF, -1, 0, 0, 1);
      total += hits;
    end
  skip_plans++;
  fire_trigger(serial);
  sent_hits[serial] = total;
  if (tag_of(serial) != tag)
    fail_now("bench: the first trigger after a reset did not get the expected tag");
endtask

// A delivered frame with every enabled column counted and no flag
function automatic void check_complete(int serial, string context_text);
  trigger_info event_trigger = model.triggers[serial];
  if (!event_trigger.delivered || event_trigger.lost || event_trigger.trailer_bits[15:6] != 0
      || event_trigger.hit_count != sent_hits[serial] || event_trigger.counted != event_trigger.enable)
    fail_now($sformatf("%s: trigger %0d delivered %0b, trailer flags %03h, %0d of %0d hits, columns %b of %b", context_text,
                       event_trigger.number, event_trigger.delivered, event_trigger.trailer_bits[15:6], event_trigger.hit_count,
                       sent_hits[serial], event_trigger.counted, event_trigger.enable));
endfunction

task automatic expect_busy(input bit value, input string context_text);
  @(negedge clk_bunch);
  if (busy !== value)
    fail_now($sformatf("%s: busy is %b, expected %b", context_text, busy, value));
endtask

task automatic hold_busy(input bit value, input realtime duration, input string context_text);
  realtime start = $realtime;
  while ($realtime - start < duration) begin
    @(negedge clk_bunch);
    if (busy !== value) begin
      fail_now($sformatf("%s: busy is %b, expected %b", context_text, busy, value));
      return;
    end
  end
endtask

task automatic check_value(input int address, input bit [15:0] expected_value, input string context_text);
  bit [15:0] value;
  spi_read(address, value);
  if (value !== expected_value)
    fail_now($sformatf("%s: register %02h reads %04h, expected %04h", context_text, address, value, expected_value));
endtask

task automatic wait_sent(input int column);
  while (link_queue[column].size() > 0 || link_nibble[column] > 0)
    @(posedge clk_bunch);
endtask

function automatic bit listed(int address);
  return address <= REG_ERROR_RECORDS || (address >= REG_FRAMING_ERRORS && address < REG_FRAMING_ERRORS + COLUMNS)
         || (address >= REG_DROPPED_HITS && address < REG_DROPPED_HITS + COLUMNS)
         || (address >= REG_TAG_ERRORS && address < REG_TAG_ERRORS + COLUMNS) || address == REG_SCRATCH;
endfunction

task automatic restore_defaults();
  spi_write(REG_COLUMN_ENABLE, 16'h003F);
  spi_write(REG_TIMEOUT, 16'd1150);
  spi_write(REG_STATUS_THRESHOLD, 16'd128);
  spi_write(REG_TRIGGER_THRESHOLD, 16'd16);
  spi_write(REG_ERROR_MASK, 16'h00FF);
endtask

//----------------------------------------------------------------------
// Sustained workload: 1 MHz triggers, 15 hits per event over the six columns
//----------------------------------------------------------------------

task automatic run_workload();
  bit [15:0] peak;
  int first_serial;
  int last_serial_in_window;
  longint frame_cycles_start;
  longint link_cycles_start;
  realtime window_start;
  realtime window_end;
  real rate_khz;
  real load_pct;
  bit complete = 1;

  startup();
  check_register(REG_CHIP_ID, "workload");
  gap_max = 1;
  set_traffic(40, 15, 15);

  // warm-up, then a steady-state window of 100 triggers
  wait_ns(20000.0);
  spi_write(REG_PEAK_OCCUPANCY, 0);
  first_serial = model.triggers.size();
  window_start = $realtime;
  frame_cycles_start = model.frame_cycles;
  link_cycles_start = model.link_cycles;
  busy_must_stay_low = 1;
  wait_ns(100000.0);
  busy_must_stay_low = 0;
  window_end = $realtime;
  last_serial_in_window = model.triggers.size() - 1;
  load_pct = 100.0 * (model.frame_cycles - frame_cycles_start) / (model.link_cycles - link_cycles_start);
  spi_read(REG_PEAK_OCCUPANCY, peak);
  stop_traffic();
  drain(100000.0, "workload");

  // every event of the window complete and in order
  for (int serial = first_serial; serial <= last_serial_in_window; serial++) begin
    trigger_info event_trigger = model.triggers[serial];
    if (!event_trigger.delivered || event_trigger.lost || event_trigger.trailer_bits[15:6] != 0
        || event_trigger.hit_count != sent_hits[serial]) begin
      complete = 0;
      check_complete(serial, "workload");
    end
  end
  rate_khz = 1.0e6 * (last_serial_in_window - first_serial)
             / (model.triggers[last_serial_in_window].t_trig - model.triggers[first_serial].t_trig);
  if (!complete || model.errors > 0 || bench_errors > 0)
    rate_khz = 0;
  check_counters("workload");
  $display("bench: workload: %0d periodic triggers at %0.1f kHz", last_serial_in_window - first_serial + 1, rate_khz);
  $display("FIGURE link_load_pct %0.1f", load_pct);
  $display("FIGURE peak_occupancy %0d", peak);
  $display("FIGURE workload_start_ns %0.0f", window_start);
  $display("FIGURE workload_end_ns %0.0f", window_end);
endtask

//----------------------------------------------------------------------
// Every register over SPI, transfers cut by spi_cs_n, late spi_cs_n rise
//----------------------------------------------------------------------

task automatic run_registers();
  int rw_address[6] = '{REG_COLUMN_ENABLE, REG_TIMEOUT, REG_STATUS_THRESHOLD, REG_TRIGGER_THRESHOLD, REG_ERROR_MASK, REG_SCRATCH};
  bit [15:0] rw_default[6] = '{16'h003F, 16'd1150, 16'd128, 16'd16, 16'h00FF, 16'h0000};
  bit [15:0] rw_mask[6] = '{16'h003F, 16'hFFFF, 16'h01FF, 16'h003F, 16'h00FF, 16'hFFFF};
  bit [15:0] patterns[5] = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A, 16'h1234};
  int read_only[4] = '{REG_CHIP_ID, REG_STATUS, REG_OCCUPANCY, REG_TRIGGER_COUNT};
  bit [15:0] value;
  int serial;
  bit [7:0] tag;
  realtime clear_edge;
  int frames_before;

  startup();

  // reset value of every address
  for (int address = 0; address < 128; address++)
    check_register(address, "after reset");
  check_value(REG_STATUS, 0, "idle after reset");
  check_value(REG_OCCUPANCY, 0, "idle after reset");
  check_value(REG_PEAK_OCCUPANCY, 0, "idle after reset");

  // read-write registers and their unused bits
  foreach (rw_address[index]) begin
    foreach (patterns[pattern]) begin
      spi_write(rw_address[index], patterns[pattern]);
      check_register(rw_address[index], "pattern");
      // any level is at least a threshold of 0
      if (rw_address[index] == REG_STATUS_THRESHOLD || rw_address[index] == REG_TRIGGER_THRESHOLD) begin
        wait_bunch(6);
        expect_busy((patterns[pattern] & rw_mask[index]) == 0, $sformatf("threshold %02h at %04h", rw_address[index],
                    patterns[pattern] & rw_mask[index]));
      end
    end
    spi_write(rw_address[index], rw_default[index]);
  end
  expect_busy(0, "thresholds restored");

  // read-only registers ignore writes, CONTROL reads 0 and only bit 0 acts
  foreach (read_only[index]) begin
    spi_write(read_only[index], 16'hFFFF);
    check_register(read_only[index], "after a write to a read-only register");
  end
  spi_write(REG_CONTROL, 16'hFFFE);
  check_register(REG_CONTROL, "CONTROL");
  hold_busy(0, 3000.0, "CONTROL written without bit 0");

  // unlisted addresses ignore writes and alias no listed register
  for (int address = 0; address < 128; address++)
    if (!listed(address))
      spi_write(address, 16'hFFFF);
  for (int address = 0; address < 128; address++)
    check_register(address, "after writes to unlisted addresses");

  // traffic that moves every counter
  spi_write(REG_TIMEOUT, 16'd300);
  gap_max = 1;
  fire_event('{2, 1, 0, 3, 1, 2}, serial);
  wait_ns(3000.0);
  fire_bare(serial);
  tag = tag_of(serial);
  push_event(0, serial, 1);
  push_word(1, model.make_hit(1, tag, serial), 8'h03, serial);
  push_word(1, model.make_hit(1, tag, serial), 8'h01, serial, 0, 3);
  push_event(1, serial, 1);
  push_word(2, model.make_hit(2, tag, serial), 8'h01, serial);
  push_word(2, model.make_hit(2, tag + 8'd5, serial), 8'h01, serial);
  push_event(2, serial, 1);
  push_event(3, serial, 130);
  push_event(4, serial, 0);
  push_event(5, serial, 1);
  push_word(5, {tag, 24'h0}, 8'hFF, serial);
  wait_ns(8000.0);
  fire_bare(serial);
  for (int column = 0; column < COLUMNS; column++)
    push_event(column, serial, 2, serial, column == 4 ? $realtime + 6000.0 : 0);
  wait_ns(3000.0);
  fire_uniform(1, serial);
  drain(60000.0, "registers");
  check_counters("after error traffic");
  check_error_pad("after error traffic");

  // the error pad follows the mask bit by bit
  for (int flag = 0; flag < 8; flag++) begin
    spi_write(REG_ERROR_MASK, 16'h0001 << flag);
    check_error_pad($sformatf("mask bit %0d", flag));
  end
  spi_write(REG_ERROR_MASK, 16'h0000);
  check_error_pad("mask 0");
  spi_write(REG_ERROR_MASK, 16'h00FF);

  // ERROR_FLAGS clears where a 1 is written
  for (int flag = 0; flag < 8; flag++) begin
    spi_write(REG_ERROR_FLAGS, 16'h0001 << flag);
    check_register(REG_ERROR_FLAGS, $sformatf("after clearing flag %0d", flag));
  end
  check_error_pad("flags cleared");

  // a write of any value clears a counter
  for (int address = REG_LOST_TRIGGERS; address <= REG_ERROR_RECORDS; address++)
    spi_write(address, 16'h5A5A);
  for (int column = 0; column < COLUMNS; column++) begin
    spi_write(REG_FRAMING_ERRORS + column, 16'h0001);
    spi_write(REG_DROPPED_HITS + column, 16'h8000);
    spi_write(REG_TAG_ERRORS + column, 16'hFFFF);
  end
  check_counters("after clearing");

  // busy against TRIGGER_THRESHOLD at every trigger FIFO level, with the table full and the link stopped
  spi_write(REG_TIMEOUT, 16'd1150);
  link_running = 0;
  fire_event('{40, 0, 0, 0, 0, 0}, serial);
  for (int index = 1; index < EVENT_DEPTH; index++)
    fire_uniform(0, serial);
  wait_ns(2000.0);
  obey_busy = 0;
  for (int waiting = 1; waiting <= TRIGGER_FIFO_DEPTH; waiting++) begin
    fire_uniform(0, serial);
    spi_write(REG_TRIGGER_THRESHOLD, 16'(waiting));
    wait_ns(WRITE_EFFECT + 4 * BUNCH_PERIOD);
    expect_busy(1, $sformatf("%0d triggers waiting, threshold %0d", waiting, waiting));
    spi_write(REG_TRIGGER_THRESHOLD, 16'(waiting + 1));
    wait_ns(WRITE_EFFECT + 4 * BUNCH_PERIOD);
    expect_busy(0, $sformatf("%0d triggers waiting, threshold %0d", waiting, waiting + 1));
  end
  obey_busy = 1;
  spi_write(REG_TRIGGER_THRESHOLD, 16'd16);
  link_running = 1;
  wait_ns(10000.0);
  fire_uniform(0, serial);
  drain(60000.0, "trigger threshold");

  // busy against STATUS_THRESHOLD as records pile up behind a waiting duplicate. Whether the
  // waiting record itself counts in the level is left open, so each check allows one either way.
  link_running = 0;
  fire_event('{40, 0, 0, 0, 0, 0}, serial);
  tag = tag_of(serial);
  wait_sent(0);
  wait_ns(2000.0);
  for (int level = 1; level <= 250; level++) begin
    push_word(0, {tag, 24'h0}, 8'hFF, -1);
    if (level == 3 || level == 5 || level == 9 || level == 17 || level == 33 || level == 65 || level == 100
        || level == 129 || level == 200 || level == 250) begin
      wait_sent(0);
      wait_bunch(10);
      spi_write(REG_STATUS_THRESHOLD, 16'(level - 1));
      wait_ns(WRITE_EFFECT + 4 * BUNCH_PERIOD);
      expect_busy(1, $sformatf("%0d records waiting, threshold %0d", level, level - 1));
      spi_write(REG_STATUS_THRESHOLD, 16'(level + 1));
      wait_ns(WRITE_EFFECT + 4 * BUNCH_PERIOD);
      expect_busy(0, $sformatf("%0d records waiting, threshold %0d", level, level + 1));
    end
  end
  spi_write(REG_STATUS_THRESHOLD, 16'd128);
  link_running = 1;
  drain(60000.0, "status threshold");
  wait_ns(10000.0);
  clear_counters();

  // EVENTS_SENT cleared, and transfers cut by spi_cs_n, while frames go out
  spi_write(REG_TIMEOUT, 16'd1150);
  set_traffic(40, 6, 10);
  wait_ns(10000.0);
  spi_write(REG_EVENTS_SENT, 0);
  for (int edges = 1; edges < 32; edges += 3) begin
    spi_transfer(0, REG_TIMEOUT, 16'd50, value, edges);
    spi_transfer(0, REG_COLUMN_ENABLE, 16'h0000, value, edges);
  end
  check_register(REG_TIMEOUT, "after transfers cut during traffic");
  check_register(REG_COLUMN_ENABLE, "after transfers cut during traffic");
  wait_ns(5000.0);
  stop_traffic();
  drain(60000.0, "registers");
  check_register(REG_EVENTS_SENT, "cleared during traffic");

  // a transfer cut by spi_cs_n before its 32nd edge does nothing
  spi_write(REG_SCRATCH, 16'h1357);
  for (int edges = 0; edges < 32; edges++) begin
    spi_transfer(0, REG_SCRATCH, 16'hECA8 ^ 16'(edges), value, edges);
    check_register(REG_SCRATCH, $sformatf("after a write cut after %0d edges", edges));
  end
  for (int edges = 27; edges < 32; edges++) begin
    spi_transfer(0, REG_CONTROL, 16'h0001, value, edges);
    hold_busy(0, 2500.0, $sformatf("soft reset cut after %0d edges", edges));
  end
  for (int edges = 8; edges < 32; edges += 5) begin
    spi_transfer(1, REG_CHIP_ID, 0, value, edges);
    check_register(REG_CHIP_ID, $sformatf("after a read cut after %0d edges", edges));
  end

  // spi_cs_n rising 0 to 40 ns after the last spi_sclk edge still completes a write
  for (int delay = 0; delay <= 40; delay += 10) begin
    spi_write(REG_SCRATCH, 16'h2460 + 16'(delay), delay);
    check_register(REG_SCRATCH, $sformatf("spi_cs_n %0d ns after the last edge", delay));
    spi_write(REG_TIMEOUT, 16'd1000 + 16'(delay), delay);
    check_register(REG_TIMEOUT, $sformatf("spi_cs_n %0d ns after the last edge", delay));
  end
  config_at_bound();
  restore_defaults();
  check_counters("end of registers");
endtask

//----------------------------------------------------------------------
// Triggers on every phase of the core clock, BCR in traffic, BCID wrap
//----------------------------------------------------------------------

task automatic run_bcid();
  int phase_count[16];
  int serial;
  int empty_bins = 0;
  real phase;

  startup();
  gap_max = 1;
  event_hits_min = 0;
  event_hits_max = 2;

  // random spacing sweeps the trigger over the core clock, with a BCR now and then
  for (int index = 0; index < 320; index++) begin
    wait_bunch($urandom_range(30, 1));
    #(1.0);
    if ($urandom_range(30) == 0)
      bcr_requests = $urandom_range(2, 1);
    trigger_requests++;
  end

  // back-to-back triggers
  repeat (4) begin
    trigger_requests += 10;
    wait_bunch(80);
  end

  // BCR in the same cycle as the trigger and in the cycles before it
  for (int offset = 0; offset < 6; offset++) begin
    @(posedge clk_bunch);
    #(1.0);
    bcr_requests = 1;
    if (offset == 0)
      trigger_requests++;
    else begin
      wait_bunch(offset);
      #(1.0);
      trigger_requests++;
    end
    wait_bunch(40);
  end

  // a BCR three cycles long with a trigger in its middle
  @(posedge clk_bunch);
  #(1.0);
  bcr_requests = 3;
  wait_bunch(1);
  #(1.0);
  trigger_requests++;
  wait_bunch(40);

  // the counter wraps from 4095 to 0
  @(posedge clk_bunch);
  #(1.0);
  bcr_requests = 1;
  repeat (16) begin
    wait_bunch(280);
    #(1.0);
    trigger_requests++;
  end
  drain(60000.0, "bcid");

  // phase of each trigger edge within the core clock
  foreach (phase_count[bin])
    phase_count[bin] = 0;
  foreach (model.triggers[index]) begin
    phase = (model.triggers[index].t_trig - core_phase) / core_period;
    phase = phase - $floor(phase);
    phase_count[int'($floor(phase * 16))]++;
  end
  foreach (phase_count[bin])
    if (phase_count[bin] == 0)
      empty_bins++;
  if (empty_bins > 0)
    fail_now($sformatf("bcid: %0d of 16 core clock phases saw no trigger", empty_bins));
  check_counters("end of bcid");
endtask

//----------------------------------------------------------------------
// rst_n at its minimum length in mid-traffic, in each cycle of a crossing
//----------------------------------------------------------------------

task automatic run_rst();
  int serial;
  int first_serials[$];
  int records_before;
  int triggers_before;
  realtime anchor;
  realtime target;

  startup();
  gap_max = 1;
  set_traffic(80, 2, 8);
  for (int iteration = 0; iteration < 48; iteration++) begin
    int kind = iteration % 4;
    int offset = iteration / 4;

    // configuration that rst_n must clear
    spi_write(REG_SCRATCH, 16'h0F0F);
    spi_write(REG_TIMEOUT, 16'd900);
    wait_ns(2000.0 + $urandom_range(2000));

    // aim the reset at one cycle of a crossing between clocks
    case (kind)
      0: begin
        triggers_before = model.triggers.size();
        while (model.triggers.size() == triggers_before)
          @(posedge clk_bunch);
        anchor = model.triggers[$].t_trig;
      end
      1: begin
        int column = offset % COLUMNS;
        records_before = model.lanes[column].record_count();
        while (model.lanes[column].record_count() == records_before)
          @(posedge clk_bunch);
        anchor = $realtime;
      end
      2: begin
        int writes_before = spi_writes_done;
        fork
          spi_write(REG_SCRATCH, 16'h1111);
        join_none
        while (spi_writes_done == writes_before)
          #(1.0);
        anchor = last_edge_32;
      end
      default: begin
        @(posedge link_frame);
        anchor = $realtime;
      end
    endcase
    target = anchor + offset * core_period + (iteration % 3) * 1.1;
    if (target > $realtime)
      #(target - $realtime);
    stop_traffic();
    silence_links();
    pulse_rst(50.0);

    // first accesses: SPI as rst_n rises, a trigger and its words in the first cycle of busy low
    fork
      begin
        if (kind == 1)
          spi_write(REG_TIMEOUT, 16'd777);
        else
          check_register(REG_TIMEOUT, "first read after rst_n");
      end
      begin
        first_access_event(2, serial);
        first_serials.push_back(serial);
      end
    join
    check_register(REG_SCRATCH, "after rst_n");
    check_register(REG_COLUMN_ENABLE, "after rst_n");
    check_register(REG_TRIGGER_COUNT, "after rst_n");
    bcr_requests = 1;

    // no entry or record outlives the reset
    drain(60000.0, "rst");
    check_value(REG_OCCUPANCY, 0, $sformatf("idle after rst_n aimed at crossing %0d, core cycle %0d", kind, offset));
    check_register(REG_LATE_RECORDS, $sformatf("after rst_n aimed at crossing %0d, core cycle %0d", kind, offset));
    check_register(REG_ERROR_RECORDS, $sformatf("after rst_n aimed at crossing %0d, core cycle %0d", kind, offset));
    check_register(REG_EVENTS_SENT, $sformatf("after rst_n aimed at crossing %0d, core cycle %0d", kind, offset));
    set_traffic(80, 2, 8);
  end
  stop_traffic();
  drain(60000.0, "rst");

  // rst_n in each core cycle after every column writes a record at once
  for (int offset = 0; offset < 24; offset++) begin
    fire_uniform(0, serial);
    target = model.triggers[serial].t_trig + 8 * BUNCH_PERIOD + offset * core_period;
    if (target > $realtime)
      #(target - $realtime);
    silence_links();
    pulse_rst(50.0);
    first_access_event(1, serial);
    first_serials.push_back(serial);
    drain(60000.0, "rst after records");
    check_value(REG_OCCUPANCY, 0, $sformatf("idle after rst_n %0d core cycles after record writes", offset));
    check_register(REG_LATE_RECORDS, $sformatf("after rst_n %0d core cycles after record writes", offset));
    check_register(REG_ERROR_RECORDS, $sformatf("after rst_n %0d core cycles after record writes", offset));
    bcr_requests = 1;
  end
  foreach (first_serials[index])
    check_complete(first_serials[index], "first event after rst_n");
  check_counters("end of rst");

  // an SPI write while rst_n is low does nothing
  fork
    pulse_rst(4000.0);
    begin
      #(10.0);
      spi_write(REG_SCRATCH, 16'hBEEF);
    end
  join
  wait_ready();
  check_register(REG_SCRATCH, "write while rst_n was low");

  // rst_n leaves every entry free, whatever state the chip started from
  bcr_requests = 1;
  link_running = 0;
  fire_event('{40, 0, 0, 0, 0, 0}, serial);
  for (int index = 1; index < EVENT_DEPTH + 4; index++)
    fire_uniform(0, serial);
  wait_ns(3000.0);
  check_value(REG_OCCUPANCY, 16'(EVENT_DEPTH), "table full after rst_n");
  check_value(REG_STATUS, 16'h0006, "table full after rst_n");
  link_running = 1;
  drain(60000.0, "table after rst_n");
  check_counters("table after rst_n");
  spi_write_cut_by_rst();
endtask

//----------------------------------------------------------------------
// Soft reset in mid-traffic, and the first event after it complete
//----------------------------------------------------------------------

task automatic run_soft_reset();
  int serial;
  int first_serials[$];

  startup();
  spi_write(REG_TIMEOUT, 16'd2000);
  spi_write(REG_ERROR_MASK, 16'h007F);
  spi_write(REG_STATUS_THRESHOLD, 16'd200);
  gap_max = 2;
  // trigger numbers past 256 first, so the soft resets start tables far from 0
  set_traffic(12, 0, 1);
  wait_ns(300 * 12 * BUNCH_PERIOD);
  stop_traffic();
  drain(60000.0, "numbers past 256");
  for (int column = 0; column < COLUMNS; column++)
    lag_ns[column] = $urandom_range(1500);
  for (int iteration = 0; iteration < 14; iteration++) begin
    busy_reaction = $urandom_range(16, 1);
    set_traffic(60, 4, 12);
    wait_ns(3000.0 + $urandom_range(3000) + iteration * core_period / 3);
    soft_reset();
    wait_ns(1000.0);
    stop_traffic();
    busy_reaction = 1;
    // every other time the front-ends fall silent, so the first event's words start in the first cycle
    if (iteration % 2 == 0)
      for (int column = 0; column < COLUMNS; column++)
        link_queue[column].clear();
    wait_ready();
    first_access_event(3, serial);
    first_serials.push_back(serial);
    check_register(REG_TIMEOUT, "configuration kept by the soft reset");
    check_register(REG_ERROR_MASK, "configuration kept by the soft reset");
  end

  // triggers that ignore busy through the soft reset are lost without a frame
  set_traffic(60, 2, 4);
  obey_busy = 0;
  wait_ns(4000.0);
  soft_reset();
  wait_ns(4000.0);
  obey_busy = 1;
  wait_ns(5000.0);
  stop_traffic();
  for (int column = 0; column < COLUMNS; column++)
    lag_ns[column] = 0;
  drain(80000.0, "soft reset");
  foreach (first_serials[index])
    check_complete(first_serials[index], "first event after a soft reset");
  check_register(REG_TRIGGER_COUNT, "end of soft reset");
  check_register(REG_STATUS_THRESHOLD, "end of soft reset");
  old_records_after_soft_reset();
endtask

//----------------------------------------------------------------------
// Clocks that start late, and all resets together
//----------------------------------------------------------------------

task automatic run_clocks();
  int serial;
  int first_serials[$];
  bit [15:0] value;
  bit [31:0] command;
  longint link_out_count;
  int scan_errors;
  int frame_cycles;
  int unwritten[$];
  bit [7:0] tag;
  bit [3:0] nibbles[$];
  realtime start;

  // clk_core starts 10 us after rst_n rises: busy holds, and no trigger is lost while busy is low
  core_running = 0;
  rst_n = 0;
  model.rst_asserted(0);
  #(100.0);
  rst_n = 1;
  rst_release_time = $realtime;
  gap_max = 1;
  obey_busy = 0;
  fork
    hold_busy(1, 10000.0, "clk_core absent");
    begin
      wait_bunch(10);
      set_traffic(25, 0, 3);
    end
  join
  model.link_checking = 1;
  obey_busy = 1;
  core_running = 1;
  wait_ready();
  set_traffic(40, 2, 6);
  wait_ns(20000.0);
  stop_traffic();
  drain(60000.0, "clk_core late");
  bcr_requests = 1;
  check_register(REG_TRIGGER_COUNT, "clk_core late");

  // no clk_link through rst_n: busy holds, the registers still answer, and triggers that ignore
  // busy find the trigger FIFO in reset, since the datapath waits for the link domain
  link_running = 0;
  pulse_rst(50.0);
  fork
    hold_busy(1, 8000.0, "clk_link absent");
    begin
      spi_write(REG_SCRATCH, 16'h600D);
      check_register(REG_SCRATCH, "clk_link absent");
    end
    begin
      wait_bunch(20);
      obey_busy = 0;
      repeat (4) begin
        fire_bare(serial);
        unwritten.push_back(serial);
        wait_bunch(10);
      end
      obey_busy = 1;
    end
  join
  link_running = 1;
  first_access_event(2, serial);
  first_serials.push_back(serial);
  drain(60000.0, "clk_link late");
  foreach (unwritten[index])
    if (model.triggers[unwritten[index]].delivered)
      fail_now($sformatf("trigger %0d sent while clk_link was absent has a frame", model.triggers[unwritten[index]].number));

  // no clk_bunch through rst_n
  bunch_running = 0;
  pulse_rst(50.0);
  spi_write(REG_SCRATCH, 16'h0B0B);
  check_register(REG_SCRATCH, "clk_bunch absent");
  bunch_running = 1;
  hold_busy(1, 100.0, "clk_bunch restarted");
  first_access_event(2, serial);
  first_serials.push_back(serial);
  drain(60000.0, "clk_bunch late");
  bcr_requests = 1;

  // soft reset, rst_n, BCR and spi_cs_n together at their minimum lengths
  for (int position = 0; position < 8; position++) begin
    set_traffic(60, 2, 6);
    wait_ns(3000.0);
    spi_write(REG_TIMEOUT, 16'd600);
    soft_reset();
    wait_ns(position * 300.0);
    stop_traffic();
    fork
      begin
        bcr_requests = 1;
        silence_links();
        pulse_rst(50.0);
      end
      begin
        // a transfer cut by spi_cs_n as rst_n falls
        spi_transfer(0, REG_SCRATCH, 16'hDEAD, value, 3 + position);
      end
    join
    fork
      check_register(REG_TIMEOUT, "together: first read after rst_n");
      begin
        bcr_requests = 1;
        first_access_event(2, serial);
        first_serials.push_back(serial);
      end
    join
    check_register(REG_SCRATCH, "together");
  end
  stop_traffic();
  drain(60000.0, "together");
  foreach (first_serials[index])
    check_complete(first_serials[index], "first event after a late clock or all resets");
  check_counters("end of clocks");

  // An event held open until its timeout drains in test mode, where the data SRAMs are disabled.
  // Each column's two words then repeat the SRAM's held output instead of the two stored words.
  fire_bare(serial);
  tag = tag_of(serial);
  for (int column = 0; column < 5; column++) begin
    push_word(column, {tag, 3'(column), 21'h00000}, 8'h01, serial);
    push_word(column, {tag, 3'(column), 21'h0F0F0}, 8'h01, serial);
    push_word(column, {tag, 24'h0}, 8'hFF, serial);
  end
  wait_ns(3000.0);

  // in test mode every domain runs from clk_core, so the forwarded link clock follows it
  model.link_checking = 0;
  test_mode = 1;
  wait_ns(200.0);
  link_out_count = link_out_edges;
  wait_ns(100 * core_period);
  if (link_out_edges - link_out_count < 98 || link_out_edges - link_out_count > 102)
    fail_now($sformatf("test mode: %0d link_clk_out edges in 100 clk_core periods", link_out_edges - link_out_count));
  // an SPI write clocked by clk_core in test mode reaches the register
  command = {1'b0, 7'(REG_SCRATCH), 8'h00, 16'h6E5A};
  @(negedge clk_core);
  spi_cs_n = 0;
  for (int index = 31; index >= 0; index--) begin
    spi_mosi = command[index];
    @(negedge clk_core);
  end
  spi_cs_n = 1;
  repeat (20)
    @(negedge clk_core);
  nibbles.delete();
  start = $realtime;
  while ($realtime - start < 15000.0) begin
    @(negedge link_clk_out);
    if (link_frame === 1'b1)
      nibbles.push_back(link_data[7:4]);
    else if (nibbles.size() > 0)
      break;
  end
  if (nibbles.size() != 48)
    fail_now($sformatf("test mode: frame of %0d bytes, expected a header, ten words and a trailer", nibbles.size()));
  else
    for (int word = 1; word <= 5; word++) begin
      bit same = 1;
      for (int position = 0; position < 4; position++)
        same &= nibbles[4 * word + position] == nibbles[4 * (word + 5) + position];
      if (!same)
        fail_now($sformatf("test mode: the two words of column %0d differ, so its data SRAM was read", word - 1));
    end
  test_mode = 0;
  model.spi_written(REG_SCRATCH, 16'h6E5A, $realtime);
  wait_ns(500.0);
  check_register(REG_SCRATCH, "written over SPI in test mode");

  // Scan shift with every hit pad low flushes zeros through each chain, after which the scan outputs
  // on link_data[3:0] must stay low. Triggers keep the functional byte busy with frames meanwhile,
  // which the scan outputs must hide, so they are kept away from the model.
  spi_write(REG_TIMEOUT, 16'd40);
  scan_test = 1;
  scan_errors = 0;
  frame_cycles = 0;
  @(negedge clk_core);
  test_mode = 1;
  scan_en = 1;
  for (int cycle = 0; cycle < SCAN_FLUSH + SCAN_CHECK; cycle++) begin
    @(negedge clk_core);
    trigger = cycle % 100 == 0;
    if (cycle >= SCAN_FLUSH) begin
      frame_cycles += link_frame === 1'b1;
      if (link_data[3:0] !== 4'b0000) begin
        if (scan_errors == 0)
          fail_now($sformatf("scan shift: link_data[3:0] is %b after %0d shift cycles", link_data[3:0], cycle));
        scan_errors++;
      end
    end
  end
  trigger = 0;
  scan_en = 0;
  $display("bench: scan shift: link_data[3:0] low in %0d of %0d cycles after %0d flush cycles, link_frame high in %0d",
           SCAN_CHECK - scan_errors, SCAN_CHECK, SCAN_FLUSH, frame_cycles);

  // test mode ends inside rst_n, so that no frame of the scan phase reaches the functional link
  fork
    pulse_rst(100.0);
    begin
      #(20.0);
      test_mode = 0;
    end
  join
  scan_test = 0;
  wait_ready();
  model.link_checking = 1;
  first_access_event(1, serial);
  drain(20000.0, "after test mode");
  check_complete(serial, "first event after test mode");
  reset_with_clock_stopped();
  scan_outputs();
endtask

//----------------------------------------------------------------------
// Output link stopped: full table, lost triggers, full data and status FIFOs
//----------------------------------------------------------------------

task automatic run_link_stall();
  int serial;
  int first;
  int lost_before;
  int stored;
  int dropped_serial;
  bit [15:0] value;
  bit [15:0] counter_sum;
  bit [7:0] tag;
  int hits[COLUMNS];
  longint busy_edge;
  int waiting;
  int after_busy;

  startup();
  gap_max = 0;

  // Case lost_trigger_at_run_end: a burst of 70 triggers into a table that nothing closes, and no
  // trigger after it. The lost ones must get their frames once the trigger FIFO has room.
  obey_busy = 0;
  first = model.triggers.size();
  skip_plans += 70;
  trigger_requests += 70;
  while (model.triggers.size() < first + 70)
    @(posedge clk_bunch);
  wait_ns(2000.0);
  obey_busy = 1;
  check_value(REG_TRIGGER_COUNT, 16'(first + 70), "burst of 70 triggers");
  for (int serial_index = first; serial_index < first + 70; serial_index++) begin
    if (model.triggers[serial_index].bunch_edge != model.triggers[first].bunch_edge + serial_index - first)
      fail_now("the burst of 70 triggers was not sampled in consecutive bunch cycles");
    for (int column = 0; column < COLUMNS; column++)
      push_event(column, serial_index, 0);
  end
  wait_ns(100000.0);
  check_value(REG_OCCUPANCY, 0, "after the burst of 70 triggers");
  check_value(REG_LOST_TRIGGERS, 16'(70 - EVENT_DEPTH - TRIGGER_FIFO_DEPTH), "after the burst of 70 triggers");
  check_register(REG_LOST_TRIGGERS, "after the burst of 70 triggers");
  for (int serial_index = first; serial_index < first + 70; serial_index++) begin
    trigger_info burst = model.triggers[serial_index];
    bit must_lose = serial_index - first >= EVENT_DEPTH + TRIGGER_FIFO_DEPTH;
    if (!burst.delivered || burst.lost != must_lose || burst.hit_count != 0)
      fail_now($sformatf("burst trigger %0d: delivered %b, lost %b, %0d hits", burst.number, burst.delivered, burst.lost,
                         burst.hit_count));
  end
  $display("bench: case lost_trigger_at_run_end: %0d of 70 frames, %0d lost, no later trigger", model.next_frame - first,
           model.frames_lost);
  check_counters("after the burst of 70 triggers");
  clear_counters();

  // the first event outlasts the gearbox, so no entry is freed while the link stands
  link_running = 0;
  wait_ns(200.0);
  fire_event('{40, 0, 0, 0, 0, 0}, first);
  wait_ns(2000.0);
  obey_busy = 0;
  event_hits_min = 1;
  event_hits_max = 1;
  for (int index = 1; index < EVENT_DEPTH + TRIGGER_FIFO_DEPTH + 20; index++) begin
    @(posedge clk_bunch);
    #(1.0);
    trigger_requests++;
    wait_bunch(4);
    // busy follows the trigger FIFO level, with index + 1 - EVENT_DEPTH triggers waiting
    if (index == EVENT_DEPTH - 1 + 15) begin
      wait_bunch(3);
      if (busy_seen !== 1'b0)
        fail_now("busy rose with 15 triggers waiting, threshold 16");
    end
    if (index == EVENT_DEPTH - 1 + 16) begin
      wait_bunch(3);
      if (busy_seen !== 1'b1)
        fail_now("busy low with 16 triggers waiting, threshold 16");
    end
  end
  wait_ns(2000.0);
  check_value(REG_OCCUPANCY, 16'(EVENT_DEPTH), "table full");
  check_value(REG_PEAK_OCCUPANCY, 16'(EVENT_DEPTH), "table full");
  check_value(REG_STATUS, 16'h0007, "table full with the link stopped");
  check_register(REG_TRIGGER_COUNT, "table full");
  obey_busy = 1;
  lost_before = model.frames_lost;
  link_running = 1;
  // no later trigger: the lost entries come from the lost marker
  drain(80000.0, "link released");
  if (model.frames_lost - lost_before != 20)
    fail_now($sformatf("link stall: %0d triggers lost, expected the 20 beyond the table and the trigger FIFO", model.frames_lost - lost_before));
  check_counters("after the table was full");

  // worst trigger reaction: triggers every cycle, stopped 16 cycles after busy
  link_running = 0;
  fire_event('{40, 0, 0, 0, 0, 0}, first);
  busy_reaction = 16;
  event_hits_min = 0;
  event_hits_max = 1;
  lost_before = model.frames_lost;
  trigger_period = 1;
  first = model.triggers.size();
  while (busy !== 1'b1)
    @(negedge clk_bunch);
  busy_edge = bunch_edge;
  wait_ns(6000.0);
  waiting = 0;
  after_busy = 0;
  for (int index = first; index < model.triggers.size(); index++)
    if (model.triggers[index].bunch_edge <= busy_edge)
      waiting++;
    else
      after_busy++;
  $display("bench: busy rose after the edge that sampled trigger FIFO entry %0d, and %0d triggers followed",
           waiting - (EVENT_DEPTH - 1), after_busy);
  stop_traffic();
  busy_reaction = 1;
  link_running = 1;
  wait_ns(20000.0);
  fire_uniform(1, serial);
  drain(80000.0, "reaction");
  if (model.frames_lost != lost_before)
    fail_now($sformatf("%0d triggers lost with busy obeyed within 16 cycles", model.frames_lost - lost_before));

  // full data FIFO: an open oldest event keeps more hits of column 0 in the chip than the FIFO holds
  spi_write(REG_TIMEOUT, 16'hFFFF);
  clear_counters();
  link_paused[5] = 1;
  fire_uniform(0, first);
  stored = 0;
  repeat (FULL_FIFO_EVENTS)
    fire_event('{HIT_LIMIT, 0, 0, 0, 0, 0}, serial);
  wait_sent(0);
  wait_ns(2000.0);
  link_paused[5] = 0;
  drain(200000.0 * FULL_FIFO_EVENTS / 5, "full data FIFO");
  for (int index = first + 1; index <= first + FULL_FIFO_EVENTS; index++)
    stored += model.triggers[index].words[0];
  $display("bench: the data FIFO of column 0 held %0d words", stored);
  if (stored != DATA_FIFO_WORDS && stored != DATA_FIFO_WORDS - 1)
    fail_now($sformatf("full data FIFO: %0d words kept of %0d, expected the FIFO depth", stored, FULL_FIFO_EVENTS * HIT_LIMIT));
  check_counters("after the full data FIFO");
  spi_write(REG_TIMEOUT, 16'd1150);

  // full status FIFO: a duplicate record waits at the head while the link stands
  clear_counters();
  link_running = 0;
  fire_event('{40, 0, 0, 0, 0, 0}, first);
  tag = tag_of(first);
  wait_sent(0);
  wait_ns(2000.0);
  for (int index = 0; index < 300; index++)
    push_word(0, {tag, 24'h0}, 8'hFF, -1);
  wait_bunch(8 * 140 + 20);
  if (busy_seen !== 1'b1)
    fail_now("busy low with more than 128 records in a status FIFO");
  wait_sent(0);
  obey_busy = 0;
  fire_event('{5, 1, 1, 1, 1, 1}, dropped_serial);
  obey_busy = 1;
  wait_ns(3000.0);
  spi_read(REG_ERROR_FLAGS, value);
  if (!value[FLAG_EVENT_DROPPED])
    fail_now("EVENT_DROPPED not set with a full status FIFO");
  link_running = 1;
  drain(120000.0, "full status FIFO");
  wait_ns(20000.0);
  spi_read(REG_ERROR_RECORDS, counter_sum);
  spi_read(REG_LATE_RECORDS, value);
  $display("bench: full status FIFO: ERROR_RECORDS %0d, LATE_RECORDS %0d", counter_sum, value);
  counter_sum += value;
  // 256 records in the status FIFO and the waiting one in the event table's head register
  if (counter_sum != 257)
    fail_now($sformatf("full status FIFO: %0d duplicate records admitted, expected 257", counter_sum));
  check_value(REG_DROPPED_HITS, 16'd5, "event dropped for a full status FIFO");
  check_counters("after the full status FIFO");

  // soft reset with the link stopped in the middle of a frame
  set_traffic(40, 8, 12);
  wait_ns(5000.0);
  @(posedge link_frame);
  wait_ns(100.0);
  link_running = 0;
  stop_traffic();
  soft_reset();
  hold_busy(1, 5000.0, "soft reset with clk_link stopped");
  link_running = 1;
  wait_ready();
  first_access_event(2, serial);
  drain(60000.0, "soft reset with the link stopped");
  check_complete(serial, "first event after a soft reset with the link stopped");
  lost_count_past_bit_13();
endtask

//----------------------------------------------------------------------
// Record rules: late, future, duplicate, timeouts just missed or changed
//----------------------------------------------------------------------

task automatic run_records();
  int serial;
  int burst[$];
  bit [15:0] value;
  bit [7:0] tag;
  realtime deadline;
  int offsets[10] = '{-2500, -1200, -500, -200, 0, 200, 500, 1200, 2500, 6000};

  startup();
  gap_max = 1;

  // Case duplicate_behind_original: column 0 sends the last trigger's record twice, and both wait
  // as ahead behind a full table, so that they reach the supervisor back to back
  spi_write(REG_TIMEOUT, 16'hFFFF);
  for (int index = 0; index <= EVENT_DEPTH; index++) begin
    fire_bare(serial);
    burst.push_back(serial);
    wait_bunch(9);
  end
  tag = tag_of(burst[EVENT_DEPTH]);
  for (int index = 0; index < EVENT_DEPTH; index++)
    for (int column = 0; column < COLUMNS; column++)
      if (column != 1)
        push_event(column, burst[index], 0);
  push_event(0, burst[EVENT_DEPTH], 1);
  push_word(0, {tag, 24'h0}, 8'hFF, burst[EVENT_DEPTH]);
  wait_sent(0);
  wait_ns(2000.0);
  if (model.next_frame > burst[0])
    fail_now("duplicate behind its original: the oldest entry closed before column 1 reported");
  for (int index = 0; index <= EVENT_DEPTH; index++)
    push_event(1, burst[index], 0);
  for (int column = 2; column < COLUMNS; column++)
    push_event(column, burst[EVENT_DEPTH], 0);
  wait_sent(1);
  wait_ns(3000.0);
  fire_event('{1, 0, 0, 0, 0, 0}, serial);
  drain(60000.0, "duplicate behind its original");
  if (model.triggers[burst[EVENT_DEPTH]].words[0] != 1 || model.triggers[burst[EVENT_DEPTH]].hit_count != 1)
    fail_now($sformatf("duplicate behind its original: the duplicated trigger's frame holds %0d words of column 0, %0d in all",
                       model.triggers[burst[EVENT_DEPTH]].words[0], model.triggers[burst[EVENT_DEPTH]].hit_count));
  check_complete(serial, "trigger after the duplicate");
  check_value(REG_ERROR_RECORDS, 1, "duplicate behind its original");
  spi_read(REG_ERROR_FLAGS, value);
  if (!value[FLAG_RECORD_ERROR])
    fail_now("duplicate behind its original: RECORD_ERROR is clear");
  check_counters("duplicate behind its original");
  $display("bench: case duplicate_behind_original: %0d frames, ERROR_RECORDS 1, next frame with its own hit",
           model.next_frame - burst[0]);

  spi_write(REG_TIMEOUT, 16'd400);

  // late records of column 2, well after the timeout
  for (int index = 0; index < 3; index++) begin
    fire_bare(serial);
    for (int column = 0; column < COLUMNS; column++)
      push_event(column, serial, column == 2 ? 2 : 1, serial, column == 2 ? $realtime + 400 * core_period + 1500.0 * (index + 1) : 0);
    wait_ns(2000.0);
  end
  wait_ns(12000.0);
  fire_uniform(2, serial);
  wait_ns(5000.0);

  // (3) end-of-event tags beyond the issued triggers, with and without hits
  foreach (offsets[variant]) begin
    if (variant > 3)
      break;
    fire_bare(serial);
    tag = tag_of(serial);
    for (int column = 0; column < COLUMNS; column++)
      if (column != 4)
        push_event(column, serial, 1);
    case (variant)
      0: push_word(4, {tag + 8'd10, 24'h0}, 8'hFF, serial);
      1: push_word(4, {tag + 8'd200, 24'h0}, 8'hFF, serial);
      2: push_word(4, {tag - 8'd50, 24'h0}, 8'hFF, serial);
      default: begin
        push_word(4, model.make_hit(4, tag, serial), 8'h01, serial);
        push_word(4, model.make_hit(4, tag, serial), 8'h01, serial);
        push_word(4, {tag + 8'd10, 24'h0}, 8'hFF, serial);
        sent_hits[serial] += 2;
      end
    endcase
    wait_ns(6000.0);
    fire_uniform(1, serial);
    wait_ns(4000.0);
  end

  // duplicate records on every column, empty and with hits, while another column keeps the entry open
  for (int column = 0; column < COLUMNS; column++) begin
    int holder = (column + 3) % COLUMNS;
    fire_bare(serial);
    tag = tag_of(serial);
    for (int other = 0; other < COLUMNS; other++)
      push_event(other, serial, 1, serial, other == holder ? $realtime + 2500.0 : 0);
    push_word(column, {tag, 24'h0}, 8'hFF, serial);
    wait_ns(5000.0);
    fire_bare(serial);
    for (int other = 0; other < COLUMNS; other++)
      push_event(other, serial, 2, serial, other == holder ? $realtime + 2500.0 : 0);
    push_event(column, serial, 3);
    wait_ns(6000.0);
  end
  fire_uniform(1, serial);
  wait_ns(5000.0);

  // a late record of an entry that waits behind a stalled drain is stored as its discard
  // count, while the column still holds counted words of an older entry
  for (int pass = 0; pass < 2 * COLUMNS; pass++) begin
    int column = pass % COLUMNS;
    int big_column = (column + 1) % COLUMNS;
    int stuck;
    int holder;
    int late_entry;
    int counts[COLUMNS];
    // In the first pass of each column the stalled entry takes a table position that is a multiple
    // of four, so that the late entry two positions on differs from it in address bit 1 alone. The
    // table gives trigger n the position n mod EVENT_DEPTH after rst_n.
    while (pass < COLUMNS && (model.trigger_count % EVENT_DEPTH % 4 != 0 || model.trigger_count % EVENT_DEPTH > EVENT_DEPTH - 3))
      fire_uniform(0, serial);
    if (pass == COLUMNS)
      fire_uniform(0, serial);
    spi_write(REG_TIMEOUT, 16'd1150);
    link_running = 0;
    foreach (counts[other])
      counts[other] = other == big_column ? 40 : 0;
    fire_event(counts, stuck);
    foreach (counts[other])
      counts[other] = other == column ? 3 : 0;
    fire_event(counts, holder);
    fire_bare(late_entry);
    for (int other = 0; other < COLUMNS; other++)
      push_event(other, late_entry, other == column ? 2 : 0, late_entry,
                 other == column ? $realtime + 1150 * core_period + 2000.0 : 0);
    wait_ns(1150 * core_period + 4500.0);
    link_running = 1;
    drain(60000.0, "stored discard");
    if (model.triggers[holder].words[column] != 3 || model.triggers[late_entry].trailer_bits[7] !== 1'b1)
      fail_now($sformatf("stored discard on column %0d: %0d words in the older entry, late flag %b", column,
                         model.triggers[holder].words[column], model.triggers[late_entry].trailer_bits[7]));
  end
  spi_write(REG_TIMEOUT, 16'd400);

  // column 3 answers around the timeout
  foreach (offsets[index]) begin
    fire_bare(serial);
    for (int column = 0; column < COLUMNS; column++)
      if (column != 3)
        push_event(column, serial, 1);
    tag = tag_of(serial);
    push_word(3, model.make_hit(3, tag, serial), 8'h01, serial);
    deadline = model.triggers[serial].t_trig + 400 * core_period + offsets[index] - 8 * BUNCH_PERIOD;
    push_word(3, {tag, 24'h0}, 8'hFF, serial, deadline);
    sent_hits[serial] += 1;
    wait_ns(400 * core_period + 9000.0);
  end

  // TIMEOUT changed while entries are open: column 5 answers 6 us after its trigger
  lag_ns[5] = 6000.0;
  set_traffic(100, 1, 3);
  wait_ns(3000.0);
  spi_write(REG_TIMEOUT, 16'd2000);
  wait_ns(20000.0);
  spi_write(REG_TIMEOUT, 16'd100);
  wait_ns(15000.0);
  spi_write(REG_TIMEOUT, 16'd0);
  wait_ns(8000.0);
  spi_write(REG_TIMEOUT, 16'd1150);
  wait_ns(8000.0);
  stop_traffic();
  lag_ns[5] = 0;
  drain(80000.0, "timeout changes");

  // column 2 disabled with an open event writes its record at once. In the first
  // pass column 5 holds the entry open, so the record is counted
  for (int variant = 0; variant < 2; variant++) begin
    fire_bare(serial);
    tag = tag_of(serial);
    for (int column = 0; column < COLUMNS; column++)
      if (column != 2)
        push_event(column, serial, 1, serial, column == 5 && variant == 0 ? $realtime + 8000.0 : 0);
    for (int index = 0; index < 3; index++)
      push_word(2, model.make_hit(2, tag, serial), 8'h01, serial);
    sent_hits[serial] += 3;
    wait_sent(2);
    wait_ns(200.0);
    spi_write(REG_COLUMN_ENABLE, 16'h003B);
    wait_ns(1000.0);
    push_word(2, {tag, 24'h0}, 8'hFF, -1);
    wait_ns(6000.0);
    // counted with its three words and the overflow flag, no timeout
    if (variant == 0 && (!model.triggers[serial].counted[2] || model.triggers[serial].words[2] != 3
                         || model.triggers[serial].trailer_bits[15:6] != 10'h040))
      fail_now($sformatf("column disabled with an open event: %0d words of column 2, trailer flags %03h",
                         model.triggers[serial].words[2], model.triggers[serial].trailer_bits[15:6]));
    set_traffic(80, 1, 3);
    wait_ns(10000.0);
    stop_traffic();
    wait_ns(2000.0);
    spi_write(REG_COLUMN_ENABLE, 16'h003F);
    set_traffic(80, 1, 3);
    wait_ns(10000.0);
    stop_traffic();
    wait_ns(3000.0);
  end
  drain(80000.0, "records");
  check_counters("end of records");
endtask

//----------------------------------------------------------------------
// Receiver rules: framing, hit limit, empty columns, missing end-of-event, bad tags
//----------------------------------------------------------------------

task automatic run_receiver();
  int serial;
  bit [7:0] tag;
  bit [7:0] bad_patterns[4] = '{8'h03, 8'h07, 8'h3F, 8'h7F};
  int sizes[3] = '{127, 128, 512};

  startup();
  gap_max = 0;

  // framing errors on column 1, between events and inside one
  foreach (bad_patterns[index]) begin
    fire_bare(serial);
    tag = tag_of(serial);
    for (int column = 0; column < COLUMNS; column++)
      if (column != 1)
        push_event(column, serial, 1);
    push_word(1, model.make_hit(1, tag, serial), 8'h01, serial);
    push_word(1, model.make_hit(1, tag, serial), bad_patterns[index], serial);
    push_word(1, model.make_hit(1, tag, serial), 8'h01, serial, 0, 2);
    push_word(1, {tag, 24'h0}, 8'hFF, serial);
    sent_hits[serial] += 2;
    wait_ns(3000.0);
  end
  // the low bits of an end-of-event word are ignored
  fire_bare(serial);
  tag = tag_of(serial);
  push_word(1, {tag, 24'hABCDEF}, 8'hFF, serial);
  for (int column = 0; column < COLUMNS; column++)
    if (column != 1)
      push_event(column, serial, 1);
  wait_ns(4000.0);

  // 127, 128 and 512 hits of one event in column 0
  spi_write(REG_TIMEOUT, 16'd20000);
  foreach (sizes[index]) begin
    fire_event('{sizes[index], 1, 0, 2, 0, 1}, serial);
    wait_sent(0);
    wait_ns(2000.0);
  end
  spi_write(REG_TIMEOUT, 16'd1150);

  // empty columns
  fire_uniform(0, serial);
  fire_event('{0, 0, 0, 4, 0, 0}, serial);
  fire_uniform(0, serial);
  wait_ns(3000.0);

  // a missing end-of-event word on column 3, after an event with hits and after an empty one
  for (int variant = 0; variant < 2; variant++) begin
    fire_bare(serial);
    for (int column = 0; column < COLUMNS; column++)
      if (column != 3)
        push_event(column, serial, 1);
    tag = tag_of(serial);
    for (int index = 0; index < variant * 2; index++)
      push_word(3, model.make_hit(3, tag, serial), 8'h01, serial);
    wait_ns(1000.0);
    fire_uniform(2, serial);
    wait_ns(1000.0);
    fire_uniform(1, serial);
    wait_ns(14000.0);
  end

  // (2) a hit with a corrupted tag inside an event drops that hit only
  for (int variant = 0; variant < 3; variant++) begin
    fire_bare(serial);
    tag = tag_of(serial);
    for (int column = 0; column < COLUMNS; column++)
      if (column != 4)
        push_event(column, serial, 2);
    push_word(4, model.make_hit(4, tag, serial), 8'h01, serial);
    push_word(4, model.make_hit(4, tag ^ (8'h01 << variant), serial), 8'h01, serial);
    push_word(4, model.make_hit(4, tag, serial), 8'h01, serial);
    push_word(4, {tag, 24'h0}, 8'hFF, serial);
    sent_hits[serial] += 2;
    wait_ns(1000.0);
    repeat (3) begin
      fire_uniform(2, serial);
      wait_ns(1000.0);
    end
  end

  // column 5 disabled while idle, then enabled again
  wait_ns(5000.0);
  spi_write(REG_COLUMN_ENABLE, 16'h001F);
  set_traffic(60, 1, 6);
  wait_ns(10000.0);
  stop_traffic();
  wait_ns(3000.0);
  spi_write(REG_COLUMN_ENABLE, 16'h003F);
  link_need_low[5] = 1;
  set_traffic(60, 1, 6);
  wait_ns(10000.0);
  stop_traffic();
  drain(150000.0, "receiver");
  check_counters("end of receiver");
  dropped_hits_saturate();
endtask

//----------------------------------------------------------------------
// (1) A column 130 and then 260 triggers behind: its records are late
//----------------------------------------------------------------------

task automatic run_lagging();
  int serial;
  int phase_start;
  int event_a;
  int event_b;
  bit [7:0] tag;
  int outcomes[3] = '{0, 0, 0};
  bit [15:0] value;
  realtime start;

  startup();

  // Case late_record_at_take: column 0's record of A reaches the supervisor about 110 core cycles
  // after A is allocated, while TIMEOUT sweeps the close, take and free of A across it
  spi_write(REG_COLUMN_ENABLE, 16'h0003);
  spi_write(REG_LATE_RECORDS, 0);
  for (int limit = 60; limit <= 160; limit += LATE_SWEEP_STEP) begin
    spi_write(REG_TIMEOUT, 16'(limit));
    fire_bare(event_a);
    tag = tag_of(event_a);
    push_event(1, event_a, 0);
    start = model.triggers[event_a].t_trig + 20 * BUNCH_PERIOD;
    push_word(0, model.make_hit(0, tag, event_a), 8'h01, event_a, start);
    push_word(0, {tag, 24'h0}, 8'hFF, event_a, start);
    // B must not time out: its own column-0 record comes as late as A's
    while (!model.triggers[event_a].delivered && $realtime - start < 5000.0)
      wait_ns(100.0);
    spi_write(REG_TIMEOUT, 16'd1150);
    wait_ns(model.triggers[event_a].t_trig + 10000.0 - $realtime - BUNCH_PERIOD);
    fire_bare(event_b);
    push_event(0, event_b, 2);
    push_event(1, event_b, 1);
    start = $realtime;
    while (!model.triggers[event_b].delivered && $realtime - start < 20000.0)
      wait_ns(200.0);
    if (model.triggers[event_a].counted[0] && model.triggers[event_a].words[0] == 1 && !model.triggers[event_a].trailer_bits[7])
      outcomes[0]++;
    else if (!model.triggers[event_a].counted[0] && model.triggers[event_a].trailer_bits[7])
      outcomes[1]++;
    else if (!model.triggers[event_a].counted[0])
      outcomes[2]++;
    else
      fail_now($sformatf("late record at TIMEOUT %0d: frame A has %0d words of column 0 and late flag %b", limit,
                         model.triggers[event_a].words[0], model.triggers[event_a].trailer_bits[7]));
    if (!model.triggers[event_b].delivered || model.triggers[event_b].hit_count != 3 || model.triggers[event_b].words[0] != 2
        || model.triggers[event_b].words[1] != 1)
      fail_now($sformatf("late record at TIMEOUT %0d: frame B delivered %b with %0d words, %0d of column 0", limit,
                         model.triggers[event_b].delivered, model.triggers[event_b].hit_count, model.triggers[event_b].words[0]));
    if (verbose_cases)
      $display("bench: TIMEOUT %0d: A counted %b late flag %b", limit, model.triggers[event_a].counted[0],
               model.triggers[event_a].trailer_bits[7]);
  end
  check_register(REG_LATE_RECORDS, "late record sweep");
  spi_read(REG_LATE_RECORDS, value);
  if (value != outcomes[1] + outcomes[2])
    fail_now($sformatf("late record sweep: LATE_RECORDS %0d, but %0d frames of A lack column 0", value, outcomes[1] + outcomes[2]));
  if (outcomes[0] == 0 || outcomes[1] + outcomes[2] == 0)
    fail_now("late record sweep: A was not seen both counted and late");
  $display("bench: case late_record_at_take: TIMEOUT 60 to 160 in steps of %0d, A counted %0d, late and flagged %0d, late after its free %0d",
           LATE_SWEEP_STEP, outcomes[0], outcomes[1], outcomes[2]);
  check_counters("late record sweep");
  spi_write(REG_COLUMN_ENABLE, 16'h003F);
  for (int column = 2; column < COLUMNS; column++)
    link_need_low[column] = 1;

  spi_write(REG_TIMEOUT, 16'd150);
  gap_max = 0;
  set_traffic(12, 0, 2);
  wait_ns(10000.0);
  lag_triggers[0] = 130;
  wait_ns(60000.0);
  lag_triggers[0] = 260;
  wait_ns(110000.0);
  stop_traffic();
  lag_triggers[0] = 0;
  link_queue[0].release_all();
  wait_sent(0);
  wait_ns(3000.0);

  // half the columns disabled for 270 triggers, then enabled again: their records
  // must be read against the next allocation, not against their last record
  for (int half = 0; half < 2; half++) begin
    stop_traffic();
    drain(60000.0, "before disabling columns");
    spi_write(REG_COLUMN_ENABLE, half == 0 ? 16'h002A : 16'h0015);
    set_traffic(12, 0, 2);
    wait_ns(270 * 12 * BUNCH_PERIOD);
    stop_traffic();
    drain(60000.0, "columns disabled");
    spi_write(REG_COLUMN_ENABLE, 16'h003F);
    phase_start = model.triggers.size();
    set_traffic(40, 1, 6);
    wait_ns(8000.0);
    stop_traffic();
    drain(60000.0, "columns enabled again");
    for (int index = phase_start; index < model.triggers.size(); index++)
      check_complete(index, "column enabled again");
  end
  spi_write(REG_TIMEOUT, 16'd1150);
  phase_start = model.triggers.size();
  set_traffic(40, 2, 6);
  wait_ns(10000.0);
  stop_traffic();
  drain(100000.0, "lagging");
  for (int index = phase_start; index < model.triggers.size(); index++)
    check_complete(index, "column 0 back in step");
  check_counters("end of lagging");
endtask

//----------------------------------------------------------------------
// Random traffic with faults of the front-ends, link stalls and soft resets
//----------------------------------------------------------------------

task automatic run_random();
  startup();
  random_faults = 1;
  gap_max = 3;
  for (int step = 0; step < 24; step++) begin
    int choice = $urandom_range(9);
    busy_reaction = $urandom_range(16, 1);
    set_traffic($urandom_range(200, 30), 0, $urandom_range(24));
    for (int column = 0; column < COLUMNS; column++)
      lag_ns[column] = $urandom_range(5) == 0 ? $urandom_range(15000) : $urandom_range(800);
    case (choice)
      0: spi_write(REG_TIMEOUT, 16'($urandom_range(1500, 300)));
      1: begin
        wait_ns($urandom_range(4000));
        link_running = 0;
        wait_ns($urandom_range(6000, 500));
        link_running = 1;
      end
      2: if (step > 4 && step < 20)
        soft_reset();
      3: bcr_requests = 1;
      default: ;
    endcase
    wait_ns($urandom_range(15000, 5000));
  end
  stop_traffic();
  random_faults = 0;
  for (int column = 0; column < COLUMNS; column++)
    lag_ns[column] = 0;
  drain(150000.0, "random");
  check_counters("end of random");
endtask

//----------------------------------------------------------------------
// Random triggers: Poisson triggers, Poisson hits on every column
//----------------------------------------------------------------------

// A front-end sends an event's words this long after its trigger at the earliest, and only once
// its link has sent the words of the events before, so at high link load many events start late.
localparam realtime FRONT_END_LATENCY = 4000.0;
localparam int RESET_TIMEOUT = 1150;

// 1 MHz of 15 hits per event, TIMEOUT of 34 us as the integration notes give for random triggers
localparam int POISSON_TRIGGERS = 1000;
localparam real POISSON_RATE_KHZ = 1000.0;
localparam real POISSON_COLUMN_HITS = 2.5;
localparam int POISSON_TIMEOUT = 3910;

// 140 kHz of 120 hits per event, TIMEOUT of 110.5 us. The run needs the deep-buffer derivative's
// data FIFO, and a bench with a shallower one refuses it unless +force_large_event is given.
localparam int LARGE_EVENT_TRIGGERS = 1000;
localparam real LARGE_EVENT_RATE_KHZ = 140.0;
localparam real LARGE_EVENT_COLUMN_HITS = 20.0;
localparam int LARGE_EVENT_TIMEOUT = 12710;
localparam int LARGE_EVENT_FIFO_WORDS = 1024;
// Table-full flag among trailer bits 31:16
localparam bit [15:0] TRAILER_TABLE_FULL = 16'h0040;

// Between two runs of a list: traffic drained and the bench's settings back at their defaults.
// The next run's startup() resets the chip.
task automatic between_runs();
  stop_traffic();
  drain(100000.0, "end of a run");
  silence_links();
  gap_max = 2;
  event_hits_min = 0;
  event_hits_max = 0;
  column_hit_mean = 0.0;
  column_hits_fixed = 0;
  random_faults = 0;
  auto_events = 1;
  skip_plans = 0;
  obey_busy = 1;
  busy_reaction = 1;
  busy_must_stay_low = 0;
  link_running = 1;
  for (int column = 0; column < COLUMNS; column++) begin
    lag_triggers[column] = 0;
    lag_ns[column] = 0;
    link_paused[column] = 0;
  end
endtask

// Exactly count triggers on bunch crossings drawn at random from a window sized for the rate. Given
// its count, this is the Poisson process of that rate, and the rate over the window is exact.
task automatic random_triggers(input int count, input real rate_khz, output realtime window_ns);
  int cycles = int'(count * 1.0e6 / (rate_khz * BUNCH_PERIOD));
  int left = count;
  window_ns = cycles * BUNCH_PERIOD;
  for (int cycle = 0; cycle < cycles; cycle++) begin
    @(posedge clk_bunch);
    if ($urandom_range(cycles - cycle - 1) < left) begin
      trigger_requests++;
      left--;
    end
  end
endtask

// Events with Poisson hits on every column behind the front-end latency
task automatic front_ends_random(input real column_hits);
  gap_max = 0;
  column_hit_mean = column_hits;
  column_hits_fixed = 0;
  for (int column = 0; column < COLUMNS; column++)
    lag_ns[column] = FRONT_END_LATENCY;
endtask

// Every event complete, with no flag and, after the late change, no timed-out column
task automatic check_all_complete(input int first_serial, input int last_serial, input string context_text);
  for (int serial = first_serial; serial <= last_serial; serial++)
    check_complete(serial, context_text);
endtask

// Close time of an event as seen at the pads: from its trigger to the last end-of-event word of its
// columns. Returns how many events of the range took longer than the limit.
function automatic int late_closes(int first_serial, int last_serial, realtime limit, output realtime longest,
                                   output realtime mean);
  realtime last_word[int];
  int epoch = model.triggers[last_serial].epoch;
  int count = 0;
  longest = 0;
  mean = 0;
  for (int column = 0; column < COLUMNS; column++)
    for (int position = 0; position < model.lanes[column].record_count(); position++) begin
      record_info record = model.lanes[column].record_at(position);
      if (record.epoch != epoch || !(record.kind == RECORD_COUNTED || record.kind == RECORD_LATE))
        continue;
      if (!last_word.exists(record.number) || record.t_write > last_word[record.number])
        last_word[record.number] = record.t_write;
    end
  for (int serial = first_serial; serial <= last_serial; serial++) begin
    trigger_info event_trigger = model.triggers[serial];
    realtime close = last_word.exists(event_trigger.number) ? last_word[event_trigger.number] - event_trigger.t_trig : NEVER;
    if (close > limit)
      count++;
    if (close > longest)
      longest = close;
    mean += close / (last_serial - first_serial + 1);
  end
  return count;
endfunction

function automatic int hits_sent(int first_serial, int last_serial);
  int total = 0;
  for (int serial = first_serial; serial <= last_serial; serial++)
    total += sent_hits[serial];
  return total;
endfunction

function automatic int peak_data_words();
  int peak = 0;
  for (int column = 0; column < COLUMNS; column++)
    if (model.lanes[column].words_peak > peak)
      peak = model.lanes[column].words_peak;
  return peak;
endfunction

function automatic void restart_peaks();
  for (int column = 0; column < COLUMNS; column++)
    model.lanes[column].words_peak = model.lanes[column].words_stored;
endfunction

task automatic read_dropped_hits(output int total);
  bit [15:0] value;
  total = 0;
  for (int column = 0; column < COLUMNS; column++) begin
    spi_read(REG_DROPPED_HITS + column, value);
    total += value;
  end
endtask

// Sustained random workload: 1,000 Poisson triggers at 1 MHz with 2.5 hits per column on average.
// busy must stay low and every event must come out complete.
task automatic run_poisson();
  int first_serial;
  int last_serial;
  int timed_out_before;
  int errors_before;
  int late_count;
  realtime window_ns;
  realtime longest;
  realtime mean;
  real rate_khz;

  startup();
  spi_write(REG_TIMEOUT, 16'(POISSON_TIMEOUT));
  check_register(REG_TIMEOUT, "poisson");
  front_ends_random(POISSON_COLUMN_HITS);
  first_serial = model.triggers.size();
  timed_out_before = model.frames_timed_out;
  busy_must_stay_low = 1;
  random_triggers(POISSON_TRIGGERS, POISSON_RATE_KHZ, window_ns);
  drain(100000.0, "poisson");
  busy_must_stay_low = 0;
  last_serial = model.triggers.size() - 1;
  column_hit_mean = 0.0;

  // every event complete and in order
  errors_before = bench_errors;
  if (last_serial - first_serial + 1 != POISSON_TRIGGERS)
    fail_now($sformatf("poisson: %0d triggers sampled, expected %0d", last_serial - first_serial + 1, POISSON_TRIGGERS));
  check_all_complete(first_serial, last_serial, "poisson");
  check_counters("poisson");
  rate_khz = 1.0e6 * POISSON_TRIGGERS / window_ns;
  if (bench_errors > errors_before || model.errors > 0)
    rate_khz = 0;

  // events that the reset TIMEOUT would have closed without a column
  late_count = late_closes(first_serial, last_serial, RESET_TIMEOUT * core_period, longest, mean);
  $display("bench: poisson: %0d triggers in %0.0f us, %0d hits, %0d events timed out at TIMEOUT %0d",
           POISSON_TRIGGERS, window_ns / 1000.0, hits_sent(first_serial, last_serial),
           model.frames_timed_out - timed_out_before, POISSON_TIMEOUT);
  $display("bench: poisson: close time mean %0.2f us, longest %0.2f us, over %0d core cycles (reset TIMEOUT) in %0d of %0d events (%0.2f%%)",
           mean / 1000.0, longest / 1000.0, RESET_TIMEOUT, late_count, POISSON_TRIGGERS, 100.0 * late_count / POISSON_TRIGGERS);
  $display("FIGURE sustained_trigger_khz %0.1f", rate_khz);
endtask

// Large events on the deep-buffer derivative: 1,000 Poisson triggers at 140 kHz with 20 hits per
// column on average, busy low and no hit dropped. A second phase then fills the chip with the link
// stopped, to show that busy stops the triggers before any data FIFO is full.
task automatic run_large_event();
  int first_serial;
  int last_serial;
  int burst_first;
  int burst_last;
  int errors_before;
  int timed_out_before;
  int dropped;
  int peak;
  int burst_peak;
  int late_count;
  realtime window_ns;
  realtime start;
  realtime longest;
  realtime mean;
  real rate_khz;

  if (DATA_FIFO_WORDS < LARGE_EVENT_FIFO_WORDS && !$test$plusargs("force_large_event")) begin
    fail_now($sformatf("large_event: the run needs a data FIFO of %0d words, and this bench has %0d",
                       LARGE_EVENT_FIFO_WORDS, DATA_FIFO_WORDS));
    return;
  end
  startup();
  spi_write(REG_TIMEOUT, 16'(LARGE_EVENT_TIMEOUT));
  check_register(REG_TIMEOUT, "large_event");
  front_ends_random(LARGE_EVENT_COLUMN_HITS);
  restart_peaks();
  first_serial = model.triggers.size();
  timed_out_before = model.frames_timed_out;
  busy_must_stay_low = 1;
  random_triggers(LARGE_EVENT_TRIGGERS, LARGE_EVENT_RATE_KHZ, window_ns);
  drain(300000.0, "large_event");
  busy_must_stay_low = 0;
  last_serial = model.triggers.size() - 1;
  peak = peak_data_words();

  errors_before = bench_errors;
  if (last_serial - first_serial + 1 != LARGE_EVENT_TRIGGERS)
    fail_now($sformatf("large_event: %0d triggers sampled, expected %0d", last_serial - first_serial + 1,
                       LARGE_EVENT_TRIGGERS));
  check_all_complete(first_serial, last_serial, "large_event");
  late_count = late_closes(first_serial, last_serial, RESET_TIMEOUT * core_period, longest, mean);
  $display("bench: large_event: %0d triggers in %0.0f us, %0d hits, %0d events timed out at TIMEOUT %0d",
           LARGE_EVENT_TRIGGERS, window_ns / 1000.0, hits_sent(first_serial, last_serial),
           model.frames_timed_out - timed_out_before, LARGE_EVENT_TIMEOUT);
  $display("bench: large_event: close time mean %0.2f us, longest %0.2f us, over %0d core cycles (reset TIMEOUT) in %0d events",
           mean / 1000.0, longest / 1000.0, RESET_TIMEOUT, late_count);

  // Case busy_before_full_fifo: 1 MHz of events with 20 hits on every column into a stopped link.
  // The table and then the trigger FIFO fill until busy stops the triggers, and the front-ends send
  // every word of those events. TIMEOUT is at its maximum, since the front-end links need about
  // 4.2 us per event and no entry may close before they are through.
  spi_write(REG_TIMEOUT, 16'hFFFF);
  column_hit_mean = LARGE_EVENT_COLUMN_HITS;
  column_hits_fixed = 1;
  restart_peaks();
  link_running = 0;
  burst_first = model.triggers.size();
  set_traffic(40, 0, 0);
  start = $realtime;
  while (busy !== 1'b1 && $realtime - start < 100000.0)
    @(negedge clk_bunch);
  stop_traffic();
  wait_bunch(4);
  burst_last = model.triggers.size() - 1;
  start = $realtime;
  while (queued_words() > 0 && $realtime - start < 400000.0)
    wait_ns(1000.0);
  wait_ns(2000.0);
  expect_busy(1, "busy before a full data FIFO, front-ends through");
  read_dropped_hits(dropped);
  burst_peak = peak_data_words();
  $display("bench: case busy_before_full_fifo: busy stopped the triggers at %0d events, %0d waiting, model level of the data FIFO at most %0d for a depth of %0d words, %0d hits dropped",
           burst_last - burst_first + 1, burst_last - burst_first + 1 - EVENT_DEPTH, burst_peak, DATA_FIFO_WORDS, dropped);
  if (dropped > 0 || burst_peak >= DATA_FIFO_WORDS)
    fail_now($sformatf("busy before a full data FIFO: %0d hits dropped, model level at most %0d for a depth of %0d words", dropped, burst_peak,
                       DATA_FIFO_WORDS));
  link_running = 1;
  drain(400000.0, "busy before a full data FIFO");
  column_hit_mean = 0.0;
  column_hits_fixed = 0;

  // every event complete, those that waited in the trigger FIFO with the table-full flag
  for (int serial = burst_first; serial <= burst_last; serial++) begin
    trigger_info event_trigger = model.triggers[serial];
    if (!event_trigger.delivered || event_trigger.lost || (event_trigger.trailer_bits & ~TRAILER_TABLE_FULL) != 0
        || event_trigger.hit_count != sent_hits[serial] || event_trigger.counted != event_trigger.enable)
      fail_now($sformatf("busy before a full data FIFO: trigger %0d delivered %0b, trailer bits 31:16 %04h, %0d of %0d hits",
                         event_trigger.number, event_trigger.delivered, event_trigger.trailer_bits, event_trigger.hit_count,
                         sent_hits[serial]));
  end

  // figures of the random phase, and dropped hits of the whole run as the chip counts them
  read_dropped_hits(dropped);
  check_counters("large_event");
  rate_khz = 1.0e6 * LARGE_EVENT_TRIGGERS / window_ns;
  if (bench_errors > errors_before || model.errors > 0 || dropped > 0)
    rate_khz = 0;
  $display("FIGURE large_event_trigger_khz %0.1f", rate_khz);
  $display("FIGURE large_event_dropped_hits %0d", dropped);
  $display("FIGURE large_event_peak_data_words %0d", peak);
endtask

//----------------------------------------------------------------------
// Phases that runs add at their end
//----------------------------------------------------------------------

// Case reset_with_clock_stopped: in test mode the reset synchronizers pass rst_n straight through,
// so rst_n alone must clear every register, with no clock edge inside it. Each pass sends one
// end-of-event word on every link with clk_core clocking all domains, stops clk_core a given number
// of rising edges later and pulses rst_n. A record left anywhere between a receiver and the event
// table would meet the empty table after the reset and raise the error pad.
localparam int STOPPED_RESET_PASSES = 28;

task automatic reset_with_clock_stopped();
  int serial;
  int errors_before_reset = 0;
  bit [31:0] word = 32'hA7000000;

  // Test mode reads return the status SRAM's held output, so the last record read before it must be empty.
  // A held count would otherwise discard words that the data FIFO never had.
  fire_uniform(0, serial);
  drain(20000.0, "before the resets in test mode");

  // the bench's bunch and link clocks stop, so that their drivers leave the pads to this phase
  model.link_checking = 0;
  bunch_running = 0;
  link_running = 0;
  wait_ns(2 * BUNCH_PERIOD);
  trigger = 0;
  bcr = 0;
  for (int column = 0; column < COLUMNS; column++) begin
    hit_data[column] = 0;
    hit_frame[column] = 0;
  end
  @(negedge clk_core);
  test_mode = 1;

  for (int edges = 0; edges < STOPPED_RESET_PASSES; edges++) begin
    rst_n = 0;
    wait_ns(50.0);
    rst_n = 1;
    repeat (4)
      @(negedge clk_core);

    // one end-of-event word on every link
    for (int nibble = 7; nibble >= 0; nibble--) begin
      for (int column = 0; column < COLUMNS; column++) begin
        hit_data[column] = word[4 * nibble +: 4];
        hit_frame[column] = 1;
      end
      @(negedge clk_core);
    end
    for (int column = 0; column < COLUMNS; column++) begin
      hit_data[column] = 0;
      hit_frame[column] = 0;
    end

    // rst_n with clk_core stopped after the given number of edges
    repeat (edges)
      @(posedge clk_core);
    core_running = 0;
    wait_ns(core_period);
    errors_before_reset += error === 1'b1;
    rst_n = 0;
    wait_ns(50.0);
    rst_n = 1;
    wait_ns(10.0);
    core_running = 1;
    repeat (40) begin
      @(negedge clk_core);
      if (error !== 1'b0) begin
        fail_now($sformatf("reset with clk_core stopped %0d edges after an end-of-event word: error pad %b after the reset",
                           edges, error));
        break;
      end
    end
  end
  // the later passes prove that the word was received in test mode at all
  if (errors_before_reset == 0)
    fail_now("reset with clk_core stopped: no pass saw the word's record raise the error pad before its reset");
  $display("bench: case reset_with_clock_stopped: %0d passes, error pad high before the reset in %0d, low after it in all",
           STOPPED_RESET_PASSES, errors_before_reset);

  // test mode ends inside rst_n, as after the scan phase
  bunch_running = 1;
  link_running = 1;
  fork
    pulse_rst(100.0);
    begin
      #(20.0);
      test_mode = 0;
    end
  join
  wait_ready();
  model.link_checking = 1;
  first_access_event(1, serial);
  drain(20000.0, "after the resets in test mode");
  check_complete(serial, "first event after the resets in test mode");
endtask

// Case old_records_after_soft_reset: after rst_n, the front-end of column 0 sends nothing for 200
// triggers, one every 40 bunch cycles, while columns 1 to 5 end each event about 80 bunch cycles after
// its trigger. A soft reset follows and the triggers go on. Column 0 then sends its backlog in trigger
// order, two hits and the end-of-event word of trigger m a few bunch cycles after trigger m + 256, and
// its own empty events after that. The soft reset keeps column 0's last accepted record, so every old
// record extends to its own number and is late, and no frame carries a word of column 0.
localparam int BACKLOG_TRIGGERS = 200;
localparam int BACKLOG_SPACING = 40;
localparam int BACKLOG_ANSWER = 80;
localparam int TAG_SPAN = 256;
// Timeout flag among trailer bits 31:16
localparam bit [15:0] TRAILER_TIMEOUT = 16'h0100;

// Triggers at the backlog spacing, each answered by columns 1 to 5 with Poisson hits of mean 1. The
// draw is cut at four hits, so that every event fits into the trigger spacing and none is late.
task automatic answer_on_columns_1_to_5(input int count);
  int serial = model.triggers.size();
  int last = serial + count;
  auto_events = 0;
  set_traffic(BACKLOG_SPACING, 0, 0);
  while (serial < last) begin
    @(posedge clk_bunch);
    #(1.0);
    // the end-of-event word ends BACKLOG_ANSWER bunch cycles after the trigger, at eight cycles a word
    while (serial < model.triggers.size() && serial < last) begin
      for (int column = 1; column < COLUMNS; column++) begin
        int hits = poisson(1.0);
        if (hits > 4)
          hits = 4;
        push_event(column, serial, hits, serial,
                   model.triggers[serial].t_trig + (BACKLOG_ANSWER - 8 * (hits + 1)) * BUNCH_PERIOD);
      end
      serial++;
    end
  end
  stop_traffic();
  auto_events = 1;
endtask

task automatic old_records_after_soft_reset();
  int first;
  int resumed;
  int serial;
  int misses = 0;
  int late_expected;
  bit [15:0] late_count;
  bit [15:0] error_count;
  bit [15:0] flags;
  int final_serials[$];

  startup();
  spi_write(REG_TIMEOUT, 16'd300);
  gap_max = 0;
  first = model.triggers.size();
  answer_on_columns_1_to_5(BACKLOG_TRIGGERS);
  if (model.triggers[first].number != 0)
    fail_now($sformatf("old records after a soft reset: the first trigger after rst_n has number %0d", model.triggers[first].number));
  drain(60000.0, "column 0 lagging before a soft reset");

  soft_reset();
  wait_ready();
  spi_write(REG_LATE_RECORDS, 0);
  spi_write(REG_ERROR_RECORDS, 0);
  spi_write(REG_ERROR_FLAGS, 16'h00FF);

  // column 0's backlog, each old event released by the trigger 256 numbers on
  for (int old = 0; old < BACKLOG_TRIGGERS; old++) begin
    bit [7:0] tag = tag_of(first + old);
    push_word(0, model.make_hit(0, tag, first + old), 8'h01, first + old + TAG_SPAN);
    push_word(0, model.make_hit(0, tag, first + old), 8'h01, first + old + TAG_SPAN);
    push_word(0, {tag, 24'h0}, 8'hFF, first + old + TAG_SPAN);
  end
  resumed = model.triggers.size();
  answer_on_columns_1_to_5(TAG_SPAN);

  // then column 0's own events since the soft reset, empty and long late
  for (serial = resumed; serial < model.triggers.size(); serial++)
    push_event(0, serial, 0);
  late_expected = BACKLOG_TRIGGERS + model.triggers.size() - resumed;
  wait_sent(0);
  drain(100000.0, "old records after a soft reset");

  // every frame closed by timeout with the hits of columns 1 to 5 alone
  for (serial = first; serial < resumed + TAG_SPAN; serial++) begin
    trigger_info event_trigger = model.triggers[serial];
    if (!event_trigger.delivered || event_trigger.words[0] != 0 || event_trigger.counted[0]
        || event_trigger.hit_count != sent_hits[serial] || event_trigger.trailer_bits[15:6] != TRAILER_TIMEOUT[15:6]) begin
      if (misses < 5)
        fail_now($sformatf("old records after a soft reset: trigger %0d delivered %0b with %0d words of column 0, %0d of %0d hits, trailer flags %03h",
                           event_trigger.number, event_trigger.delivered, event_trigger.words[0], event_trigger.hit_count,
                           sent_hits[serial], event_trigger.trailer_bits[15:6]));
      misses++;
    end
  end
  spi_read(REG_LATE_RECORDS, late_count);
  spi_read(REG_ERROR_RECORDS, error_count);
  spi_read(REG_ERROR_FLAGS, flags);
  if (late_count != late_expected || error_count != 0 || !flags[FLAG_LATE_RECORD] || flags[FLAG_RECORD_ERROR])
    fail_now($sformatf("old records after a soft reset: LATE_RECORDS %0d of %0d old records, ERROR_RECORDS %0d, ERROR_FLAGS %04h",
                       late_count, late_expected, error_count, flags));
  check_counters("old records after a soft reset");

  // column 0 back in step
  for (int index = 0; index < 4; index++) begin
    fire_uniform(1, serial);
    final_serials.push_back(serial);
    wait_bunch(BACKLOG_SPACING);
  end
  drain(20000.0, "column 0 back in step");
  foreach (final_serials[index])
    check_complete(final_serials[index], "column 0 back in step after its old records");
  $display("bench: case old_records_after_soft_reset: %0d old records of column 0 after the soft reset, LATE_RECORDS %0d, ERROR_RECORDS %0d, %0d of %0d frames with column 0's words or a wrong close",
           late_expected, late_count, error_count, misses, resumed + TAG_SPAN - first);
endtask

// Case spi_write_cut_by_rst: a write of SCRATCH at 5 MHz in which rst_n is low for 60 ns while
// spi_sclk is low after rising edge k, for k from 1 to 31. The master goes on to the 32nd edge. rst_n
// clears SCRATCH, and the rest of the transfer must not write it. A read of SCRATCH, then a write of
// another value and its read, follow once busy has fallen.
localparam realtime SLOW_SPI_HALF = 100.0;

task automatic spi_write_cut_by_rst();
  bit [15:0] value;
  bit [15:0] cut_value;
  bit [15:0] next_value;
  int cleared = 0;
  int written = 0;
  int next_right = 0;

  for (int cut_edge = 1; cut_edge < 32; cut_edge++) begin
    cut_value = 16'hC500 | 16'(cut_edge);
    next_value = 16'h3A00 | 16'(cut_edge);
    spi_transfer(0, REG_SCRATCH, cut_value, value, 32, SLOW_SPI_HALF, SLOW_SPI_HALF, cut_edge);
    wait_ready();
    spi_read(REG_SCRATCH, value);
    cleared += value == 0;
    written += value == cut_value;
    if (value != 0)
      fail_now($sformatf("write cut by rst_n after edge %0d: SCRATCH reads %04h, expected 0", cut_edge, value));
    spi_write(REG_SCRATCH, next_value);
    spi_read(REG_SCRATCH, value);
    next_right += value == next_value;
    if (value != next_value)
      fail_now($sformatf("write cut by rst_n after edge %0d: the next write of %04h reads back %04h", cut_edge, next_value, value));
  end
  check_register(REG_SCRATCH, "after the writes cut by rst_n");
  $display("bench: case spi_write_cut_by_rst: rst_n after edges 1 to 31, SCRATCH 0 after %0d, the cut write's value after %0d, next write and read right after %0d",
           cleared, written, next_right);
endtask

// Case config_at_bound: thresholds written between 0 and their defaults while the chip is idle. The
// specification gives busy a window for the new value, from four core and three bunch cycles to five
// core and four bunch cycles after the 32nd rising edge of spi_sclk, and busy is checked just before
// the window opens and just after it closes.
localparam int BOUND_WRITES = 16;

task automatic config_at_bound();
  int misses = 0;
  for (int write = 0; write < BOUND_WRITES; write++) begin
    int address = write % 4 < 2 ? REG_TRIGGER_THRESHOLD : REG_STATUS_THRESHOLD;
    bit raise = write % 2 == 0;
    bit [15:0] value = raise ? 16'd0 : address == REG_TRIGGER_THRESHOLD ? 16'd16 : 16'd128;
    int writes_before = spi_writes_done;
    // vary the phase against the clocks
    wait_ns($urandom_range(100));
    fork
      spi_write(address, value);
      begin
        bit early;
        bit late;
        while (spi_writes_done == writes_before)
          #(1.0);
        #(last_edge_32 + 4 * core_period + 3 * BUNCH_PERIOD - 0.5 - $realtime);
        early = busy !== !raise;
        #(core_period + BUNCH_PERIOD + 1.0);
        late = busy !== raise;
        if (early) begin
          misses++;
          fail_now($sformatf("register %02h written with %0d: busy changed before the window after the 32nd edge",
                             address, value));
        end else if (late) begin
          misses++;
          fail_now($sformatf("register %02h written with %0d: busy had not changed at the end of the window after the 32nd edge",
                             address, value));
        end
      end
    join
  end
  $display("bench: case config_at_bound: %0d threshold writes, busy changed inside the window in %0d",
           BOUND_WRITES, BOUND_WRITES - misses);
endtask

// Case lost_count_past_bit_13: bursts of triggers into a stopped link, with every column disabled so
// that entries close at once, lose more than 8,192 triggers in all. Each burst is drained as lost frames
// before the next, and LOST_TRIGGERS must then hold the exact count.
localparam int LOST_BURSTS = 8;
localparam int LOST_BURST = 1024 + EVENT_DEPTH + TRIGGER_FIFO_DEPTH + 12;

task automatic lost_count_past_bit_13();
  int first;
  int serial;
  bit [15:0] value;

  spi_write(REG_COLUMN_ENABLE, 16'h0000);
  spi_write(REG_LOST_TRIGGERS, 0);
  for (int burst = 0; burst < LOST_BURSTS; burst++) begin
    link_running = 0;
    wait_ns(200.0);
    obey_busy = 0;
    first = model.triggers.size();
    trigger_requests += LOST_BURST;
    while (model.triggers.size() < first + LOST_BURST)
      @(posedge clk_bunch);
    obey_busy = 1;
    link_running = 1;
    drain(200000.0, "lost count");
  end
  spi_read(REG_LOST_TRIGGERS, value);
  if (value < 8192)
    fail_now($sformatf("lost count: LOST_TRIGGERS %0d after %0d bursts of %0d triggers, expected at least 8192", value,
                       LOST_BURSTS, LOST_BURST));
  check_register(REG_LOST_TRIGGERS, "after more than 8192 lost triggers");
  $display("bench: case lost_count_past_bit_13: %0d bursts of %0d triggers, LOST_TRIGGERS %0d", LOST_BURSTS, LOST_BURST,
           value);

  // the columns come back out of step, and the next event is complete
  spi_write(REG_COLUMN_ENABLE, 16'h003F);
  for (int column = 0; column < COLUMNS; column++)
    link_need_low[column] = 1;
  wait_ns(1000.0);
  fire_uniform(2, serial);
  drain(20000.0, "after the lost count");
  check_complete(serial, "first event after the lost count");
  check_counters("after the lost count");
endtask

task automatic run_selected();
  case (test_name)
    "workload": run_workload();
    "registers": run_registers();
    "bcid": run_bcid();
    "rst": run_rst();
    "soft_reset": run_soft_reset();
    "clocks": run_clocks();
    "link_stall": run_link_stall();
    "poisson": run_poisson();
    "large_event": run_large_event();
    "records": run_records();
    "receiver": run_receiver();
    "lagging": run_lagging();
    "random": run_random();
    default: fail_now($sformatf("no run named %s", test_name));
  endcase
endtask
