# eoc_top, functional mode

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
# test_mode = 0 makes every clock mux pass its functional clock and every reset synchronizer drive its
# domain, and scan_en = 0 keeps the scan flops on D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# clk_scan does not run in this mode. Holding it low also keeps the partitions' shift arcs out.
set_case_analysis 0 [get_ports clk_scan]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set tdc [at_mean_arrival clk_tdc]
set ser [at_mean_arrival clk_ser]
set ring [at_mean_arrival clk_ring]

# clk_tdc: Gray counts from the partitions' registers
# The periphery needs the counts at our pins 0.1 ns to 1.4 ns after the edge at our flops. Count B leaves
# on the falling edge.
set_output_delay {*}$tdc -max 5.05 [get_ports gray_a*]
set_output_delay {*}$tdc -min -0.1 [get_ports gray_a*]
set_output_delay {*}$tdc -clock_fall -max 5.05 [get_ports gray_b*]
set_output_delay {*}$tdc -clock_fall -min -0.1 [get_ports gray_b*]

# clk_tdc: pass-through
set_input_delay {*}$tdc -max 3.2 [get_ports bm_in*]
set_input_delay {*}$tdc -min 0.0 [get_ports bm_in*]
set_output_delay {*}$tdc -max 2.9 [get_ports bm_out*]
set_output_delay {*}$tdc -min 0.0 [get_ports bm_out*]

# clk_ser: lanes
set_input_delay {*}$ser -max 5.0 [get_ports lane_ready*]
set_input_delay {*}$ser -min 0.0 [get_ports lane_ready*]
set_output_delay {*}$ser -max 4.5 [get_ports {lane_valid* lane_data*}]
set_output_delay {*}$ser -min 0.0 [get_ports {lane_valid* lane_data*}]

# clk_ring: configuration ring
set_input_delay {*}$ring -max 22.0 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 22.0 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_valid ring_out_data*}]

# Resets
# The reset pins are asynchronous and reach only the reset synchronizers, which release each domain on its
# own clock. Bound each pin's wire to one period of that clock.
set_max_delay -ignore_clock_latency 6.45 -from [get_ports rst_tdc_n]
set_max_delay -ignore_clock_latency 10.0 -from [get_ports rst_ser_n]
set_max_delay -ignore_clock_latency 50.0 -from [get_ports rst_ring_n]
# Each synchronized reset also enters the partitions' other domains, at their peer reset synchronizers and
# at the clear of col_ack. The partitions bound those paths from their pins to two clk_tdc periods, since
# nothing there needs the release within one period. A partition's view checks the pin against its clock,
# so the bound goes to the pin: two clk_tdc periods for rst_ring_n, and one clk_ser period for rst_ser_n,
# which also keeps its own domain's check at that pin no easier than before.
set resets_in {g_partition[*].u_partition}
set_max_delay -ignore_clock_latency 12.9 -from [get_clocks clk_ring] -to [get_pins $resets_in/rst_ring_n]
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_ser] -to [get_pins $resets_in/rst_ser_n]

# Column interface
# The column pins sit right above the partitions' own, and the partitions bound the asynchronous request,
# data and acknowledge paths from their pins. Here we bound our port buffers and wires. A partition's view
# checks col_req and the data against its clock pin, so those two bounds also take in its insertion delay.
# Its view also folds its own path from col_req to the first synchronizer stage into the setup at the pin,
# so the request's bound is the whole way to that stage: the partition's 0.8 ns and our 0.15 ns. The data's
# view takes in the partition's input buffers and the hold delay of shift mode (1.1 ns at the slow corner),
# and the data have the partition's 12.9 ns in all, so their bound is 2.0 ns here.
set partitions {g_partition[*].u_partition}
set_max_delay -ignore_clock_latency 0.95 -from [get_ports col_req*] -to [get_pins $partitions/col_req*]
set_max_delay -ignore_clock_latency 2.0 -from [get_ports {col_lead_* col_trail_* col_pixel*}] \
  -to [get_pins [list $partitions/col_lead_* $partitions/col_trail_* $partitions/col_pixel*]]
set_max_delay -ignore_clock_latency 0.15 -from [get_pins $partitions/col_ack*] -to [get_ports col_ack*]

# Scan ports
# The chains carry no data while scan_en is 0, but the timer still sees the flops' scan inputs. scan_in
# holds still in this mode, so it is timed as if it changed right at the mean clock edge, which leaves the
# port buffer and the wire of up to 2 mm to a partition's first flop their time. The partitions' chains
# start on falling-edge flops and so get half a period, and chains that start in another domain fall under
# the crossing bounds below. scan_out shows the last flop of a chain, of any domain, so bound it like
# col_ack instead of tying it to one clock.
set_input_delay {*}$tdc -max 0.0 [get_ports scan_in*]
set_input_delay {*}$tdc -min 0.0 [get_ports scan_in*]
set_max_delay -ignore_clock_latency 6.45 -to [get_ports scan_out*]
# scan_in holds still while scan_en is 0, so its crossing into the chains that start on clk_ser and clk_ring
# flops needs a bound only to stay timed. It gets one clk_ser period, as in the partitions, since shift
# mode pads these inputs for hold.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports scan_in*] -to [get_clocks {clk_ser clk_ring}]

# Crossings between the functional clocks
# The top's own crossings are the snapshot handshake and the reset flushes between clk_tdc and clk_ring.
# Through the partitions' views every pair of clocks meets, because each synchronized reset also enters
# the other domains' synchronizers. All are toggles, levels or Gray pointers into synchronizers, or words
# that a handshake holds. Bound each path to the faster clock's period.
set_max_delay -ignore_clock_latency 6.45 -from [get_clocks clk_tdc] -to [get_clocks clk_ser]
set_max_delay -ignore_clock_latency 6.45 -from [get_clocks clk_ser] -to [get_clocks clk_tdc]
set_max_delay -ignore_clock_latency 6.45 -from [get_clocks clk_tdc] -to [get_clocks clk_ring]
set_max_delay -ignore_clock_latency 6.45 -from [get_clocks clk_ring] -to [get_clocks clk_tdc]
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_ser] -to [get_clocks clk_ring]
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_ring] -to [get_clocks clk_ser]
# The clocks have no phase relation, so hold between them means nothing.
set_false_path -hold -from [get_clocks clk_tdc] -to [get_clocks {clk_ser clk_ring}]
set_false_path -hold -from [get_clocks clk_ser] -to [get_clocks {clk_tdc clk_ring}]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_tdc clk_ser}]
