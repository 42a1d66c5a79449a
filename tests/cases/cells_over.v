// Bad input for the cell count check: 32,000 logic cells, outside the planned band, and 6,400 buffers
module leaf (input a, output y);
  wire [9:0] n;
  sg13g2_nand2_1 g0 (.A(a), .B(a), .Y(n[0]));
  sg13g2_nand2_1 g1 (.A(a), .B(n[0]), .Y(n[1]));
  sg13g2_nand2_1 g2 (.A(a), .B(n[1]), .Y(n[2]));
  sg13g2_nand2_1 g3 (.A(a), .B(n[2]), .Y(n[3]));
  sg13g2_nand2_1 g4 (.A(a), .B(n[3]), .Y(n[4]));
  sg13g2_nand2_1 g5 (.A(a), .B(n[4]), .Y(n[5]));
  sg13g2_nand2_1 g6 (.A(a), .B(n[5]), .Y(n[6]));
  sg13g2_nand2_1 g7 (.A(a), .B(n[6]), .Y(n[7]));
  sg13g2_nand2_1 g8 (.A(a), .B(n[7]), .Y(n[8]));
  sg13g2_nand2_1 g9 (.A(a), .B(n[8]), .Y(n[9]));
  sg13g2_buf_1 b0 (.A(n[9]), .X(y));
  sg13g2_buf_2 b1 (.A(n[4]), .X());
endmodule

module group (input a, output y);
  wire [9:0] n;
  leaf u0 (.a(a), .y(n[0]));
  leaf u1 (.a(n[0]), .y(n[1]));
  leaf u2 (.a(n[1]), .y(n[2]));
  leaf u3 (.a(n[2]), .y(n[3]));
  leaf u4 (.a(n[3]), .y(n[4]));
  leaf u5 (.a(n[4]), .y(n[5]));
  leaf u6 (.a(n[5]), .y(n[6]));
  leaf u7 (.a(n[6]), .y(n[7]));
  leaf u8 (.a(n[7]), .y(n[8]));
  leaf u9 (.a(n[8]), .y(n[9]));
  assign y = n[9];
endmodule

module bank (input a, output y);
  wire [9:0] n;
  group u0 (.a(a), .y(n[0]));
  group u1 (.a(n[0]), .y(n[1]));
  group u2 (.a(n[1]), .y(n[2]));
  group u3 (.a(n[2]), .y(n[3]));
  group u4 (.a(n[3]), .y(n[4]));
  group u5 (.a(n[4]), .y(n[5]));
  group u6 (.a(n[5]), .y(n[6]));
  group u7 (.a(n[6]), .y(n[7]));
  group u8 (.a(n[7]), .y(n[8]));
  group u9 (.a(n[8]), .y(n[9]));
  assign y = n[9];
endmodule

module bahia_roc (input a, output y);
  wire [31:0] n;
  bank u0 (.a(a), .y(n[0]));
  bank u1 (.a(n[0]), .y(n[1]));
  bank u2 (.a(n[1]), .y(n[2]));
  bank u3 (.a(n[2]), .y(n[3]));
  bank u4 (.a(n[3]), .y(n[4]));
  bank u5 (.a(n[4]), .y(n[5]));
  bank u6 (.a(n[5]), .y(n[6]));
  bank u7 (.a(n[6]), .y(n[7]));
  bank u8 (.a(n[7]), .y(n[8]));
  bank u9 (.a(n[8]), .y(n[9]));
  bank u10 (.a(n[9]), .y(n[10]));
  bank u11 (.a(n[10]), .y(n[11]));
  bank u12 (.a(n[11]), .y(n[12]));
  bank u13 (.a(n[12]), .y(n[13]));
  bank u14 (.a(n[13]), .y(n[14]));
  bank u15 (.a(n[14]), .y(n[15]));
  bank u16 (.a(n[15]), .y(n[16]));
  bank u17 (.a(n[16]), .y(n[17]));
  bank u18 (.a(n[17]), .y(n[18]));
  bank u19 (.a(n[18]), .y(n[19]));
  bank u20 (.a(n[19]), .y(n[20]));
  bank u21 (.a(n[20]), .y(n[21]));
  bank u22 (.a(n[21]), .y(n[22]));
  bank u23 (.a(n[22]), .y(n[23]));
  bank u24 (.a(n[23]), .y(n[24]));
  bank u25 (.a(n[24]), .y(n[25]));
  bank u26 (.a(n[25]), .y(n[26]));
  bank u27 (.a(n[26]), .y(n[27]));
  bank u28 (.a(n[27]), .y(n[28]));
  bank u29 (.a(n[28]), .y(n[29]));
  bank u30 (.a(n[29]), .y(n[30]));
  bank u31 (.a(n[30]), .y(n[31]));
  assign y = n[31];
endmodule
