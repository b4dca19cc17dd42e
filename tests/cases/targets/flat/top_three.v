module eoc_top (clk_tdc);
  input clk_tdc;

  eoc_partition \g_partition[0].u_partition  (.clk_tdc(clk_tdc));
  eoc_partition \g_partition[1].u_partition  (.clk_tdc(clk_tdc));
  eoc_partition \g_partition[2].u_partition  (.clk_tdc(clk_tdc));
endmodule
