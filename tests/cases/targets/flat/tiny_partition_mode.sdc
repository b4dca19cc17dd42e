# Partition of the small flat case timed in a mode that the top does not set
create_clock -name clk_scan -period 10.0 [get_ports clk_scan]
set_case_analysis 1 [get_ports test_mode]
set_max_delay -ignore_clock_latency 1.0 -to [get_ports col_ack]
