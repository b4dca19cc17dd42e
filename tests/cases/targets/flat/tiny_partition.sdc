# Partition of the small flat case, with one command of each kind that the flat session maps
create_clock -name clk_scan -period 10.0 [get_ports clk_scan]
set_clock_uncertainty 0.1 [get_clocks clk_scan]
set_case_analysis 0 [get_ports test_mode]
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival clk_scan]
set_input_delay {*}$scan -max 1.0 [get_ports col_req]

set_max_delay -ignore_clock_latency 2.0 -from [get_ports col_req]
set_min_delay -ignore_clock_latency 0.0 -from [get_ports col_req]
set_max_delay -ignore_clock_latency 1.0 -to [get_ports col_ack]
set_multicycle_path 2 -setup -from [get_cells -hierarchical u_sync] -to [get_cells u_ack]
set_false_path -hold -through [get_pins u_toggle/B]
set_false_path -through [get_nets mode_d]
set_disable_timing -from A -to X [get_cells u_mode]
set_case_analysis 1 [get_pins u_idle/RESET_B]
