diff --git a/model/README.rst b/model/README.rst
index 2f7bca9..554315b 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -8,7 +8,7 @@ Event building is checked in two Murphi models. The message model takes the reco
 Checks
 ------
 
-Both models check ownership, data, order and deadlock freedom, and stop on a message that a state does not expect.
+Both models check ownership, data, order, deadlock freedom and the timed-out column mask of every trailer, and stop on a message that a state does not expect.
 
 .. list-table::
    :header-rows: 1
@@ -25,6 +25,40 @@ Both models check ownership, data, order and deadlock freedom, and stop on a mes
      - from every state in which each front-end has sent its events, the triggers stop and a fixed schedule of the model's own steps (every open entry times out, no stalls) must empty every queue and the table
    * - unexpected messages
      - a record for a free entry, a read of an empty FIFO, a skip past the FIFO level and a trigger behind the allocation number are errors
+   * - timed-out column mask
+     - when the drain sends a trailer, the mask formed from the entry's timeout flag and reported columns must equal ghost bits that the close sets for each column without a counted record, and only when the timeout closed the entry
+
+The timeout flag of an entry is set at close when some column has not reported, as in the RTL. A timeout in the cycle in which the last column reports therefore gives a normal close, and a record counted at the edge where the timeout closes its entry is sent with the event, so the trailer has the timeout flag and a mask bit of 0 for that column.
+
+Each case of the mask that a model can reach is a cover property, and rumur reports a cover that is never hit as an error.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Case
+     - Message model
+     - Pipeline model
+   * - every column reported before the close
+     - yes
+     - yes
+   * - the timeout closed the entry with no column reported
+     - yes
+     - yes
+   * - the timeout closed the entry with one column counted
+     - yes
+     - yes
+   * - a late record after the timeout close was stored as a discard count
+     - yes
+     - yes
+   * - a late record arrived while the timed-out entry was draining
+     - yes
+     - yes
+   * - a record was counted at the edge where the timeout closed its entry
+     - no, steps are atomic
+     - yes
+   * - the empty event of a lost trigger
+     - yes
+     - no, no trigger is lost
 
 A state in which some front-end still has events to send reaches a checked state through the front-end steps alone, so the deadlock check covers every state. Trigger numbers are kept as offsets from the oldest live entry, and every number moves down by one when that entry is freed. Records carry only their tag, and the supervisor extends it from the column's last accepted number as the interface specification states.
 
@@ -39,20 +73,22 @@ Results
      - Rules fired
      - Time
    * - message model
-     - 8,684,409
-     - 55,602,307
-     - 86 s
+     - 13,521,051
+     - 86,894,896
+     - 150 s
    * - message model, error class kept while waiting
-     - 10,664,468
-     - 67,308,983
-     - 103 s
+     - 16,020,897
+     - 101,648,922
+     - 171 s
    * - pipeline model
-     - 3,900,721
-     - 40,471,503
-     - 68 s
+     - 4,385,679
+     - 45,331,848
+     - 94 s
 
 The times are from one run on a shared machine and vary by about a third with its load.
 
+The timeout flag tells the empty event of a lost trigger apart from an entry that timed out with no column reported, and this gives the message model about half again as many states as it had without the mask. The pipeline model gains about an eighth from the entries whose last record was counted at the closing edge.
+
 Each switch below is a rule that the models need, and ``make model`` also checks that the model fails with the error given when the switch is off. ``TAKE_COUNTS_AS_DRAINING`` and ``FREE_CORRECTION`` are rules of the microarchitecture description (section Supervisor). ``LOST_MARKER`` is the trigger FIFO's lost marker of the interface specification (section Triggers).
 
 .. list-table::
@@ -82,15 +118,22 @@ Message model
 
 The model covers triggers, lost triggers at a full trigger FIFO, allocation in trigger order with lost entries for skipped numbers, a full table, records in order per column with zero to two hits, timeouts at any time, close when every column has reported, all classes of the record rules, the wait of ahead, duplicate and future records, discards at once and at drain start, and the drain in trigger order. A front-end lags the triggers by up to two events, and one faulty front-end in a run sends either a copy of its last event or an event for a trigger not yet issued.
 
