// Unit bench for hit_rx: nibble streams against a cycle model of the receiver rules
`timescale 1ns/1ps

module hit_rx_tb;

  import roc_pkg::*;

  logic clk_bunch = 1'b0;
  int   errors = 0;

  always #12.5 clk_bunch = ~clk_bunch;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 20) $display("ERROR %0t: %s", $time, message);
    end
  endtask

  logic        dp_bunch_rst_n = 1'b0;
  logic        bunch_rst_n = 1'b0;
  logic [3:0]  hit_data = '0;
  logic        hit_frame = 1'b0;
  logic        column_enable = 1'b1;
  logic        hold_errors = 1'b0;
  logic        data_wr_en;
  logic [31:0] data_wr_data;
  logic        data_wr_full = 1'b0;
  logic        status_wr_en;
  logic [15:0] status_wr_data;
  logic        status_wr_full = 1'b0;
  logic        framing_toggle;
  logic        dropped_hit_toggle;
  logic        tag_error_toggle;
  logic        event_dropped_toggle;

  hit_rx u_dut (
    .clk_bunch            (clk_bunch),
    .dp_bunch_rst_n       (dp_bunch_rst_n),
    .bunch_rst_n          (bunch_rst_n),
    .hit_data             (hit_data),
    .hit_frame            (hit_frame),
    .column_enable        (column_enable),
    .hold_errors          (hold_errors),
    .data_wr_en           (data_wr_en),
    .data_wr_data         (data_wr_data),
    .data_wr_full         (data_wr_full),
    .status_wr_en         (status_wr_en),
    .status_wr_data       (status_wr_data),
    .status_wr_full       (status_wr_full),
    .framing_toggle       (framing_toggle),
    .dropped_hit_toggle   (dropped_hit_toggle),
    .tag_error_toggle     (tag_error_toggle),
    .event_dropped_toggle (event_dropped_toggle)
  );

  // Link stream, one {frame, nibble} per bunch cycle
  logic [4:0] stream[$];

  task automatic send_word(input logic [31:0] word, input logic [7:0] frames);
    for (int i = 7; i >= 0; i--) begin
      stream.push_back({frames[i], word[4*i +: 4]});
    end
  endtask

  task automatic send_hit(input logic [7:0] tag);
    send_word({tag, 24'($urandom)}, 8'b1000_0000);
  endtask

  task automatic send_end(input logic [7:0] tag);
    send_word({tag, 24'h000000}, 8'hFF);
  endtask

  task automatic send_idle(input int cycles);
    repeat (cycles) stream.push_back({1'b0, 4'($urandom)});
  endtask

  // Random mixed frame bits, neither all low nor all high after the first nibble
  task automatic send_bad(input logic [7:0] tag);
    logic [6:0] tail;
    tail = 7'($urandom);
    if (tail == 7'h00 || tail == 7'h7F) tail = 7'h5A;
    send_word({tag, 24'($urandom)}, {1'b1, tail});
  endtask

  task automatic send_event(input logic [7:0] tag, input int hits, input int max_gap);
    for (int i = 0; i < hits; i++) begin
      send_hit(tag);
      send_idle($urandom_range(max_gap));
    end
    send_end(tag);
    send_idle($urandom_range(max_gap));
  endtask

  // Reference model of the receiver rules, one call per bunch cycle
  logic [31:0] expected_data[$];
  logic [15:0] expected_records[$];
  int          expected_framing = 0;
  int          expected_dropped = 0;
  int          expected_tag_errors = 0;
  int          expected_events_dropped = 0;
  int          limit_drops = 0;
  int          disable_records = 0;

  bit          model_synced = 1'b0;
  bit          model_collecting = 1'b0;
  int          model_index = 0;
  logic [31:0] model_word;
  bit          model_hold = 1'b0;
  int          held_errors = 0;
  logic [7:0]  model_frames;
  bit          model_prev_frame = 1'b0;
  bit          model_open = 1'b0;
  bit          model_admitted = 1'b0;
  logic [7:0]  model_tag;
  int          model_stored = 0;
  bit          model_overflow = 1'b0;

  // An error while hold_errors is high changes no toggle
  function automatic int counted();
    held_errors += int'(model_hold);
    return int'(!model_hold);
  endfunction

  function automatic void model_word_done(input bit data_full, input bit status_full);
    logic [7:0] tag;
    tag = model_word[31:24];
    if (model_frames[6:0] == 7'h00) begin
      if (!model_open) begin
        model_open = 1'b1;
        model_tag = tag;
        model_admitted = !status_full;
        model_stored = 0;
        model_overflow = 1'b0;
        if (status_full) expected_events_dropped += counted();
      end
      if (tag != model_tag) begin
        expected_tag_errors += counted();
        model_overflow = 1'b1;
      end else if (model_admitted && model_stored < 127 && !data_full) begin
        expected_data.push_back(model_word);
        model_stored++;
      end else begin
        if (model_admitted && model_stored == 127) limit_drops++;
        expected_dropped += counted();
        model_overflow = 1'b1;
      end
    end else if (model_frames[6:0] == 7'h7F) begin
      if (!model_open) begin
        if (status_full) begin
          expected_events_dropped += counted();
        end else begin
          expected_records.push_back({tag, 7'd0, 1'b0});
        end
      end else begin
        if (tag != model_tag) expected_tag_errors += counted();
        if (model_admitted) begin
          expected_records.push_back({model_tag, 7'(model_stored), model_overflow || tag != model_tag});
        end
        model_open = 1'b0;
      end
    end else begin
      expected_framing += counted();
      model_synced = 1'b0;
    end
  endfunction

  function automatic void model_cycle(input logic [4:0] symbol, input bit enable, input bit rst_n,
                                      input bit data_full, input bit status_full);
    bit frame;
    frame = symbol[4];
    if (!rst_n) begin
      model_synced = 1'b0;
      model_collecting = 1'b0;
      model_open = 1'b0;
    end else if (!enable) begin
      if (model_open && model_admitted) begin
        expected_records.push_back({model_tag, 7'(model_stored), 1'b1});
        disable_records++;
      end
      model_open = 1'b0;
      model_synced = 1'b0;
      model_collecting = 1'b0;
    end else if (model_collecting) begin
      model_word = {model_word[27:0], symbol[3:0]};
      model_frames = {model_frames[6:0], frame};
      model_index++;
      if (model_index == 8) begin
        model_collecting = 1'b0;
        model_word_done(data_full, status_full);
      end
    end else if (frame && (model_synced || !model_prev_frame)) begin
      model_collecting = 1'b1;
      model_synced = 1'b1;
      model_index = 1;
      model_word = {28'd0, symbol[3:0]};
      model_frames = 8'h01;
    end
    model_prev_frame = frame;
  endfunction

  // FIFO stand-ins and the cycle loop
  // Symbol k is driven after edge k, sampled at edge k+1 and decided in the cycle after it,
  // so the model takes it at edge k+2 with the enable and reset of that cycle.
  logic [31:0] actual_data[$];
  logic [15:0] actual_records[$];
  int          data_held = 0;
  int          status_held = 0;
  int          data_capacity = 512;
  int          status_capacity = 256;
  int          drain_percent = 100;
  logic [4:0]  symbol_delay[2] = '{5'd0, 5'd0};
  bit          enable_delay = 1'b1;
  bit          reset_delay = 1'b0;
  bit          enable_next = 1'b1;
  bit          reset_next = 1'b0;
  bit          hold_delay = 1'b0;
  bit          hold_next = 1'b0;
  logic [3:0]  toggles_before = '0;
  int          actual_framing = 0;
  int          actual_dropped = 0;
  int          actual_tag_errors = 0;
  int          actual_events_dropped = 0;

  always @(posedge clk_bunch) begin
    logic [3:0] toggles;

    // FIFO writes of the cycle that ends here; the FIFOs are in reset with the receiver
    if (data_wr_en && reset_delay) begin
      check(!data_wr_full, "data write while full");
      actual_data.push_back(data_wr_data);
      data_held++;
    end
    if (status_wr_en && reset_delay) begin
      check(!status_wr_full, "status write while full");
      actual_records.push_back(status_wr_data);
      status_held++;
    end
    toggles = {event_dropped_toggle, tag_error_toggle, dropped_hit_toggle, framing_toggle};
    if (bunch_rst_n) begin
      actual_framing += int'(toggles[0] != toggles_before[0]);
      actual_dropped += int'(toggles[1] != toggles_before[1]);
      actual_tag_errors += int'(toggles[2] != toggles_before[2]);
      actual_events_dropped += int'(toggles[3] != toggles_before[3]);
    end
    toggles_before = toggles;

    // Model, with the full flags of the cycle that ends here
    model_hold = hold_delay;
    model_cycle(symbol_delay[1], enable_delay, reset_delay, data_wr_full, status_wr_full);

    // Readers of the stand-in FIFOs and the full flags of the next cycle
    if (data_held > 0 && $urandom_range(99) < drain_percent) data_held--;
    if (status_held > 0 && $urandom_range(99) < drain_percent) status_held--;
    data_wr_full <= data_held >= data_capacity;
    status_wr_full <= status_held >= status_capacity;

    // Link, enable and reset of the next cycle
    symbol_delay[1] = symbol_delay[0];
    symbol_delay[0] = stream.size() > 0 ? stream.pop_front() : {1'b0, 4'($urandom)};
    {hit_frame, hit_data} <= symbol_delay[0];
    enable_delay = enable_next;
    column_enable <= enable_next;
    reset_delay = reset_next;
    dp_bunch_rst_n <= reset_next;
    hold_delay = hold_next;
    hold_errors <= hold_next;
  end

  // Compare in order as words arrive
  int data_matched = 0;
  int records_matched = 0;

  always @(negedge clk_bunch) begin
    while (actual_data.size() > 0 && expected_data.size() > 0) begin
      logic [31:0] got;
      logic [31:0] want;
      got = actual_data.pop_front();
      want = expected_data.pop_front();
      check(got == want, $sformatf("data word %h, expected %h", got, want));
      data_matched++;
    end
    while (actual_records.size() > 0 && expected_records.size() > 0) begin
      logic [15:0] got;
      logic [15:0] want;
      got = actual_records.pop_front();
      want = expected_records.pop_front();
      check(got == want, $sformatf("record %h, expected %h", got, want));
      records_matched++;
    end
  end

  task automatic wait_stream();
    while (stream.size() > 0) @(posedge clk_bunch);
    repeat (4) @(posedge clk_bunch);
    @(negedge clk_bunch);
  endtask

  task automatic check_settled(input string phase);
    wait_stream();
    check(actual_data.size() == 0 && expected_data.size() == 0,
          $sformatf("%s: %0d data words unmatched, %0d expected", phase, actual_data.size(),
                    expected_data.size()));
    check(actual_records.size() == 0 && expected_records.size() == 0,
          $sformatf("%s: %0d records unmatched, %0d expected", phase, actual_records.size(),
                    expected_records.size()));
    check(actual_framing == expected_framing,
          $sformatf("%s: %0d framing errors, expected %0d", phase, actual_framing, expected_framing));
    check(actual_dropped == expected_dropped,
          $sformatf("%s: %0d dropped hits, expected %0d", phase, actual_dropped, expected_dropped));
    check(actual_tag_errors == expected_tag_errors,
          $sformatf("%s: %0d tag errors, expected %0d", phase, actual_tag_errors, expected_tag_errors));
    check(actual_events_dropped == expected_events_dropped,
          $sformatf("%s: %0d events dropped, expected %0d", phase, actual_events_dropped,
                    expected_events_dropped));
  endtask


  initial begin
    logic [7:0] tag;
    int         records_before;
    tag = 8'h10;
    repeat (2) @(negedge clk_bunch);
    bunch_rst_n = 1'b1;
    repeat (2) @(negedge clk_bunch);
    reset_next = 1'b1;
    repeat (3) @(posedge clk_bunch);

    // Events of 0 to 20 hits with and without gaps
    for (int i = 0; i < 200; i++) begin
      send_event(tag, $urandom_range(20), i < 100 ? 0 : 3);
      tag++;
    end
    check_settled("normal events");
    check(expected_framing == 0 && expected_dropped == 0 && expected_tag_errors == 0,
          "errors in clean traffic");

    // The 127-hit limit
    send_event(tag, 127, 0);
    tag++;
    send_event(tag, 128, 0);
    tag++;
    send_event(tag, 512, 0);
    tag++;
    check_settled("hit limit");
    check(limit_drops == 1 + 385, $sformatf("%0d hits dropped at the limit", limit_drops));

    // Tag errors on hits and on the end-of-event word, and an end-of-event alone
    send_hit(tag);
    send_hit(tag + 8'd1);
    send_hit(tag);
    send_end(tag);
    send_hit(tag + 8'd1);
    send_hit(tag + 8'd1);
    send_end(tag + 8'd2);
    send_end(tag + 8'd3);
    tag = tag + 8'd4;
    check_settled("tag errors");
    check(expected_tag_errors == 2, "tag error cases not reached");

    // Data FIFO full: hits dropped with overflow, records still written
    data_capacity = 6;
    drain_percent = 0;
    for (int i = 0; i < 4; i++) begin
      send_event(tag, 5, 1);
      tag++;
    end
    check_settled("data FIFO full");
    drain_percent = 100;
    data_capacity = 512;
    repeat (10) @(posedge clk_bunch);

    // Status FIFO full: events dropped whole, and no record for them
    status_capacity = 3;
    drain_percent = 0;
    for (int i = 0; i < 6; i++) begin
      send_event(tag, i % 3, 0);
      tag++;
    end
    check_settled("status FIFO full");
    check(expected_events_dropped == 3, "dropped events not reached");
    drain_percent = 100;
    repeat (10) @(posedge clk_bunch);
    status_capacity = 256;

    // Framing errors: the receiver waits for a rising frame bit after a low cycle
    for (int i = 0; i < 100; i++) begin
      case ($urandom_range(5))
        0: send_bad(tag);
        1: begin
          send_bad(tag);
          send_end(tag);
        end
        2: send_idle(1);
        default: begin
          send_event(tag, $urandom_range(3), $urandom_range(1));
          tag++;
        end
      endcase
    end
    send_idle(2);
    check_settled("framing errors");
    check(expected_framing > 20, "too few framing errors");

    // Column disabled in mid-event, then enabled again in mid-word
    send_hit(tag);
    send_hit(tag);
    send_idle(3);
    send_event(tag + 8'd1, 2, 0);
    send_event(tag + 8'd2, 2, 0);
    repeat (12) @(posedge clk_bunch);
    enable_next = 1'b0;
    repeat (21) @(posedge clk_bunch);
    enable_next = 1'b1;
    tag = tag + 8'd3;
    send_event(tag, 3, 0);
    tag++;
    check_settled("column enable");
    check(disable_records == 1, "no record for the event open at the disable");

    // Errors while held: words and records still go through, and the toggles hold
    hold_next = 1'b1;
    for (int i = 0; i < 40; i++) begin
      case ($urandom_range(3))
        0: send_bad(tag);
        1: begin
          send_hit(tag);
          send_hit(tag + 8'd1);
          send_end(tag);
          tag++;
        end
        default: begin
          send_event(tag, $urandom_range(4), 1);
          tag++;
        end
      endcase
    end
    send_idle(2);
    check_settled("held errors");
    check(held_errors > 20, $sformatf("%0d errors while held", held_errors));
    hold_next = 1'b0;
    send_bad(tag);
    send_idle(2);
    check_settled("after the hold");

    // Datapath reset in mid-traffic, with a word in the first cycle after it
    for (int i = 0; i < 6; i++) begin
      send_event(tag, 6, 0);
      tag++;
    end
    repeat (70) @(posedge clk_bunch);
    reset_next = 1'b0;
    stream.delete();
    send_idle(3);
    repeat (2) @(posedge clk_bunch);
    @(negedge clk_bunch);
    expected_data.delete();
    expected_records.delete();
    actual_data.delete();
    actual_records.delete();
    wait_stream();
    records_before = records_matched;
    send_event(tag, 2, 0);
    tag++;
    @(negedge clk_bunch);
    reset_next = 1'b1;
    check_settled("reset");
    check(records_matched == records_before + 1, "event right after reset not received");

    // Everything at random
    for (int i = 0; i < 400; i++) begin
      data_capacity = $urandom_range(60, 4);
      status_capacity = $urandom_range(8, 1);
      drain_percent = $urandom_range(30, 1);
      case ($urandom_range(9))
        0: send_bad(tag);
        1: send_hit(tag + 8'd1);
        2: send_end($urandom);
        default: begin
          send_event(tag, $urandom_range(20), $urandom_range(2));
          tag++;
        end
      endcase
    end
    check_settled("random");

    $display("%0d data words and %0d records matched", data_matched, records_matched);
    $display("framing %0d, dropped hits %0d, tag errors %0d, events dropped %0d", expected_framing,
             expected_dropped, expected_tag_errors, expected_events_dropped);
    if (errors != 0) begin
      $fatal(1, "FAIL hit_rx_tb: %0d errors", errors);
    end
    $display("PASS hit_rx_tb");
    $finish;
  end

endmodule
