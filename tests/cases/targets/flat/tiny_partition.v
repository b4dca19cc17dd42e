module eoc_partition (clk_scan, rst_n, test_mode, col_req, col_ack, spare);
  input clk_scan;
  input rst_n;
  input test_mode;
  input col_req;
  output col_ack;
  output spare;
  wire req_q, ack_d, ack_q, mode_d, idle_q;

  sg13g2_dfrbpq_1 u_sync (.CLK(clk_scan), .D(col_req), .RESET_B(rst_n), .Q(req_q));
  sg13g2_xor2_1 u_toggle (.A(req_q), .B(ack_q), .X(ack_d));
  sg13g2_dfrbpq_1 u_ack (.CLK(clk_scan), .D(ack_d), .RESET_B(rst_n), .Q(ack_q));
  sg13g2_buf_1 u_ack_buf (.A(ack_q), .X(col_ack));
  sg13g2_and2_1 u_mode (.A(test_mode), .B(req_q), .X(mode_d));
  sg13g2_dfrbpq_1 u_spare (.CLK(clk_scan), .D(mode_d), .RESET_B(rst_n), .Q(spare));
  sg13g2_dfrbpq_1 u_idle (.CLK(clk_scan), .D(col_req), .RESET_B(rst_n), .Q(idle_q));
endmodule
