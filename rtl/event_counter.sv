// Saturating 16-bit event counter; a clear wins over a step in the same cycle.
module event_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 clear,
  input  logic [STEP_BITS-1:0] step,
  output logic [15:0]          count
);

  logic [16:0] sum;
  logic [15:0] next;

  assign sum = {1'b0, count} + 17'(step);

  always_comb begin
    if (clear) begin
      next = '0;
    end else if (sum[16]) begin
      next = '1;
    end else begin
      next = sum[15:0];
    end
  end

  // Clocked only in cycles with a step or a clear
  load_register #(.WIDTH(16)) u_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (clear | (|step)),
    .d       (next),
    .q       (count)
  );

endmodule
