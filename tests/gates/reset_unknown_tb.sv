// Outputs of a layout netlist after rst_n, from a start with every register unknown
`timescale 1ns/1ps

module reset_unknown_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam real BUNCH_PERIOD = 25.0;
  localparam real LINK_PERIOD = 12.5;
  localparam real SPI_PERIOD = 100.0;

  logic clk_core = 1'b0;
  logic clk_bunch = 1'b0;
  logic clk_link = 1'b0;
  logic spi_sclk = 1'b0;
  logic rst_n = 1'b1;

  logic       link_clk_out;
  logic [7:0] link_data;
  logic       link_frame;
  logic       spi_miso;
  logic       busy;
  logic       error;
  wire        mon_a;
  wire        mon_b;

  // The clocks run for start_ns with every register unknown, rst_n is then held low for reset_ns
  // and the outputs are watched for run_ns after its release. The interface specification asks
  // for 50 ns of reset at least.
  int start_ns = 200;
  int reset_ns = 100;
  int run_ns = 5000;
  logic released = 1'b0;
  real reset_at = 0.0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(BUNCH_PERIOD / 2) clk_bunch = ~clk_bunch;
  always #(LINK_PERIOD / 2) clk_link = ~clk_link;
  always #(SPI_PERIOD / 2) spi_sclk = ~spi_sclk;

  bahia_roc dut (
    .hit0_data    (4'b0000),
    .hit0_frame   (1'b0),
    .hit1_data    (4'b0000),
    .hit1_frame   (1'b0),
    .hit2_data    (4'b0000),
    .hit2_frame   (1'b0),
    .hit3_data    (4'b0000),
    .hit3_frame   (1'b0),
    .hit4_data    (4'b0000),
    .hit4_frame   (1'b0),
    .hit5_data    (4'b0000),
    .hit5_frame   (1'b0),
    .clk_link     (clk_link),
    .link_clk_out (link_clk_out),
    .link_data    (link_data),
    .link_frame   (link_frame),
    .clk_bunch    (clk_bunch),
    .trigger      (1'b0),
    .bcr          (1'b0),
    .clk_core     (clk_core),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (1'b1),
    .spi_mosi     (1'b0),
    .spi_miso     (spi_miso),
    .rst_n        (rst_n),
    .busy         (busy),
    .error        (error),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .mon_a        (mon_a),
    .mon_b        (mon_b)
  );

  // Outputs by name, in the order of the report
  localparam int OUTPUTS = 13;
  string names [OUTPUTS] = '{"busy", "error", "link_frame", "link_clk_out", "spi_miso",
                             "link_data[0]", "link_data[1]", "link_data[2]", "link_data[3]",
                             "link_data[4]", "link_data[5]", "link_data[6]", "link_data[7]"};
  logic values [OUTPUTS];
  logic previous [OUTPUTS];
  int   toggles [OUTPUTS];
  int   unknown [OUTPUTS];
  real  first [OUTPUTS];
  real  last_unknown = -1.0;

  always_comb begin
    values = '{busy, error, link_frame, link_clk_out, spi_miso,
               link_data[0], link_data[1], link_data[2], link_data[3],
               link_data[4], link_data[5], link_data[6], link_data[7]};
  end

  // Outputs are sampled every 0.25 ns, well inside the shortest clock phase. Only samples after the
  // release count against an output, and the last unknown one gives the settling time.
  task automatic watch(input real end_ns);
    while ($realtime < end_ns) begin
      #0.25;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (released && values[i] !== previous[i]) toggles[i]++;
        previous[i] = values[i];
        if ($isunknown(values[i])) begin
          last_unknown = $realtime;
          if (released) begin
            if (unknown[i] == 0) first[i] = $realtime;
            unknown[i]++;
          end
        end
      end
    end
  endtask

  initial begin
    void'($value$plusargs("start_ns=%d", start_ns));
    void'($value$plusargs("reset_ns=%d", reset_ns));
    void'($value$plusargs("run_ns=%d", run_ns));
    foreach (unknown[i]) begin
      unknown[i] = 0;
      toggles[i] = 0;
    end

    fork
      watch(start_ns + reset_ns + run_ns);
      begin
        #(start_ns);
        rst_n = 1'b0;
        reset_at = $realtime;
        #(reset_ns);
        rst_n = 1'b1;
        released = 1'b1;
        $display("RESET released at %0.2f ns", $realtime);
      end
    join

    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] != 0) begin
        $display("UNKNOWN %s %0d samples from %0.2f ns", names[i], unknown[i], first[i]);
      end else begin
        $display("KNOWN %s %b %0d toggles", names[i], values[i], toggles[i]);
      end
    end
    $display("LAST_UNKNOWN %0.2f ns after rst_n fell", last_unknown - reset_at);
    $display("RESET DONE at %0.2f ns", $realtime);
    $finish;
  end

endmodule
