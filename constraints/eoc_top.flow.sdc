# eoc_top, placement and repair: both modes at once

source [file join [file dirname [info script]] flow_output_budgets.tcl]
source [file join [file dirname [info script]] eoc_top.func.sdc]

# Free the test pins
# The flow leaves test_mode and scan_en free, so that the shift paths get their hold repair too.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports clk_scan]

# clk_scan
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 1.0 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]
# clk_scan replaces the functional clocks at the muxes and never runs beside them.
set_clock_groups -physically_exclusive -group clk_scan -group {clk_tdc clk_ser clk_ring}

# Test pins on clk_scan
# scan_in keeps its functional delay beside this one. The shift paths to scan_out replace its
# functional bound, which would otherwise override them.
# With test_mode free the mean arrival of clk_scan is not found, and the delays below would count from an
# ideal clock. They take the register that clk_tdc's budgets count from, whose clock pin also carries clk_scan.
set scan [list -clock clk_scan {*}[lrange $tdc 2 end]]
set_input_delay {*}$scan -max 10.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$scan -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$scan -add_delay -max 10.0 [get_ports scan_in*]
set_input_delay {*}$scan -add_delay -min 0.0 [get_ports scan_in*]
# The functional bound stays for chains that end in a functional domain: without it a partition's
# scan_out reached its port 0.74 ns late at sign-off behind two small repair buffers. The timer subtracts
# the port's late output delay from that bound, so the late one of clk_scan is given as 0 against the
# clock's edge, which leaves shift its 39 ns.
unset_path_exceptions -to [get_ports scan_out*]
set_output_delay -clock clk_scan -max 0.0 [get_ports scan_out*]
set_output_delay {*}$scan -min 0.0 [get_ports scan_out*]
set_max_delay -ignore_clock_latency 6.45 -from [get_clocks {clk_tdc clk_ser clk_ring}] -to [get_ports scan_out*]

# Functional pins in shift
# The tester drives every pin on clk_scan in shift, and a functional input still reaches the flops' data
# pins, so those paths get their hold repair here too. Only the early arrival is given, since the late
# one would fall under the functional bounds on these pins. The delays are added once the tree is built,
# because a second reading of this file adds to the first one's delays instead of replacing them.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set functional_inputs [get_ports {rst_* lane_ready* bm_in* ring_in_* col_req* col_lead_* col_trail_* col_pixel*}]
  set_input_delay {*}$scan -add_delay -min 0.0 $functional_inputs
}
