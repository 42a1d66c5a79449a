// Unit bench of reset_ctrl: chip reset release per domain, datapath start, soft reset sequence with the
// receivers' error hold, a missing clock and the test-mode bypass.
`timescale 1ns / 1ps
module reset_ctrl_tb;

  localparam real CORE_PERIOD = 8.695;

  logic clk_core;
  logic clk_bunch;
  logic clk_link;
  logic clk_spi;
  logic rst_n;
  logic test_mode;
  logic soft_reset_req;
  logic core_rst_n;
  logic bunch_rst_n;
  logic link_rst_n;
  logic spi_rst_n;
  logic dp_core_rst_n;
  logic dp_bunch_rst_n;
  logic dp_link_rst_n;
  logic soft_busy;
  logic force_busy;
  logic rx_hold;

  reset_ctrl dut (.*);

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

  // Clocks; the link clock can be stopped
  bit link_running = 1'b1;

  initial clk_core = 1'b0;
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial clk_bunch = 1'b0;
  always #12.5 clk_bunch = ~clk_bunch;

  initial clk_link = 1'b0;
  always #6.25 clk_link = link_running ? ~clk_link : 1'b0;

  initial clk_spi = 1'b0;
  always #50 clk_spi = ~clk_spi;

  // Edge counters for release checks
  int core_edges = 0;
  int bunch_edges = 0;
  int link_edges = 0;

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_bunch) bunch_edges++;
  always @(posedge clk_link) link_edges++;

  // rx_hold around the receivers' soft reset
  realtime hold_rise = 0;
  realtime hold_lead = 0;
  int      hold_gaps = 0;

  always @(posedge rx_hold) hold_rise = $realtime;

  always @(negedge dp_bunch_rst_n) begin
    if (soft_busy) hold_lead = rx_hold ? $realtime - hold_rise : 0;
  end

  always @(negedge clk_bunch) begin
    if (soft_busy && bunch_rst_n && !dp_bunch_rst_n && !rx_hold) hold_gaps++;
  end

  task automatic pulse_soft_reset();
    @(negedge clk_core);
    soft_reset_req = 1'b1;
    @(negedge clk_core);
    soft_reset_req = 1'b0;
  endtask

  bit  all_low;
  int  core_at_release;
  int  bunch_at_release;
  int  link_at_release;
  int  cycles;
  time start_time;

  initial begin
    rst_n          = 1'b0;
    test_mode      = 1'b0;
    soft_reset_req = 1'b0;
    #50;
    all_low = !core_rst_n && !bunch_rst_n && !link_rst_n && !spi_rst_n
              && !dp_core_rst_n && !dp_bunch_rst_n && !dp_link_rst_n;
    check(all_low, "every reset low while rst_n is low");
    check(force_busy == 1'b1, "force_busy high in reset");
    check(soft_busy == 1'b0, "soft_busy low in reset");
    check(rx_hold == 1'b0, "rx_hold low in reset");

    // Release: each domain two of its own edges later
    @(negedge clk_bunch);
    rst_n = 1'b1;
    core_at_release  = core_edges;
    bunch_at_release = bunch_edges;
    link_at_release  = link_edges;
    wait (core_rst_n);
    check(core_edges - core_at_release == 2, "core reset released on the second core edge");
    wait (bunch_rst_n);
    check(bunch_edges - bunch_at_release == 2, "bunch reset released on the second bunch edge");
    check(link_rst_n == 1'b1, "link reset released");
    check(dp_bunch_rst_n == 1'b0, "datapath waits for every chip reset");
    wait (dp_bunch_rst_n && dp_core_rst_n && dp_link_rst_n);
    check(force_busy == 1'b1, "force_busy still high as the datapath leaves reset");
    wait (!force_busy);
    check(1'b1, "force_busy falls after the datapath left reset");
    repeat (4) @(posedge clk_spi);
    check(spi_rst_n == 1'b1, "SPI reset released by spi_sclk");

    // Soft reset sequence
    repeat (10) @(posedge clk_core);
    pulse_soft_reset();
    check(soft_busy == 1'b1, "soft_busy rises on the request");
    cycles = 0;
    while (dp_core_rst_n) begin
      @(posedge clk_core);
      #0.1;
      cycles++;
    end
    check(cycles == 184, "datapath reset 184 cycles after soft_busy");
    if (cycles != 184) begin
      $display("  lead was %0d cycles", cycles);
    end
    check(!dp_bunch_rst_n && !dp_link_rst_n, "soft reset reaches every datapath domain");
    check(core_rst_n && bunch_rst_n && link_rst_n && spi_rst_n, "chip resets untouched by the soft reset");
    pulse_soft_reset();
    start_time = $time;
    wait (dp_core_rst_n);
    check($time - start_time > 14 * CORE_PERIOD && $time - start_time < 19 * CORE_PERIOD,
          "soft reset active for 16 cycles and the synchronizer");
    check(soft_busy == 1'b1, "soft_busy held after the datapath reset");
    check(force_busy == 1'b1, "force_busy held during the soft reset");
    wait (!soft_busy);
    check(dp_core_rst_n && dp_bunch_rst_n && dp_link_rst_n, "soft_busy falls with every domain out of reset");
    check(!rx_hold, "rx_hold low once the soft reset has ended");
    check(hold_lead >= 50.0, $sformatf("rx_hold high %.1f ns before the receivers' reset, two bunch cycles needed",
                                       hold_lead));
    check(hold_gaps == 0, "rx_hold high while the receivers are in soft reset");
    wait (!force_busy);
    repeat (300) @(posedge clk_core);
    check(dp_core_rst_n && !soft_busy, "a request during the sequence starts no second one");

    // Missing link clock: datapath stays in reset, busy stays high
    link_running = 1'b0;
    rst_n = 1'b0;
    #50;
    rst_n = 1'b1;
    repeat (50) @(posedge clk_core);
    check(core_rst_n && bunch_rst_n && !link_rst_n, "link domain stays in reset without its clock");
    check(!dp_core_rst_n && !dp_bunch_rst_n, "datapath waits for the missing clock");
    check(force_busy == 1'b1, "busy forced while a clock is missing");
    check(!rx_hold, "rx_hold low while a missing clock holds the datapath");
    link_running = 1'b1;
    wait (!force_busy);
    check(dp_core_rst_n && dp_bunch_rst_n && dp_link_rst_n, "datapath starts once the clock returns");

    // Test mode: every reset follows the pad
    test_mode = 1'b1;
    #1;
    check(core_rst_n && dp_link_rst_n, "test mode passes rst_n high");
    rst_n = 1'b0;
    #1;
    all_low = !core_rst_n && !bunch_rst_n && !link_rst_n && !spi_rst_n
              && !dp_core_rst_n && !dp_bunch_rst_n && !dp_link_rst_n;
    check(all_low, "test mode passes rst_n low at once");
    rst_n = 1'b1;
    #1;
    check(dp_bunch_rst_n && spi_rst_n, "test mode releases at once");

    $display("reset_ctrl_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("reset_ctrl_tb failed");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("reset_ctrl_tb: timeout");
    $error("reset_ctrl_tb timeout");
    $finish;
  end

endmodule
