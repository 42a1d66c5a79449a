// Unit bench of reg_file: reset values, access types, counters, flags, shadows and the error pad.
`timescale 1ns / 1ps
module reg_file_tb;

  import roc_pkg::*;

  localparam real CORE_HALF = 4.3475;
  localparam real BUNCH_HALF = 12.5;

  logic        clk_core;
  logic        core_rst_n;
  logic        clk_bunch;
  logic        bunch_rst_n;
  logic        scan_en = 1'b0;
  logic        reg_rd_en;
  logic [6:0]  reg_rd_addr;
  logic [15:0] reg_rd_data;
  logic        reg_wr_en;
  logic [6:0]  reg_wr_addr;
  logic [15:0] reg_wr_data;
  logic [5:0]  column_enable;
  logic [15:0] timeout;
  logic        soft_reset_req;
  logic [15:0] issued;
  logic [$clog2(EVENT_DEPTH + 1)-1:0] occupancy;
  logic        table_full;
  logic        draining;
  logic        lost_trigger;
  logic [5:0]  late_record;
  logic [5:0]  error_record;
  logic        timeout_close;
  logic        event_sent;
  logic        busy;
  logic [5:0]  framing_toggle;
  logic [5:0]  dropped_hit_toggle;
  logic [5:0]  tag_error_toggle;
  logic [5:0]  event_dropped_toggle;
  logic [5:0]  column_enable_bunch;
  logic [8:0]  status_threshold;
  logic [5:0]  trigger_threshold;
  logic        error;

  reg_file dut (.*);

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

  initial clk_core = 1'b0;
  always #(CORE_HALF) clk_core = ~clk_core;

  initial clk_bunch = 1'b0;
  always #(BUNCH_HALF) clk_bunch = ~clk_bunch;

  // Accesses as the SPI slave makes them, one core cycle each
  task automatic write_register(input logic [6:0] address, input logic [15:0] data);
    @(negedge clk_core);
    reg_wr_en   = 1'b1;
    reg_wr_addr = address;
    reg_wr_data = data;
    @(negedge clk_core);
    reg_wr_en = 1'b0;
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] data);
    @(negedge clk_core);
    reg_rd_en   = 1'b1;
    reg_rd_addr = address;
    #1;
    data = reg_rd_data;
    @(negedge clk_core);
    reg_rd_en = 1'b0;
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] value, input string what);
    logic [15:0] data;
    read_register(address, data);
    check(data == value, what);
    if (data != value) begin
      $display("  address %h read %h, expected %h", address, data, value);
    end
  endtask

  task automatic pulse_core(ref logic signal);
    @(negedge clk_core);
    signal = 1'b1;
    @(negedge clk_core);
    signal = 1'b0;
  endtask

  task automatic settle_bunch(input int cycles);
    repeat (cycles) @(posedge clk_bunch);
  endtask

  logic [15:0] value;
  int          soft_pulses = 0;
  time         flag_time;

  always @(posedge clk_core) begin
    if (soft_reset_req) begin
      soft_pulses++;
    end
  end

  initial begin
    core_rst_n           = 1'b0;
    bunch_rst_n          = 1'b0;
    reg_rd_en            = 1'b0;
    reg_rd_addr          = '0;
    reg_wr_en            = 1'b0;
    reg_wr_addr          = '0;
    reg_wr_data          = '0;
    issued               = 16'h1234;
    occupancy            = '0;
    table_full           = 1'b0;
    draining             = 1'b0;
    lost_trigger         = 1'b0;
    late_record          = '0;
    error_record         = '0;
    timeout_close        = 1'b0;
    event_sent           = 1'b0;
    busy                 = 1'b1;
    framing_toggle       = '0;
    dropped_hit_toggle   = '0;
    tag_error_toggle     = '0;
    event_dropped_toggle = '0;
    #60;
    core_rst_n  = 1'b1;
    bunch_rst_n = 1'b1;
    settle_bunch(4);

    // Reset values
    expect_register(7'h00, 16'hB0C5, "CHIP_ID");
    expect_register(7'h01, 16'h0000, "CONTROL reads 0");
    expect_register(7'h02, 16'h003F, "COLUMN_ENABLE reset");
    expect_register(7'h03, 16'd1150, "TIMEOUT reset");
    expect_register(7'h04, 16'd128, "STATUS_THRESHOLD reset");
    expect_register(7'h05, 16'd16, "TRIGGER_THRESHOLD reset");
    expect_register(7'h06, 16'h0000, "ERROR_FLAGS reset");
    expect_register(7'h07, 16'h00FF, "ERROR_MASK reset");
    expect_register(7'h08, 16'h0001, "STATUS busy");
    expect_register(7'h0B, 16'h1234, "TRIGGER_COUNT follows issued");
    expect_register(7'h30, 16'h0000, "SCRATCH reset");
    check(column_enable == 6'h3F && timeout == 16'd1150, "core configuration outputs at reset");
    check(column_enable_bunch == 6'h3F && status_threshold == 9'd128 && trigger_threshold == 6'd16,
          "bunch shadows at reset");
    check(error == 1'b0, "error low after reset");

    // Writable registers and unused bits
    write_register(7'h02, 16'hFFD5);
    write_register(7'h03, 16'hA5A5);
    write_register(7'h04, 16'hFFFF);
    write_register(7'h05, 16'hFFEA);
    write_register(7'h07, 16'h1234);
    write_register(7'h30, 16'hC0DE);
    expect_register(7'h02, 16'h0015, "COLUMN_ENABLE bits 5:0");
    expect_register(7'h03, 16'hA5A5, "TIMEOUT written");
    expect_register(7'h04, 16'h01FF, "STATUS_THRESHOLD bits 8:0");
    expect_register(7'h05, 16'h002A, "TRIGGER_THRESHOLD bits 5:0");
    expect_register(7'h07, 16'h0034, "ERROR_MASK bits 7:0");
    expect_register(7'h30, 16'hC0DE, "SCRATCH written");
    check(column_enable == 6'h15 && timeout == 16'hA5A5, "core configuration outputs");

    // Read-only and unlisted addresses
    write_register(7'h00, 16'h0000);
    write_register(7'h0B, 16'h0000);
    write_register(7'h16, 16'hFFFF);
    write_register(7'h7F, 16'hFFFF);
    expect_register(7'h00, 16'hB0C5, "CHIP_ID ignores writes");
    expect_register(7'h0B, 16'h1234, "TRIGGER_COUNT ignores writes");
    expect_register(7'h16, 16'h0000, "unlisted 0x16 reads 0");
    expect_register(7'h7F, 16'h0000, "unlisted 0x7F reads 0");
    expect_register(7'h30, 16'hC0DE, "SCRATCH kept by other writes");

    // Shadows reach the bunch domain
    settle_bunch(8);
    check(column_enable_bunch == 6'h15, "column enable shadow");
    check(status_threshold == 9'h1FF, "status threshold shadow");
    check(trigger_threshold == 6'h2A, "trigger threshold shadow");

    // Back-to-back changes: the last one wins
    write_register(7'h02, 16'h0001);
    write_register(7'h02, 16'h0002);
    write_register(7'h02, 16'h0003);
    settle_bunch(12);
    check(column_enable_bunch == 6'h03, "shadow after back-to-back writes");

    // Soft reset request
    write_register(7'h01, 16'h0000);
    check(soft_pulses == 0, "CONTROL bit 0 clear does not reset");
    write_register(7'h01, 16'h0001);
    @(negedge clk_core);
    check(soft_pulses == 1, "CONTROL bit 0 gives one request");
    expect_register(7'h01, 16'h0000, "CONTROL self-clears");

    // Core event counters
    write_register(7'h07, 16'h00FF);
    pulse_core(lost_trigger);
    pulse_core(lost_trigger);
    pulse_core(event_sent);
    pulse_core(timeout_close);
    expect_register(7'h0C, 16'd2, "LOST_TRIGGERS counts");
    expect_register(7'h0D, 16'd1, "EVENTS_SENT counts");
    expect_register(7'h06, 16'h0088, "LOST_TRIGGER and TIMEOUT flags");

    // Several late and error records in one cycle
    @(negedge clk_core);
    late_record  = 6'b101101;
    error_record = 6'b000011;
    @(negedge clk_core);
    late_record  = 6'b000001;
    error_record = 6'b000000;
    @(negedge clk_core);
    late_record  = 6'b000000;
    expect_register(7'h0E, 16'd5, "LATE_RECORDS adds every column");
    expect_register(7'h0F, 16'd2, "ERROR_RECORDS adds every column");
    expect_register(7'h06, 16'h00B8, "LATE_RECORD and RECORD_ERROR flags");

    // Write clears a counter and wins over a step in the same cycle
    @(negedge clk_core);
    reg_wr_en    = 1'b1;
    reg_wr_addr  = 7'h0C;
    reg_wr_data  = 16'h1234;
    lost_trigger = 1'b1;
    @(negedge clk_core);
    reg_wr_en    = 1'b0;
    lost_trigger = 1'b0;
    expect_register(7'h0C, 16'd0, "counter cleared by a write in the step's cycle");
    pulse_core(lost_trigger);
    expect_register(7'h0C, 16'd1, "counter restarts after the clear");

    // W1C and a set in the same cycle: clearing wins for the written bit only
    write_register(7'h06, 16'h0008);
    expect_register(7'h06, 16'h00B0, "W1C clears bit 3");
    @(negedge clk_core);
    reg_wr_en     = 1'b1;
    reg_wr_addr   = 7'h06;
    reg_wr_data   = 16'h0080;
    timeout_close = 1'b1;
    lost_trigger  = 1'b1;
    @(negedge clk_core);
    reg_wr_en     = 1'b0;
    timeout_close = 1'b0;
    lost_trigger  = 1'b0;
    expect_register(7'h06, 16'h0038, "clear wins on its bit, a set on another bit stays");

    // Error pad follows the flags within four bunch cycles
    write_register(7'h06, 16'h00FF);
    settle_bunch(6);
    check(error == 1'b0, "error low with no flags");
    @(negedge clk_core);
    timeout_close = 1'b1;
    @(posedge clk_core);
    flag_time = $time;
    @(negedge clk_core);
    timeout_close = 1'b0;
    wait (error == 1'b1);
    check($time - flag_time <= 100, "error rises within four bunch cycles");
    write_register(7'h07, 16'h007F);
    flag_time = $time - CORE_HALF;
    wait (error == 1'b0);
    check($time - flag_time <= 100, "error falls when the flag is masked");
    write_register(7'h07, 16'h00FF);
    settle_bunch(5);
    check(error == 1'b1, "error back when unmasked");
    write_register(7'h06, 16'h0080);
    settle_bunch(5);
    check(error == 1'b0, "error falls when the flag is cleared");

    // Receiver toggles from the bunch domain
    @(negedge clk_bunch);
    framing_toggle[2] = 1'b1;
    settle_bunch(8);
    @(negedge clk_bunch);
    framing_toggle[2] = 1'b0;
    dropped_hit_toggle[5] = 1'b1;
    tag_error_toggle[0] = 1'b1;
    settle_bunch(8);
    @(negedge clk_bunch);
    dropped_hit_toggle[5] = 1'b0;
    event_dropped_toggle[3] = 1'b1;
    settle_bunch(8);
    expect_register(7'h12, 16'd2, "FRAMING_ERRORS 2");
    expect_register(7'h10, 16'd0, "FRAMING_ERRORS 0 untouched");
    expect_register(7'h1D, 16'd2, "DROPPED_HITS 5");
    expect_register(7'h20, 16'd1, "TAG_ERRORS 0");
    expect_register(7'h06, 16'h0047, "receiver flags");
    write_register(7'h12, 16'h0000);
    expect_register(7'h12, 16'd0, "FRAMING_ERRORS 2 cleared");
    expect_register(7'h1D, 16'd2, "other counters kept");

    // Status and occupancy
    busy = 1'b0;
    table_full = 1'b1;
    draining = 1'b1;
    settle_bunch(2);
    expect_register(7'h08, 16'h0006, "STATUS table full and draining");
    occupancy = 7;
    @(negedge clk_core);
    occupancy = 12;
    @(negedge clk_core);
    occupancy = 3;
    expect_register(7'h09, 16'd3, "OCCUPANCY");
    expect_register(7'h0A, 16'd12, "PEAK_OCCUPANCY holds the largest");
    write_register(7'h0A, 16'h0000);
    expect_register(7'h0A, 16'd3, "PEAK_OCCUPANCY restarts after a write");
    occupancy = EVENT_DEPTH;
    expect_register(7'h09, 16'(EVENT_DEPTH), "OCCUPANCY with the table full");
    occupancy = 0;
    expect_register(7'h0A, 16'(EVENT_DEPTH), "PEAK_OCCUPANCY of a full table");

    // Saturation
    @(negedge clk_core);
    event_sent = 1'b1;
    repeat (65540) @(negedge clk_core);
    event_sent = 1'b0;
    expect_register(7'h0D, 16'hFFFF, "EVENTS_SENT saturates");
    write_register(7'h0D, 16'h0000);
    expect_register(7'h0D, 16'h0000, "EVENTS_SENT cleared from saturation");

    // Chip reset restores everything, the receivers' toggles included
    core_rst_n           = 1'b0;
    bunch_rst_n          = 1'b0;
    framing_toggle       = '0;
    dropped_hit_toggle   = '0;
    tag_error_toggle     = '0;
    event_dropped_toggle = '0;
    #60;
    core_rst_n  = 1'b1;
    bunch_rst_n = 1'b1;
    settle_bunch(4);
    expect_register(7'h02, 16'h003F, "COLUMN_ENABLE after reset");
    expect_register(7'h06, 16'h0000, "ERROR_FLAGS after reset");
    expect_register(7'h1D, 16'h0000, "DROPPED_HITS after reset");
    check(column_enable_bunch == 6'h3F, "shadow after reset");

    $display("reg_file_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("reg_file_tb failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("reg_file_tb: timeout");
    $error("reg_file_tb timeout");
    $finish;
  end

endmodule
