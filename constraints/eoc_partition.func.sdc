# eoc_partition, functional mode

# Clocks
create_clock -name clk_tdc -period 6.45 [get_ports clk_tdc]
create_clock -name clk_ser -period 10.0 [get_ports clk_ser]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]

set_clock_uncertainty -setup 0.2 [get_clocks clk_tdc]
set_clock_uncertainty -setup 0.3 [get_clocks clk_ser]
set_clock_uncertainty -setup 1.5 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_tdc clk_ser clk_ring}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode
# test_mode = 0 makes every clock mux pass its functional clock, and scan_en = 0 keeps the scan flops on D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set tdc [at_mean_arrival clk_tdc]
set ser [at_mean_arrival clk_ser]
set ring [at_mean_arrival clk_ring]

# clk_tdc: synchronized reset from the top
# The top's synchronizer sits at the middle of the spine, up to 3.3 mm of buffered wire away, so it takes
# 2.7 ns and leaves the rest of the cycle to our own reset tree.
set_input_delay {*}$tdc -max 2.7 [get_ports rst_tdc_n]
set_input_delay {*}$tdc -min 0.0 [get_ports rst_tdc_n]

# clk_tdc: Gray counts
# The periphery needs the counts at the top's pins 0.1 ns to 1.4 ns after the edge at our flops.
# We keep 1.3 ns here and leave 0.1 ns to the top's port buffers. Count B leaves on the falling edge.
set_output_delay {*}$tdc -max 5.15 [get_ports gray_a*]
set_output_delay {*}$tdc -min -0.1 [get_ports gray_a*]
set_output_delay {*}$tdc -clock_fall -max 5.15 [get_ports gray_b*]
set_output_delay {*}$tdc -clock_fall -min -0.1 [get_ports gray_b*]

# clk_tdc: event strobes to the top's counter registers
set_output_delay {*}$tdc -max 3.0 [get_ports {ev_hit* ev_drop*}]
set_output_delay {*}$tdc -min 0.0 [get_ports {ev_hit* ev_drop*}]

# clk_tdc: pass-through
# The block's pass-through budgets are 3.2 ns in and 2.9 ns out at its west and east edges. The first and
# last partitions' pins lie up to 0.3 mm from those edges, so 0.5 ns of each goes to the top's port buffer
# and wire.
set_input_delay {*}$tdc -max 3.7 [get_ports bm_in*]
set_input_delay {*}$tdc -min 0.0 [get_ports bm_in*]
set_output_delay {*}$tdc -max 3.4 [get_ports bm_out*]
set_output_delay {*}$tdc -min 0.0 [get_ports bm_out*]

# clk_ser: readout port and reset
# The lane arbiter sits at the middle of the spine, up to 2.4 mm away, so the top takes 6 ns of each 10 ns cycle.
set_input_delay {*}$ser -max 4.0 [get_ports {rd_ready rst_ser_n}]
set_input_delay {*}$ser -min 0.0 [get_ports {rd_ready rst_ser_n}]
set_output_delay {*}$ser -max 6.0 [get_ports {rd_valid rd_word* rd_level*}]
set_output_delay {*}$ser -min 0.0 [get_ports {rd_valid rd_word* rd_level*}]

# clk_ring: configuration ring and reset
# rst_ring_n comes from the top's reset synchronizer, a register beside the partition, not from the ring's
# neighbour, so it gets a register-to-register budget rather than the ring's 22 ns.
set_input_delay {*}$ring -max 22.0 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -max 5.0 [get_ports rst_ring_n]
set_input_delay {*}$ring -min 0.0 [get_ports rst_ring_n]
set_output_delay {*}$ring -max 22.0 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_valid ring_out_data*}]

# Column interface
# The periphery answers each col_ack toggle with its next request, which must meet the first synchronizer
# stage on the following edge. With 0.6 ns for the acknowledge, 0.8 ns for the request (the scan flop's
# 0.34 ns of setup included) and 0.15 ns each way for the top's port buffers, the periphery keeps 4.75 ns
# of the 6.45 ns cycle. The request takes the larger share because shift mode needs hold delay on it at
# the fast corner.
# col_req is asynchronous, so bound its path into the first synchronizer stage.
set_max_delay -ignore_clock_latency 0.8 -from [get_ports col_req*]
# col_ack is launched by a flop and read asynchronously by the periphery.
set_max_delay -ignore_clock_latency 0.6 -to [get_ports col_ack*]
# Column data is stable from 1 ns before the request toggles and is captured three edges after the
# request's first sampling edge, so any path under 3T + 1 ns works. Two periods leave one for setup,
# uncertainty, the skew between the synchronizer and the capture flops, and the top's wire.
set_max_delay -ignore_clock_latency 12.9 -from [get_ports {col_lead_* col_trail_* col_pixel*}]

# Scan ports
# The chains carry no data while scan_en is 0, but the timer still sees the flops' scan inputs. Time
# scan_in against clk_tdc with a light budget; chains that start in another domain fall under the
# crossing bounds below. scan_out shows the last flop of a chain, of any domain, so bound it like
# col_ack instead of tying it to one clock.
set_input_delay {*}$tdc -max 1.0 [get_ports scan_in*]
set_input_delay {*}$tdc -min 0.0 [get_ports scan_in*]
set_max_delay -ignore_clock_latency 6.45 -to [get_ports scan_out*]
# scan_in holds still while scan_en is 0, so its crossing into the chains that start on clk_ser and clk_ring
# flops needs a bound only to stay timed. It gets one clk_ser period rather than the clk_tdc period of the
# real crossings, because in the assembled block the top's budget and wire to the pin come first.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports scan_in*] -to [get_clocks {clk_ser clk_ring}]

# Crossings between the functional clocks
# Every crossing is a Gray pointer, a toggle or a level into a three-flop synchronizer, or a word that a
# toggle handshake holds. Bound each path to the faster clock's period, so the bits of a pointer can never
# be sampled a whole cycle apart.
set_max_delay -ignore_clock_latency 6.45 -from [get_clocks clk_tdc] -to [get_clocks clk_ser]
set_max_delay -ignore_clock_latency 6.45 -from [get_clocks clk_ser] -to [get_clocks clk_tdc]
set_max_delay -ignore_clock_latency 6.45 -from [get_clocks clk_tdc] -to [get_clocks clk_ring]
set_max_delay -ignore_clock_latency 6.45 -from [get_clocks clk_ring] -to [get_clocks clk_tdc]
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_ser] -to [get_clocks clk_ring]
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_ring] -to [get_clocks clk_ser]
# The other domains' resets reach clk_tdc flops only at the peer reset synchronizers and at the clear of
# col_ack (all three resets low). That clear releases while clk_tdc is still in reset, when the pair gates
# pass no edge to col_ack, so neither endpoint needs the release within one clk_tdc period; two periods
# of the receiving clock keep the release ahead of the synchronizer's second stage.
set_max_delay -ignore_clock_latency 12.9 -from [get_ports {rst_ser_n rst_ring_n}] -to [get_clocks clk_tdc]
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {rst_tdc_n rst_ring_n}] -to [get_clocks clk_ser]
# The clocks have no phase relation, so hold between them means nothing.
set_false_path -hold -from [get_clocks clk_tdc] -to [get_clocks {clk_ser clk_ring}]
set_false_path -hold -from [get_clocks clk_ser] -to [get_clocks {clk_tdc clk_ring}]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_tdc clk_ser}]
