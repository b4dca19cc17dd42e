# Power recovery on a routed level: cells with slack to spare go down in size, and the nets of the
# cells that changed are routed again
set design $::env(DESIGN_NAME)
source $::env(FLOW_DIR)/$design/setup.tcl
source $::env(FLOW_DIR)/tree_reports.tcl
load_design $::env(RESULTS_DIR)/5_3_eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco_$corner.spef
}
budgets_follow_wires

# cells kept as they are
# The tree's buffers, gates and muxes keep the latencies that the top's lines and the clock plan
# are set to, and the spares keep their types for a later fix.
set kept {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend kept [[$iterm getInst] getName]
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend kept [$inst getName]
  }
}
set_dont_touch [get_cells [lsort -unique $kept]]
puts "power: [llength [lsort -unique $kept]] clock and spare cells kept"

# recovery
set before [layout_snapshot]
remove_fillers
# Recovery spends the setup slack above the margin, which the ECO round leaves at 0.02 to 0.03 ns on
# the worst ends. Hold is repaired only where the smaller cells broke it, since the repair's own padding
# for coupling adds buffers that the extracted wires do not need.
repair_timing -recover_power 100 -setup_margin 0.02
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.05 -hold_missed_only
detailed_placement
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/5_4_power.check_placement.rpt
unroute_touched $before

# route the touched nets
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
global_route -allow_congestion
route_in_detail 5_4_power
repair_route_antennas 5_4_power

extract_routed 5_4_power
report_stage 5_4_power
report_clock_trees 5_4_power
save_stage 5_4_power
check_flow_rules 5_4_power [expr {$design eq "eoc_top" ? {R0} : {R0 MX}}]
check_routed 5_4_power
