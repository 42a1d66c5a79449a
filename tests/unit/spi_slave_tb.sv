// Unit bench of spi_slave: writes, reads, aborted and long transfers, MISO timing.
`timescale 1ns / 1ps
module spi_slave_tb;

  localparam real CORE_HALF = 4.3475;
  localparam real SCLK_HALF = 50.0;

  logic        clk_spi;
  logic        spi_rst_n;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        clk_core;
  logic        core_rst_n;
  logic        reg_rd_en;
  logic [6:0]  reg_rd_addr;
  logic [15:0] reg_rd_data;
  logic        reg_wr_en;
  logic [6:0]  reg_wr_addr;
  logic [15:0] reg_wr_data;

  spi_slave dut (.*);

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // Core clock and a register model that answers every read
  initial clk_core = 1'b0;
  always #(CORE_HALF) clk_core = ~clk_core;

  function automatic logic [15:0] register_value(input logic [6:0] address);
    return {address, 1'b1, ~address, 1'b0};
  endfunction

  assign reg_rd_data = reg_rd_en ? register_value(reg_rd_addr) : 16'h0000;

  int          write_count = 0;
  logic [6:0]  last_write_addr;
  logic [15:0] last_write_data;
  int          read_count = 0;
  logic [6:0]  last_read_addr;

  always @(posedge clk_core) begin
    if (reg_wr_en) begin
      write_count++;
      last_write_addr = reg_wr_addr;
      last_write_data = reg_wr_data;
    end
    if (reg_rd_en) begin
      read_count++;
      last_read_addr = reg_rd_addr;
    end
  end

  // MISO may change only while clk_spi is low
  int miso_on_rise = 0;

  always @(spi_miso) begin
    if (clk_spi === 1'b1 && spi_cs_n === 1'b0) begin
      miso_on_rise++;
    end
  end

  // One transfer of a given number of bits; returns what MISO carried
  task automatic transfer(input logic [31:0] frame, input int bits, input bit early_release,
                          output logic [31:0] miso_bits);
    miso_bits = '0;
    spi_cs_n = 1'b0;
    #(SCLK_HALF);
    for (int i = 0; i < bits; i++) begin
      spi_mosi = (i < 32) ? frame[31 - i] : 1'b1;
      #(SCLK_HALF);
      if (i < 32) begin
        miso_bits[31 - i] = spi_miso;
      end
      clk_spi = 1'b1;
      #(SCLK_HALF);
      clk_spi = 1'b0;
    end
    if (!early_release) begin
      #(SCLK_HALF);
    end
    spi_cs_n = 1'b1;
    #(2 * SCLK_HALF);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [31:0] ignored;
    transfer({1'b0, address, 8'h00, data}, 32, 1'b0, ignored);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] miso_bits);
    transfer({1'b1, address, 8'hA5, 16'hFFFF}, 32, 1'b0, miso_bits);
  endtask

  task automatic settle();
    repeat (10) @(posedge clk_core);
  endtask

  logic [31:0] miso_bits;
  int          writes_before;
  int          reads_before;

  initial begin
    clk_spi    = 1'b0;
    spi_cs_n   = 1'b1;
    spi_mosi   = 1'b0;
    spi_rst_n  = 1'b0;
    core_rst_n = 1'b0;
    #100;
    core_rst_n = 1'b1;
    spi_rst_n  = 1'b1;
    settle();

    // Plain write
    spi_write(7'h30, 16'h1234);
    settle();
    check(write_count == 1, "one write after a write transfer");
    check(last_write_addr == 7'h30, "write address");
    check(last_write_data == 16'h1234, "write data");

    // Read: MISO is zero outside the data field
    spi_read(7'h2B, miso_bits);
    settle();
    check(read_count == 1, "one read after a read transfer");
    check(last_read_addr == 7'h2B, "read address");
    check(miso_bits[31:16] == 16'h0000, "MISO low before the data field");
    check(miso_bits[15:0] == register_value(7'h2B), "read data on MISO");
    check(write_count == 1, "a read writes nothing");

    // Write completes when spi_cs_n rises right after the 32nd edge
    transfer({1'b0, 7'h05, 8'h00, 16'hBEEF}, 32, 1'b1, miso_bits);
    settle();
    check(write_count == 2, "write with early release");
    check(last_write_addr == 7'h05 && last_write_data == 16'hBEEF, "early-release write content");

    // A transfer cut short does nothing
    writes_before = write_count;
    transfer({1'b0, 7'h06, 8'h00, 16'h5555}, 31, 1'b0, miso_bits);
    settle();
    check(write_count == writes_before, "31-bit transfer does not write");

    // Bits after the 32nd are ignored
    transfer({1'b0, 7'h07, 8'h00, 16'hC3C3}, 40, 1'b0, miso_bits);
    settle();
    check(write_count == writes_before + 1, "40-bit transfer writes once");
    check(last_write_addr == 7'h07 && last_write_data == 16'hC3C3, "40-bit transfer content");

    // Long read: MISO returns to zero after the data field
    reads_before = read_count;
    spi_read(7'h00, miso_bits);
    settle();
    check(read_count == reads_before + 1, "second read");
    check(miso_bits[15:0] == register_value(7'h00), "second read data");

    // A read cut short after its address still ends cleanly
    transfer({1'b1, 7'h11, 8'h00, 16'h0000}, 12, 1'b0, miso_bits);
    settle();
    spi_read(7'h12, miso_bits);
    settle();
    check(miso_bits[15:0] == register_value(7'h12), "read after an aborted read");

    // First transfer after a reset of both sides
    spi_rst_n  = 1'b0;
    core_rst_n = 1'b0;
    #50;
    spi_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    writes_before = write_count;
    spi_write(7'h02, 16'h002A);
    settle();
    check(write_count == writes_before + 1, "write right after reset");
    check(last_write_addr == 7'h02 && last_write_data == 16'h002A, "write content right after reset");
    spi_read(7'h03, miso_bits);
    settle();
    check(miso_bits == {16'h0000, register_value(7'h03)}, "read right after reset");

    check(miso_on_rise == 0, "MISO changes only on falling edges");

    $display("spi_slave_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("spi_slave_tb failed");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("spi_slave_tb: timeout");
    $error("spi_slave_tb timeout");
    $finish;
  end

endmodule
