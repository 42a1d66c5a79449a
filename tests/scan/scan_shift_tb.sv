// Scan shift through the four chains of a layout netlist
`timescale 1ns/1ps

module scan_shift_tb;

  // Tester cycle of 40 ns: inputs change 10 ns after the rising edge, the clock falls at 20 ns
  // and outputs are strobed at 30 ns, 10 ns before the next rising edge.
  localparam real PERIOD = 40.0;

  logic       clk_core = 1'b1;
  logic [3:0] scan_in = '0;
  logic [7:0] link_data;
  wire        mon_a;
  wire        mon_b;
  int         cycles = 0;
  int         probes = 16;
  logic [31:0] pattern = 32'h1d872b41;

  bahia_roc dut (
    .hit0_data    ({3'b000, scan_in[0]}),
    .hit0_frame   (1'b0),
    .hit1_data    ({3'b000, scan_in[1]}),
    .hit1_frame   (1'b0),
    .hit2_data    (4'b0000),
    .hit2_frame   (1'b0),
    .hit3_data    ({3'b000, scan_in[2]}),
    .hit3_frame   (1'b0),
    .hit4_data    ({3'b000, scan_in[3]}),
    .hit4_frame   (1'b0),
    .hit5_data    (4'b0000),
    .hit5_frame   (1'b0),
    .clk_link     (1'b0),
    .link_clk_out (),
    .link_data    (link_data),
    .link_frame   (),
    .clk_bunch    (1'b0),
    .trigger      (1'b0),
    .bcr          (1'b0),
    .clk_core     (clk_core),
    .spi_sclk     (1'b0),
    .spi_cs_n     (1'b0),
    .spi_mosi     (1'b0),
    .spi_miso     (),
    .rst_n        (1'b1),
    .busy         (),
    .error        (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .mon_a        (mon_a),
    .mon_b        (mon_b)
  );

  // Chain contents at the end of the shift, written by the check for this netlist
  `include "scan_probe.svh"

  // Pattern generator (xorshift), the same for every simulator and seed
  function automatic logic [31:0] next_pattern(input logic [31:0] value);
    logic [31:0] state;
    state = value;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN FAIL: no +cycles");
      $finish;
    end
    void'($value$plusargs("probes=%d", probes));

    // spi_cs_n is held low so that the SPI shift flops are out of their reset
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4);
      pattern = next_pattern(pattern);
      scan_in = pattern[3:0];
      #(PERIOD / 4);
      clk_core = 1'b0;
      #(PERIOD / 4);
      $display("SCAN %0d %b %b", cycle, scan_in, link_data[3:0]);
      if (cycle >= cycles - probes) begin
        probe_chains(cycle);
      end
      #(PERIOD / 4);
      clk_core = 1'b1;
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
