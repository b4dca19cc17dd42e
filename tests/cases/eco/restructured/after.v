module block (clk, rst_n, scan_en, a, b, c, d, y);
  input clk;
  input rst_n;
  input scan_en;
  input a;
  input b;
  input c;
  input [15:0] d;
  output y;
  wire _10_, _11_, _12_, q3;
  wire \r1.q , \r2.q ;
  sg13g2_and2_1 _20_ (.X(_10_), .A(b), .B(a));
  sg13g2_dfrbpq_1 \r1$_DFF_PN0_ (.Q(\r1.q ), .CLK(clk), .D(_10_), .RESET_B(rst_n));
  sg13g2_xnor2_1 _21_ (.Y(_11_), .A(c), .B(\r1.q ));
  sg13g2_inv_1 _22_ (.Y(_12_), .A(_11_));
  sg13g2_dfrbpq_1 \r2$_DFF_PN0_ (.Q(\r2.q ), .CLK(clk), .D(_12_), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \r3$_DFF_PN0_ (.Q(q3), .CLK(clk), .D(d[0]), .RESET_B(rst_n));
  sg13g2_buf_1 _23_ (.X(y), .A(\r2.q ));
endmodule
