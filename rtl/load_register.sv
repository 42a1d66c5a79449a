// Register with an asynchronous reset that is clocked only in cycles of its load enable and
// while its reset is asserted.
module load_register #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic load_clk;

  // The clock also runs in reset, so that a simulation whose reset is low from time zero, with no
  // falling edge, still resets the register at the first clock edge.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= RESET;
    end else begin
      q <= d;
    end
  end

endmodule
