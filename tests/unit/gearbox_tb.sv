// Unit bench for gearbox: frames written under the credit rule, bytes checked on the link
`timescale 1ns/1ps

module gearbox_tb;

  import roc_pkg::*;

  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic dp_core_rst_n = 1'b0;
  logic dp_link_rst_n = 1'b0;
  int   errors = 0;

  always #4.3475 clk_core = ~clk_core;
  always #6.25 clk_link = ~clk_link;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 20) $display("ERROR %0t: %s", $time, message);
    end
  endtask

  logic        gbx_wr_en = 1'b0;
  logic [31:0] gbx_wr_data = '0;
  logic        gbx_wr_last = 1'b0;
  logic [4:0]  gbx_wr_level;
  logic [7:0]  link_data;
  logic        link_frame;

  gearbox u_dut (
    .clk_core      (clk_core),
    .dp_core_rst_n (dp_core_rst_n),
    .scan_en       (1'b0),
    .gbx_wr_en     (gbx_wr_en),
    .gbx_wr_data   (gbx_wr_data),
    .gbx_wr_last   (gbx_wr_last),
    .gbx_wr_level  (gbx_wr_level),
    .clk_link      (clk_link),
    .dp_link_rst_n (dp_link_rst_n),
    .link_data     (link_data),
    .link_frame    (link_frame)
  );

  // Writer
  // Frames are queued as word lists; the writer sends one word per core cycle while the
  // level plus the word in flight stays below 16, and pauses at random when write_gap > 1.
  logic [32:0] to_send[$];
  logic [32:0] expected[$];
  int          write_gap = 1;
  int          frames_written = 0;

  task automatic queue_frame(input int hits);
    to_send.push_back({1'b0, 8'(frames_written), 12'($urandom), 10'(hits), 2'b00});
    for (int i = 0; i < hits; i++) begin
      to_send.push_back({1'b0, $urandom});
    end
    to_send.push_back({1'b1, 16'hA000 | 16'(frames_written), 16'($urandom)});
    frames_written++;
  endtask

  always @(posedge clk_core) begin
    gbx_wr_en <= 1'b0;
    if (dp_core_rst_n && to_send.size() > 0
        && int'(gbx_wr_level) + int'(gbx_wr_en) < GEARBOX_DEPTH
        && $urandom_range(write_gap - 1) == 0) begin
      logic [32:0] word;
      word = to_send.pop_front();
      gbx_wr_en <= 1'b1;
      {gbx_wr_last, gbx_wr_data} <= word;
      expected.push_back(word);
    end
  end

  // Link monitor
  // Bytes are taken at the edge after they were launched.
  logic [31:0] word_bytes;
  int          byte_count = 0;
  int          idle_run = 0;
  bit          in_frame = 1'b0;
  bit          after_trailer = 1'b0;
  bit          check_gaps = 1'b0;
  int          words_seen = 0;
  int          frames_seen = 0;
  int          frame_bytes = 0;
  int          idle_bytes = 0;

  always @(posedge clk_link) begin
    if (!dp_link_rst_n) begin
      byte_count <= 0;
      in_frame <= 1'b0;
      after_trailer <= 1'b0;
    end else if (link_frame) begin
      check(!after_trailer, "no idle byte after a trailer");
      if (check_gaps && in_frame && byte_count == 0) begin
        check(idle_run == 0, $sformatf("gap of %0d idle bytes inside a frame", idle_run));
      end
      if (check_gaps && !in_frame && frames_seen > 0) begin
        check(idle_run == 1, $sformatf("%0d idle bytes between frames", idle_run));
      end
      idle_run = 0;
      word_bytes = {word_bytes[23:0], link_data};
      frame_bytes++;
      if (byte_count == 3) begin
        logic [32:0] word;
        byte_count <= 0;
        words_seen++;
        if (expected.size() == 0) begin
          check(1'b0, "word on the link that was never written");
        end else begin
          word = expected.pop_front();
          check(word[31:0] == word_bytes,
                $sformatf("link word %h, expected %h", word_bytes, word[31:0]));
          in_frame <= !word[32];
          after_trailer <= word[32];
          if (word[32]) begin
            frames_seen++;
          end
        end
      end else begin
        byte_count <= byte_count + 1;
        in_frame <= 1'b1;
      end
    end else begin
      check(link_data == IDLE_BYTE, $sformatf("idle byte %h", link_data));
      check(byte_count == 0, "frame bit low inside a word");
      after_trailer <= 1'b0;
      idle_run++;
      idle_bytes++;
    end
  end

  task automatic wait_sent();
    int guard;
    guard = 0;
    while ((to_send.size() != 0 || expected.size() != 0) && guard < 100000) begin
      @(posedge clk_link);
      guard++;
    end
    check(guard < 100000, "frames not sent");
    repeat (4) @(posedge clk_link);
  endtask

  // Reset values and a level that only counts this side's words
  always @(negedge clk_core) begin
    if (dp_core_rst_n) begin
      check(int'(gbx_wr_level) <= GEARBOX_DEPTH, "level above 16");
      check(int'(gbx_wr_level) >= expected.size() - (gbx_wr_en ? 1 : 0), "level below the words held");
    end
  end

  always @(negedge clk_link) begin
    if (!dp_link_rst_n) begin
      check(!link_frame && link_data == IDLE_BYTE, "link not idle in reset");
    end
  end

  initial begin
    repeat (3) @(posedge clk_core);
    #1 dp_core_rst_n = 1'b1;
    #2 dp_link_rst_n = 1'b1;
    repeat (10) @(posedge clk_link);
    check(idle_bytes >= 9 && frames_seen == 0, "link not idle after reset");

    // Back-to-back frames at full rate: no gaps, one idle byte between frames
    check_gaps = 1'b1;
    for (int i = 0; i < 40; i++) begin
      queue_frame(15);
    end
    @(posedge clk_link);
    wait_sent();
    check_gaps = 1'b0;
    $display("full rate: %0d frames, %0d frame bytes, %0d idle bytes", frames_seen, frame_bytes,
             idle_bytes);

    // Short and empty frames with a slow writer
    write_gap = 7;
    for (int i = 0; i < 60; i++) begin
      queue_frame($urandom_range(4));
    end
    wait_sent();
    write_gap = 1;

    // Reset in mid-frame
    for (int i = 0; i < 4; i++) begin
      queue_frame(30);
    end
    repeat (50) @(posedge clk_link);
    #2;
    dp_core_rst_n = 1'b0;
    dp_link_rst_n = 1'b0;
    #0.1;
    check(!link_frame && link_data == IDLE_BYTE, "frame not cut at the reset");
    to_send.delete();
    expected.delete();
    repeat (3) @(posedge clk_link);
    #1 dp_link_rst_n = 1'b1;
    #3 dp_core_rst_n = 1'b1;

    // Write in the first cycle after reset
    for (int i = 0; i < 20; i++) begin
      queue_frame($urandom_range(20));
    end
    wait_sent();

    $display("%0d frames and %0d words checked", frames_seen, words_seen);
    check(frames_seen == frames_written - 4, "frame count");
    if (errors != 0) begin
      $fatal(1, "FAIL gearbox_tb: %0d errors", errors);
    end
    $display("PASS gearbox_tb");
    $finish;
  end

endmodule
