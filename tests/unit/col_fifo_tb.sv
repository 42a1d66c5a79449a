// Unit bench for col_fifo: both SRAM sizes against a queue model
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

  // Status FIFO, 256x16
  logic        status_wr_en = 1'b0;
  logic [15:0] status_wr_data = '0;
  logic [8:0]  status_wr_level;
  logic        status_wr_full;
  logic        status_rd_en = 1'b0;
  logic [8:0]  status_rd_skip = '0;
  logic [15:0] status_rd_data;
  logic        status_rd_valid;
  logic [8:0]  status_rd_level;

  col_fifo #(.DATA_BITS(16), .ADDR_BITS(8)) u_status (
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
        if (status_pending > 1 && skip_gap > 0 && $urandom_range(skip_gap - 1) == 0) begin
          status_rd_skip <= 9'($urandom_range(status_pending - 1, 1));
        end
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
    if (errors != 0) begin
      $fatal(1, "FAIL col_fifo_tb: %0d errors", errors);
    end
    $display("PASS col_fifo_tb");
    $finish;
  end

endmodule
