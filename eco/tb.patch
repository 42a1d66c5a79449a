Testbench change for the timed-out column mask in trailer bits 21:16 (git diff of tb/ against the frozen bench).

diff --git a/tb/bahia_roc_runs.svh b/tb/bahia_roc_runs.svh
index 767e885..62b8c87 100644
--- a/tb/bahia_roc_runs.svh
+++ b/tb/bahia_roc_runs.svh
@@ -63,16 +63,46 @@ task automatic first_access_event(input int hits, output int serial);
     fail_now("bench: the first trigger after a reset did not get the expected tag");
 endtask
 
-// A delivered frame with every enabled column counted and no flag
+// A delivered frame with every enabled column counted, no flag and no timed-out column
 function automatic void check_complete(int serial, string context_text);
   trigger_info event_trigger = model.triggers[serial];
-  if (!event_trigger.delivered || event_trigger.lost || event_trigger.trailer_bits[15:6] != 0
+  if (!event_trigger.delivered || event_trigger.lost || event_trigger.trailer_bits != 0
       || event_trigger.hit_count != sent_hits[serial] || event_trigger.counted != event_trigger.enable)
-    fail_now($sformatf("%s: trigger %0d delivered %0b, trailer flags %03h, %0d of %0d hits, columns %b of %b", context_text,
-                       event_trigger.number, event_trigger.delivered, event_trigger.trailer_bits[15:6], event_trigger.hit_count,
+    fail_now($sformatf("%s: trigger %0d delivered %0b, trailer bits 31:16 %04h, %0d of %0d hits, columns %b of %b", context_text,
+                       event_trigger.number, event_trigger.delivered, event_trigger.trailer_bits, event_trigger.hit_count,
                        sent_hits[serial], event_trigger.counted, event_trigger.enable));
 endfunction
 
+// Timeout flag and timed-out column mask of a delivered frame: closed by timeout without exactly
+// these columns, or closed with none of them
+function automatic bit mask_is(int serial, bit [5:0] columns);
+  trigger_info event_trigger = model.triggers[serial];
+  return event_trigger.delivered && event_trigger.trailer_bits[8] == (columns != 0) && event_trigger.trailer_bits[5:0] == columns;
+endfunction
+
+function automatic void check_mask(int serial, bit [5:0] columns, string context_text);
+  trigger_info event_trigger = model.triggers[serial];
+  if (!mask_is(serial, columns))
+    fail_now($sformatf("%s: trigger %0d delivered %0b, timeout flag %b, timed-out column mask %b, expected %b", context_text,
+                       event_trigger.number, event_trigger.delivered, event_trigger.trailer_bits[8],
+                       event_trigger.trailer_bits[5:0], columns));
+endfunction
+
+// A full table of open entries that columns 0 to 2 have reported and columns 3 to 5 have not
+task automatic fill_reported_table(input string context_text);
+  int serial;
+  for (int index = 0; index < EVENT_DEPTH; index++) begin
+    fire_bare(serial);
+    for (int column = 0; column < 3; column++)
+      push_event(column, serial, 0);
+    wait_bunch(2);
+  end
+  for (int column = 0; column < 3; column++)
+    wait_sent(column);
+  wait_ns(1000.0);
+  check_value(REG_OCCUPANCY, 16'(EVENT_DEPTH), context_text);
+endtask
+
 task automatic expect_busy(input bit value, input string context_text);
   @(negedge clk_bunch);
   if (busy !== value)
@@ -131,6 +161,11 @@ task automatic run_workload();
   real rate_khz;
   real load_pct;
   bit complete = 1;
+  int phase_start;
+  int paused_from;
+  realtime resumed_at;
+  int timed_out = 0;
+  int mask_errors = 0;
 
   startup();
   check_register(REG_CHIP_ID, "workload");
@@ -157,7 +192,7 @@ task automatic run_workload();
   // every event of the window complete and in order
   for (int serial = first_serial; serial <= last_serial_in_window; serial++) begin
     trigger_info event_trigger = model.triggers[serial];
-    if (!event_trigger.delivered || event_trigger.lost || event_trigger.trailer_bits[15:6] != 0
+    if (!event_trigger.delivered || event_trigger.lost || event_trigger.trailer_bits != 0
         || event_trigger.hit_count != sent_hits[serial]) begin
       complete = 0;
       check_complete(serial, "workload");
@@ -173,6 +208,35 @@ task automatic run_workload();
   $display("FIGURE peak_occupancy %0d", peak);
   $display("FIGURE workload_start_ns %0.0f", window_start);
   $display("FIGURE workload_end_ns %0.0f", window_end);
+
+  // Column 2's front-end stops sending for 20 us at 1 MHz and then sends its backlog. Events that
+  // time out meanwhile must name column 2 alone. An event fired more than 11 us before column 2
+  // resumes cannot have its record counted within the 10 us timeout.
+  phase_start = model.triggers.size();
+  set_traffic(40, 15, 15);
+  wait_ns(5000.0);
+  paused_from = model.triggers.size();
+  link_paused[2] = 1;
+  wait_ns(20000.0);
+  resumed_at = $realtime;
+  link_paused[2] = 0;
+  wait_ns(10000.0);
+  stop_traffic();
+  drain(100000.0, "column 2 paused");
+  for (int serial = phase_start; serial < model.triggers.size(); serial++) begin
+    bit [5:0] columns = model.triggers[serial].trailer_bits[5:0];
+    bit must_time_out = serial >= paused_from && model.triggers[serial].t_trig < resumed_at - 11000.0;
+    if (columns != 0)
+      timed_out++;
+    if (!(columns == 0 && !must_time_out || mask_is(serial, 6'b000100))) begin
+      if (mask_errors == 0)
+        check_mask(serial, 6'b000100, "column 2 paused at 1 MHz");
+      mask_errors++;
+    end
+  end
+  $display("bench: column 2 paused for 20 us at 1 MHz: %0d of %0d events timed out without it, %0d with a wrong mask",
+           timed_out, model.triggers.size() - phase_start, mask_errors);
+  check_counters("column 2 paused");
 endtask
 
 //----------------------------------------------------------------------
@@ -570,6 +634,20 @@ task automatic run_rst();
     check_complete(first_serials[index], "first event after rst_n");
   check_counters("end of rst");
 
+  // rst_n falls on a full table of open entries that columns 0 to 2 have reported. The first event
+  // after it, reported by columns 3 to 5 alone, must time out without columns 0 to 2.
+  spi_write(REG_TIMEOUT, 16'hFFFF);
+  fill_reported_table("open entries before rst_n");
+  silence_links();
+  pulse_rst(50.0);
+  wait_ready();
+  fire_bare(serial);
+  for (int column = 3; column < COLUMNS; column++)
+    push_event(column, serial, 1);
+  drain(60000.0, "first event after open entries");
+  check_mask(serial, 6'b000111, "first event after rst_n cleared open entries");
+  bcr_requests = 1;
+
   // an SPI write while rst_n is low does nothing
   fork
     pulse_rst(4000.0);
@@ -635,6 +713,22 @@ task automatic run_soft_reset();
     check_register(REG_ERROR_MASK, "configuration kept by the soft reset");
   end
 
+  // A soft reset on a full table of open entries that columns 0 to 2 have reported. The first event
+  // after it, reported by columns 3 to 5 alone, must time out without columns 0 to 2. TIMEOUT is
+  // held at its maximum until the table is cleared.
+  drain(60000.0, "before open entries");
+  spi_write(REG_TIMEOUT, 16'hFFFF);
+  fill_reported_table("open entries before a soft reset");
+  soft_reset();
+  spi_write(REG_TIMEOUT, 16'd300);
+  wait_ready();
+  fire_bare(serial);
+  for (int column = 3; column < COLUMNS; column++)
+    push_event(column, serial, 1);
+  drain(60000.0, "first event after open entries");
+  check_mask(serial, 6'b000111, "first event after a soft reset cleared open entries");
+  spi_write(REG_TIMEOUT, 16'd2000);
+
   // triggers that ignore busy through the soft reset are lost without a frame
   set_traffic(60, 2, 4);
   obey_busy = 0;
@@ -890,6 +984,7 @@ task automatic run_link_stall();
   longint busy_edge;
   int waiting;
   int after_busy;
+  int mask_errors = 0;
 
   startup();
   gap_max = 0;
@@ -927,6 +1022,34 @@ task automatic run_link_stall();
   check_counters("after the burst of 70 triggers");
   clear_counters();
 
+  // A burst of 66 that column 5 never reports. The 63 entries that fit time out without column 5,
+  // while the 3 lost ones are closed at allocation and name no column.
+  obey_busy = 0;
+  first = model.triggers.size();
+  lost_before = model.frames_lost;
+  skip_plans += 66;
+  trigger_requests += 66;
+  while (model.triggers.size() < first + 66)
+    @(posedge clk_bunch);
+  obey_busy = 1;
+  for (int serial_index = first; serial_index < first + 66; serial_index++)
+    for (int column = 0; column < COLUMNS - 1; column++)
+      push_event(column, serial_index, 0);
+  drain(80000.0, "burst without column 5");
+  for (int serial_index = first; serial_index < first + 66; serial_index++) begin
+    bit must_lose = serial_index - first >= EVENT_DEPTH + TRIGGER_FIFO_DEPTH;
+    if (model.triggers[serial_index].lost != must_lose || !mask_is(serial_index, must_lose ? 6'b000000 : 6'b100000)) begin
+      if (mask_errors == 0)
+        check_mask(serial_index, must_lose ? 6'b000000 : 6'b100000, $sformatf("burst without column 5, lost %b",
+                                                                            model.triggers[serial_index].lost));
+      mask_errors++;
+    end
+  end
+  $display("bench: burst without column 5: %0d frames, %0d lost, %0d with a wrong mask or lost flag", model.next_frame - first,
+           model.frames_lost - lost_before, mask_errors);
+  check_counters("after the burst without column 5");
+  clear_counters();
+
   // the first event outlasts the gearbox, so no entry is freed while the link stands
   link_running = 0;
   wait_ns(200.0);
@@ -1077,6 +1200,12 @@ task automatic run_records();
   bit [15:0] value;
   bit [7:0] tag;
   realtime deadline;
+  realtime start;
+  int closed_entry;
+  int open_entry;
+  int older_entry;
+  int newer_entry;
+  int complete_entry;
   int offsets[10] = '{-2500, -1200, -500, -200, 0, 200, 500, 1200, 2500, 6000};
 
   startup();
@@ -1211,6 +1340,8 @@ task automatic run_records();
     if (model.triggers[holder].words[column] != 3 || model.triggers[late_entry].trailer_bits[7] !== 1'b1)
       fail_now($sformatf("stored discard on column %0d: %0d words in the older entry, late flag %b", column,
                          model.triggers[holder].words[column], model.triggers[late_entry].trailer_bits[7]));
+    // the late record leaves its column named
+    check_mask(late_entry, 6'(1 << column), $sformatf("stored discard on column %0d", column));
   end
   spi_write(REG_TIMEOUT, 16'd400);
 
@@ -1244,6 +1375,78 @@ task automatic run_records();
   lag_ns[5] = 0;
   drain(80000.0, "timeout changes");
 
+  // TIMEOUT raised from 250 to 2000 while the link stands behind an older event of 40 hits. The
+  // closed entry has timed out by then and stays closed, so column 3's record of it at 6 us is
+  // late. The open entry counts column 3 at 8 us. Column 4 reports neither. The older event is
+  // complete before TIMEOUT drops, and the write's 32nd edge comes 3.15 us after it starts.
+  link_running = 0;
+  fire_event('{8, 8, 8, 8, 8, 0}, serial);
+  spi_write(REG_TIMEOUT, 16'd250);
+  fire_bare(closed_entry);
+  start = $realtime;
+  for (int column = 0; column < COLUMNS; column++)
+    if (column != 4)
+      push_event(column, closed_entry, 1, closed_entry, column == 3 ? start + 6000.0 : 0);
+  fork
+    spi_write(REG_TIMEOUT, 16'd2000);
+    begin
+      wait_ns(2600.0);
+      fire_bare(open_entry);
+      for (int column = 0; column < COLUMNS; column++)
+        if (column != 4)
+          push_event(column, open_entry, column == 3 ? 2 : 1, open_entry, column == 3 ? start + 8000.0 : 0);
+    end
+  join
+  wait_ns(start + 9000.0 - $realtime);
+  link_running = 1;
+  drain(60000.0, "TIMEOUT raised");
+  check_mask(closed_entry, 6'b011000, "entry closed before TIMEOUT was raised");
+  check_mask(open_entry, 6'b010000, "entry open while TIMEOUT was raised");
+  if (model.triggers[closed_entry].trailer_bits[7] !== 1'b1 || model.triggers[closed_entry].counted[3]
+      || model.triggers[open_entry].words[3] != 2)
+    fail_now($sformatf("TIMEOUT raised: late flag %b of the closed entry, %0d words of column 3 in the open one",
+                       model.triggers[closed_entry].trailer_bits[7], model.triggers[open_entry].words[3]));
+
+  // TIMEOUT lowered from 2000 to 100 when two entries are about 500 and 380 core cycles old. Both
+  // close at once without column 3, whose records come at 12 us, and the older one also without
+  // column 2.
+  fire_bare(older_entry);
+  start = $realtime;
+  for (int column = 0; column < COLUMNS; column++)
+    if (column != 2)
+      push_event(column, older_entry, 1, older_entry, column == 3 ? start + 12000.0 : 0);
+  wait_ns(1000.0);
+  fire_bare(newer_entry);
+  for (int column = 0; column < COLUMNS; column++)
+    push_event(column, newer_entry, 1, newer_entry, column == 3 ? start + 12000.0 : 0);
+  spi_write(REG_TIMEOUT, 16'd100);
+  drain(60000.0, "TIMEOUT lowered");
+  check_mask(older_entry, 6'b001100, "older entry open while TIMEOUT was lowered");
+  check_mask(newer_entry, 6'b001000, "newer entry open while TIMEOUT was lowered");
+
+  // COLUMN_ENABLE at the grant of the trailer. With the link stopped and column 4 disabled, one
+  // entry closes by timeout without columns 3 and 5, and the next with every enabled column. Column
+  // 4 is then enabled again and column 5 disabled before either trailer. The older event's 40 hits
+  // are spread so that no column holds its records back for long.
+  spi_write(REG_TIMEOUT, 16'd1150);
+  spi_write(REG_COLUMN_ENABLE, 16'h002F);
+  link_running = 0;
+  fire_event('{8, 8, 8, 8, 0, 8}, serial);
+  fire_bare(closed_entry);
+  for (int column = 0; column < 3; column++)
+    push_event(column, closed_entry, 1);
+  fire_uniform(1, complete_entry);
+  wait_ns(1150 * core_period + 3000.0);
+  spi_write(REG_COLUMN_ENABLE, 16'h001F);
+  link_need_low[4] = 1;
+  wait_ns(WRITE_EFFECT);
+  link_running = 1;
+  drain(60000.0, "column enable changed before the trailer");
+  check_mask(closed_entry, 6'b011000, "column 4 enabled again and column 5 disabled before the trailer");
+  check_complete(complete_entry, "complete entry with column 4 enabled again before the trailer");
+  spi_write(REG_COLUMN_ENABLE, 16'h003F);
+  link_need_low[5] = 1;
+
   // column 2 disabled with an open event writes its record at once. In the first
   // pass column 5 holds the entry open, so the record is counted
   for (int variant = 0; variant < 2; variant++) begin
@@ -1394,6 +1597,7 @@ task automatic run_lagging();
   int event_b;
   bit [7:0] tag;
   int outcomes[3] = '{0, 0, 0};
+  int same_cycle = 0;
   bit [15:0] value;
   realtime start;
 
@@ -1431,6 +1635,16 @@ task automatic run_lagging();
     else
       fail_now($sformatf("late record at TIMEOUT %0d: frame A has %0d words of column 0 and late flag %b", limit,
                          model.triggers[event_a].words[0], model.triggers[event_a].trailer_bits[7]));
+    // Column 0 is named whenever its record missed the close. A record counted in the timeout's own
+    // core cycle leaves the timeout flag set beside a clear mask, which only that cycle can give.
+    if (model.triggers[event_a].counted[0]) begin
+      if (model.triggers[event_a].trailer_bits[5:0] != 0)
+        check_mask(event_a, 0, $sformatf("late record at TIMEOUT %0d, counted", limit));
+      if (model.triggers[event_a].trailer_bits[8])
+        same_cycle++;
+    end else begin
+      check_mask(event_a, 6'b000001, $sformatf("late record at TIMEOUT %0d, not counted", limit));
+    end
     if (!model.triggers[event_b].delivered || model.triggers[event_b].hit_count != 3 || model.triggers[event_b].words[0] != 2
         || model.triggers[event_b].words[1] != 1)
       fail_now($sformatf("late record at TIMEOUT %0d: frame B delivered %b with %0d words, %0d of column 0", limit,
@@ -1447,6 +1661,7 @@ task automatic run_lagging();
     fail_now("late record sweep: A was not seen both counted and late");
   $display("bench: case late_record_at_take: TIMEOUT 60 to 160 in steps of %0d, A counted %0d, late and flagged %0d, late after its free %0d",
            LATE_SWEEP_STEP, outcomes[0], outcomes[1], outcomes[2]);
+  $display("bench: record counted in the timeout's core cycle (timeout flag, clear mask) at %0d TIMEOUT values", same_cycle);
   check_counters("late record sweep");
   spi_write(REG_COLUMN_ENABLE, 16'h003F);
   for (int column = 2; column < COLUMNS; column++)
diff --git a/tb/bahia_roc_tb_pkg.sv b/tb/bahia_roc_tb_pkg.sv
index ba9ee25..dabf653 100644
--- a/tb/bahia_roc_tb_pkg.sv
+++ b/tb/bahia_roc_tb_pkg.sv
@@ -62,6 +62,7 @@ package bahia_roc_tb_pkg;
   localparam realtime TRIGGER_VISIBLE = 150.0;  // trigger sampled to its number seen by the supervisor
   localparam realtime MARKER_MAX = 450.0;       // previous entry allocated to a lost entry allocated
   localparam int LOST_FOLLOW = 40;              // link cycles from a lost entry's drain start to its header
+  localparam int GRANT_LEAD = 8;                // core cycles from the trailer's grant to the framer output
   localparam realtime NEVER = 1.0e15;
 
   // Hit word status
@@ -414,6 +415,7 @@ package bahia_roc_tb_pkg;
     int frames_lost = 0;
     int frames_table_full = 0;
     int frames_overflow = 0;
+    int frames_masked = 0;
     int hits_delivered = 0;
 
     function new(realtime core_period);
@@ -625,6 +627,23 @@ package bahia_roc_tb_pkg;
       end
     endfunction
 
+    // COLUMN_ENABLE as the grant of a trailer may see it: in every value that can be in force (always)
+    // and in any of them (ever). A write that meets the grant may give the old or the new value.
+    function void grant_columns(trigger_info trigger, output bit [5:0] always_enabled, output bit [5:0] ever_enabled);
+      realtime first = link_time(trigger.trailer_edge - GEARBOX_SPAN) - GRANT_LEAD * core_period;
+      realtime last = trigger.trailer_time;
+      always_enabled = 6'h3F;
+      ever_enabled = 0;
+      for (int index = 0; index < enable_times.size(); index++) begin
+        realtime from = enable_times[index];
+        realtime upto = index + 1 < enable_times.size() ? enable_times[index + 1] + WRITE_EFFECT : NEVER;
+        if (upto < first || from > last)
+          continue;
+        always_enabled &= enable_masks[index];
+        ever_enabled |= enable_masks[index];
+      end
+    endfunction
+
     function int timeout_now();
       return timeouts[$].value;
     endfunction
@@ -1437,8 +1456,6 @@ package bahia_roc_tb_pkg;
       // header, trailer and CRC fields
       if (header[1:0] != 0)
         fail($sformatf("%s: header reserved bits %b", where, header[1:0]));
-      if (trailer[21:16] != 0)
-        fail($sformatf("%s: trailer reserved bits %b", where, trailer[21:16]));
       if (crc != trailer[15:0])
         fail($sformatf("%s: CRC %04h, expected %04h", where, trailer[15:0], crc));
       if (!lost)
@@ -1638,22 +1655,39 @@ package bahia_roc_tb_pkg;
       return 1;
     endfunction
 
-    // Choose per column counted or not, so that the trailer's flags fit
+    function string mask_text(bit [5:0] must, bit [5:0] may);
+      string text = "";
+      for (int column = COLUMNS - 1; column >= 0; column--)
+        text = {text, must[column] ? "1" : may[column] ? "x" : "0"};
+      return text;
+    endfunction
+
+    // Choose per column counted or not, so that the trailer's flags and timed-out column mask fit
     function void resolve_flags(trigger_info trigger, bit [31:0] trailer, string where);
       int choices[$];
       int match_count = 0;
       int first_choice = -1;
+      int flag_count = 0;
+      int flag_choice = -1;
       bit [5:0] counted_any = 0;
+      bit [5:0] flag_counted_any = 0;
       bit timeout_bit = trailer[24];
       bit late_bit = trailer[23];
       bit full_bit = trailer[22];
       bit [5:0] overflow_bits = trailer[31:26];
+      bit [5:0] mask_bits = trailer[21:16];
+      bit [5:0] near_mask_must = 0;
+      bit [5:0] near_mask_may = 0;
+      int near_distance = COLUMNS + 1;
       realtime close_max = trigger.lost ? trigger.alloc_max : trigger.timeout_max;
       realtime drain_low = trigger.drain_min;
       int full_rule;
       bit [5:0] always_required;
       bit [5:0] ever_required;
+      bit [5:0] always_enabled;
+      bit [5:0] ever_enabled;
       required_columns(trigger, always_required, ever_required);
+      grant_columns(trigger, always_enabled, ever_enabled);
       if (trigger.lost && trigger.alloc_min > drain_low)
         drain_low = trigger.alloc_min;
       if (!trigger.lost && trigger.timeout_min > drain_low)
@@ -1668,6 +1702,9 @@ package bahia_roc_tb_pkg;
         bit late_may = 0;
         bit timeout_must;
         bit timeout_may;
+        bit [5:0] mask_must = 0;
+        bit [5:0] mask_may = 0;
+        int distance;
         realtime last_report = 0;
         foreach (choices[position])
           counted[choices[position]] = combination[position];
@@ -1699,17 +1736,40 @@ package bahia_roc_tb_pkg;
           continue;
         if (late_bit && !(late_must || late_may) || !late_bit && late_must)
           continue;
+        flag_count++;
+        flag_counted_any |= counted;
+        // a timeout close names every column enabled at the trailer's grant that has no counted record
+        if (timeout_bit && !trigger.lost) begin
+          mask_must = always_enabled & ~counted;
+          mask_may = ever_enabled & ~counted;
+        end
+        if (flag_choice < 0)
+          flag_choice = combination;
+        distance = $countones((mask_bits & ~mask_may) | (mask_must & ~mask_bits));
+        if (distance < near_distance) begin
+          near_distance = distance;
+          near_mask_must = mask_must;
+          near_mask_may = mask_may;
+        end
+        if (distance > 0)
+          continue;
         match_count++;
         counted_any |= counted;
         if (first_choice < 0)
           first_choice = combination;
       end
-      if (match_count == 0) begin
+      if (flag_count == 0) begin
         fail($sformatf("%s: trailer flags overflow %b timeout %b late %b fit no outcome of the columns (counted may %b, absent may %b)",
                        where, overflow_bits, timeout_bit, late_bit, counted_option, absent_option));
         for (int column = 0; column < COLUMNS; column++)
           if (!counted_option[column] || absent_option[column])
             explain(column, trigger);
+      end else if (match_count == 0) begin
+        // settle the records as the flags alone allow, so that one wrong mask does not spread
+        fail($sformatf("%s: timed-out column mask %b, expected %s (x either)", where, mask_bits,
+                       mask_text(near_mask_must, near_mask_may)));
+        first_choice = flag_choice;
+        counted_any = flag_counted_any;
       end
 
       // settle the records by the first fitting choice
@@ -1765,6 +1825,8 @@ package bahia_roc_tb_pkg;
         frames_table_full++;
       if (overflow_bits != 0)
         frames_overflow++;
+      if (mask_bits != 0)
+        frames_masked++;
     endfunction
 
     // 0: must be clear, 1: must be set, 2: either
@@ -1826,8 +1888,8 @@ package bahia_roc_tb_pkg;
     endfunction
 
     function void summary();
-      $display("model: %0d triggers, %0d frames (%0d lost, %0d timed out, %0d with late records, %0d table full, %0d overflow), %0d cut short, %0d hits",
-               triggers.size(), frames_complete, frames_lost, frames_timed_out, frames_late, frames_table_full,
+      $display("model: %0d triggers, %0d frames (%0d lost, %0d timed out, %0d with timed-out columns, %0d with late records, %0d table full, %0d overflow), %0d cut short, %0d hits",
+               triggers.size(), frames_complete, frames_lost, frames_timed_out, frames_masked, frames_late, frames_table_full,
                frames_overflow, frames_truncated, hits_delivered);
     endfunction
   endclass
