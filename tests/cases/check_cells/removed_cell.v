module removed_cell (a, b, c, d, clk, rst_n, y, q);
  input a;
  input b;
  input c;
  input d;
  input clk;
  input rst_n;
  output y;
  output q;
  wire ab;
  wire cd;
  wire n;

  sg13g2_nand2_1 u_ab (.A(a), .B(b), .Y(ab));
  sg13g2_nand2_1 u_cd (.A(c), .B(d), .Y(cd));
  sg13g2_nand4_1 u_all (.A(a), .B(b), .C(c), .D(d), .Y(n));
  sg13g2_or2_1 u_y (.A(ab), .B(cd), .X(y));
  sg13g2_sdfrbpq_1 \q_reg  (.CLK(clk), .D(n), .SCD(q), .SCE(1'b0), .RESET_B(rst_n), .Q(q));
endmodule
