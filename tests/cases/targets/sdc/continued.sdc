# Clock slew limit over two lines
create_clock -name clk_tdc -period 6.45 [get_ports clk_tdc]
set_max_transition 0.15 \
  -clock_path [all_clocks]
