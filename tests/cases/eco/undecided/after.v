module block (clk, rst_n, scan_en, a, b, c, d, y);
  input clk;
  input rst_n;
  input scan_en;
  input a;
  input b;
  input c;
  input [15:0] d;
  output y;
  wire _10_, _11_, _12_, _13_, _14_, _15_, _16_, _17_, _18_;
  wire \r1.q , \r2.q , q3;
  sg13g2_nand2_1 _20_ (.Y(_10_), .A(a), .B(b));
  sg13g2_inv_1 _21_ (.Y(_11_), .A(_10_));
  sg13g2_dfrbpq_1 \r1$_DFF_PN0_ (.Q(\r1.q ), .CLK(clk), .D(_11_), .RESET_B(rst_n));
  sg13g2_xor2_1 _22_ (.X(_12_), .A(\r1.q ), .B(c));
  sg13g2_dfrbpq_1 \r2$_DFF_PN0_ (.Q(\r2.q ), .CLK(clk), .D(_12_), .RESET_B(rst_n));
  sg13g2_and4_1 _30_ (.X(_13_), .A(d[1]), .B(d[2]), .C(d[3]), .D(d[4]));
  sg13g2_and4_1 _31_ (.X(_14_), .A(d[5]), .B(d[6]), .C(d[7]), .D(d[8]));
  sg13g2_and4_1 _32_ (.X(_15_), .A(d[9]), .B(d[10]), .C(d[11]), .D(d[12]));
  sg13g2_and4_1 _33_ (.X(_16_), .A(d[13]), .B(d[14]), .C(d[15]), .D(_13_));
  sg13g2_and4_1 _34_ (.X(_17_), .A(_14_), .B(_15_), .C(_16_), .D(a));
  sg13g2_mux2_1 _35_ (.X(_18_), .A0(d[0]), .A1(c), .S(_17_));
  sg13g2_dfrbpq_1 \r3$_DFF_PN0_ (.Q(q3), .CLK(clk), .D(_18_), .RESET_B(rst_n));
  sg13g2_buf_1 _23_ (.X(y), .A(\r2.q ));
endmodule
