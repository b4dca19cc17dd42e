source $::env(FLOW_DIR)/eoc_partition/setup.tcl
load_design $::env(RESULTS_DIR)/2_floorplan.odb
read_constraints

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# chains follow the first placement; the lockup latches then find their rows
scan_stitch {sg13g2_sdf*} {0 1 2 3 4 5 6 7} sg13g2_dllrq_1 sg13g2_tiehi $::env(REPORTS_DIR)/scan_chains.tsv

# spare clusters, placed and fixed before the rest is placed again
if {[flow_setting FLOW_SPARE_CLUSTERS] ne ""} {
  source $::env(FLOW_DIR)/spare/spares.tcl
  place_spare_clusters [read_clusters [flow_setting FLOW_SPARE_CLUSTERS]]
}

# a buffer at every signal port, so that the neighbours see one known pin load and drive
buffer_ports -inputs -outputs
global_connect
global_placement -incremental -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_place.check_placement.rpt
estimate_parasitics -placement

global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/3_place.congestion.rpt
report_stage 3_place

save_stage 3_place
write_def $::env(RESULTS_DIR)/3_place.def
check_flow_rules 3_place {R0 MX}
