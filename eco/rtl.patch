diff --git a/rtl/arbiter.sv b/rtl/arbiter.sv
index 0de04c5..a6dc5ed 100644
--- a/rtl/arbiter.sv
+++ b/rtl/arbiter.sv
@@ -19,6 +19,7 @@ module arbiter
   input  logic [NUM_COLUMNS-1:0]                     head_overflow,
   input  logic [3:0]                                 head_flags,
   input  logic [NUM_COLUMNS-1:0]                     head_reported,
+  input  logic [NUM_COLUMNS-1:0]                     head_timeout_mask,
   output logic                                       drain_take,
   output logic                                       drain_done,
   input  logic [NUM_COLUMNS-1:0]                     skip_valid,
@@ -41,6 +42,7 @@ module arbiter
   output logic [9:0]                                 slot_hits,
   output logic [NUM_COLUMNS-1:0]                     slot_overflow,
   output logic [3:0]                                 slot_flags,
+  output logic [NUM_COLUMNS-1:0]                     slot_timeout_mask,
 
   output logic                                       draining
 );
@@ -159,6 +161,7 @@ module arbiter
     if (finish) begin
       slot_overflow <= head_overflow;
       slot_flags    <= head_flags;
+      slot_timeout_mask <= head_timeout_mask;
     end
   end
 
diff --git a/rtl/framer.sv b/rtl/framer.sv
index a95d2d3..8f85bd3 100644
--- a/rtl/framer.sv
+++ b/rtl/framer.sv
@@ -14,6 +14,7 @@ module framer
   input  logic [9:0]                          slot_hits,
   input  logic [NUM_COLUMNS-1:0]              slot_overflow,
   input  logic [3:0]                          slot_flags,
+  input  logic [NUM_COLUMNS-1:0]              slot_timeout_mask,
 
   // Data FIFO capture registers
   input  logic [NUM_COLUMNS-1:0][31:0]        data_rd_data,
@@ -59,7 +60,7 @@ module framer
                          slot_flags[FLAG_TIMEOUT],
                          slot_flags[FLAG_LATE],
                          slot_flags[FLAG_TABLE_FULL],
-                         6'b000000,
+                         slot_timeout_mask,
                          16'h0000};
 
   // E1 and E2: slot delay while the data SRAM is read
diff --git a/rtl/roc_core.sv b/rtl/roc_core.sv
index 3774791..3de4746 100644
--- a/rtl/roc_core.sv
+++ b/rtl/roc_core.sv
@@ -178,6 +178,7 @@ module roc_core
   logic [NUM_COLUMNS-1:0]                 head_overflow;
   logic [3:0]                             head_flags;
   logic [NUM_COLUMNS-1:0]                 head_reported;
+  logic [NUM_COLUMNS-1:0]                 head_timeout_mask;
   logic                                   drain_take;
   logic                                   drain_done;
   logic [NUM_COLUMNS-1:0]                 skip_valid;
@@ -211,6 +212,7 @@ module roc_core
     .head_overflow   (head_overflow),
     .head_flags      (head_flags),
     .head_reported   (head_reported),
+    .head_timeout_mask (head_timeout_mask),
     .drain_take      (drain_take),
     .drain_done      (drain_done),
     .skip_valid      (skip_valid),
@@ -232,6 +234,7 @@ module roc_core
   logic [9:0]             slot_hits;
   logic [NUM_COLUMNS-1:0] slot_overflow;
   logic [3:0]             slot_flags;
+  logic [NUM_COLUMNS-1:0] slot_timeout_mask;
   logic                   draining;
   logic                   gbx_wr_en;
   logic [31:0]            gbx_wr_data;
@@ -249,6 +252,7 @@ module roc_core
     .head_overflow (head_overflow),
     .head_flags    (head_flags),
     .head_reported (head_reported),
+    .head_timeout_mask (head_timeout_mask),
     .drain_take    (drain_take),
     .drain_done    (drain_done),
     .skip_valid    (skip_valid),
@@ -265,6 +269,7 @@ module roc_core
     .slot_hits     (slot_hits),
     .slot_overflow (slot_overflow),
     .slot_flags    (slot_flags),
+    .slot_timeout_mask (slot_timeout_mask),
     .draining      (draining)
   );
 
@@ -279,6 +284,7 @@ module roc_core
     .slot_hits     (slot_hits),
     .slot_overflow (slot_overflow),
     .slot_flags    (slot_flags),
+    .slot_timeout_mask (slot_timeout_mask),
     .data_rd_data  (data_rd_data),
     .gbx_wr_en     (gbx_wr_en),
     .gbx_wr_data   (gbx_wr_data),
diff --git a/rtl/supervisor.sv b/rtl/supervisor.sv
index 2228d77..eec4498 100644
--- a/rtl/supervisor.sv
+++ b/rtl/supervisor.sv
@@ -41,6 +41,7 @@ module supervisor
   output logic [NUM_COLUMNS-1:0]                      head_overflow,
   output logic [3:0]                                  head_flags,
   output logic [NUM_COLUMNS-1:0]                      head_reported,
+  output logic [NUM_COLUMNS-1:0]                      head_timeout_mask,
   input  logic                                        drain_take,
   input  logic                                        drain_done,
   output logic [NUM_COLUMNS-1:0]                      skip_valid,
@@ -465,6 +466,7 @@ module supervisor
   assign head_bcid = entry_bcid[head_index];
   assign head_overflow = entry_overflow[head_index];
   assign head_reported = entry_reported[head_index];
+  assign head_timeout_mask = {NUM_COLUMNS{entry_timed_out[head_index]}} & column_enable & ~entry_reported[head_index];
 
   for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_head
     assign head_counts[c] = entry_reported[head_index][c] ? entry_words[head_index][c] : '0;
