// Unit bench for trig_ctrl: trigger numbers, BCIDs, the trigger FIFO with its lost markers, issued and busy
`timescale 1ns/1ps

module trig_ctrl_tb;

  import roc_pkg::*;

  logic clk_bunch = 1'b0;
  logic clk_core = 1'b0;
  logic bunch_rst_n = 1'b0;
  logic dp_bunch_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic dp_core_rst_n = 1'b0;
  int   errors = 0;

  always #12.5 clk_bunch = ~clk_bunch;
  always #4.3475 clk_core = ~clk_core;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 20) $display("ERROR %0t: %s", $time, message);
    end
  endtask

  logic                                   trigger = 1'b0;
  logic                                   bcr = 1'b0;
  logic                                   force_busy = 1'b0;
  logic [NUM_COLUMNS-1:0][STATUS_ADDR_BITS:0] status_wr_level = '0;
  logic [STATUS_ADDR_BITS:0]              status_threshold = 9'd128;
  logic [5:0]                             trigger_threshold = 6'd16;
  logic                                   busy;
  logic                                   trig_rd_en = 1'b0;
  logic [TRIGGER_BITS-1:0]                trig_rd_data;
  logic                                   trig_empty;
  logic [NUMBER_BITS-1:0]                 issued;

  trig_ctrl u_dut (
    .clk_bunch         (clk_bunch),
    .bunch_rst_n       (bunch_rst_n),
    .dp_bunch_rst_n    (dp_bunch_rst_n),
    .scan_en           (1'b0),
    .trigger           (trigger),
    .bcr               (bcr),
    .force_busy        (force_busy),
    .status_wr_level   (status_wr_level),
    .status_threshold  (status_threshold),
    .trigger_threshold (trigger_threshold),
    .busy              (busy),
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .dp_core_rst_n     (dp_core_rst_n),
    .trig_rd_en        (trig_rd_en),
    .trig_rd_data      (trig_rd_data),
    .trig_empty        (trig_empty),
    .issued            (issued)
  );

  // Reference model
  // A trigger is sampled at one bunch edge and written at the next. Room is the writer's own full
  // flag, which sees a pop only after the read pointer has crossed, and that flag is held to the
  // entries actually in the FIFO below. A lost trigger leaves a marker pending until an edge with
  // room and no trigger to write.
  logic [BCID_BITS-1:0]    bunch_model = '0;
  bit                      bunch_known = 1'b0;
  logic [NUMBER_BITS-1:0]  number_model = '0;
  logic [TRIGGER_BITS-1:0] expected[$];
  bit                      sampled = 1'b0;
  logic [TRIGGER_BITS-1:0] sampled_entry;
  bit                      write_open = 1'b0;
  bit                      lost_pending = 1'b0;
  logic [NUMBER_BITS-1:0]  newest_lost = '0;
  int                      stored_count = 0;
  int                      lost_count = 0;
  int                      reset_count = 0;
  int                      markers_written = 0;
  int                      pending_taken = 0;
  int                      popped_count = 0;
  int                      markers_popped = 0;
  logic [NUMBER_BITS-1:0]  marker_number = '0;
  time                     last_pop = 0;
  bit                      bcid_wrapped = 1'b0;
  bit                      number_wrapped = 1'b0;

  // Front-end side
  // trigger and bcr change 5 ns after the edge, inside the 2 to 12 ns window.
  int trigger_percent = 0;
  bit bcr_next = 1'b0;
  bit trigger_next = 1'b0;
  bit trigger_at_wrap = 1'b0;

  always @(posedge clk_bunch) begin
    #5;
    trigger <= ($urandom_range(99) < trigger_percent) || trigger_next
               || (trigger_at_wrap && bunch_known && bunch_model == 12'hFFF && !bcr_next);
    bcr <= bcr_next;
    trigger_next = 1'b0;
    bcr_next = 1'b0;
  end

  always @(posedge clk_bunch) begin
    // Full flag against the entries held
    // A pop reaches the flag after one core cycle and at most three bunch edges (84 ns), so the
    // flag must be exact once 125 ns have passed without a pop.
    if (write_open) begin
      check(u_dut.trigger_full || expected.size() < TRIGGER_DEPTH, "writer sees room in a full FIFO");
      if ($time - last_pop >= 125) begin
        check(u_dut.trigger_full == (expected.size() == TRIGGER_DEPTH),
              $sformatf("full flag %0b with %0d entries held", u_dut.trigger_full, expected.size()));
      end
    end

    // Entry written at this edge
    if (sampled && !write_open) begin
      reset_count++;
    end else if (sampled && !u_dut.trigger_full) begin
      expected.push_back(sampled_entry);
      stored_count++;
      if (lost_pending) pending_taken++;
      lost_pending = 1'b0;
    end else if (sampled) begin
      lost_count++;
      newest_lost = sampled_entry[27:12];
      lost_pending = 1'b1;
    end else if (lost_pending && !u_dut.trigger_full) begin
      // The table takes no BCID from a marker, so that field is not compared
      expected.push_back({1'b1, newest_lost, 12'd0});
      markers_written++;
      lost_pending = 1'b0;
    end
    write_open = dp_bunch_rst_n;

    // Inputs sampled at this edge
    sampled = 1'b0;
    if (bunch_rst_n) begin
      if (bcr) begin
        bunch_model = '0;
        bunch_known = 1'b1;
      end else begin
        if (bunch_model == 12'hFFF && bunch_known && trigger) bcid_wrapped = 1'b1;
        bunch_model = bunch_model + 12'd1;
      end
      if (trigger) begin
        check(bunch_known, "trigger before the first BCR");
        sampled = 1'b1;
        sampled_entry = {1'b0, number_model, bunch_model};
        if (number_model == 16'hFFFF) number_wrapped = 1'b1;
        number_model = number_model + 16'd1;
      end
    end
  end

  // Datapath reset empties the FIFO and drops a pending marker
  always @(negedge dp_bunch_rst_n) begin
    write_open = 1'b0;
    lost_pending = 1'b0;
    expected.delete();
  end

  // Core side: pops at random while not empty, as a combinational caller would
  int pop_percent = 50;

  always @(negedge clk_core) begin
    trig_rd_en = dp_core_rst_n && !trig_empty && $urandom_range(99) < pop_percent;
  end

  logic [NUMBER_BITS-1:0] issued_before = '0;

  always @(posedge clk_core) begin
    if (dp_core_rst_n && trig_rd_en) begin
      logic [TRIGGER_BITS-1:0] entry;
      last_pop = $time;
      check(!trig_empty, "pop while empty");
      if (expected.size() == 0) begin
        check(1'b0, $sformatf("entry popped that was never written, number %0d marker %0b",
                              trig_rd_data[27:12], trig_rd_data[28]));
      end else begin
        entry = expected.pop_front();
        popped_count++;
        check(trig_rd_data[28] == entry[28],
              $sformatf("marker bit %0b for number %0d, expected %0b", trig_rd_data[28], trig_rd_data[27:12],
                        entry[28]));
        check(trig_rd_data[27:12] == entry[27:12],
              $sformatf("trigger number %0d, expected %0d", trig_rd_data[27:12], entry[27:12]));
        if (entry[28]) begin
          markers_popped++;
          marker_number = trig_rd_data[27:12];
        end else begin
          check(trig_rd_data[11:0] == entry[11:0],
                $sformatf("BCID %0d, expected %0d", trig_rd_data[11:0], entry[11:0]));
        end
        check(16'(issued - trig_rd_data[27:12]) inside {[1:64]},
              $sformatf("issued %0d does not cover trigger %0d", issued, trig_rd_data[27:12]));
      end
    end
    if (core_rst_n) begin
      check(16'(issued - issued_before) < 16'd4, "issued moved back or jumped");
      check(16'(number_model - issued) < 16'd8, "issued ahead of the triggers or far behind");
      issued_before = issued;
    end
  end

  task automatic settle();
    repeat (8) @(posedge clk_bunch);
  endtask

  task automatic wait_popped();
    int guard;
    guard = 0;
    while ((expected.size() != 0 || lost_pending) && guard < 10000) begin
      @(posedge clk_core);
      guard++;
    end
    check(guard < 10000, "triggers not popped");
  endtask

  // Busy checks at the edge after the inputs settle
  task automatic expect_busy(input bit value, input string message);
    @(posedge clk_bunch);
    @(posedge clk_bunch);
    #1;
    check(busy == value, message);
  endtask

  // Reader stopped, triggers in every cycle until busy and 16 more, which fills the FIFO exactly
  task automatic fill_fifo();
    int lost_at_start;
    lost_at_start = lost_count;
    pop_percent = 0;
    settle();
    check(!busy && expected.size() == 0, "FIFO not empty before the fill");
    trigger_percent = 100;
    @(posedge clk_bunch);
    #1;
    while (!busy) begin
      @(posedge clk_bunch);
      #1;
    end
    // The trigger sampled at the edge that raised busy is written at the next one
    check(expected.size() + sampled == 16, $sformatf("busy rose with %0d triggers sampled",
          expected.size() + sampled));
    repeat (16) @(posedge clk_bunch);
    trigger_percent = 0;
    settle();
    check(expected.size() == TRIGGER_DEPTH && lost_count == lost_at_start,
          $sformatf("%0d held, %0d lost", expected.size(), lost_count - lost_at_start));
  endtask

  int lost_before;
  int markers_before;
  int taken_before;
  int popped_before;
  int reset_before;

  initial begin
    #20;
    check(busy === 1'b1, "busy not high in reset");
    #20;
    bunch_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (3) @(posedge clk_bunch);
    #7 dp_bunch_rst_n = 1'b1;
    dp_core_rst_n = 1'b1;
    expect_busy(1'b0, "busy high after reset");

    // BCR, and a trigger in the same cycle as BCR gets BCID 0
    bcr_next = 1'b1;
    trigger_next = 1'b1;
    settle();
    wait_popped();
    check(popped_count == 1, "first trigger not seen");

    // Random triggers, through a BCID wrap, with BCRs now and then
    trigger_percent = 30;
    trigger_at_wrap = 1'b1;
    for (int i = 0; i < 5000; i++) begin
      @(posedge clk_bunch);
      if (i > 4400 && $urandom_range(99) == 0) bcr_next = 1'b1;
    end
    trigger_percent = 0;
    trigger_at_wrap = 1'b0;
    settle();
    wait_popped();
    check(bcid_wrapped, "no trigger at a BCID wrap");
    $display("random: %0d stored, %0d popped, %0d lost", stored_count, popped_count, lost_count);
    check(lost_count == 0, "triggers lost with a reader that keeps up");

    // FIFO full: a trigger into it is lost, and its marker follows once the reader makes room
    fill_fifo();
    trigger_next = 1'b1;
    settle();
    check(lost_count == 1 && lost_pending, "trigger into a full FIFO was not lost");
    pop_percent = 100;
    wait_popped();
    check(markers_written == 1 && markers_popped == 1, $sformatf("%0d markers written, %0d popped",
          markers_written, markers_popped));
    check(marker_number == 16'(number_model - 1),
          $sformatf("marker number %0d, newest lost %0d", marker_number, 16'(number_model - 1)));
    expect_busy(1'b0, "busy high after the FIFO drained");

    // A lost trigger still takes its number
    trigger_next = 1'b1;
    settle();
    wait_popped();

    // busy from force_busy and from each status level
    pop_percent = 60;
    force_busy = 1'b1;
    expect_busy(1'b1, "busy does not follow force_busy");
    force_busy = 1'b0;
    expect_busy(1'b0, "busy stays after force_busy");
    for (int c = 0; c < NUM_COLUMNS; c++) begin
      status_wr_level[c] = status_threshold - 9'd1;
      expect_busy(1'b0, "busy below the status threshold");
      status_wr_level[c] = status_threshold;
      expect_busy(1'b1, $sformatf("busy low at the status threshold, column %0d", c));
      status_wr_level[c] = '0;
    end
    expect_busy(1'b0, "busy stays after the status levels fell");

    // Trigger count wrap at full rate, with a reader that keeps up
    trigger_percent = 100;
    pop_percent = 100;
    while (!number_wrapped || number_model < 16'd100) begin
      @(posedge clk_bunch);
    end
    trigger_percent = 0;
    settle();
    wait_popped();
    check(lost_count == 1, "triggers lost in the wrap run");

    // Several triggers lost at the end of a run give one marker, with the newest number
    fill_fifo();
    lost_before = lost_count;
    markers_before = markers_written;
    repeat (3) begin
      trigger_next = 1'b1;
      settle();
    end
    check(lost_count == lost_before + 3 && markers_written == markers_before,
          $sformatf("%0d lost, %0d markers at the end of the run", lost_count - lost_before,
                    markers_written - markers_before));
    pop_percent = 100;
    wait_popped();
    settle();
    check(markers_written == markers_before + 1 && markers_popped == markers_written,
          $sformatf("%0d markers written and %0d popped for one run of losses",
                    markers_written - markers_before, markers_popped - markers_before));
    check(marker_number == 16'(number_model - 1),
          $sformatf("marker number %0d, newest lost %0d", marker_number, 16'(number_model - 1)));
    check(trig_empty, "entries after the marker");

    // A trigger in the first cycle with room takes it, and no marker follows
    fill_fifo();
    lost_before = lost_count;
    markers_before = markers_written;
    taken_before = pending_taken;
    trigger_percent = 100;
    repeat (10) @(posedge clk_bunch);
    pop_percent = 100;
    repeat (40) @(posedge clk_bunch);
    trigger_percent = 0;
    settle();
    wait_popped();
    check(lost_count > lost_before && pending_taken == taken_before + 1 && markers_written == markers_before,
          $sformatf("%0d lost, %0d taken by a trigger, %0d markers", lost_count - lost_before,
                    pending_taken - taken_before, markers_written - markers_before));

    // Reader slower than the triggers: the FIFO stays near full, and markers and triggers take the room
    lost_before = lost_count;
    markers_before = markers_written;
    taken_before = pending_taken;
    pop_percent = 15;
    trigger_percent = 50;
    repeat (4000) @(posedge clk_bunch);
    trigger_percent = 0;
    settle();
    pop_percent = 100;
    wait_popped();
    $display("near full: %0d lost, %0d markers, %0d losses closed by a trigger", lost_count - lost_before,
             markers_written - markers_before, pending_taken - taken_before);
    check(markers_written > markers_before && pending_taken > taken_before,
          "near-full run did not meet both cases");
    check(markers_popped == markers_written, $sformatf("%0d markers written, %0d popped", markers_written,
          markers_popped));

    // A marker still pending at a datapath reset goes with the FIFO's contents
    fill_fifo();
    trigger_next = 1'b1;
    settle();
    check(lost_pending, "no marker pending before the reset");
    markers_before = markers_written;
    popped_before = popped_count;
    #3;
    dp_bunch_rst_n = 1'b0;
    dp_core_rst_n = 1'b0;
    repeat (6) @(posedge clk_bunch);
    #2 dp_core_rst_n = 1'b1;
    #5 dp_bunch_rst_n = 1'b1;
    pop_percent = 100;
    repeat (20) @(posedge clk_bunch);
    check(trig_empty && popped_count == popped_before && markers_written == markers_before,
          "entries after a datapath reset with no trigger");

    // Datapath reset in traffic: triggers in reset take their numbers but are not written
    reset_before = reset_count;
    trigger_percent = 50;
    repeat (20) @(posedge clk_bunch);
    #3;
    dp_bunch_rst_n = 1'b0;
    dp_core_rst_n = 1'b0;
    repeat (6) @(posedge clk_bunch);
    #2 dp_core_rst_n = 1'b1;
    #5 dp_bunch_rst_n = 1'b1;
    repeat (40) @(posedge clk_bunch);
    trigger_percent = 0;
    settle();
    wait_popped();
    check(reset_count > reset_before, "no trigger arrived in the datapath reset");
    check(issued == number_model, $sformatf("issued %0d, trigger count %0d", issued, number_model));

    $display("%0d triggers stored and popped, %0d lost, %0d markers, %0d in reset, final count %0d",
             stored_count, lost_count, markers_popped, reset_count, number_model);
    if (errors != 0) begin
      $fatal(1, "FAIL trig_ctrl_tb: %0d errors", errors);
    end
    $display("PASS trig_ctrl_tb");
    $finish;
  end

endmodule
