module block (clk, rst_n, scan_en, a, b, c, d, y);
  input clk;
  input rst_n;
  input scan_en;
  input a;
  input b;
  input c;
  input [15:0] d;
  output y;
  wire _10_, _11_, _12_, _13_;
  wire \r1.q , \r2.q , \r4.q ;
  sg13g2_nand2_1 _20_ (.Y(_10_), .A(a), .B(b));
  sg13g2_inv_1 _21_ (.Y(_11_), .A(_10_));
  sg13g2_dfrbpq_1 \r1$_DFF_PN0_ (.Q(\r1.q ), .CLK(clk), .D(_11_), .RESET_B(rst_n));
  sg13g2_xor2_1 _22_ (.X(_12_), .A(\r1.q ), .B(c));
  sg13g2_dfrbpq_1 \r2$_DFF_PN0_ (.Q(\r2.q ), .CLK(clk), .D(_12_), .RESET_B(rst_n));
  sg13g2_or2_1 _24_ (.X(_13_), .A(a), .B(c));
  sg13g2_dfrbpq_1 \r4$_DFFE_PN0P_ (.Q(\r4.q ), .CLK(clk), .D(_13_), .RESET_B(rst_n));
  sg13g2_and2_1 _25_ (.X(y), .A(\r2.q ), .B(\r4.q ));
endmodule
