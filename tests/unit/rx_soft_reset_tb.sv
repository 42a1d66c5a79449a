// Unit bench of a receiver's error toggles across the soft reset, with reset_ctrl and hit_rx wired as in roc_core
`timescale 1ns / 1ps
module rx_soft_reset_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam real BUNCH_PERIOD = 25.0;

  logic clk_core = 1'b0;
  logic clk_bunch = 1'b0;
  logic clk_link = 1'b0;
  logic clk_spi = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(BUNCH_PERIOD / 2) clk_bunch = ~clk_bunch;
  always #6.25 clk_link = ~clk_link;
  always #50 clk_spi = ~clk_spi;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // Design under test
  logic       rst_n = 1'b0;
  logic       soft_reset_req = 1'b0;
  logic       bunch_rst_n;
  logic       dp_bunch_rst_n;
  logic       soft_busy;
  logic       rx_hold;
  logic [3:0] hit_data = '0;
  logic       hit_frame = 1'b0;
  logic       data_wr_full = 1'b0;
  logic       status_wr_full = 1'b0;
  logic       framing_toggle;
  logic       dropped_hit_toggle;
  logic       tag_error_toggle;
  logic       event_dropped_toggle;

  reset_ctrl u_resets (
    .clk_core       (clk_core),
    .clk_bunch      (clk_bunch),
    .clk_link       (clk_link),
    .clk_spi        (clk_spi),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .soft_reset_req (soft_reset_req),
    .core_rst_n     (),
    .bunch_rst_n    (bunch_rst_n),
    .link_rst_n     (),
    .spi_rst_n      (),
    .dp_core_rst_n  (),
    .dp_bunch_rst_n (dp_bunch_rst_n),
    .dp_link_rst_n  (),
    .soft_busy      (soft_busy),
    .force_busy     (),
    .rx_hold        (rx_hold)
  );

  hit_rx u_receiver (
    .clk_bunch            (clk_bunch),
    .dp_bunch_rst_n       (dp_bunch_rst_n),
    .bunch_rst_n          (bunch_rst_n),
    .hit_data             (hit_data),
    .hit_frame            (hit_frame),
    .column_enable        (1'b1),
    .hold_errors          (rx_hold),
    .data_wr_en           (),
    .data_wr_data         (),
    .data_wr_full         (data_wr_full),
    .status_wr_en         (),
    .status_wr_data       (),
    .status_wr_full       (status_wr_full),
    .framing_toggle       (framing_toggle),
    .dropped_hit_toggle   (dropped_hit_toggle),
    .tag_error_toggle     (tag_error_toggle),
    .event_dropped_toggle (event_dropped_toggle)
  );

  // Clock edges
  realtime core_edge = 0;
  realtime core_period = 0;
  realtime bunch_edge = 0;

  always @(posedge clk_core) begin
    if (core_edge != 0) core_period = $realtime - core_edge;
    core_edge = $realtime;
  end

  always @(posedge clk_bunch) begin
    bunch_edge = $realtime;
  end

  function automatic realtime next_bunch_edge(input realtime after);
    realtime next;
    next = bunch_edge;
    while (next <= after) next += BUNCH_PERIOD;
    return next;
  endfunction

  // Link, one {frame, nibble} per bunch cycle
  logic [4:0] stream[$];

  always @(posedge clk_bunch) begin
    {hit_frame, hit_data} <= stream.size() > 0 ? stream.pop_front() : 5'd0;
  end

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
    repeat (cycles) stream.push_back(5'd0);
  endtask

  task automatic wait_stream();
    while (stream.size() > 0) @(posedge clk_bunch);
    repeat (12) @(posedge clk_bunch);
  endtask

  // Toggle changes, counted between bunch edges
  localparam string TOGGLE_NAMES[4] = '{"framing", "dropped hit", "tag error", "event dropped"};

  logic [3:0] toggles;
  logic [3:0] toggles_last = '0;
  int         changes[4] = '{0, 0, 0, 0};

  assign toggles = {event_dropped_toggle, tag_error_toggle, dropped_hit_toggle, framing_toggle};

  always @(negedge clk_bunch) begin
    if (bunch_rst_n) begin
      for (int i = 0; i < 4; i++) begin
        if (toggles[i] !== toggles_last[i]) changes[i]++;
      end
    end
    toggles_last = toggles;
  end

  function automatic string changed_toggles();
    string names;
    names = "";
    for (int i = 0; i < 4; i++) begin
      if (changes[i] != 0) names = {names, " ", TOGGLE_NAMES[i], $sformatf(" %0d", changes[i])};
    end
    return names == "" ? " none" : names;
  endfunction

  task automatic clear_changes();
    for (int i = 0; i < 4; i++) changes[i] = 0;
  endtask

  // Word and event registers that the datapath reset clears
  typedef struct packed {
    logic       in_word;
    logic [2:0] nibble_index;
    logic       frame_all_high;
    logic       frame_all_low;
    logic       event_open;
    logic       admitted;
    logic [6:0] stored;
  } receiver_state_t;

  function automatic receiver_state_t receiver_state();
    receiver_state_t state;
    state.in_word = u_receiver.in_word;
    state.nibble_index = u_receiver.nibble_index;
    state.frame_all_high = u_receiver.frame_all_high;
    state.frame_all_low = u_receiver.frame_all_low;
    state.event_open = u_receiver.event_open;
    state.admitted = u_receiver.admitted;
    state.stored = u_receiver.stored;
    return state;
  endfunction

  function automatic receiver_state_t kept(input bit word, input bit frames, input bit event_open,
                                           input bit admitted, input bit stored);
    receiver_state_t state;
    state.in_word = word;
    state.nibble_index = {3{word}};
    state.frame_all_high = frames;
    state.frame_all_low = frames;
    state.event_open = event_open;
    state.admitted = admitted;
    state.stored = {7{stored}};
    return state;
  endfunction

  // State of the last bunch edge before the clear
  receiver_state_t before_clear;

  always @(posedge clk_bunch) begin
    #0.01;
    if (dp_bunch_rst_n) before_clear = receiver_state();
  end

  // Partial clear
  // The clear reaches the registers in keep only after the next bunch edge, so that edge sees them as
  // they were and every other one cleared. Right after it the clear is complete.
  receiver_state_t forced;

  task automatic force_state(input receiver_state_t state);
    forced = state;
    force u_receiver.in_word = forced.in_word;
    force u_receiver.nibble_index = forced.nibble_index;
    force u_receiver.frame_all_high = forced.frame_all_high;
    force u_receiver.frame_all_low = forced.frame_all_low;
    force u_receiver.event_open = forced.event_open;
    force u_receiver.admitted = forced.admitted;
    force u_receiver.stored = forced.stored;
  endtask

  task automatic release_state();
    release u_receiver.in_word;
    release u_receiver.nibble_index;
    release u_receiver.frame_all_high;
    release u_receiver.frame_all_low;
    release u_receiver.event_open;
    release u_receiver.admitted;
    release u_receiver.stored;
  endtask

  // Soft reset request, timed so that the clear falls at least 50 ps from a bunch edge
  realtime clear_delay = 0;

  task automatic request_soft_reset(output realtime clear_time, output realtime clear_edge);
    forever begin
      @(negedge clk_core);
      clear_time = core_edge + core_period + clear_delay;
      clear_edge = next_bunch_edge(clear_time);
      if (clear_edge - clear_time > 0.05 && clear_time - (clear_edge - BUNCH_PERIOD) > 0.05) break;
    end
    soft_reset_req = 1'b1;
    @(negedge clk_core);
    soft_reset_req = 1'b0;
  endtask

  // One soft reset with a word that the phase places against the first bunch edge after the clear
  // (phase 0: its eighth nibble is taken at that edge). Three hits of the event come before it, and
  // the event is closed after it, so that every run finds the receiver in the same state.
  // With a full status FIFO the event is dropped, and each of its hits before the soft reset is a
  // real drop that counts, so then only changes after the clear are counted. The soft reset empties
  // the status FIFO, so it is full up to the forced edge and has room after it.
  bit dropped_event = 1'b0;
  typedef enum {HIT, OTHER_TAG, END_OF_EVENT} word_kind_t;

  localparam logic [7:0] TAG = 8'h5A;

  task automatic soft_reset_run(input string name, input word_kind_t kind, input int phase,
                                input receiver_state_t keep, output receiver_state_t at_clear);
    realtime clear_time;
    realtime clear_edge;
    int      edges;
    int      first;
    wait_stream();
    clear_changes();
    status_wr_full = dropped_event;
    request_soft_reset(clear_time, clear_edge);

    @(posedge clk_bunch);
    #0.01;
    edges = int'((clear_edge - bunch_edge) / BUNCH_PERIOD);
    first = edges + phase - 34;
    send_idle(first);
    repeat (3) send_hit(TAG);
    case (kind)
      HIT: send_hit(TAG);
      OTHER_TAG: send_hit(TAG + 8'd1);
      default: send_end(TAG);
    endcase
    repeat (2) send_hit(TAG);
    send_end(TAG);

    @(negedge dp_bunch_rst_n);
    check($realtime > clear_time - 0.01 && $realtime < clear_time + 0.01, {name, ": clear where predicted"});
    if (dropped_event) begin
      clear_changes();
      toggles_last = toggles;
    end
    #0.01;
    at_clear = before_clear;
    force_state(at_clear & keep);
    @(posedge clk_bunch);
    check($realtime == clear_edge, {name, ": forced edge where predicted"});
    #0.01;
    forced = '0;
    #0.01;
    release_state();
    status_wr_full = 1'b0;

    wait (!soft_busy);
    wait_stream();
    check(changes[0] + changes[1] + changes[2] + changes[3] == 0,
          $sformatf("%s: toggles changed by the soft reset:%s", name, changed_toggles()));
  endtask

  function automatic bit eighth_nibble(input receiver_state_t state);
    return state.in_word && state.nibble_index == 3'd7;
  endfunction

  task automatic variant_sweep(input string name, input word_kind_t kind, input receiver_state_t keep,
                               output receiver_state_t at_word_end);
    receiver_state_t at_clear;
    for (int phase = 0; phase < 8; phase++) begin
      soft_reset_run($sformatf("%s, phase %0d", name, phase), kind, phase, keep, at_clear);
      if (phase == 0) begin
        at_word_end = at_clear;
        check(eighth_nibble(at_clear) && at_clear.event_open, {name, ": phase 0 forces the edge of an eighth nibble"});
        check(at_clear.admitted == !dropped_event, {name, ": event admitted unless the status FIFO is full"});
      end else begin
        check(!eighth_nibble(at_clear), $sformatf("%s: phase %0d forces the edge of another nibble", name, phase));
      end
    end
  endtask

  // Every partial clear of the registers that are set at the eighth nibble
  task automatic partial_sweep(input string name, input word_kind_t kind, input receiver_state_t at_word_end);
    receiver_state_t keep;
    receiver_state_t at_clear;
    int              runs;
    int              changed;
    keep = '0;
    runs = 0;
    changed = 0;
    do begin
      soft_reset_run($sformatf("%s, kept %h", name, keep), kind, 0, keep, at_clear);
      check(at_clear == at_word_end, $sformatf("%s, kept %h: state at the clear %h, not %h", name, keep, at_clear,
                                              at_word_end));
      runs++;
      changed += int'(changes[0] + changes[1] + changes[2] + changes[3] != 0);
      keep = (keep - at_word_end) & at_word_end;
    end while (keep != '0);
    $display("%s: %0d partial clears, %0d changed a toggle", name, runs, changed);
  endtask

  receiver_state_t hit_end;
  receiver_state_t other_end;
  receiver_state_t event_end;
  receiver_state_t dropped_end;
  realtime         request_edge;

  initial begin
    #50;
    rst_n = 1'b1;
    wait (dp_bunch_rst_n && !soft_busy);
    repeat (20) @(posedge clk_bunch);

    // Ideal clear, which also measures the delay from the request to the clear
    clear_changes();
    @(negedge clk_core);
    soft_reset_req = 1'b1;
    @(posedge clk_core);
    request_edge = $realtime;
    @(negedge clk_core);
    soft_reset_req = 1'b0;
    @(negedge dp_bunch_rst_n);
    clear_delay = $realtime - request_edge;
    $display("clear %.3f ns after the request edge", clear_delay);
    wait (!soft_busy);
    wait_stream();
    check(changes[0] + changes[1] + changes[2] + changes[3] == 0, "ideal clear leaves the toggles");

    // Each kind of partial clear at each word phase
    // The clear only lowers registers, and every term of a tag error is raised by one, so a partial
    // clear cannot make a tag error from a clean word. That variant takes a word of another tag at the
    // edge, which the receiver must ignore since it is already in reset.
    variant_sweep("framing, hit", HIT, kept(1, 0, 0, 0, 0), hit_end);
    variant_sweep("framing, end of event", END_OF_EVENT, kept(1, 0, 0, 0, 0), event_end);
    variant_sweep("dropped hit", HIT, kept(1, 1, 1, 0, 0), hit_end);
    variant_sweep("tag error", OTHER_TAG, kept(1, 1, 1, 1, 0), other_end);

    partial_sweep("hit", HIT, hit_end);
    partial_sweep("hit with another tag", OTHER_TAG, other_end);
    partial_sweep("end of event", END_OF_EVENT, event_end);

    // The same in an event that the receiver drops, since the status FIFO is full: a clear that has
    // reached event_open but not the word state makes the hit look like the first word of a new
    // event, which is dropped again
    dropped_event = 1'b1;
    variant_sweep("event dropped", HIT, kept(1, 1, 0, 0, 0), dropped_end);
    variant_sweep("dropped hit, event dropped", HIT, kept(1, 1, 1, 0, 0), dropped_end);
    partial_sweep("hit, event dropped", HIT, dropped_end);
    dropped_event = 1'b0;

    // Real errors well after the soft resets still count
    repeat (50) @(posedge clk_bunch);
    clear_changes();
    send_idle(4);
    send_word({TAG, 24'h123456}, 8'b1010_0101);
    send_idle(4);
    wait_stream();
    check(changes[0] == 1 && changes[1] + changes[2] + changes[3] == 0,
          $sformatf("a framing error counts once:%s", changed_toggles()));
    clear_changes();
    send_hit(TAG);
    send_hit(TAG + 8'd1);
    send_end(TAG);
    send_idle(4);
    wait_stream();
    check(changes[2] == 1 && changes[0] + changes[1] + changes[3] == 0,
          $sformatf("a tag error counts once:%s", changed_toggles()));
    clear_changes();
    data_wr_full = 1'b1;
    send_hit(TAG);
    send_end(TAG);
    send_idle(4);
    wait_stream();
    data_wr_full = 1'b0;
    check(changes[1] == 1 && changes[0] + changes[2] + changes[3] == 0,
          $sformatf("a dropped hit counts once:%s", changed_toggles()));
    clear_changes();
    status_wr_full = 1'b1;
    send_hit(TAG);
    send_end(TAG);
    send_idle(4);
    wait_stream();
    status_wr_full = 1'b0;
    check(changes[3] == 1 && changes[0] + changes[2] == 0,
          $sformatf("a dropped event counts once:%s", changed_toggles()));

    $display("rx_soft_reset_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("rx_soft_reset_tb failed");
    end
    $finish;
  end

  initial begin
    #40ms;
    $display("rx_soft_reset_tb: timeout");
    $error("rx_soft_reset_tb timeout");
    $finish;
  end

endmodule
