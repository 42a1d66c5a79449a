Message model with a column in BUSY_MASK (git diff of model/ against the copy with the late change's patches).

diff --git a/model/README.rst b/model/README.rst
index 554315b..fbd6d87 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -80,16 +80,20 @@ Results
      - 16,020,897
      - 101,648,922
      - 171 s
+   * - message model, one column in ``BUSY_MASK``, status FIFO of one record
+     - 2,676,165
+     - 16,735,340
+     - 30 s (three threads)
    * - pipeline model
      - 4,385,679
      - 45,331,848
      - 94 s
 
-The times are from one run on a shared machine and vary by about a third with its load.
+The times are from one run on a shared machine and vary by about a third with its load. The run with a masked column was added with the busy mask of release 1.2 and timed on three threads, where the other three took 188 s, 227 s and 130 s with the same counts as above.
 
 The timeout flag tells the empty event of a lost trigger apart from an entry that timed out with no column reported, and this gives the message model about half again as many states as it had without the mask. The pipeline model gains about an eighth from the entries whose last record was counted at the closing edge.
 
-Each switch below is a rule that the models need, and ``make model`` also checks that the model fails with the error given when the switch is off. ``TAKE_COUNTS_AS_DRAINING`` and ``FREE_CORRECTION`` are rules of the microarchitecture description (section Supervisor). ``LOST_MARKER`` is the trigger FIFO's lost marker of the interface specification (section Triggers).
+Each switch below is a rule that the models need, and ``make model`` also checks that the model fails with the error given when the switch is off. ``TAKE_COUNTS_AS_DRAINING`` and ``FREE_CORRECTION`` are rules of the microarchitecture description (section Supervisor). ``LOST_MARKER`` is the trigger FIFO's lost marker of the interface specification (section Triggers). ``TAKE_BEFORE_TRIGGER`` is the timing fact of the masked column under Assumptions.
 
 .. list-table::
    :header-rows: 1
@@ -110,6 +114,10 @@ Each switch below is a rule that the models need, and ``make model`` also checks
      - ``FREE_CORRECTION``
      - record classed against an entry freed at the last edge
      - ``tests/cases/late_record_at_take.rst``
+   * - message, one column masked
+     - ``TAKE_BEFORE_TRIGGER``
+     - number leaves the model window
+     - chip bench case ``busy_mask_full``
 
 A tag of one bit (``TAG_MOD`` 2) makes the message model report a wrong tag extension. ``LATCH_ERROR_CLASS`` keeps the class of a duplicate or future record while it waits, as the interface specification (section Event building) and the RTL do. The message model passes with it on and off, and ``make model`` runs both.
 
@@ -120,6 +128,8 @@ The model covers triggers, lost triggers at a full trigger FIFO, allocation in t
 
 It leaves out what happens inside a core cycle, the hit limit and overflow flags, framing and tag errors in the receiver, ``COLUMN_ENABLE``, resets, BCID, frame contents, counters and the trailer flags other than the timeout flag and the timed-out column mask. Busy is modelled only as far as it keeps the tag window: triggers stop while a status FIFO is full, and the trigger FIFO threshold is ignored so that triggers can be lost. Live plus pending triggers stay below 4, as below 128 on the chip.
 
+With ``MASKED_COLUMN`` one column is set in ``BUSY_MASK`` (interface specification, section Busy mask). The start state picks the column, and symmetry makes the two choices one. Its full status FIFO no longer stops the triggers, and its receiver drops every event that finds the FIFO full, so the entry closes by its timeout without the column. ``make model`` runs this with a status FIFO of one record, where a single waiting record fills the FIFO. With two records the run took 41,372,095 states and 566 s on three threads, past the five minutes, and found no error either. Two covers of this run, a trigger issued while the masked column's FIFO is full and an event of that column dropped, hold at once in the runs with no masked column.
+
 Pipeline model
 --------------
 
@@ -127,6 +137,8 @@ The model runs one rule firing per core cycle, with the arbiter's stall, and the
 
 The mask is checked at ``drain_done``, where the arbiter copies it from the oldest entry. The trailer slot register and the framer are not modelled.
 
+Every column is outside ``BUSY_MASK`` here. An event that a masked column drops looks to the supervisor like a front-end that never reports, which the timeouts chosen in every cycle already cover.
+
 F0 to F2 are one edge, because the status FIFO's delay is left to the front-ends. At this size allocation follows every trigger at once, so the trigger FIFO never fills and lost entries are checked in the message model only. Events have at most one hit per column, the status FIFO holds one record beside the head register, and future records are left to the message model.
 
 Timed-out column mask
@@ -138,3 +150,5 @@ Assumptions
 -----------
 
 Both models take two timing facts of the chip as given. A record reaches the supervisor after ``issued`` counts its trigger, because the end-of-event word alone takes eight bunch cycles and ``issued`` crosses in about three core cycles. The words of an event are visible in the data FIFO before its record is visible in the status FIFO, because the record is written at least eight bunch cycles after the last hit.
+
+The run with a masked column takes one more. A record at the head of the masked column's status FIFO that can move is taken before the next trigger, because the supervisor can take a record of each column in every core cycle and triggers come at most once a bunch cycle. A full FIFO of the masked column therefore lets triggers through only while its head record waits as ahead, duplicate or future, and those waits end as the table allocates and drains. Without this (``TAKE_BEFORE_TRIGGER`` false) the model lets the column's records stand for ever while the trigger numbers run out of the tag window.
diff --git a/model/messages.m b/model/messages.m
index 700a415..833fd0c 100644
--- a/model/messages.m
+++ b/model/messages.m
@@ -25,6 +25,13 @@ const
   -- Without the marker its records wait as ahead for ever.
   LOST_MARKER: true;
 
+  -- One column is set in BUSY_MASK: its full status FIFO no longer stops the triggers, and its receiver drops the
+  -- events that find the FIFO full instead.
+  MASKED_COLUMN: false;
+
+  -- The supervisor takes a head record that can move before the next trigger, as the chip does (see Trigger system)
+  TAKE_BEFORE_TRIGGER: true;
+
   -- The drain rule below proves deadlock freedom. It is turned off only to get short traces of other faults.
   DRAIN_CHECK: true;
 
@@ -106,6 +113,7 @@ var
   status: array [Column] of StatusQueue;
   spurious_left: 0..SPURIOUS_EVENTS;
   held: array [Column] of Class;
+  masked: array [Column] of boolean;
 
 -- Tags and numbers
 
@@ -297,6 +305,7 @@ begin
          endforall;
 end;
 
+ruleset m: Column do
 startstate "reset"
 begin
   issued := 0;
@@ -319,21 +328,32 @@ begin
   end;
   spurious_left := SPURIOUS_EVENTS;
   undefine held;
+  for c: Column do
+    masked[c] := MASKED_COLUMN & c = m;
+  end;
+end;
 end;
 
 -- Trigger system. It stops while a status FIFO is full, which stands for busy, and keeps live plus pending
 -- triggers below the bound. It ignores the trigger FIFO level, so that triggers can be lost.
+-- A full status FIFO of the masked column stops it only while the column's head record can move, because the
+-- supervisor takes such a record within a core cycle and triggers are a bunch cycle apart. Without this the model
+-- would let the column's records stand for ever while the trigger numbers run out of the tag window.
 
 function can_trigger(): boolean;
 begin
   return issued + 1 < OPEN_LIMIT
        & forall c: Column do
-           issued + 1 - next_event[c] < LAG_LIMIT & status[c].count < STATUS_SLOTS
+           issued + 1 - next_event[c] < LAG_LIMIT
+           & (status[c].count < STATUS_SLOTS | masked[c] & !(TAKE_BEFORE_TRIGGER & record_can_move(c)))
          endforall;
 end;
 
 procedure trigger();
 begin
+  -- Covers of the masked column hold at once when no column is masked
+  cover "trigger issued while the masked column's status FIFO is full"
+    !MASKED_COLUMN | exists c: Column do masked[c] & status[c].count = STATUS_SLOTS endexists;
   if triggers.count < TRIGGER_SLOTS then
     push_trigger(issued, false);
     lost_pending := false;
@@ -554,6 +574,8 @@ procedure write_event(c: Column; n: Offset; hits: Hits; spurious: boolean);
 var
   stored: Hits;
 begin
+  cover "event of the masked column dropped at its full status FIFO"
+    !MASKED_COLUMN | masked[c] & status[c].count = STATUS_SLOTS;
   if status[c].count < STATUS_SLOTS then
     stored := 0;
     for i: 1..MAX_HITS do
diff --git a/model/run_models.py b/model/run_models.py
index cbc58e4..fd63617 100755
--- a/model/run_models.py
+++ b/model/run_models.py
@@ -15,6 +15,7 @@ MODEL_DIR = Path(__file__).resolve().parent
 MODELS = [
     ("messages", {}),
     ("messages", {"LATCH_ERROR_CLASS": "true"}),
+    ("messages", {"MASKED_COLUMN": "true", "STATUS_SLOTS": "1"}),
     ("pipeline", {}),
 ]
 
@@ -26,6 +27,8 @@ FAULTS = [
      "every data word is owned exactly once"),
     ("pipeline", {"FREE_CORRECTION": "false", "DRAIN_CHECK": "false"},
      "record classed against an entry freed at the last edge"),
+    ("messages", {"MASKED_COLUMN": "true", "STATUS_SLOTS": "1", "TAKE_BEFORE_TRIGGER": "false", "DRAIN_CHECK": "false"},
+     "number leaves the model window"),
 ]
 
 SUMMARY = re.compile(r"(\d+) states, (\d+) rules fired in (\d+)s")
