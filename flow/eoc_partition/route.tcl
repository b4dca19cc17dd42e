source $::env(FLOW_DIR)/eoc_partition/setup.tcl
source $::env(FLOW_DIR)/tree_reports.tcl
load_design $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# filler
# Filler cells only: the kit's decap cells break Metal1 spacing beside some
# cells once routed.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/5_2_route.check_placement.rpt

# detailed routing
route_in_detail 5_2_route
repair_route_antennas 5_2_route

# timing on extracted wires
extract_routed 5_2_route
report_stage 5_2_route
report_clock_trees 5_2_route
save_stage 5_2_route
check_flow_rules 5_2_route {R0 MX}
check_routed 5_2_route
