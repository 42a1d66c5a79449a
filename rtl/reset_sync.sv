// Reset synchronizer: asserts at once, releases two clock edges after its input.
// In test mode the output follows test_rst_n so that the scan tester controls every reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n_out
);

  logic meta;
  logic synced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta   <= 1'b0;
      synced <= 1'b0;
    end else begin
      meta   <= 1'b1;
      synced <= meta;
    end
  end

  sg13g2_mux2_2 u_bypass (
    .A0 (synced),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