-It leaves out what happens inside a core cycle, the hit limit and overflow flags, framing and tag errors in the receiver, ``COLUMN_ENABLE``, resets, BCID, frame contents, flags and counters. Busy is modelled only as far as it keeps the tag window: triggers stop while a status FIFO is full, and the trigger FIFO threshold is ignored so that triggers can be lost. Live plus pending triggers stay below 4, as below 128 on the chip.
+It leaves out what happens inside a core cycle, the hit limit and overflow flags, framing and tag errors in the receiver, ``COLUMN_ENABLE``, resets, BCID, frame contents, counters and the trailer flags other than the timeout flag and the timed-out column mask. Busy is modelled only as far as it keeps the tag window: triggers stop while a status FIFO is full, and the trigger FIFO threshold is ignored so that triggers can be lost. Live plus pending triggers stay below 4, as below 128 on the chip.
 
 Pipeline model
 --------------
 
 The model runs one rule firing per core cycle, with the arbiter's stall, and the timeout of each open entry, chosen freely in every cycle. It has the head register, the lookup register, the class in R1 with its corrections, table writes, skip requests, close, ``drain_take``, word grants in round-robin order, ``drain_done`` and allocation. The front-ends, the trigger system and the status FIFOs act between core edges, so a record can reach the head register in any cycle relative to a close, a take or a free. One faulty front-end can send a copy of its last event.
 
+The mask is checked at ``drain_done``, where the arbiter copies it from the oldest entry. The trailer slot register and the framer are not modelled.
+
 F0 to F2 are one edge, because the status FIFO's delay is left to the front-ends. At this size allocation follows every trigger at once, so the trigger FIFO never fills and lost entries are checked in the message model only. Events have at most one hit per column, the status FIFO holds one record beside the head register, and future records are left to the message model.
 
+Timed-out column mask
+---------------------
+
+Every column is enabled in both models, so the mask's enable term is always 1. A column disabled before the trailer, a column enabled again after a timeout close and a write of ``COLUMN_ENABLE`` during the trailer grant are not checked here. A timeout can close an open entry at any step, which stands for any value of ``TIMEOUT`` and for raising or lowering it. Resets, which clear an open entry before it sends a trailer, are left out as elsewhere.
+
 Assumptions
 -----------
 
diff --git a/model/messages.m b/model/messages.m
index 40040e8..700a415 100644
--- a/model/messages.m
+++ b/model/messages.m
@@ -73,16 +73,19 @@ type
 
   Phase: enum { FREE, OPEN, CLOSED, DRAINING };
 
+  -- Ghost field: missing is set at close when the timeout closed the entry before the column had a counted record
   Report: record
     reported: boolean;
     late: boolean;
     hits: Hits;
     discard: Hits;
+    missing: boolean;
   end;
 
   -- Entry k of the table holds trigger head + k
   Entry: record
     phase: Phase;
+    timed_out: boolean;
     columns: array [Column] of Report;
   end;
 
@@ -358,6 +361,15 @@ begin
   return triggers.count > 0 & alloc < DEPTH;
 end;
 
+procedure allocate_lost();
+begin
+  table[alloc].phase := CLOSED;
+  table[alloc].timed_out := false;
+  for c: Column do
+    table[alloc].columns[c].missing := false;
+  end;
+end;
+
 procedure allocate();
 var
   n: Offset;
@@ -370,19 +382,37 @@ begin
   end;
   if n = alloc then
     if triggers.entries[0].lost then
-      table[alloc].phase := CLOSED;
+      allocate_lost();
     else
       table[alloc].phase := OPEN;
     end;
     pop_trigger();
   elsif n > alloc then
-    table[alloc].phase := CLOSED;
+    allocate_lost();
   else
     error "trigger behind the allocation number";
   end;
   alloc := alloc + 1;
 end;
 
