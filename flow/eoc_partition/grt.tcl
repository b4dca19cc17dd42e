source $::env(FLOW_DIR)/eoc_partition/setup.tcl
source $::env(FLOW_DIR)/tree_reports.tcl
load_design $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# routing resources
# The signal tracks lie on the cell grid (0.48 um by 0.42 um). A reserve of
# 0.3 on every signal layer keeps room near the pins for detailed routing.
set_global_routing_layer_adjustment Metal2-Metal5 0.3
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/5_1_grt.congestion.rpt
estimate_parasitics -global_routing
budgets_follow_wires

# repair on routed wires
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/5_1_grt.check_placement.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/5_1_grt.congestion.rpt
estimate_parasitics -global_routing

# antennas
# Diodes go in on the global route, with margin, so that detailed routing
# seldom needs a second round.
repair_antennas -ratio_margin 30 -iterations 5
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/5_1_grt.antenna_placement.rpt
estimate_parasitics -global_routing

global_connect
report_stage 5_1_grt
report_clock_trees 5_1_grt
report_channel_usage 5_1_grt
save_stage 5_1_grt
check_flow_rules 5_1_grt {R0 MX}
