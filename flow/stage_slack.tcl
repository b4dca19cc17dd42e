# Worst setup and hold slack of one saved stage at each corner, a row of reports/stage_slack.tsv: placement
# estimates up to the tree, global routes at global routing, and the stage's own extraction once routed
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/setup.tcl
source $::env(FLOW_DIR)/eco/figures.tcl
set stage $::env(SLACK_STAGE)
load_design $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_constraints
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
switch $stage {
  3_place - 4_cts {
    estimate_parasitics -placement
  }
  5_1_grt {
    estimate_parasitics -global_routing
  }
  default {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/${stage}_$corner.spef
    }
  }
}
budgets_follow_wires
set slacks [corner_slacks]
set table [open $::env(REPORTS_DIR)/stage_slack.tsv a]
puts $table [join [list $stage {*}[lmap key {setup_slow setup_fast hold_slow hold_fast} {dict get $slacks $key}]] "\t"]
close $table
puts "slack: $stage $slacks"