+-- Close
+
+function all_reported(k: Slot): boolean;
+begin
+  return forall c: Column do table[k].columns[c].reported endforall;
+end;
+
+-- The timeout flag is set only when some column has not reported, because on the chip a timeout that expires
+-- once every column has reported gives a normal close.
+procedure close(k: Slot; by_timeout: boolean);
+begin
+  table[k].phase := CLOSED;
+  table[k].timed_out := !all_reported(k);
+  for c: Column do
+    table[k].columns[c].missing := by_timeout & !table[k].columns[c].reported;
+  end;
+end;
+
 -- Records
 
 procedure take_record(c: Column);
@@ -408,6 +438,8 @@ begin
       table[n].columns[c].discard := r.hits;
       last[c] := n;
     case LATE_DISCARDED, DUPLICATE:
+      cover "late record discarded while a timed-out entry drains"
+        class = LATE_DISCARDED & n >= 0 & table[n].timed_out;
       skip_words(c, r.hits);
       last[c] := n;
     case FUTURE:
@@ -463,9 +495,29 @@ begin
          endforall;
 end;
 
+-- Trailer mask, formed from the entry's flags as the trailer is sent, against the ghost fields
+procedure send_trailer();
+var
+  mask: array [Column] of boolean;
+begin
+  for c: Column do
+    mask[c] := table[0].timed_out & !table[0].columns[c].reported;
+    assert mask[c] = table[0].columns[c].missing "timed-out column mask differs from the columns closed without";
+  end;
+
+  cover "trailer of an event closed by every column reporting" all_reported(0);
+  cover "trailer of a lost event" !table[0].timed_out & !all_reported(0);
+  cover "trailer with every column timed out" forall c: Column do mask[c] endforall;
+  cover "trailer with a column counted and a column timed out"
+    exists c: Column do mask[c] endexists & exists c: Column do !mask[c] endexists;
+  cover "trailer with a timed-out column that sent a late record"
+    exists c: Column do mask[c] & table[0].columns[c].late endexists;
+end;
+
 -- Freeing the oldest entry moves every number one step down
 procedure free();
 begin
+  send_trailer();
   for k: 0..DEPTH-2 do
     table[k] := table[k + 1];
   end;
@@ -551,14 +603,14 @@ ruleset k: Slot do
     table[k].phase = OPEN
   ==>
   begin
-    table[k].phase := CLOSED;
+    close(k, true);
   end;
 
   rule "all reported"
-    table[k].phase = OPEN & forall c: Column do table[k].columns[c].reported endforall
+    table[k].phase = OPEN & all_reported(k)
   ==>
   begin
-    table[k].phase := CLOSED;
+    close(k, false);
   end;
 end;
 
@@ -672,7 +724,7 @@ begin
     end;
     for k: Slot do
       if !moved & table[k].phase = OPEN then
-        table[k].phase := CLOSED;
+        close(k, true);
         moved := true;
       end;
     end;
diff --git a/model/pipeline.m b/model/pipeline.m
index 422b317..e2f4d60 100644
--- a/model/pipeline.m
+++ b/model/pipeline.m
@@ -73,15 +73,18 @@ type
 
   Phase: enum { FREE, OPEN, CLOSED, DRAINING };
 
+  -- Ghost field: missing is set at close when the timeout closed the entry before the column had a counted record
   Report: record
     reported: boolean;
     late: boolean;
     hits: Hits;
     discard: Hits;
+    missing: boolean;
   end;
 
   Entry: record
     phase: Phase;
+    timed_out: boolean;
     columns: array [Column] of Report;
   end;
 
@@ -209,6 +212,15 @@ begin
   undefine triggers.entries[triggers.count];
 end;
 
+procedure close_lost(e: Slot);
+begin
+  table[e].phase := CLOSED;
+  table[e].timed_out := false;
+  for c: Column do
+    table[e].columns[c].missing := false;
+  end;
+end;
+
 -- One core cycle. Every decision is taken from the registered state first, and the edge is applied after.
 
 procedure clock(stall: boolean; expire: ExpireMask);
