source $::env(FLOW_DIR)/eoc_top/setup.tcl
source $::env(FLOW_DIR)/tree_reports.tcl
load_design $::env(RESULTS_DIR)/3_place.odb
read_constraints

# clk_tdc trunk and delay lines
source $::env(FLOW_DIR)/eoc_top/trunk.tcl
detailed_placement
global_connect

# trees below the taps
# The tree builder works only on the nets listed, so the trunk and the lines
# stay as placed. Each counter group's gate and each tap's ungated registers
# get a tree of fanout 8, as do the other clocks from their muxes and
# clk_scan from its port.
set tree_nets {}
dict for {name line} $delay_lines {
  set end [dict get $line end]
  lappend tree_nets [$end getName]
  foreach iterm [$end getITerms] {
    if {[string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
      lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
  }
}
foreach mux {u_ser_clock_mux.u_cell u_ring_clock_mux.u_cell} {
  lappend tree_nets [[[[[ord::get_db_block] findInst $mux] findITerm X] getNet] getName]
}
lappend tree_nets [[[[ord::get_db_block] findBTerm clk_scan] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size 8 {*}$::env(CTS_SKEW_ARGS)
report_cts -out_file $::env(REPORTS_DIR)/4_cts.cts.rpt

# lines to the plan
# Each line gains or loses buffers until the mean latency of its registers at
# the slow corner lies within half a buffer of the plan.
set_propagated_clock [all_clocks]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  if {[balance_delay_lines $::env(FLOW_DIR)/clock_plan.csv] == 0} {
    break
  }
  detailed_placement
  global_connect
}
add_scan_lines
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  if {[balance_scan_lines] == 0} {
    break
  }
  detailed_placement
  global_connect
}
set_dont_touch [get_cells {clk_tdc_* clk_scan_line_*}]
set_dont_touch [get_nets {clk_tdc_* clk_scan_line_*}]

# ports on the partitions' own pins
# The column and Gray ports lie on the partitions' pins and have no wire of
# their own. A repair buffer on one of them would stand in the spine, 1.2 mm
# away, so these nets are kept as they are.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  if {[[[[lindex [$net getITerms] 0] getInst] getMaster] isBlock]} {
    $net setDoNotTouch 1
  }
}

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/4_cts.check_placement.rpt
estimate_parasitics -placement

global_connect
report_stage 4_cts
report_clock_trees 4_cts
save_stage 4_cts
check_flow_rules 4_cts {R0}
