// Released netlist of the change finder's cases
module block (clk, rst_n, scan_en, a, b, c, d, y);
  input clk;
  input rst_n;
  input scan_en;
  input a;
  input b;
  input c;
  input [15:0] d;
  output y;
  wire n1, n2, n3, q1, q2, q3;
  wire \r1.q , \r2.q ;
  sg13g2_nand2_1 _1_ (.Y(n1), .A(a), .B(b));
  sg13g2_inv_1 _2_ (.Y(n2), .A(n1));
  sg13g2_dfrbpq_1 \r1$_DFF_PN0_ (.Q(\r1.q ), .CLK(clk), .D(n2), .RESET_B(rst_n));
  sg13g2_xor2_1 _3_ (.X(n3), .A(\r1.q ), .B(c));
  sg13g2_dfrbpq_1 \r2$_DFF_PN0_ (.Q(\r2.q ), .CLK(clk), .D(n3), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \r3$_DFF_PN0_ (.Q(q3), .CLK(clk), .D(d[0]), .RESET_B(rst_n));
  sg13g2_buf_1 _4_ (.X(y), .A(\r2.q ));
endmodule
