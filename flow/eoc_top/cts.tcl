source $::env(FLOW_DIR)/eoc_top/setup.tcl
source $::env(FLOW_DIR)/tree_reports.tcl
load_design $::env(RESULTS_DIR)/3_place.odb
read_constraints

# clk_tdc trunk and delay lines
source $::env(FLOW_DIR)/eoc_top/trunk.tcl
detailed_placement
global_connect

# clk_scan at the test mux
# clk_scan enters beside the test mux. The mux takes it through one buffer next
# to the pin, and a second buffer there starts the tree to the other muxes and
# the partitions' clk_scan pins. In shift mode the path in front of the mux is
# timed early at the top's registers and late at the partitions' clk_tdc pins,
# so it is kept as short as the pin allows.
set block [ord::get_db_block]
set scan_net [[$block findBTerm clk_scan] getNet]
set mux_input [[$block findInst u_tdc_clock_mux.u_cell] findITerm A1]
set scan_x [clock_pin_x $mux_input]
set scan_tree [clock_buffer clk_scan_spread sg13g2_buf_8 $scan_x [lindex $row_ys 1] $scan_net]
foreach iterm [$scan_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] != [$block findInst clk_scan_spread]} {
    $iterm disconnect
    $iterm connect $scan_tree
  }
}
$mux_input disconnect
$mux_input connect [clock_buffer clk_scan_mux sg13g2_buf_4 $scan_x [lindex $row_ys 0] $scan_net]
detailed_placement

# trees below the taps
# The tree builder works only on the nets listed, so the trunk and the lines
# stay as placed. Each counter group's gate and each tap's ungated registers
# get a tree of fanout 8, as do the other clocks from their muxes and
# clk_scan from its second buffer.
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
lappend tree_nets [$scan_tree getName]
# The clock gates below these nets, which the lines and muxes reach through the trees, get trees of
# their own first: a gate whose output net is not listed keeps its registers on that net alone, and a
# gate's tree built in the same call is not balanced against the rest (1.35 ns of clk_ser spread at the
# top with the 2.0 lane gates). Built first, the gates' trees are sinks with a known delay behind them.
set nested {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    set gated [[[$inst findITerm GCLK] getNet] getName]
    if {$gated ni $tree_nets} {
      lappend nested $gated
    }
  }
}
if {[llength $nested] > 0} {
  clock_tree_synthesis -clk_nets $nested -sink_clustering_size 8 {*}$::env(CTS_SKEW_ARGS) {*}[flow_setting CTS_BUFFER_ARGS]
}
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size 8 {*}$::env(CTS_SKEW_ARGS) {*}[flow_setting CTS_BUFFER_ARGS]
report_cts -out_file $::env(REPORTS_DIR)/4_cts.cts.rpt

# lines against the partitions
# The top's registers are the reference of every budget at the top, and the
# block's windows count from the mean of all its registers, nearly all of
# them in the partitions. The lines therefore put the top's registers at the
# partitions' own mean behind their clock pin at the slow corner, as the
# partition's views give it, where the late edges of the windows and the reset
# to the partitions bind. The arrivals here are derated late, the mean is not.
# The lines and the partitions' trees scale alike, so the fast corner then
# comes within about 0.02 ns as well.
set partition_mean {}
foreach line [split [string trim [read [set channel [open $::env(PARTITION_MEANS)]]]] "\n"] {
  lassign $line clock mean
  if {$clock eq "clk_tdc"} {
    set partition_mean $mean
  }
}
close $channel
if {$partition_mean eq ""} {
  error "no clk_tdc mean in $::env(PARTITION_MEANS)"
}
puts "partition register mean: $partition_mean ns behind the clock pin at the slow corner"
# LINE_AIM_LATE (ns, scripts/v2.mk) puts the top's registers later than that. The Gray budgets count
# from one of the top's registers, and with the 2.0 partition's lower mean count B missed its budget.
set aim_late [flow_setting LINE_AIM_LATE]
if {$aim_late eq ""} {
  set aim_late 0
}
set_propagated_clock [all_clocks]
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  if {[balance_delay_lines slow [expr {1.05 * $partition_mean + $aim_late}]] == 0} {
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
set_dont_touch [get_cells {clk_tdc_* clk_scan_*}]
set_dont_touch [get_nets {clk_tdc_* clk_scan_*}]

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
budgets_follow_wires

# timing repair
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/4_cts.check_placement.rpt
estimate_parasitics -placement

# net names
# A net named like a cell stops sign-off's netlist reader.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] != "NULL"} {
    error "net [$net getName] has the name of a cell"
  }
}

global_connect
report_stage 4_cts
report_clock_trees 4_cts
save_stage 4_cts
check_flow_rules 4_cts {R0}
