source $::env(FLOW_DIR)/eoc_partition/setup.tcl
source $::env(FLOW_DIR)/tree_reports.tcl
load_design $::env(RESULTS_DIR)/3_place.odb
read_constraints

# clock trees
# The library limits every net to a fanout of 8, clock nets too, so a leaf
# cluster takes 8 sinks at most.
clock_tree_synthesis -sink_clustering_size 8 {*}$::env(CTS_SKEW_ARGS) {*}[flow_setting CTS_BUFFER_ARGS]
report_cts -out_file $::env(REPORTS_DIR)/4_cts.cts.rpt

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
budgets_follow_wires

# timing repair
# Hold into the SRAMs needs about 0.1 ns in hand at the fast corner.
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/4_cts.check_placement.rpt
estimate_parasitics -placement

global_connect
report_stage 4_cts
report_clock_trees 4_cts
save_stage 4_cts
check_flow_rules 4_cts {R0 MX}
