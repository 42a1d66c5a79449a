Testbench change for BUSY_MASK (git diff of tb/ against the copy with the late change's patches).

diff --git a/tb/bahia_roc_runs.svh b/tb/bahia_roc_runs.svh
index 62b8c87..c6d6a4c 100644
--- a/tb/bahia_roc_runs.svh
+++ b/tb/bahia_roc_runs.svh
@@ -135,7 +135,8 @@ endtask
 function automatic bit listed(int address);
   return address <= REG_ERROR_RECORDS || (address >= REG_FRAMING_ERRORS && address < REG_FRAMING_ERRORS + COLUMNS)
          || (address >= REG_DROPPED_HITS && address < REG_DROPPED_HITS + COLUMNS)
-         || (address >= REG_TAG_ERRORS && address < REG_TAG_ERRORS + COLUMNS) || address == REG_SCRATCH;
+         || (address >= REG_TAG_ERRORS && address < REG_TAG_ERRORS + COLUMNS) || address == REG_SCRATCH
+         || address == REG_BUSY_MASK;
 endfunction
 
 task automatic restore_defaults();
@@ -2372,10 +2373,294 @@ task automatic lost_count_past_bit_13();
   check_counters("after the lost count");
 endtask
 
+//----------------------------------------------------------------------
+// BUSY_MASK: register, window, full status FIFOs, resets and crossings
+//----------------------------------------------------------------------
+
+// A chip just out of rst_n, at the start of a run or after the runs before it
+task automatic busy_mask_start();
+  if (rst_release_time == 0) begin
+    startup();
+    return;
+  end
+  stop_traffic();
+  drain(60000.0, "before a busy mask case");
+  silence_links();
+  link_running = 1;
+  obey_busy = 1;
+  gap_max = 1;
+  pulse_rst(100.0);
+  wait_ready();
+  wait_bunch(2);
+  bcr_requests = 1;
+  wait_bunch(4);
+endtask
+
+// Case busy_mask_registers: reset value, read-back, unused bits 15:6, and no alias with the
+// neighbouring addresses
+task automatic run_busy_mask_registers();
+  bit [15:0] patterns[6] = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A, 16'hFFC0, 16'h0015};
+
+  busy_mask_start();
+  check_value(REG_BUSY_MASK, 16'h0000, "BUSY_MASK after rst_n");
+  spi_write(REG_SCRATCH, 16'h7E81);
+  foreach (patterns[index]) begin
+    spi_write(REG_BUSY_MASK, patterns[index]);
+    check_value(REG_BUSY_MASK, patterns[index] & 16'h003F, $sformatf("BUSY_MASK written with %04h", patterns[index]));
+  end
+  check_value(REG_SCRATCH, 16'h7E81, "SCRATCH after writes to BUSY_MASK");
+  check_value(REG_BUSY_MASK + 1, 16'h0000, "the address after BUSY_MASK");
+  spi_write(REG_SCRATCH, 16'hFFFF);
+  spi_write(REG_BUSY_MASK + 1, 16'hFFFF);
+  check_value(REG_BUSY_MASK, 16'h0015, "BUSY_MASK after writes to its neighbours");
+  spi_write(REG_BUSY_MASK, 16'h0000);
+  $display("bench: case busy_mask_registers: %0d patterns", $size(patterns));
+endtask
+
+// Case busy_mask_window: with STATUS_THRESHOLD at 0 every level raises busy unless its column is
+// masked, so busy follows the mask alone. Writes alternate between all six columns masked and one
+// column left out, in turn, at a random phase against the clocks. busy is checked just before the
+// window after the 32nd rising edge of spi_sclk opens and just after it closes, as for the thresholds.
+localparam int MASK_WINDOW_WRITES = 24;
+
+task automatic run_busy_mask_window();
+  int misses = 0;
+
+  busy_mask_start();
+  spi_write(REG_STATUS_THRESHOLD, 16'd0);
+  wait_ns(WRITE_EFFECT);
+  expect_busy(1, "STATUS_THRESHOLD 0 with no column masked");
+  for (int write = 0; write < MASK_WINDOW_WRITES; write++) begin
+    bit raise = write % 2 == 1;
+    bit [15:0] value = raise ? 16'h003F & ~(16'h0001 << (write / 2 % COLUMNS)) : 16'h003F;
+    int writes_before = spi_writes_done;
+    wait_ns($urandom_range(100));
+    fork
+      spi_write(REG_BUSY_MASK, value);
+      begin
+        bit early;
+        bit late;
+        while (spi_writes_done == writes_before)
+          #(1.0);
+        #(last_edge_32 + 4 * core_period + 3 * BUNCH_PERIOD - 0.5 - $realtime);
+        early = busy !== !raise;
+        #(core_period + BUNCH_PERIOD + 1.0);
+        late = busy !== raise;
+        if (early) begin
+          misses++;
+          fail_now($sformatf("BUSY_MASK written with %02h: busy changed before the window after the 32nd edge", value));
+        end else if (late) begin
+          misses++;
+          fail_now($sformatf("BUSY_MASK written with %02h: busy had not changed at the end of the window after the 32nd edge",
+                             value));
+        end
+      end
+    join
+  end
+
+  // the trigger FIFO still raises busy with every column masked
+  spi_write(REG_BUSY_MASK, 16'h003F);
+  spi_write(REG_TRIGGER_THRESHOLD, 16'd0);
+  wait_ns(WRITE_EFFECT);
+  expect_busy(1, "TRIGGER_THRESHOLD 0 with every column masked");
+  spi_write(REG_TRIGGER_THRESHOLD, 16'd16);
+  wait_ns(WRITE_EFFECT);
+  expect_busy(0, "every column masked at STATUS_THRESHOLD 0");
+  spi_write(REG_STATUS_THRESHOLD, 16'd128);
+  spi_write(REG_BUSY_MASK, 16'h0000);
+  $display("bench: case busy_mask_window: %0d writes, busy changed inside the window in %0d", MASK_WINDOW_WRITES,
+           MASK_WINDOW_WRITES - misses);
+endtask
+
+// Case busy_mask_full: each column in turn is masked and its status FIFO filled. The link stands
+// behind an event of 40 hits on the column, whose end-of-event word is then sent 262 times more. The
+// copies are duplicate records that wait for that event to drain, so 257 are held (256 in the SRAM and
+// one in the head register) and the rest are dropped. busy must stay low. Two events sent then lose
+// the column's words with EVENT_DROPPED, time out without it, and keep every word of the other columns.
+// Leaving the column out of the mask raises busy while its FIFO is still full.
+localparam int MASK_COPIES = 262;
+localparam int MASK_DROPPED_EVENTS = 2;
+
+task automatic run_busy_mask_full();
+  int first;
+  int serial;
+  int hits[COLUMNS];
+  int dropped[$];
+  bit [15:0] value;
+  bit [15:0] records;
+  int busy_errors = 0;
+
+  busy_mask_start();
+  gap_max = 0;
+  for (int column = 0; column < COLUMNS; column++) begin
+    string where = $sformatf("column %0d masked at a full status FIFO", column);
+    spi_write(REG_BUSY_MASK, 16'h0001 << column);
+    spi_write(REG_ERROR_RECORDS, 0);
+    spi_write(REG_LATE_RECORDS, 0);
+
+    // the status FIFO fills while busy stays low
+    link_running = 0;
+    hits = '{0, 0, 0, 0, 0, 0};
+    hits[column] = 40;
+    fire_event(hits, first);
+    wait_sent(column);
+    for (int index = 0; index < MASK_COPIES; index++)
+      push_word(column, {tag_of(first), 24'h0}, 8'hFF, -1);
+    while (link_queue[column].size() > 0 || link_nibble[column] > 0) begin
+      @(negedge clk_bunch);
+      if (busy !== 1'b0)
+        busy_errors++;
+    end
+    wait_bunch(10);
+    expect_busy(0, where);
+    if (busy_errors > 0)
+      fail_now($sformatf("%s: busy high in %0d bunch cycles while the FIFO filled", where, busy_errors));
+
+    // the column left out of the mask raises busy
+    spi_write(REG_BUSY_MASK, 16'h003F & ~(16'h0001 << column));
+    wait_ns(WRITE_EFFECT);
+    expect_busy(1, $sformatf("column %0d unmasked at a full status FIFO", column));
+    spi_write(REG_BUSY_MASK, 16'h0001 << column);
+    wait_ns(WRITE_EFFECT);
+    expect_busy(0, where);
+
+    // events dropped by the full column only
+    spi_write(REG_ERROR_FLAGS, 16'h0001 << FLAG_EVENT_DROPPED);
+    spi_write(REG_DROPPED_HITS + column, 0);
+    dropped.delete();
+    for (int index = 0; index < MASK_DROPPED_EVENTS; index++) begin
+      fire_uniform(2, serial);
+      dropped.push_back(serial);
+    end
+    for (int other = 0; other < COLUMNS; other++)
+      wait_sent(other);
+    wait_ns(2000.0);
+    spi_read(REG_ERROR_FLAGS, value);
+    if (!value[FLAG_EVENT_DROPPED])
+      fail_now($sformatf("%s: EVENT_DROPPED not set", where));
+    check_value(REG_DROPPED_HITS + column, 16'(2 * MASK_DROPPED_EVENTS), where);
+
+    link_running = 1;
+    drain(120000.0, where);
+    wait_ns(5000.0);
+    spi_read(REG_ERROR_RECORDS, records);
+    spi_read(REG_LATE_RECORDS, value);
+    if (records + value != 257)
+      fail_now($sformatf("%s: %0d duplicate records admitted, expected 257", where, records + value));
+    check_complete(first, where);
+    foreach (dropped[index]) begin
+      trigger_info event_trigger = model.triggers[dropped[index]];
+      bit [5:0] others = 6'h3F & ~(6'h01 << column);
+      bit words_ok = 1;
+      for (int other = 0; other < COLUMNS; other++)
+        words_ok &= event_trigger.words[other] == (other == column ? 0 : 2);
+      if (!event_trigger.delivered || event_trigger.lost || event_trigger.counted != others || !words_ok
+          || event_trigger.hit_count != 2 * (COLUMNS - 1))
+        fail_now($sformatf("%s: trigger %0d delivered %0b, columns %b counted, %0d hits", where, event_trigger.number,
+                           event_trigger.delivered, event_trigger.counted, event_trigger.hit_count));
+      check_mask(dropped[index], 6'h01 << column, where);
+    end
+  end
+  spi_write(REG_BUSY_MASK, 16'h0000);
+  check_counters("after the full status FIFOs");
+  $display("bench: case busy_mask_full: %0d columns, %0d duplicate records and %0d events each", COLUMNS, MASK_COPIES,
+           MASK_DROPPED_EVENTS);
+endtask
+
+// Case busy_mask_resets: the soft reset keeps BUSY_MASK in the core and in the bunch domain, and rst_n
+// clears both. With STATUS_THRESHOLD at 0, busy falls after the soft reset only if every column is
+// still masked. After rst_n no register is written, so that busy can rise on column 2's level only if
+// the bunch domain's copy of the mask was cleared too. The level comes from duplicate records that
+// wait behind an event of 40 hits while the link stands.
+localparam int MASK_LEVEL_COPIES = 140;
+
+task automatic run_busy_mask_resets();
+  int serial;
+
+  busy_mask_start();
+  spi_write(REG_BUSY_MASK, 16'h003F);
+  spi_write(REG_STATUS_THRESHOLD, 16'd0);
+  wait_ns(WRITE_EFFECT);
+  expect_busy(0, "every column masked at STATUS_THRESHOLD 0");
+  soft_reset();
+  wait_ready();
+  check_value(REG_BUSY_MASK, 16'h003F, "BUSY_MASK after a soft reset");
+  hold_busy(0, 2000.0, "every column masked after a soft reset");
+  first_access_event(2, serial);
+  drain(20000.0, "after a soft reset with every column masked");
+  check_complete(serial, "first event after a soft reset with every column masked");
+
+  silence_links();
+  pulse_rst(50.0);
+  wait_ready();
+  check_value(REG_BUSY_MASK, 16'h0000, "BUSY_MASK after rst_n");
+  gap_max = 0;
+  link_running = 0;
+  fire_event('{0, 0, 40, 0, 0, 0}, serial);
+  wait_sent(2);
+  for (int index = 0; index < MASK_LEVEL_COPIES; index++)
+    push_word(2, {tag_of(serial), 24'h0}, 8'hFF, -1);
+  wait_sent(2);
+  wait_bunch(10);
+  expect_busy(1, $sformatf("%0d records of column 2 after rst_n", MASK_LEVEL_COPIES));
+  link_running = 1;
+  drain(60000.0, "column 2 above STATUS_THRESHOLD after rst_n");
+  wait_ns(3000.0);
+  expect_busy(0, "column 2 emptied after rst_n");
+  bcr_requests = 1;
+  $display("bench: case busy_mask_resets: mask kept by the soft reset and cleared by rst_n");
+endtask
+
+// Case busy_mask_crossing: writes while clk_bunch is absent after rst_n, which holds the bunch domain
+// in reset. The first write's transfer then waits for the bunch domain, and later writes wait behind
+// it. Once clk_bunch runs, the newest value of each register must be in force.
+task automatic run_busy_mask_crossing();
+  busy_mask_start();
+
+  // the threshold goes first, and the mask is written twice behind it
+  bunch_running = 0;
+  pulse_rst(50.0);
+  spi_write(REG_STATUS_THRESHOLD, 16'd0);
+  spi_write(REG_BUSY_MASK, 16'h0015);
+  spi_write(REG_BUSY_MASK, 16'h003F);
+  bunch_running = 1;
+  wait_ready(2000.0);
+  hold_busy(0, 1000.0, "every column masked by the newest write");
+
+  // the mask goes first, and the threshold and a mask without column 5 behind it
+  bunch_running = 0;
+  pulse_rst(50.0);
+  spi_write(REG_BUSY_MASK, 16'h003F);
+  spi_write(REG_STATUS_THRESHOLD, 16'd0);
+  spi_write(REG_BUSY_MASK, 16'h001F);
+  bunch_running = 1;
+  wait_ns(1000.0);
+  hold_busy(1, 1000.0, "column 5 left out by the newest write");
+  check_value(REG_BUSY_MASK, 16'h001F, "BUSY_MASK written while clk_bunch was absent");
+  spi_write(REG_BUSY_MASK, 16'h003F);
+  wait_ready(2000.0);
+  spi_write(REG_STATUS_THRESHOLD, 16'd128);
+  spi_write(REG_BUSY_MASK, 16'h0000);
+  bcr_requests = 1;
+  $display("bench: case busy_mask_crossing: newest values in force after clk_bunch started");
+endtask
+
+task automatic run_busy_mask();
+  run_busy_mask_registers();
+  run_busy_mask_window();
+  run_busy_mask_full();
+  run_busy_mask_resets();
+  run_busy_mask_crossing();
+endtask
+
 task automatic run_selected();
   case (test_name)
     "workload": run_workload();
-    "registers": run_registers();
+    // The busy mask cases follow the registers run, since sign-off takes at most twelve runs
+    "registers": begin
+      run_registers();
+      run_busy_mask();
+    end
     "bcid": run_bcid();
     "rst": run_rst();
     "soft_reset": run_soft_reset();
@@ -2387,6 +2672,12 @@ task automatic run_selected();
     "receiver": run_receiver();
     "lagging": run_lagging();
     "random": run_random();
+    "busy_mask": run_busy_mask();
+    "busy_mask_registers": run_busy_mask_registers();
+    "busy_mask_window": run_busy_mask_window();
+    "busy_mask_full": run_busy_mask_full();
+    "busy_mask_resets": run_busy_mask_resets();
+    "busy_mask_crossing": run_busy_mask_crossing();
     default: fail_now($sformatf("no run named %s", test_name));
   endcase
 endtask
diff --git a/tb/bahia_roc_tb.sv b/tb/bahia_roc_tb.sv
index 55b4bff..4558334 100644
--- a/tb/bahia_roc_tb.sv
+++ b/tb/bahia_roc_tb.sv
@@ -270,8 +270,9 @@ module bahia_roc_tb;
       fail_now($sformatf("link_clk_out period %0.3f ns", $realtime - link_out_last));
     link_out_last = $realtime;
     link_out_mode = test_mode;
-    // scan outputs replace link_data[3:0] in test mode
-    if (test_mode === 1'b0)
+    // scan outputs replace link_data[3:0] in test mode. A four-state simulation also sees the pad's
+    // first step from X to 0 here, before the model exists.
+    if (test_mode === 1'b0 && model != null)
       model.link_sample(link_frame, link_data, $realtime, !rst_n);
   end
 
diff --git a/tb/bahia_roc_tb_pkg.sv b/tb/bahia_roc_tb_pkg.sv
index dabf653..0419f4a 100644
--- a/tb/bahia_roc_tb_pkg.sv
+++ b/tb/bahia_roc_tb_pkg.sv
@@ -38,6 +38,7 @@ package bahia_roc_tb_pkg;
   localparam int REG_DROPPED_HITS = 'h18;
   localparam int REG_TAG_ERRORS = 'h20;
   localparam int REG_SCRATCH = 'h30;
+  localparam int REG_BUSY_MASK = 'h31;
 
   // Error flag bits
   localparam int FLAG_FRAMING = 0;
@@ -337,6 +338,7 @@ package bahia_roc_tb_pkg;
     int trigger_threshold;
     bit [15:0] error_mask;
     bit [15:0] scratch;
+    bit [5:0] busy_mask;
     timeout_change timeouts[$];
     realtime enable_times[$];
     bit [5:0] enable_masks[$];
@@ -460,6 +462,7 @@ package bahia_roc_tb_pkg;
       trigger_threshold = 16;
       error_mask = 16'h00FF;
       scratch = 0;
+      busy_mask = 0;
       change.effect_min = 0;
       change.effect_max = 0;
       change.value = 1150;
@@ -693,6 +696,8 @@ package bahia_roc_tb_pkg;
           error_records.clear();
         REG_SCRATCH:
           scratch = data;
+        REG_BUSY_MASK:
+          busy_mask = data[5:0];
         default: begin
           if (address >= REG_FRAMING_ERRORS && address < REG_FRAMING_ERRORS + COLUMNS)
             framing_errors[address - REG_FRAMING_ERRORS].clear();
@@ -730,6 +735,7 @@ package bahia_roc_tb_pkg;
         REG_LATE_RECORDS: value = late_records.value();
         REG_ERROR_RECORDS: value = error_records.value();
         REG_SCRATCH: value = '{scratch, scratch};
+        REG_BUSY_MASK: value = '{busy_mask, busy_mask};
         default: begin
           if (address >= REG_FRAMING_ERRORS && address < REG_FRAMING_ERRORS + COLUMNS)
             value = framing_errors[address - REG_FRAMING_ERRORS].value();
