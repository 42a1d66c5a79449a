Unit benches of reg_file, spi_slave and trig_ctrl for BUSY_MASK (diff of tests/unit/ against the copy with the late change's patches).

--- a/tests/unit/reg_file_tb.sv
+++ b/tests/unit/reg_file_tb.sv
@@ -1,4 +1,4 @@
-// Unit bench of reg_file: reset values, access types, counters, flags, shadows and the error pad.
+// Unit bench of reg_file: reset values, access types, counters, flags, shadows, the busy mask and the error pad.
 `timescale 1ns / 1ps
 module reg_file_tb;
 
@@ -38,6 +38,8 @@
   logic [5:0]  column_enable_bunch;
   logic [8:0]  status_threshold;
   logic [5:0]  trigger_threshold;
+  logic [5:0]  busy_mask_bunch;
+  logic [15:0] busy_mask_read;
   logic        error;
 
   reg_file dut (.*);
@@ -75,7 +77,8 @@
     reg_rd_en   = 1'b1;
     reg_rd_addr = address;
     #1;
-    data = reg_rd_data;
+    // The SPI slave adds the busy mask's read term into its holding register
+    data = reg_rd_data | busy_mask_read;
     @(negedge clk_core);
     reg_rd_en = 1'b0;
   endtask
@@ -104,6 +107,13 @@
   int          soft_pulses = 0;
   time         flag_time;
 
+  // Every value that the bunch domain's busy mask takes, in order
+  logic [5:0]  mask_seen[$];
+
+  always @(busy_mask_bunch) begin
+    mask_seen.push_back(busy_mask_bunch);
+  end
+
   always @(posedge clk_core) begin
     if (soft_reset_req) begin
       soft_pulses++;
@@ -149,9 +159,11 @@
     expect_register(7'h08, 16'h0001, "STATUS busy");
     expect_register(7'h0B, 16'h1234, "TRIGGER_COUNT follows issued");
     expect_register(7'h30, 16'h0000, "SCRATCH reset");
+    expect_register(7'h31, 16'h0000, "BUSY_MASK reset");
     check(column_enable == 6'h3F && timeout == 16'd1150, "core configuration outputs at reset");
     check(column_enable_bunch == 6'h3F && status_threshold == 9'd128 && trigger_threshold == 6'd16,
           "bunch shadows at reset");
+    check(busy_mask_bunch == 6'h00, "busy mask shadow at reset");
     check(error == 1'b0, "error low after reset");
 
     // Writable registers and unused bits
@@ -193,6 +205,35 @@
     settle_bunch(12);
     check(column_enable_bunch == 6'h03, "shadow after back-to-back writes");
 
+    // Busy mask: bits 5:0, neighbours untouched, and its own shadow
+    write_register(7'h31, 16'hFFEA);
+    expect_register(7'h31, 16'h002A, "BUSY_MASK bits 5:0");
+    expect_register(7'h30, 16'hC0DE, "SCRATCH kept by a BUSY_MASK write");
+    expect_register(7'h32, 16'h0000, "unlisted 0x32 reads 0");
+    write_register(7'h32, 16'hFFFF);
+    expect_register(7'h31, 16'h002A, "BUSY_MASK kept by a write to 0x32");
+    settle_bunch(8);
+    check(busy_mask_bunch == 6'h2A, "busy mask shadow");
+    check(column_enable_bunch == 6'h03 && status_threshold == 9'h1FF && trigger_threshold == 6'h2A,
+          "other shadows kept by a BUSY_MASK write");
+
+    // Writes while a transfer is in flight wait for it: the first value crosses, then the last, and
+    // the one in between never reaches the bunch domain
+    mask_seen.delete();
+    write_register(7'h31, 16'h0001);
+    write_register(7'h31, 16'h0002);
+    write_register(7'h31, 16'h0003);
+    settle_bunch(12);
+    check(mask_seen.size() == 2 && mask_seen[0] == 6'h01 && mask_seen[1] == 6'h03,
+          $sformatf("busy mask shadow took %p after writes of 1, 2 and 3", mask_seen));
+
+    // A mask write right behind a COLUMN_ENABLE write crosses in the next transfer
+    write_register(7'h02, 16'h003C);
+    write_register(7'h31, 16'h0010);
+    settle_bunch(12);
+    check(column_enable_bunch == 6'h3C && busy_mask_bunch == 6'h10, "mask write behind an enable write");
+    write_register(7'h02, 16'h0003);
+
     // Soft reset request
     write_register(7'h01, 16'h0000);
     check(soft_pulses == 0, "CONTROL bit 0 clear does not reset");
@@ -340,7 +381,9 @@
     expect_register(7'h02, 16'h003F, "COLUMN_ENABLE after reset");
     expect_register(7'h06, 16'h0000, "ERROR_FLAGS after reset");
     expect_register(7'h1D, 16'h0000, "DROPPED_HITS after reset");
+    expect_register(7'h31, 16'h0000, "BUSY_MASK after reset");
     check(column_enable_bunch == 6'h3F, "shadow after reset");
+    check(busy_mask_bunch == 6'h00, "busy mask shadow after reset");
 
     $display("reg_file_tb: %0d passed, %0d failed", passed, failed);
     if (failed != 0) begin
--- a/tests/unit/spi_slave_tb.sv
+++ b/tests/unit/spi_slave_tb.sv
@@ -15,10 +15,14 @@
   logic        reg_rd_en;
   logic [6:0]  reg_rd_addr;
   logic [15:0] reg_rd_data;
+  logic [15:0] reg_rd_extra;
   logic        reg_wr_en;
   logic [6:0]  reg_wr_addr;
   logic [15:0] reg_wr_data;
 
+  // The busy mask's read term is the register file's, and reads 0 here
+  assign reg_rd_extra = '0;
+
   spi_slave dut (.*);
 
   int passed = 0;
--- a/tests/unit/trig_ctrl_tb.sv
+++ b/tests/unit/trig_ctrl_tb.sv
@@ -1,4 +1,4 @@
-// Unit bench for trig_ctrl: trigger numbers, BCIDs, the trigger FIFO with its lost markers, issued and busy
+// Unit bench for trig_ctrl: trigger numbers, BCIDs, the trigger FIFO with its lost markers, issued, busy and its mask
 `timescale 1ns/1ps
 
 module trig_ctrl_tb;
@@ -28,6 +28,7 @@
   logic                                   force_busy = 1'b0;
   logic [NUM_COLUMNS-1:0][STATUS_ADDR_BITS:0] status_wr_level = '0;
   logic [STATUS_ADDR_BITS:0]              status_threshold = 9'd128;
+  logic [NUM_COLUMNS-1:0]                 busy_mask = '0;
   logic [5:0]                             trigger_threshold = 6'd16;
   logic                                   busy;
   logic                                   trig_rd_en = 1'b0;
@@ -45,6 +46,7 @@
     .force_busy        (force_busy),
     .status_wr_level   (status_wr_level),
     .status_threshold  (status_threshold),
+    .busy_mask         (busy_mask),
     .trigger_threshold (trigger_threshold),
     .busy              (busy),
     .clk_core          (clk_core),
@@ -314,10 +316,25 @@
       expect_busy(1'b0, "busy below the status threshold");
       status_wr_level[c] = status_threshold;
       expect_busy(1'b1, $sformatf("busy low at the status threshold, column %0d", c));
+      busy_mask = NUM_COLUMNS'(1) << c;
+      expect_busy(1'b0, $sformatf("busy high with column %0d masked at the status threshold", c));
+      busy_mask = ~(NUM_COLUMNS'(1) << c);
+      expect_busy(1'b1, $sformatf("busy low with column %0d left out of the mask", c));
+      status_wr_level[c] = 9'h100;
+      busy_mask = NUM_COLUMNS'(1) << c;
+      expect_busy(1'b0, $sformatf("busy high with column %0d masked and full", c));
+      busy_mask = '0;
       status_wr_level[c] = '0;
     end
     expect_busy(1'b0, "busy stays after the status levels fell");
 
+    // The trigger FIFO and force_busy still raise busy with every column masked
+    busy_mask = '1;
+    force_busy = 1'b1;
+    expect_busy(1'b1, "busy does not follow force_busy with every column masked");
+    force_busy = 1'b0;
+    expect_busy(1'b0, "busy stays after force_busy with every column masked");
+
     // Trigger count wrap at full rate, with a reader that keeps up
     trigger_percent = 100;
     pop_percent = 100;