@@ -220,6 +232,10 @@ var
   found: boolean;
   g: Column;
   close: array [Slot] of boolean;
+  expired: array [Slot] of boolean;
+  reported_all: array [Slot] of boolean;
+  raced: boolean;
+  mask: array [Column] of boolean;
   allocate_now: boolean;
   skip: array [Column] of Skip;
   take_counts: array [Column] of Hits;
@@ -267,10 +283,9 @@ begin
 
   -- Close by timeout or when every column has reported
   for e: Slot do
-    close[e] := e < alloc
-              & table[e].phase = OPEN
-              & ((expire / (1 << e)) % 2 = 1
-                 | forall c: Column do table[e].columns[c].reported endforall);
+    expired[e] := (expire / (1 << e)) % 2 = 1;
+    reported_all[e] := e < alloc & forall c: Column do table[e].columns[c].reported endforall;
+    close[e] := e < alloc & table[e].phase = OPEN & (expired[e] | reported_all[e]);
   end;
 
   allocate_now := triggers.count > 0 & alloc < DEPTH;
@@ -295,6 +310,7 @@ begin
             class[c] := COUNTED;
           elsif table[k].phase = DRAINING | (TAKE_COUNTS_AS_DRAINING & take & k = 0) then
             class[c] := LATE_DISCARDED;
+            cover "late record discarded while a timed-out entry drains" table[k].timed_out;
           elsif table[k].phase = CLOSED then
             class[c] := LATE_STORED;
           else
@@ -340,10 +356,22 @@ begin
     end;
   end;
 
-  -- Edge: close and take
+  -- Edge: close and take. The timeout flag comes from the reported bits before this edge, and the ghost from
+  -- those after it, since a record counted at the closing edge is sent with the event.
   for e: Slot do
     if close[e] then
+      raced := false;
+      for c: Column do
+        if act[c] & class[c] = COUNTED & lookup[c].entry = e & expired[e] then
+          raced := true;
+        end;
+      end;
+      cover "record counted at the edge where the timeout closes its entry" raced & !reported_all[e];
       table[e].phase := CLOSED;
+      table[e].timed_out := !reported_all[e];
+      for c: Column do
+        table[e].columns[c].missing := expired[e] & !table[e].columns[c].reported;
+      end;
     end;
   end;
   if take then
@@ -419,21 +447,34 @@ begin
     end;
     if number = alloc then
       if lost then
-        table[alloc].phase := CLOSED;
+        close_lost(alloc);
       else
         table[alloc].phase := OPEN;
       end;
       pop_trigger();
     elsif number > alloc then
-      table[alloc].phase := CLOSED;
+      close_lost(alloc);
     else
       error "trigger behind the allocation number";
     end;
     alloc := alloc + 1;
   end;
 
-  -- Edge: drain_done frees the oldest entry, and every number moves one step down
+  -- Edge: drain_done frees the oldest entry, and every number moves one step down.
+  -- The trailer mask is formed from the entry's flags in this cycle and checked against the ghost fields.
   if done then
+    for c: Column do
+      mask[c] := table[0].timed_out & !table[0].columns[c].reported;
+      assert mask[c] = table[0].columns[c].missing "timed-out column mask differs from the columns closed without";
+    end;
+    cover "trailer of an event closed by every column reporting" forall c: Column do table[0].columns[c].reported endforall;
+    cover "trailer with every column timed out" forall c: Column do mask[c] endforall;
+    cover "trailer with a column counted and a column timed out"
+      exists c: Column do mask[c] endexists & exists c: Column do !mask[c] endexists;
+    cover "trailer with a timed-out column that sent a late record"
+      exists c: Column do mask[c] & table[0].columns[c].late endexists;
+    cover "timeout flag set with a mask of 0" table[0].timed_out & forall c: Column do !mask[c] endforall;
+
     undefine arbiter;
     arbiter.busy := false;
     for e: 0..DEPTH-2 do
