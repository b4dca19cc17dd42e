source $::env(FLOW_DIR)/eoc_top/setup.tcl
source $::env(FLOW_DIR)/tree_reports.tcl
load_design $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# antenna diodes at the partitions
# The partition's abstract carries no antenna values, so check_antennas cannot
# see the gates behind its inputs, nor count its outputs as drivers. Every
# partition input on the south edge and every cell input that a partition
# drives gets a diode beside it, in the band with its buffer where that is
# a port buffer. The north inputs come from their port buffers right above
# them and have no wire of ours to speak of.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set top_row [lindex [lsort -integer -unique [lmap row [$block getRows] {[$row getBBox] yMin}]] end]
set diodes 0
proc add_diode {net x y {group NULL}} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode antenna_partition_$::diodes]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$group != "NULL"} {
    $group addInst $inst
  }
  incr ::diodes
}
foreach partition [macros_of eoc_partition] {
  set south [[$partition getBBox] yMin]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal] && [[$iterm getBBox] yMin] == $south} {
      add_diode $net [[$iterm getBBox] xMin] $top_row
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {[$load isInputSignal] && ![[$cell getMaster] isBlock]} {
          add_diode $net {*}[$cell getLocation] [$cell getGroup]
        }
      }
    }
  }
}
puts "antenna: $diodes diodes at the partitions' pins and loads"
global_connect
detailed_placement
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/5_1_grt.diode_placement.rpt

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
repair_antennas -ratio_margin 30 -iterations 5
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/5_1_grt.antenna_placement.rpt
estimate_parasitics -global_routing

global_connect
report_stage 5_1_grt
report_clock_trees 5_1_grt
report_channel_usage 5_1_grt
save_stage 5_1_grt
check_flow_rules 5_1_grt {R0}
