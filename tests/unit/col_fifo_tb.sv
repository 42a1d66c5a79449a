// Unit bench for col_fifo: both SRAM sizes against a queue model, and the read pointer's crossing
`timescale 1ns/1ps

module col_fifo_tb;

  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic wr_rst_n = 1'b0;
  logic rd_rst_n = 1'b0;
  int   errors = 0;

  always #12.5 wr_clk = ~wr_clk;
  always #4.3475 rd_clk = ~rd_clk;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Data FIFO, 512x32
  logic        data_wr_en = 1'b0;
  logic [31:0] data_wr_data = '0;
  logic [9:0]  data_wr_level;
  logic        data_wr_full;
  logic        data_rd_en = 1'b0;
  logic [9:0]  data_rd_skip = '0;
  logic [31:0] data_rd_data;
  logic        data_rd_valid;
  logic [9:0]  data_rd_level;

  col_fifo #(.DATA_BITS(32), .ADDR_BITS(9)) u_data (
    .wr_clk    (wr_clk),
    .wr_rst_n  (wr_rst_n),
    .wr_en     (data_wr_en),
    .wr_data   (data_wr_data),
    .wr_level  (data_wr_level),
    .wr_full   (data_wr_full),
    .rd_clk    (rd_clk),
    .rd_rst_n  (rd_rst_n),
    .rd_en     (data_rd_en),
    .rd_skip   (data_rd_skip),
    .rd_data   (data_rd_data),
    .rd_valid  (data_rd_valid),
    .rd_level  (data_rd_level),
    .test_mode (1'b0)
  );

  // Status FIFO, 256x16, read one record at a time
  logic        status_wr_en = 1'b0;
  logic [15:0] status_wr_data = '0;
  logic [8:0]  status_wr_level;
  logic        status_wr_full;
  logic        status_rd_en = 1'b0;
  logic [8:0]  status_rd_skip = '0;
  logic [15:0] status_rd_data;
  logic        status_rd_valid;
  logic [8:0]  status_rd_level;

  col_fifo #(.DATA_BITS(16), .ADDR_BITS(8), .READ_SKIP(1'b0)) u_status (
    .wr_clk    (wr_clk),
    .wr_rst_n  (wr_rst_n),
    .wr_en     (status_wr_en),
    .wr_data   (status_wr_data),
    .wr_level  (status_wr_level),
    .wr_full   (status_wr_full),
    .rd_clk    (rd_clk),
    .rd_rst_n  (rd_rst_n),
    .rd_en     (status_rd_en),
    .rd_skip   (status_rd_skip),
    .rd_data   (status_rd_data),
    .rd_valid  (status_rd_valid),
    .rd_level  (status_rd_level),
    .test_mode (1'b0)
  );

  // Read pointer crossing, on a data FIFO of the same size and on a status FIFO
  localparam int DATA_ADDR_BITS = $bits(data_wr_level) - 1;

  col_fifo_crossing #(
    .DATA_BITS (32),
    .ADDR_BITS (DATA_ADDR_BITS),
    .READ_SKIP (1'b1)
  ) u_skip_crossing (
    .wr_clk (wr_clk),
    .rd_clk (rd_clk)
  );

  col_fifo_crossing #(
    .DATA_BITS (16),
    .ADDR_BITS (8),
    .READ_SKIP (1'b0)
  ) u_read_crossing (
    .wr_clk (wr_clk),
    .rd_clk (rd_clk)
  );

  // Models
  logic [31:0] data_model[$];
  logic [15:0] status_model[$];
  logic [31:0] data_expected[$];
  logic [15:0] status_expected[$];
  int          data_words_read = 0;
  int          status_words_read = 0;
  int          words_skipped = 0;

  // Writers
  // write_gap sets how often a writer tries: 1 writes every cycle.
  int  write_gap = 1;
  bit  writing = 1'b0;
  int  data_to_write = 0;
  int  status_to_write = 0;

  always @(posedge wr_clk) begin
    data_wr_en <= 1'b0;
    status_wr_en <= 1'b0;
    if (writing && wr_rst_n) begin
      if (data_to_write > 0 && $urandom_range(write_gap - 1) == 0) begin
        data_wr_en <= 1'b1;
        data_wr_data <= $urandom;
      end
      if (status_to_write > 0 && $urandom_range(write_gap - 1) == 0) begin
        status_wr_en <= 1'b1;
        status_wr_data <= 16'($urandom);
      end
    end
  end

  // A write counts when the FIFO was not full at that edge
  always @(posedge wr_clk) begin
    if (wr_rst_n && data_wr_en) begin
      if (!data_wr_full) begin
        data_model.push_back(data_wr_data);
        data_to_write--;
      end
    end
    if (wr_rst_n && status_wr_en) begin
      if (!status_wr_full) begin
        status_model.push_back(status_wr_data);
        status_to_write--;
      end
    end
  end

  // Readers
  int  read_gap = 1;
  int  skip_gap = 0;
  bit  reading = 1'b0;

  always @(posedge rd_clk) begin
    int data_pending;
    int status_pending;
    data_rd_en <= 1'b0;
    data_rd_skip <= '0;
    status_rd_en <= 1'b0;
    status_rd_skip <= '0;
    if (reading && rd_rst_n) begin
      data_pending = int'(data_rd_level) - int'(data_rd_en) - int'(data_rd_skip);
      status_pending = int'(status_rd_level) - int'(status_rd_en) - int'(status_rd_skip);
      if (data_pending > 0 && $urandom_range(read_gap - 1) == 0) begin
        if (data_pending > 1 && skip_gap > 0 && $urandom_range(skip_gap - 1) == 0) begin
          data_rd_skip <= 10'($urandom_range(data_pending - 1, 1));
        end
        data_rd_en <= 1'b1;
      end
      if (status_pending > 0 && $urandom_range(read_gap - 1) == 0) begin
        status_rd_en <= 1'b1;
      end
    end
  end

  // Expected read data: the word at the pointer, then the skipped words leave the model
  always @(posedge rd_clk) begin
    if (rd_rst_n && data_rd_en) begin
      check(data_model.size() > int'(data_rd_skip), "data read beyond the model");
      data_expected.push_back(data_model.pop_front());
      data_words_read++;
      repeat (int'(data_rd_skip)) void'(data_model.pop_front());
      words_skipped += int'(data_rd_skip);
    end
    if (rd_rst_n && status_rd_en) begin
      check(status_model.size() > int'(status_rd_skip), "status read beyond the model");
      status_expected.push_back(status_model.pop_front());
      status_words_read++;
      repeat (int'(status_rd_skip)) void'(status_model.pop_front());
      words_skipped += int'(status_rd_skip);
    end
  end

  // Read data checks and level bounds
  logic data_read_pipe[2];
  logic status_read_pipe[2];

  always @(posedge rd_clk) begin
    if (rd_rst_n) begin
      check(data_rd_valid == data_read_pipe[1], "data rd_valid is not rd_en two edges later");
      check(status_rd_valid == status_read_pipe[1], "status rd_valid is not rd_en two edges later");
      if (data_rd_valid) begin
        logic [31:0] expected;
        expected = data_expected.pop_front();
        check(data_rd_data == expected,
              $sformatf("data word %h, expected %h", data_rd_data, expected));
      end
      if (status_rd_valid) begin
        logic [15:0] expected;
        expected = status_expected.pop_front();
        check(status_rd_data == expected,
              $sformatf("status word %h, expected %h", status_rd_data, expected));
      end
      data_read_pipe[1] <= data_read_pipe[0];
      data_read_pipe[0] <= data_rd_en;
      status_read_pipe[1] <= status_read_pipe[0];
      status_read_pipe[0] <= status_rd_en;
    end else begin
      data_read_pipe[0] <= 1'b0;
      data_read_pipe[1] <= 1'b0;
      status_read_pipe[0] <= 1'b0;
      status_read_pipe[1] <= 1'b0;
    end
  end

  // Level bounds, between edges
  always @(negedge rd_clk) begin
    if (rd_rst_n) begin
      check(int'(data_rd_level) <= data_model.size(), "data rd_level above the words written");
      check(int'(status_rd_level) <= status_model.size(), "status rd_level above the words written");
    end
  end

  always @(negedge wr_clk) begin
    if (wr_rst_n) begin
      check(int'(data_wr_level) >= data_model.size(), "data wr_level below the words held");
      check(int'(status_wr_level) >= status_model.size(), "status wr_level below the words held");
      check(data_wr_full == (data_wr_level == 10'd512), "data wr_full does not match wr_level");
      check(status_wr_full == (status_wr_level == 9'd256), "status wr_full does not match wr_level");
    end
  end

  task automatic reset_both(input int cycles);
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    data_model.delete();
    status_model.delete();
    data_expected.delete();
    status_expected.delete();
    repeat (cycles) @(posedge wr_clk);
    #3 wr_rst_n = 1'b1;
    #5.1 rd_rst_n = 1'b1;
  endtask

  task automatic wait_drained();
    int guard;
    guard = 0;
    while ((data_model.size() != 0 || status_model.size() != 0 || data_to_write > 0
            || status_to_write > 0 || data_expected.size() != 0 || status_expected.size() != 0)
           && guard < 200000) begin
      @(posedge rd_clk);
      guard++;
    end
    check(guard < 200000, "FIFOs did not drain");
  endtask

  initial begin
    reset_both(4);

    // Streaming, reader faster than writer
    writing = 1'b1;
    reading = 1'b1;
    data_to_write = 2000;
    status_to_write = 1000;
    write_gap = 1;
    read_gap = 2;
    wait_drained();
    $display("streaming: %0d data and %0d status words read", data_words_read, status_words_read);

    // Fill to full, try to overfill, check the levels, then drain
    reading = 1'b0;
    data_to_write = 600;
    status_to_write = 300;
    repeat (700) @(posedge wr_clk);
    check(data_wr_full && data_wr_level == 10'd512, "data FIFO not full at 512 words");
    check(status_wr_full && status_wr_level == 9'd256, "status FIFO not full at 256 words");
    check(data_model.size() == 512 && status_model.size() == 256, "writes to a full FIFO were taken");
    @(posedge rd_clk);
    check(data_rd_level == 10'd512 && status_rd_level == 9'd256, "read levels not at the depth");
    writing = 1'b0;
    data_to_write = 0;
    status_to_write = 0;
    reading = 1'b1;
    read_gap = 1;
    wait_drained();
    repeat (10) @(posedge wr_clk);
    check(data_wr_level == 0 && status_wr_level == 0, "write levels not back to 0");

    // Random traffic with skips and pointer wrap
    writing = 1'b1;
    data_to_write = 3000;
    status_to_write = 1500;
    read_gap = 4;
    skip_gap = 8;
    wait_drained();
    skip_gap = 0;

    // Reset in mid-traffic, then an access in the first cycle after it
    data_to_write = 1000;
    status_to_write = 1000;
    repeat (300) @(posedge wr_clk);
    writing = 1'b0;
    reading = 1'b0;
    reset_both(2);
    data_to_write = 0;
    status_to_write = 0;
    @(posedge rd_clk);
    check(data_rd_level == 0 && status_rd_level == 0, "read levels not 0 after reset");
    @(posedge wr_clk);
    check(data_wr_level == 0 && status_wr_level == 0, "write levels not 0 after reset");
    writing = 1'b1;
    reading = 1'b1;
    data_to_write = 500;
    status_to_write = 500;
    read_gap = 1;
    wait_drained();

    $display("%0d data and %0d status words read, %0d skipped", data_words_read, status_words_read,
             words_skipped);
    check(words_skipped > 0, "no skips were made");

    // Read pointer crossing with a mixed first synchronizer stage
    u_skip_crossing.sweep_skips();
    u_read_crossing.sweep_reads();
    errors += u_skip_crossing.errors + u_read_crossing.errors;

    if (errors != 0) begin
      $fatal(1, "FAIL col_fifo_tb: %0d errors", errors);
    end
    $display("PASS col_fifo_tb");
    $finish;
  end

endmodule

// One col_fifo whose write-side synchronizer can be forced for one bunch edge at a time
module col_fifo_crossing #(
  parameter int DATA_BITS = 32,
  parameter int ADDR_BITS = 9,
  parameter bit READ_SKIP = 1'b1
) (
  input logic wr_clk,
  input logic rd_clk
);

  localparam int PTR_BITS = ADDR_BITS + 1;
  localparam int DEPTH = 1 << ADDR_BITS;

  typedef logic [PTR_BITS-1:0] pointer_t;

  function automatic pointer_t gray(input int value);
    pointer_t binary;
    binary = PTR_BITS'(value);
    return binary ^ (binary >> 1);
  endfunction

  function automatic int binary(input pointer_t code);
    pointer_t value;
    value[PTR_BITS-1] = code[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    return int'(value);
  endfunction

  int    errors = 0;
  int    run_errors = 0;
  int    runs = 0;
  int    failed_runs = 0;
  int    forced_edges = 0;
  string run_name = "";

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      run_errors++;
      if (errors <= 12) $display("ERROR %0t: %s: %s", $time, run_name, message);
    end
  endtask

  logic                 wr_rst_n = 1'b1;
  logic                 rd_rst_n = 1'b1;
  logic                 wr_en = 1'b0;
  logic [DATA_BITS-1:0] wr_data = '0;
  logic [ADDR_BITS:0]   wr_level;
  logic                 wr_full;
  logic                 rd_en = 1'b0;
  logic [ADDR_BITS:0]   rd_skip = '0;
  logic [DATA_BITS-1:0] rd_data;
  logic                 rd_valid;
  logic [ADDR_BITS:0]   rd_level;

  col_fifo #(
    .DATA_BITS (DATA_BITS),
    .ADDR_BITS (ADDR_BITS),
    .READ_SKIP (READ_SKIP)
  ) u_fifo (
    .wr_clk    (wr_clk),
    .wr_rst_n  (wr_rst_n),
    .wr_en     (wr_en),
    .wr_data   (wr_data),
    .wr_level  (wr_level),
    .wr_full   (wr_full),
    .rd_clk    (rd_clk),
    .rd_rst_n  (rd_rst_n),
    .rd_en     (rd_en),
    .rd_skip   (rd_skip),
    .rd_data   (rd_data),
    .rd_valid  (rd_valid),
    .rd_level  (rd_level),
    .test_mode (1'b0)
  );

  // Clock edges, for timing the skip against the bunch clock
  realtime wr_edge = 0;
  realtime wr_period = 0;
  realtime rd_edge = 0;
  realtime rd_period = 0;

  always @(posedge wr_clk) begin
    if (wr_edge != 0) wr_period = $realtime - wr_edge;
    wr_edge = $realtime;
  end

  always @(posedge rd_clk) begin
    if (rd_edge != 0) rd_period = $realtime - rd_edge;
    rd_edge = $realtime;
  end

  function automatic realtime next_wr_edge(input realtime after);
    realtime next;
    next = wr_edge;
    while (next <= after + 0.001) next += wr_period;
    return next;
  endfunction

  // Writer
  // A word is offered only when the level shown, with the word still in flight, leaves room, as the
  // receiver does. A correct FIFO then never drops one. After the reads of a run the writer has more
  // words than there is room, so that a level shown too low overwrites unread words.
  localparam int EXTRA_WORDS = 8;

  int                   to_write = 0;
  bit                   checking = 1'b0;
  logic [DATA_BITS-1:0] unread[$];

  always @(posedge wr_clk) begin
    if (wr_rst_n && checking && wr_en) begin
      if (wr_full) begin
        check(1'b0, $sformatf("write dropped with %0d words free", DEPTH - unread.size()));
      end else begin
        unread.push_back(wr_data);
        to_write--;
      end
    end
    if (wr_rst_n && to_write > 0 && int'(wr_level) + int'(wr_en) < DEPTH) begin
      wr_en   <= 1'b1;
      wr_data <= DATA_BITS'($urandom);
    end else begin
      wr_en <= 1'b0;
    end
  end

  always @(negedge wr_clk) begin
    if (wr_rst_n && checking) begin
      check(int'(wr_level) >= unread.size(),
            $sformatf("writer's level %0d below the %0d unread words", wr_level, unread.size()));
      check(int'(wr_level) <= DEPTH, $sformatf("writer's level %0d above the depth", wr_level));
    end
  end

  // Reader model: the word at the pointer, then the skipped words leave
  logic [DATA_BITS-1:0] expected[$];
  logic [1:0]           read_pipe = '0;

  always @(posedge rd_clk) begin
    if (rd_rst_n && checking) begin
      if (rd_en) begin
        check(unread.size() > 0, "read beyond the words written");
        if (unread.size() > 0) expected.push_back(unread.pop_front());
      end
      for (int i = 0; i < int'(rd_skip); i++) begin
        if (unread.size() > 0) void'(unread.pop_front());
      end
      check(rd_valid == read_pipe[1], "rd_valid is not rd_en two edges later");
      if (rd_valid && expected.size() > 0) begin
        logic [DATA_BITS-1:0] word;
        word = expected.pop_front();
        check(rd_data == word, $sformatf("read %h, expected %h", rd_data, word));
      end
      read_pipe <= {read_pipe[0], rd_en};
    end else begin
      read_pipe <= '0;
    end
  end

  // Without skips the writer is shown the read pointer of the edge before, as it always was
  if (!READ_SKIP) begin : g_direct
    pointer_t pointer_before = '0;

    always @(posedge rd_clk) begin
      pointer_before <= u_fifo.rd_ptr;
    end

    always @(negedge rd_clk) begin
      if (rd_rst_n && checking) begin
        check(u_fifo.rd_gray == gray(int'(pointer_before)), "published pointer is not that of the edge before");
      end
    end
  end

  // Mixed first stage
  // While armed, a bunch edge that follows a change of the published read pointer makes the first
  // stage take a mix of its value before and after the latest change: the bits set in mix_mask come
  // from the new value and the others from the old one. The mix stands for an edge inside the bits'
  // arrival spread, or for first-stage flops that went metastable and settled either way.
  bit       armed = 1'b0;
  bit       moved = 1'b0;
  pointer_t mix_mask = '0;
  pointer_t published = '0;
  pointer_t published_before = '0;
  pointer_t mix = '0;

  always @(u_fifo.rd_gray) begin
    published_before = published;
    published = u_fifo.rd_gray;
    if (armed) moved = 1'b1;
  end

  always @(posedge wr_clk) begin
    if (moved) begin
      moved = 1'b0;
      mix = published_before ^ ((published_before ^ published) & mix_mask);
      forced_edges++;
      #0.01;
      force u_fifo.u_rd_ptr_sync.meta = mix;
      @(negedge wr_clk);
      release u_fifo.u_rd_ptr_sync.meta;
    end
  end

  // Steps of a run
  task automatic reset_fifo();
    to_write = 0;
    armed = 1'b0;
    moved = 1'b0;
    rd_en = 1'b0;
    rd_skip = '0;
    @(negedge wr_clk);
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    repeat (2) @(posedge wr_clk);
    unread.delete();
    expected.delete();
    checking = 1'b1;
    @(negedge wr_clk);
    wr_rst_n = 1'b1;
    @(negedge rd_clk);
    rd_rst_n = 1'b1;
  endtask

  task automatic wait_full(input int limit);
    int waited;
    waited = 0;
    while ((unread.size() < DEPTH || int'(rd_level) != unread.size()) && waited < limit) begin
      @(posedge rd_clk);
      waited++;
    end
    check(waited < limit, $sformatf("FIFO not full again, %0d words unread", unread.size()));
  endtask

  task automatic wait_taken_up(input int count, input int limit);
    int waited;
    waited = 0;
    while (u_fifo.rd_gray_synced !== gray(count) && waited < limit) begin
      @(posedge wr_clk);
      waited++;
    end
    check(waited < limit, $sformatf("writer never took up read pointer %0d", count));
    @(posedge wr_clk);
    armed = 1'b0;
    moved = 1'b0;
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    forever begin
      @(posedge rd_clk);
      if ((to_write == 0 && unread.size() == 0 && expected.size() == 0) || waited == 4 * DEPTH) break;
      rd_en <= int'(rd_level) - int'(rd_en) > 0;
      waited++;
    end
    rd_en <= 1'b0;
    check(waited < 4 * DEPTH, $sformatf("%0d words never written or read back", to_write + unread.size() + expected.size()));
    repeat (8) @(posedge wr_clk);
    check(wr_level == '0 && rd_level == '0, $sformatf("levels %0d and %0d after draining", wr_level, rd_level));
  endtask

  task automatic finish_run(input pointer_t example);
    runs++;
    if (run_errors != 0) begin
      failed_runs++;
      if (failed_runs <= 12) begin
        $display("  %s: mix %h (pointer %0d) gave %0d errors", run_name, example, binary(example), run_errors);
      end
    end
    run_errors = 0;
  endtask

  // Fill, read one, skip, refill and drain
  // The skip is timed so that the bunch edge after the one that takes up the read sees the published
  // pointer move, and the writer offers its next word one cycle after it was shown the freed one.
  task automatic skip_run(input int skip, input pointer_t mask);
    realtime read_edge;
    realtime taken_edge;
    run_name = $sformatf("read one, skip %0d, mix mask %h", skip, mask);
    reset_fifo();
    to_write = DEPTH;
    wait_full(4 * DEPTH);

    to_write = skip + 1 + EXTRA_WORDS;
    mix_mask = mask;
    @(posedge rd_clk);
    rd_en <= 1'b1;
    read_edge = $realtime;
    @(posedge rd_clk);
    rd_en <= 1'b0;
    taken_edge = next_wr_edge(read_edge + 2 * rd_period);
    while ($realtime + 2 * rd_period <= taken_edge + 0.01) @(posedge rd_clk);
    rd_skip <= PTR_BITS'(skip);
    @(posedge rd_clk);
    rd_skip <= '0;
    #0.01;
    moved = 1'b0;
    armed = 1'b1;

    wait_taken_up(skip + 1, 4 * skip + 64);
    wait_full(8 * skip + 64);
    drain();
    finish_run(gray(1) ^ ((gray(1) ^ gray(skip + 1)) & mask));
  endtask

  // Fill, read a burst of words one per core cycle, refill and drain
  task automatic read_run(input int count, input pointer_t mask);
    run_name = $sformatf("read %0d, mix mask %h", count, mask);
    reset_fifo();
    to_write = DEPTH;
    wait_full(4 * DEPTH);

    to_write = count + EXTRA_WORDS;
    mix_mask = mask;
    moved = 1'b0;
    armed = 1'b1;
    for (int i = 0; i < count; i++) begin
      @(posedge rd_clk);
      rd_en <= 1'b1;
    end
    @(posedge rd_clk);
    rd_en <= 1'b0;

    wait_taken_up(count, 64);
    wait_full(4 * count + 64);
    drain();
    finish_run(gray(count - 1) ^ ((gray(count - 1) ^ gray(count)) & mask));
  endtask

  // Every skip that a drain start can make, each with every mix of its old and new Gray values
  task automatic sweep_skips();
    pointer_t changed;
    pointer_t mask;
    for (int skip = 2; skip <= 254; skip++) begin
      changed = gray(1) ^ gray(skip + 1);
      mask = '0;
      do begin
        skip_run(skip, mask);
        mask = (mask - changed) & changed;
      end while (mask != '0);
    end
    $display("skips on %0d words: %0d runs, %0d forced edges, %0d runs failed", DEPTH, runs, forced_edges,
             failed_runs);
  endtask

  task automatic sweep_reads();
    int counts[] = '{1, 2, 3, 4, 7, 16, 100, DEPTH - 1, DEPTH};
    pointer_t masks[] = '{'0, '1, pointer_t'({PTR_BITS{2'b01}}), pointer_t'({PTR_BITS{2'b10}})};
    foreach (counts[i]) begin
      foreach (masks[j]) begin
        read_run(counts[i], masks[j]);
      end
    end
    $display("reads on %0d words: %0d runs, %0d forced edges, %0d runs failed", DEPTH, runs, forced_edges,
             failed_runs);
  endtask

endmodule
