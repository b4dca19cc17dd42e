source $::env(FLOW_DIR)/eoc_top/setup.tcl
load_design $::env(RESULTS_DIR)/2_floorplan.odb
read_constraints

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# chains follow the first placement; the lockup latches then find their rows
scan_stitch {sg13g2_sdf*} {32 33 34 35} sg13g2_dllrq_1 sg13g2_tiehi $::env(REPORTS_DIR)/scan_chains.tsv

# port buffers
# A buffer at every port that meets the top's own logic. Ports wired to a
# partition pin alone are buffered inside the partition, and the clock ports
# start their trees at the test muxes.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  if {[string match clk_* [$bterm getName]]} {
    continue
  }
  set on_block 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set on_block 1
    }
  }
  if {!$on_block} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_2 -buffer_name port_buffer -net_name port_net
  }
}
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
check_flow_rules 3_place {R0}
