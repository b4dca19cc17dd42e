# Partition of the small flat case with a bound that starts at no path
create_clock -name clk_scan -period 10.0 [get_ports clk_scan]
set_max_delay -ignore_clock_latency 1.0 -to [get_ports col_ack]
set_max_delay -ignore_clock_latency 1.0 -from [get_pins u_toggle/A]
