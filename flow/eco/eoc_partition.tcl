# Functional ECO of the routed partition: the patch's cones on the released layout
source $::env(FLOW_DIR)/eoc_partition/setup.tcl
source $::env(FLOW_DIR)/tree_reports.tcl
foreach script {patch.tcl clocks.tcl stitch.tcl figures.tcl} {
  source $::env(FLOW_DIR)/eco/$script
}
set base $::env(ECO_BASE)
set reports $::env(REPORTS_DIR)
set ::eco_max_fanout 8
# A new flop takes an existing clock leaf only within this many microns of its driver;
# farther ones get a new leaf driver of their own
set ::eco_clock_reach 50
# The same for a new pin on a signal of the layout, and the setup slack in ns that
# such a signal must keep to take another load
set ::eco_data_reach 100
set ::eco_slack_margin 0.1
set ::eco_tap_nets [dict create]
set ::eco_clock_taps {}
set ::eco_clock_leaves {}
set ::eco_taps {}
set ::eco_new_cells [dict create]

load_design $base/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# released timing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/5_3_eco_$corner.spef
}
budgets_follow_wires
set before [corner_slacks]
set figures [dict create]
dict for {name value} $before {
  dict set figures ${name}_before_ns $value
}

set start [start_cells]
set snapshot [layout_snapshot]
set dead_before [dead_gates $start]
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  incr fillers [[$inst getMaster] isFiller]
}
remove_fillers
global_route -start_incremental

# patch
set patch [read_patch $::env(ECO_PATCH)]
set cells [create_patch $patch]
foreach inst $cells {
  dict set ::eco_new_cells [$inst getName] 1
}
place_patch $patch $cells
set states [lock_start_cells $start]
detailed_placement
set changed [connect_patch $patch]
set flops [lmap inst $cells {expr {[is_scan_flop $inst] ? $inst : [continue]}}]
set stitched [stitch_new_flops $flops]
global_connect

# design rules of the new nets
set marked [protect_start $start [lindex $snapshot 1]]
estimate_parasitics -placement
repair_design
detailed_placement

# route the touched nets
set touched [unroute_touched $snapshot]
global_route -end_incremental -allow_congestion
route_in_detail 5_3_eco

# timing repair on the extracted wires
# On placement estimates the start's own paths show misses that its extraction does not,
# and the repair, which may not touch them, then gives up on the new paths as well. So
# timing is repaired once the new nets are routed, and the nets it touches are routed again.
extract_routed 5_3_eco
set routed [layout_snapshot]
global_route -start_incremental
# Long new wires, such as the mask read-back chain's hops between the pairs, get
# repeaters, which the timing repair does not add on these paths
repair_design -max_wire_length 400
repair_timing -setup -setup_margin 0.03 {*}$::env(ECO_REPAIR_ARGS)
repair_timing -hold -hold_margin 0.05 {*}$::env(ECO_REPAIR_ARGS)
detailed_placement
check_placement -verbose -report_file_name $reports/5_3_eco.check_placement.rpt
release_start $marked
lappend touched {*}[unroute_touched $routed]
global_route -end_incremental -allow_congestion
route_in_detail 5_3_eco

# antennas and fillers
# The start cells stay locked until the fillers are back, so that the antenna repair's
# diodes find room without moving them.
repair_route_antennas 5_3_eco
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
unlock_start_cells $states
global_connect

extract_routed 5_3_eco
report_stage 5_3_eco
report_clock_trees 5_3_eco
save_stage 5_3_eco

# figures
set after [corner_slacks]
dict for {name value} $after {
  dict set figures ${name}_after_ns $value
}
set changes [cell_changes $start]
set placed_fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  incr placed_fillers [[$inst getMaster] isFiller]
}
set dead [lmap name [dead_gates $start] {expr {$name in $dead_before ? [continue] : $name}}]
dict set figures patch_cells [llength $cells]
dict set figures cells_added [llength [dict get $changes added]]
dict set figures cells_removed [llength [dict get $changes removed]]
dict set figures start_cells_moved [llength [dict get $changes moved]]
dict set figures start_cells_resized [llength [dict get $changes resized]]
dict set figures fillers_removed $fillers
dict set figures fillers_placed $placed_fillers
dict set figures nets_unrouted [llength [lsort -unique $touched]]
dict set figures pins_reconnected [llength $changed]
dict set figures flops_stitched [llength $stitched]
dict set figures tap_buffers [llength $::eco_taps]
dict set figures clock_leaf_drivers [llength $::eco_clock_leaves]
dict set figures gates_without_loads [llength $dead]
write_figures $reports/eco_figures.tsv $figures
write_list $reports/eco_cells.tsv "cell\tchange" [concat \
  [lmap name [dict get $changes added] {list $name added}] \
  [lmap name [dict get $changes removed] {list $name removed}] \
  [lmap name [dict get $changes moved] {list $name moved}] \
  [lmap name [dict get $changes resized] {list $name resized}] \
  [lmap name $dead {list $name "no load"}]]
write_list $reports/eco_scan.tsv "flop\tafter\tbefore" $stitched
write_list $reports/eco_clock_taps.tsv "flop\tleaf net\tdistance um" $::eco_clock_taps
write_list $reports/eco_taps.tsv "buffer\tnet\tload handed over" $::eco_taps
write_list $reports/eco_clock_leaves.tsv "driver\tcell\tinput net\tcopy of\tflops" $::eco_clock_leaves
trace_chains {0 1 2 3 4 5 6 7} $reports/scan_chains.tsv

check_flow_rules 5_3_eco {R0 MX}
check_routed 5_3_eco
foreach figure {cells_removed start_cells_moved start_cells_resized} {
  if {[dict get $figures $figure] > 0} {
    error "eco: $figure is [dict get $figures $figure], see $reports/eco_cells.tsv"
  }
}
