diff --git a/tests/unit/readout_tb.sv b/tests/unit/readout_tb.sv
index d396684..33a778c 100644
--- a/tests/unit/readout_tb.sv
+++ b/tests/unit/readout_tb.sv
@@ -1,4 +1,4 @@
-// Unit bench for the arbiter and framer: frame order, CRC-16, skips and gearbox credits
+// Unit bench for the arbiter and framer: frame order, CRC-16, trailer masks, skips and gearbox credits
 `timescale 1ns/1ps
 
 module readout_tb
@@ -43,6 +43,7 @@ module readout_tb
   logic [NC-1:0]                     head_overflow;
   logic [3:0]                        head_flags;
   logic [NC-1:0]                     head_reported;
+  logic [NC-1:0]                     head_timeout_mask;
   logic                              drain_take;
   logic                              drain_done;
   logic [NC-1:0]                     skip_valid = '0;
@@ -60,6 +61,7 @@ module readout_tb
   logic [9:0]                        slot_hits;
   logic [NC-1:0]                     slot_overflow;
   logic [3:0]                        slot_flags;
+  logic [NC-1:0]                     slot_timeout_mask;
   logic                              draining;
   logic                              gbx_wr_en;
   logic [31:0]                       gbx_wr_data;
@@ -78,8 +80,20 @@ module readout_tb
     logic [NC-1:0][6:0]     skips;
     logic [NC-1:0]          overflow;
     logic [3:0]             flags;
+    logic [NC-1:0]          enable;
+    logic [NC-1:0]          enable_waiting;
   } event_t;
 
+  // The supervisor model shows COLUMN_ENABLE as enable_waiting until the event is taken and as
+  // enable after that. A change during the drain then checks that the trailer takes the mask at its grant.
+  function automatic logic [NC-1:0] timeout_mask(input event_t item, input logic [NC-1:0] enable);
+    logic [NC-1:0] reported;
+    for (int c = 0; c < NC; c++) begin
+      reported[c] = item.counts[c] != 0;
+    end
+    return item.flags[FLAG_TIMEOUT] ? enable & ~reported : '0;
+  endfunction
+
   event_t events [RING];
   int     event_wr = 0;
   int     event_rd = 0;
@@ -99,6 +113,7 @@ module readout_tb
     for (int c = 0; c < NC; c++) begin
       head_reported[c] = head.counts[c] != 0;
     end
+    head_timeout_mask = timeout_mask(head, event_taken ? head.enable : head.enable_waiting);
   end
 
   // Each event's skips go out while it waits at the head, once
@@ -233,7 +248,7 @@ module readout_tb
     end
 
     trailer = {item.overflow, item.flags[FLAG_LOST], item.flags[FLAG_TIMEOUT], item.flags[FLAG_LATE],
-               item.flags[FLAG_TABLE_FULL], 6'b000000, crc};
+               item.flags[FLAG_TABLE_FULL], timeout_mask(item, item.enable), crc};
     expected.push_back(trailer);
     expected_last.push_back(1'b1);
     events[event_wr % RING] = item;
@@ -330,10 +345,75 @@ module readout_tb
     item.skips[0] = 7'd9;
     item.overflow = 6'b101001;
     item.flags = 4'b1111;
+    item.enable = '1;
+    item.enable_waiting = '1;
     add_event(item);
     wait_idle(400, "flags");
+    check(written[written.size() - 1][21:16] == 6'b110101,
+          $sformatf("flags: trailer mask %b, expected 110101", written[written.size() - 1][21:16]));
     compare_frames("flags");
 
+    // Timed-out column mask: late record, disabled column, no timeout, enable changed in the drain
+    begin
+      logic [NC-1:0] masks [$];
+      int            trailer_index;
+
+      item = '0;
+      item.tag = 8'h71;
+      item.flags[FLAG_TIMEOUT] = 1'b1;
+      item.flags[FLAG_LATE] = 1'b1;
+      item.counts[0] = 7'd1;
+      item.counts[2] = 7'd2;
+      item.counts[5] = 7'd1;
+      item.discards[3] = 7'd3;
+      item.enable = '1;
+      item.enable_waiting = '1;
+      add_event(item);
+      masks.push_back(6'b011010);
+
+      item.tag = 8'h72;
+      item.flags[FLAG_LATE] = 1'b0;
+      item.discards[3] = 7'd0;
+      item.enable = 6'b101111;
+      item.enable_waiting = 6'b101111;
+      add_event(item);
+      masks.push_back(6'b001010);
+
+      item.tag = 8'h73;
+      item.flags = '0;
+      item.enable = '1;
+      item.enable_waiting = '1;
+      add_event(item);
+      masks.push_back(6'b000000);
+
+      item.tag = 8'h74;
+      item.flags[FLAG_TIMEOUT] = 1'b1;
+      item.enable = 6'b111101;
+      item.enable_waiting = 6'b100101;
+      add_event(item);
+      masks.push_back(6'b011000);
+
+      item = '0;
+      item.tag = 8'h75;
+      item.flags[FLAG_TIMEOUT] = 1'b1;
+      item.enable = '1;
+      item.enable_waiting = 6'b000000;
+      add_event(item);
+      masks.push_back(6'b111111);
+
+      wait_idle(400, "mask");
+      trailer_index = 0;
+      for (int i = 0; i < written.size(); i++) begin
+        if (written_last[i] && trailer_index < masks.size()) begin
+          check(written[i][21:16] == masks[trailer_index], $sformatf("mask: trailer %0d carries %b, expected %b",
+                trailer_index, written[i][21:16], masks[trailer_index]));
+          trailer_index++;
+        end
+      end
+      check(trailer_index == masks.size(), $sformatf("mask: %0d trailers", trailer_index));
+    end
+    compare_frames("mask");
+
     // Random events against a slow and stalling link
     for (int round = 0; round < 4; round++) begin
       drain_every = 1 + round * 2;
@@ -348,6 +428,8 @@ module readout_tb
         end
         item.overflow = 6'($urandom);
         item.flags = 4'($urandom);
+        item.enable = ($urandom % 4 == 0) ? 6'($urandom) : '1;
+        item.enable_waiting = ($urandom % 8 == 0) ? 6'($urandom) : item.enable;
         add_event(item);
       end
       for (int t = 0; t < 300; t++) begin
diff --git a/tests/unit/supervisor_tb.sv b/tests/unit/supervisor_tb.sv
index 07ae887..e4e8d08 100644
--- a/tests/unit/supervisor_tb.sv
+++ b/tests/unit/supervisor_tb.sv
@@ -1,4 +1,4 @@
-// Unit bench for the supervisor: directed record classes and a random run with word accounting
+// Unit bench for the supervisor: directed record classes, timed-out column masks and a random run with word accounting
 `timescale 1ns/1ps
 
 module supervisor_tb
