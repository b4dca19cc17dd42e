# eoc_top, scan shift

# Clock
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 1.0 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode
# test_mode = 1 puts every flop on clk_scan and passes the reset pins straight through, and scan_en = 1
# shifts the chains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# Only clk_scan runs in this mode. Holding the functional clock pins low also keeps the partitions'
# functional arcs out.
set_case_analysis 0 [get_ports {clk_tdc clk_ser clk_ring}]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# The tester drives and strobes every pin on clk_scan, a quarter period each way
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival clk_scan]

set inputs [get_ports {scan_in* rst_* lane_ready* bm_in* ring_in_* col_req* col_lead_* col_trail_* col_pixel*}]
set outputs [get_ports {scan_out* col_ack* gray_* lane_valid* lane_data* bm_out* ring_out_*}]
set_input_delay {*}$scan -max 10.0 $inputs
set_input_delay {*}$scan -min 0.0 $inputs
set_output_delay {*}$scan -max 10.0 $outputs
set_output_delay {*}$scan -min 0.0 $outputs
