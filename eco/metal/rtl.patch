BUSY_MASK at 7'h31 in the register file, its read term in the SPI slave and its gate on the status levels in trig_ctrl (diff of rtl/ against the copy with the late change's patches).

--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -1,8 +1,8 @@
 // Configuration and status registers, error flags and counters.
 // Registers live in the core domain and are written and read through the SPI slave's
 // handshake. Receiver events arrive as toggles from the bunch domain and are synchronized
-// here. The bunch domain gets shadows of the enable mask and thresholds, reloaded from a
-// held copy with a toggle handshake, and the error level through its own synchronizer.
+// here. The bunch domain gets shadows of the enable mask, thresholds and busy mask, reloaded
+// from a held copy with a toggle handshake, and the error level through its own synchronizer.
 module reg_file
   import roc_pkg::*;
 #(
@@ -39,6 +39,8 @@
   output logic [NUM_COLUMNS-1:0]    column_enable_bunch,
   output logic [8:0]                status_threshold,
   output logic [5:0]                trigger_threshold,
+  output logic [NUM_COLUMNS-1:0]    busy_mask_bunch,
+  output logic [15:0]               busy_mask_read,
   output logic                      error
 );
 
@@ -63,6 +65,7 @@
   localparam logic [6:0] ADDR_DROPPED_HITS      = 7'h18;
   localparam logic [6:0] ADDR_TAG_ERRORS        = 7'h20;
   localparam logic [6:0] ADDR_SCRATCH           = 7'h30;
+  localparam logic [6:0] ADDR_BUSY_MASK         = 7'h31;
 
   localparam logic [15:0] CHIP_ID = 16'hB0C5;
 
@@ -186,6 +189,19 @@
     .q       (scratch)
   );
 
+  // Busy mask
+  // Its registers are plain flops with a load multiplexer and no clock gate, because the change is
+  // mapped onto spare flops that sit on the free-running clock trees.
+  logic [NUM_COLUMNS-1:0] busy_mask;
+
+  always_ff @(posedge clk_core or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      busy_mask <= '0;
+    end else if (write_strobe[ADDR_BUSY_MASK]) begin
+      busy_mask <= reg_wr_data[NUM_COLUMNS-1:0];
+    end
+  end
+
   always_ff @(posedge clk_core or negedge core_rst_n) begin
     if (!core_rst_n) begin
       soft_reset_req <= 1'b0;
@@ -347,6 +363,10 @@
 
   assign reg_rd_data = reg_rd_en ? read_value : '0;
 
+  // The busy mask is read beside the base read multiplexer, which stays as it is, and the SPI slave
+  // adds it into the holding register. The base reads 0 at its address.
+  assign busy_mask_read = (reg_rd_addr == ADDR_BUSY_MASK) ? 16'(busy_mask) : '0;
+
   // Shadow handshake, core side
   localparam int CONFIG_BITS = NUM_COLUMNS + 9 + 6;
   localparam logic [CONFIG_BITS-1:0] CONFIG_RESET =
@@ -369,10 +389,15 @@
     .q     (config_ack_core)
   );
 
-  logic config_load;
-  logic config_clk;
+  logic                   config_load;
+  logic                   config_clk;
+  logic [NUM_COLUMNS-1:0] busy_mask_held;
 
