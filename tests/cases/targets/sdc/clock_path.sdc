# Clock slew limit
create_clock -name clk_tdc -period 6.45 [get_ports clk_tdc]
set_max_transition 0.5 [current_design]
set_max_transition 0.15 -clock_path [get_clocks clk_tdc]
