source $::env(FLOW_DIR)/eoc_partition/setup.tcl
source $::env(FLOW_DIR)/tree_reports.tcl
load_design $::env(RESULTS_DIR)/5_2_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_routed 5_2_route

# repair on extracted wires
# The SRAMs' hold time at the slow corner (about 1 ns) is met only once the
# clock wires are extracted, so hold is repaired again here with a margin.
set before [layout_snapshot]
remove_fillers
# Hold delay that the extracted wires no longer need, on late paths such as
# the Gray outputs
trim_hold_buffers 0.05 0.05
repair_design
repair_timing -setup -setup_margin 0.03
repair_timing -hold -hold_margin 0.05
if {[trim_hold_buffers 0.05 0.05] > 0} {
  repair_timing -setup -setup_margin 0.03
}
detailed_placement
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/5_3_eco.check_placement.rpt
unroute_touched $before

# route the touched nets
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
global_route -allow_congestion
route_in_detail 5_3_eco
repair_route_antennas 5_3_eco

extract_routed 5_3_eco
report_stage 5_3_eco
report_clock_trees 5_3_eco
save_stage 5_3_eco
check_flow_rules 5_3_eco {R0 MX}
check_routed 5_3_eco
