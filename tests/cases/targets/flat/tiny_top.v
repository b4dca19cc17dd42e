module eoc_top (clk_scan, rst_n, test_mode, col_req, col_ack, spare);
  input clk_scan;
  input rst_n;
  input test_mode;
  input [3:0] col_req;
  output [3:0] col_ack;
  output [3:0] spare;
  wire [3:0] ack;

  eoc_partition \g_partition[0].u_partition  (.clk_scan(clk_scan), .rst_n(rst_n), .test_mode(test_mode),
    .col_req(col_req[0]), .col_ack(ack[0]), .spare(spare[0]));
  eoc_partition \g_partition[1].u_partition  (.clk_scan(clk_scan), .rst_n(rst_n), .test_mode(test_mode),
    .col_req(col_req[1]), .col_ack(ack[1]), .spare(spare[1]));
  eoc_partition \g_partition[2].u_partition  (.clk_scan(clk_scan), .rst_n(rst_n), .test_mode(test_mode),
    .col_req(col_req[2]), .col_ack(ack[2]), .spare(spare[2]));
  eoc_partition \g_partition[3].u_partition  (.clk_scan(clk_scan), .rst_n(rst_n), .test_mode(test_mode),
    .col_req(col_req[3]), .col_ack(ack[3]), .spare(spare[3]));

  sg13g2_buf_2 u_ack_0 (.A(ack[0]), .X(col_ack[0]));
  sg13g2_buf_2 u_ack_1 (.A(ack[1]), .X(col_ack[1]));
  sg13g2_buf_2 u_ack_2 (.A(ack[2]), .X(col_ack[2]));
  sg13g2_buf_2 u_ack_3 (.A(ack[3]), .X(col_ack[3]));
endmodule