@@ -48,6 +48,7 @@ module supervisor_tb
   logic [NC-1:0]                    head_overflow;
   logic [3:0]                       head_flags;
   logic [NC-1:0]                    head_reported;
+  logic [NC-1:0]                    head_timeout_mask;
   logic                             drain_take = 1'b0;
   logic                             drain_done = 1'b0;
   logic [NC-1:0]                    skip_valid;
@@ -170,6 +171,8 @@ module supervisor_tb
     logic [NC-1:0][7:0] discards;
     logic [11:0]     bcid;
     logic            bcid_care;
+    logic [NC-1:0]   mask;
+    logic            mask_care;
   } expect_t;
 
   expect_t expected [int];
@@ -189,6 +192,10 @@ module supervisor_tb
   int   frames_timeout = 0;
   int   frames_late = 0;
   int   frames_full = 0;
+  int   frames_masked = 0;
+  int   frames_timeout_reported = 0;
+  bit   drain_mask_care = 0;
+  logic [NC-1:0] drain_mask;
 
   // Pulse counts
   int   late_pulses = 0;
@@ -226,6 +233,11 @@ module supervisor_tb
           for (int c = 0; c < NC; c++) begin
             consume(c, int'(drain_counts[c]), drain_tag, "drain");
           end
+          check_mask("trailer");
+          if (drain_mask_care) begin
+            check(head_timeout_mask == drain_mask, $sformatf("tag %02h trailer mask %b, expected %b", drain_tag,
+                  head_timeout_mask, drain_mask));
+          end
         end
       end else if (head_ready && !hold_take) begin
         drain_take = 1'b1;
@@ -246,19 +258,36 @@ module supervisor_tb
         if (head_flags[FLAG_TIMEOUT]) frames_timeout++;
         if (head_flags[FLAG_LATE]) frames_late++;
         if (head_flags[FLAG_TABLE_FULL]) frames_full++;
+        if (head_timeout_mask != '0) frames_masked++;
+        if (head_flags[FLAG_TIMEOUT] && head_reported == '1) frames_timeout_reported++;
+        check_mask("take");
         check_expected();
       end
     end
   end
 
+  // Mask rule at the head: timed out, enabled now and without a counted record
+  task automatic check_mask(input string when);
+    logic [NC-1:0] rule;
+    rule = head_flags[FLAG_TIMEOUT] ? column_enable & ~head_reported : '0;
+    check(head_timeout_mask == rule, $sformatf("tag %02h mask %b at the %s, expected %b (flags %b, enable %b, reported %b)",
+          head_tag, head_timeout_mask, when, rule, head_flags, column_enable, head_reported));
+  endtask
+
   task automatic check_expected();
     expect_t entry;
     int      key;
     key = int'(drain_number);
+    drain_mask_care = 0;
     if (!expected.exists(key)) begin
       return;
     end
     entry = expected[key];
+    if (entry.mask_care) begin
+      check(head_timeout_mask == entry.mask, $sformatf("tag %02h mask %b, expected %b", head_tag, head_timeout_mask, entry.mask));
+      drain_mask_care = 1;
+      drain_mask = entry.mask;
+    end
     if (entry.bcid_care) begin
       check(head_bcid == entry.bcid, $sformatf("tag %02h BCID %03h, expected %03h", head_tag, head_bcid, entry.bcid));
     end
@@ -309,6 +338,8 @@ module supervisor_tb
     frames_timeout = 0;
     frames_late = 0;
     frames_full = 0;
+    frames_masked = 0;
+    frames_timeout_reported = 0;
   endtask
 
   task automatic trigger(input logic [11:0] bcid);
@@ -350,6 +381,14 @@ module supervisor_tb
     expected[int'(number)] = entry;
   endtask
 
+  task automatic expect_mask(input logic [15:0] number, input logic [NC-1:0] mask);
+    expect_t entry;
+    entry = expected.exists(int'(number)) ? expected[int'(number)] : '0;
+    entry.mask_care = 1'b1;
+    entry.mask = mask;
+    expected[int'(number)] = entry;
+  endtask
+
   task automatic expect_bcid(input logic [15:0] number, input logic [11:0] bcid);
     expect_t entry;
     entry = expected.exists(int'(number)) ? expected[int'(number)] : '0;
@@ -402,6 +441,7 @@ module supervisor_tb
       end
       expect_event(first + 16'(t), counts, 4'b0000, 4'b1111);
       expect_bcid(first + 16'(t), 12'(16'h100 + t));
+      expect_mask(first + 16'(t), 6'b000000);
     end
     wait_idle(2000, "basic");
     check(taken_events == 4, $sformatf("basic: %0d events taken", taken_events));
@@ -425,6 +465,7 @@ module supervisor_tb
     counts[NC-1] = 0;
     expect_event(first, counts, 4'b0110, 4'b1111);
     expect_discard(first, NC - 1, 3);
+    expect_mask(first, 6'b100000);
     cycles(80);
     check(occupancy == 1 && head_ready, "late: entry not closed by timeout");
     record(NC - 1, first, 3, 0);
@@ -441,6 +482,7 @@ module supervisor_tb
       counts[c] = (c == 4) ? 0 : 1;
     end
     expect_event(first + 1'b1, counts, 4'b0100, 4'b1111);
+    expect_mask(first + 1'b1, 6'b010000);
     hold_done = 1;
     cycles(80);
     check(draining, "late: second entry not draining");
@@ -458,6 +500,7 @@ module supervisor_tb
       counts[c] = (c == 3) ? 0 : 1;
     end
     expect_event(first + 2'd2, counts, 4'b0100, 4'b1111);
+    expect_mask(first + 2'd2, 6'b001000);
     cycles(100);
     check(occupancy == 0, "late: third entry not freed");
     record(3, first + 2'd2, 4, 0);
@@ -573,6 +616,7 @@ module supervisor_tb
         // Records of a lost trigger are late, so the late flag depends on the drain time
         expect_event(first + 16'(t), counts, 4'b1000, 4'b1101);
         expect_bcid(first + 16'(t), 12'h000);
+        expect_mask(first + 16'(t), 6'b000000);
       end else begin
         expect_event(first + 16'(t), counts, 4'b0000, 4'b1111);
         expect_bcid(first + 16'(t), 12'(16'h020 + t));
@@ -627,6 +671,7 @@ module supervisor_tb
     end
     counts[NC-1] = 0;
     expect_event(first, counts, 4'b0000, 4'b1111);
+    expect_mask(first, 6'b000000);
     wait_idle(500, "enable");
     column_enable = '1;
 
@@ -639,6 +684,7 @@ module supervisor_tb
       end
       counts[0] = 0;
       expect_event(first + 16'(t), counts, 4'b0100, 4'b1101);
+      expect_mask(first + 16'(t), 6'b000001);
     end
     cycles(100);
     check(occupancy == 5 && !head_ready, "timeout: entries closed before the timeout");
@@ -650,6 +696,7 @@ module supervisor_tb
     end
     wait_idle(1000, "timeout");
     check(frames_timeout == 5, $sformatf("timeout: %0d frames closed by timeout", frames_timeout));
+    check(frames_masked == 5, $sformatf("timeout: %0d frames with a timed-out column", frames_masked));
     check(late_pulses == 5, $sformatf("timeout: %0d late records", late_pulses));
     timeout = 16'd1000;
   endtask
@@ -757,14 +804,17 @@ module supervisor_tb
     check(error_pulses <= errors_sent && error_pulses >= futures_sent,
           $sformatf("random: %0d error pulses for %0d repeated and %0d future records", error_pulses, errors_sent - futures_sent, futures_sent));
     check(frames_full != 0 || !fill, "random: the table never filled");
-    $display("random base %04h: %0d events, %0d lost, %0d timeouts, %0d late records, %0d late frames, %0d table-full frames, %0d error records, %0d skips",
-             base, taken_events, lost_sent, timeout_pulses, late_pulses, frames_late, frames_full, error_pulses, skip_events);
+    check(frames_masked != 0, "random: no frame with a timed-out column");
+    $display("random base %04h: %0d events, %0d lost, %0d timeouts, %0d late records, %0d late frames, %0d table-full frames, %0d error records, %0d skips, %0d masked frames",
+             base, taken_events, lost_sent, timeout_pulses, late_pulses, frames_late, frames_full, error_pulses, skip_events, frames_masked);
   endtask
 
   // A late record meets the take, the close or the free in every cycle around it
   task automatic phase_same_cycle();
     int counts [NC];
     logic [15:0] number;
+    int closes_while_counted;
+    closes_while_counted = 0;
     for (int offset = 0; offset < 10; offset++) begin
       reset_all(16'h0700 + 16'(offset));
       timeout = 16'd40;
@@ -793,6 +843,9 @@ module supervisor_tb
       cycles(30 + offset);
       record(0, number, 3, 0);
       wait_idle(1000, $sformatf("close offset %0d", offset));
+      check(frames_masked == late_pulses, $sformatf("close offset %0d: %0d masked frames, %0d late records", offset,
+            frames_masked, late_pulses));
+      closes_while_counted += frames_timeout_reported;
 
       reset_all(16'h0900 + 16'(offset));
       timeout = 16'd40;
@@ -808,6 +861,76 @@ module supervisor_tb
       wait_idle(1000, $sformatf("free offset %0d", offset));
       check(late_pulses == 1, $sformatf("free offset %0d: %0d late pulses", offset, late_pulses));
     end
+    // The record counted in the closing cycle gives the timeout flag with an empty mask
+    check(closes_while_counted != 0, "close: no record was counted in the cycle of the timeout close");
+    timeout = 16'd1000;
+  endtask
+
+  // COLUMN_ENABLE changed between the timeout close and the take, and a reset with an open entry
+  task automatic phase_mask();
+    int counts [NC];
+    logic [15:0] first;
+    reset_all(16'h0A00);
+    timeout = 16'd60;
+    first = issued;
+
+    // Columns 2 and 4 time out, and column 2 is disabled before the take
+    hold_take = 1;
+    trigger(12'h0A0);
+    cycles(4);
+    for (int c = 0; c < NC; c++) begin
+      counts[c] = (c == 2 || c == 4) ? 0 : 1;
+      if (counts[c] != 0) record(c, first, 1, 0);
+    end
+    expect_event(first, counts, 4'b0100, 4'b1111);
+    expect_mask(first, 6'b010000);
+    cycles(80);
+    check(head_ready && head_timeout_mask == 6'b010100, $sformatf("mask: %b after the close, expected 010100", head_timeout_mask));
+    column_enable = 6'b111011;
+    cycles(1);
+    check(head_timeout_mask == 6'b010000, $sformatf("mask: %b with column 2 disabled, expected 010000", head_timeout_mask));
+    hold_take = 0;
+    wait_idle(500, "mask disabled");
+
+    // Column 3 times out while column 1 is disabled, and column 1 is enabled again before the take
+    column_enable = 6'b111101;
+    hold_take = 1;
+    trigger(12'h0A1);
+    cycles(4);
+    for (int c = 0; c < NC; c++) begin
+      counts[c] = (c == 1 || c == 3) ? 0 : 2;
+      if (counts[c] != 0) record(c, first + 1'b1, 2, 0);
+    end
+    expect_event(first + 1'b1, counts, 4'b0100, 4'b1111);
+    expect_mask(first + 1'b1, 6'b001010);
+    cycles(80);
+    check(head_ready && head_timeout_mask == 6'b001000, $sformatf("mask: %b with column 1 disabled, expected 001000", head_timeout_mask));
+    column_enable = '1;
+    cycles(1);
+    hold_take = 0;
+    wait_idle(500, "mask enabled again");
+    check(frames_masked == 2, $sformatf("mask: %0d masked frames", frames_masked));
+
+    // Reset while four columns have reported
+    trigger(12'h0A2);
+    cycles(4);
+    for (int c = 0; c < 4; c++) begin
+      record(c, first + 2'd2, 1, 0);
+    end
+    cycles(20);
+    check(occupancy == 1 && !head_ready, "mask: entry closed before the reset");
+    reset_all(16'h0B00);
+    first = issued;
+    trigger(12'h0B0);
+    cycles(4);
+    record(4, first, 1, 0);
+    for (int c = 0; c < NC; c++) begin
+      counts[c] = (c == 4) ? 1 : 0;
+    end
+    expect_event(first, counts, 4'b0100, 4'b1111);
+    expect_mask(first, 6'b101111);
+    wait_idle(500, "mask after reset");
+    check(taken_events == 1, $sformatf("mask: %0d events after the reset", taken_events));
     timeout = 16'd1000;
   endtask
 
@@ -821,6 +944,7 @@ module supervisor_tb
     phase_first();
     phase_config();
     phase_same_cycle();
+    phase_mask();
     phase_random(16'h2000, 300, 1, 0);
     phase_random(16'hFF80, 400, 2, 1);
     if (errors == 0) begin
