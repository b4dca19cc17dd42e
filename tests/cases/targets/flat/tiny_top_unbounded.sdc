# Top of the small flat case with a bound from a partition pin that the partition does not bound
create_clock -name clk_scan -period 10.0 [get_ports clk_scan]
set_case_analysis 0 [get_ports test_mode]
set_max_delay -ignore_clock_latency 0.3 -from [get_pins {g_partition[*].u_partition/spare}] -to [get_ports spare*]