-  assign config_load = !core_rst_n || (config_idle && (config_live != config_held));
+  // The base load condition is kept as a net, and the busy mask's compare joins it beside it
+  (* keep *) logic config_load_base;
+
+  assign config_load_base = !core_rst_n || (config_idle && (config_live != config_held));
+  assign config_load = config_load_base || (config_idle && (busy_mask != busy_mask_held));
 
   clock_gate u_config_gate (
     .clk         (clk_core),
@@ -391,6 +416,14 @@
     end
   end
 
+  always_ff @(posedge clk_core or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      busy_mask_held <= '0;
+    end else if (config_load) begin
+      busy_mask_held <= busy_mask;
+    end
+  end
+
   // Shadow handshake, bunch side
   logic config_req_bunch;
 
@@ -406,9 +439,11 @@
       column_enable_bunch <= COLUMN_ENABLE_RESET;
       status_threshold    <= STATUS_THRESHOLD_RESET;
       trigger_threshold   <= TRIGGER_THRESHOLD_RESET;
+      busy_mask_bunch     <= '0;
       config_ack          <= 1'b0;
     end else if (config_req_bunch != config_ack) begin
       {column_enable_bunch, status_threshold, trigger_threshold} <= config_held;
+      busy_mask_bunch <= busy_mask_held;
       config_ack <= config_req_bunch;
     end
   end
--- a/rtl/roc_core.sv
+++ b/rtl/roc_core.sv
@@ -55,6 +55,8 @@
   logic [NUM_COLUMNS-1:0]  column_enable_bunch;
   logic [STATUS_ADDR_BITS:0] status_threshold;
   logic [5:0]              trigger_threshold;
+  logic [NUM_COLUMNS-1:0]  busy_mask_bunch;
+  logic [15:0]             busy_mask_read;
 
   // Receivers and column FIFOs
   logic [NUM_COLUMNS-1:0]                     data_rd_en;
@@ -156,6 +158,7 @@
     .force_busy        (force_busy),
     .status_wr_level   (status_wr_level),
     .status_threshold  (status_threshold),
+    .busy_mask         (busy_mask_bunch),
     .trigger_threshold (trigger_threshold),
     .busy              (busy),
     .clk_core          (clk_core),
@@ -324,6 +327,7 @@
     .reg_rd_en   (reg_rd_en),
     .reg_rd_addr (reg_rd_addr),
     .reg_rd_data (reg_rd_data),
+    .reg_rd_extra (busy_mask_read),
     .reg_wr_en   (reg_wr_en),
     .reg_wr_addr (reg_wr_addr),
     .reg_wr_data (reg_wr_data)
@@ -361,6 +365,8 @@
     .column_enable_bunch  (column_enable_bunch),
     .status_threshold     (status_threshold),
     .trigger_threshold    (trigger_threshold),
+    .busy_mask_bunch      (busy_mask_bunch),
+    .busy_mask_read       (busy_mask_read),
     .error                (error)
   );
 
--- a/rtl/spi_slave.sv
+++ b/rtl/spi_slave.sv
@@ -15,6 +15,7 @@
   output logic        reg_rd_en,
   output logic [6:0]  reg_rd_addr,
   input  logic [15:0] reg_rd_data,
+  input  logic [15:0] reg_rd_extra,
   output logic        reg_wr_en,
   output logic [6:0]  reg_wr_addr,
   output logic [15:0] reg_wr_data
@@ -83,6 +84,12 @@
   logic        rd_ack;
   logic        rd_ack_spi;
   logic [15:0] read_hold;
+
+  // The holding register's next value from the base read path, kept as a net, so that the busy
+  // mask's read term joins it with one gate a bit
+  (* keep *) logic [15:0] read_hold_base;
+
+  assign read_hold_base = reg_rd_en ? reg_rd_data : read_hold;
   logic [15:0] miso_shift;
 
   sync_2ff #(.WIDTH(1)) u_rd_ack_sync (
@@ -142,7 +149,7 @@
         reg_rd_addr <= address_held;
       end
       if (reg_rd_en) begin
-        read_hold <= reg_rd_data;
+        read_hold <= read_hold_base | reg_rd_extra;
       end
 
       // rd_ack follows one edge after the holding register is loaded
--- a/rtl/trig_ctrl.sv
+++ b/rtl/trig_ctrl.sv
@@ -3,7 +3,8 @@
 // FIFO has room again with no trigger to write, a marker entry carries the newest lost number, so that the
 // table allocates the lost numbers without waiting for a later trigger. The trigger count also crosses
 // alone in Gray code as issued, for record classes only. busy is a bunch-domain register raised by the
-// reset sequence and by the status and trigger FIFO levels against their thresholds.
+// reset sequence and by the status and trigger FIFO levels against their thresholds, where the status
+// level of a column set in the busy mask is left out.
 module trig_ctrl
   import roc_pkg::*;
 (
@@ -17,6 +18,7 @@
   input  logic                                  force_busy,
   input  logic [NUM_COLUMNS-1:0][STATUS_ADDR_BITS:0] status_wr_level,
   input  logic [STATUS_ADDR_BITS:0]             status_threshold,
+  input  logic [NUM_COLUMNS-1:0]                busy_mask,
   input  logic [5:0]                            trigger_threshold,
   output logic                                  busy,
 
@@ -237,7 +239,7 @@
   always_comb begin
     status_high = 1'b0;
     for (int c = 0; c < NUM_COLUMNS; c++) begin
-      if (status_wr_level[c] >= status_threshold) begin
+      if (!busy_mask[c] && status_wr_level[c] >= status_threshold) begin
         status_high = 1'b1;
       end
     end
