module eoc_partition (clk_tdc);
  input clk_tdc;
endmodule
