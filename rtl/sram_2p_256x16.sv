// Two-port SRAM, 256x16: port A writes on the write clock, port B reads on the read clock.
// The macro has no conflict handling; the FIFO around it never reads an address that it may be writing.
// In test mode both ports are disabled, so scan shifting cannot disturb the array.
module sram_2p_256x16 (
  input  logic        a_clk,
  input  logic        a_write,
  input  logic [7:0]  a_addr,
  input  logic [15:0] a_data,
  input  logic        b_clk,
  input  logic        b_read,
  input  logic [7:0]  b_addr,
  output logic [15:0] b_data,
  input  logic        test_mode
);

  logic a_enable;
  logic b_enable;

  assign a_enable = a_write & ~test_mode;
  assign b_enable = b_read & ~test_mode;

  // BIST inputs tied off, delay inputs tied to 1 as the datasheet requires
  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_enable),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (b_clk),
    .B_MEN       (b_enable),
    .B_WEN       (1'b0),
    .B_REN       (b_enable),
    .B_ADDR      (b_addr),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_data),
    .B_BM        ('0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

endmodule
