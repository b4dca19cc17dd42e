# Top of the small flat case
create_clock -name clk_scan -period 10.0 [get_ports clk_scan]
set_case_analysis 0 [get_ports test_mode]
set_output_delay -clock clk_scan 1.0 [get_ports spare*]

set partitions {g_partition[*].u_partition}
set_max_delay -ignore_clock_latency 1.5 -from [get_ports col_req*] -to [get_pins $partitions/col_req]
set_max_delay -ignore_clock_latency 0.3 -from [get_pins $partitions/col_ack] -to [get_ports col_ack*]
