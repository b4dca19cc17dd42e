source $::env(FLOW_DIR)/eoc_partition/setup.tcl
source $::env(FLOW_DIR)/tree_reports.tcl
load_design $::env(RESULTS_DIR)/3_place.odb
read_constraints

# clock trees
# The library limits every net to a fanout of 8, clock nets too, so a leaf
# cluster takes 8 sinks at most.
clock_tree_synthesis -sink_clustering_size 8 {*}$::env(CTS_SKEW_ARGS)
report_cts -out_file $::env(REPORTS_DIR)/4_cts.cts.rpt

# request synchronizers one level up the tree
# col_req has 0.75 ns into the first stage in functional mode, and in shift
# mode the tester may change it right at the mean clock edge. Taking the
# first stage's clock from the input of its leaf buffer puts it about 0.1 ns
# (fast) to 0.2 ns (slow) ahead of the mean, within the 0.3 ns that port
# registers may stand off it, and gives that hold check the margin that the
# bound leaves no room to pad.
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *u_column.u_request_sync.stage1* [$inst getName]]} {
    continue
  }
  # Up past one buffer, or past two inverters, so that the edge keeps its sense
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set inversions 0
  while {1} {
    set driver [tree_driver $net]
    set master [[$driver getMaster] getName]
    if {![string match clkbuf_* [$driver getName]] || ![regexp {^sg13g2_(buf|inv)_} $master]} {
      error "[$inst getName]: [$driver getName] is not a buffer or inverter of the tree"
    }
    set net [[$driver findITerm A] getNet]
    if {[string match *inv* $master]} {
      incr inversions
      if {$inversions == 2} {
        break
      }
    } elseif {$inversions == 0} {
      break
    }
  }
  $clock_pin disconnect
  $clock_pin connect $net
  incr moved
}
puts "request synchronizers: $moved first stages one level up the tree"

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
