# Spare clusters on a routed level: placed in filler space with every start cell
# locked, tied, and only their tie nets routed
set design $::env(DESIGN_NAME)
source $::env(FLOW_DIR)/$design/setup.tcl
source $::env(FLOW_DIR)/tree_reports.tcl
source $::env(FLOW_DIR)/eco/figures.tcl
source $::env(FLOW_DIR)/spare/spares.tcl
set base $::env(SPARE_BASE)
set reports $::env(REPORTS_DIR)

load_design $base/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# start timing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/5_3_eco_$corner.spef
}
budgets_follow_wires
set figures [dict create]
dict for {name value} [corner_slacks] {
  dict set figures ${name}_before_ns $value
}

set start [start_cells]
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  incr fillers [[$inst getMaster] isFiller]
}
remove_fillers
global_route -start_incremental

# clusters: spares first, then their ties beside them
set clusters [read_clusters $::env(SPARE_CLUSTERS)]
set states [lock_start_cells $start]
set blockages [block_clock_metal2 $clusters 80]
set spares {}
foreach row $clusters {
  lassign $row cluster region x y
  dict set spares $cluster [create_cluster $cluster $x $y]
}
detailed_placement
set ties {}
dict for {cluster cluster_spares} $spares {
  foreach inst $cluster_spares {
    $inst setPlacementStatus LOCKED
  }
  dict set ties $cluster [create_ties $cluster $cluster_spares]
}
detailed_placement
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
set cells {}
set nets {}
dict for {cluster cluster_ties} $ties {
  lappend cells {*}[dict get $spares $cluster] {*}[lmap entry $cluster_ties {lindex $entry 0}]
  lappend nets {*}[tie_cluster $cluster_ties]
}
foreach inst $cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/5_3_eco.check_placement.rpt
global_connect

# tie nets, with every start net held as it is
# A spare pin that the held wires shut in frees the signal nets beside it, which the
# router may then move; clock nets are never freed.
set clock_nets [routed_nets CLOCK]
set signal_nets [routed_nets SIGNAL]
set_wire_type [concat $clock_nets $signal_nets] FIXED
global_route -end_incremental
set freed {}
for {set round 0} {[catch {tee -quiet -variable router_log {route_in_detail 5_3_eco}} message]} {incr round} {
  set shut [regexp -all -inline {No access point for (\S+)/(\S+) } $router_log]
  if {$message ne "DRT-0073" || [llength $shut] == 0 || $round == 20} {
    error "spares: detailed routing failed ($message)"
  }
  set held [lmap net $signal_nets {expr {$net in $freed ? [continue] : $net}}]
  set near {}
  foreach {match inst_name pin_name} $shut {
    lappend near {*}[nets_near_pin $held $inst_name $pin_name 1.0]
    puts "spares: $inst_name/$pin_name shut in"
  }
  set near [lsort -unique $near]
  if {[llength $near] == 0} {
    error "spares: no signal net to free beside the shut-in pins"
  }
  set_wire_type $near ROUTED
  lappend freed {*}$near
}
set_wire_type [lmap net [concat $clock_nets $signal_nets] {expr {$net in $freed ? [continue] : $net}}] ROUTED
dict set figures signal_nets_freed [llength $freed]
write_list $reports/spare_freed_nets.tsv "net" [lmap net $freed {list [$net getName]}]

# fillers back around the spares
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
unlock_start_cells $states
global_connect

extract_routed 5_3_eco
report_stage 5_3_eco
report_clock_trees 5_3_eco
save_stage 5_3_eco

# figures
dict for {name value} [corner_slacks] {
  dict set figures ${name}_after_ns $value
}
set changes [cell_changes $start]
set placed_fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  incr placed_fillers [[$inst getMaster] isFiller]
}
dict set figures clusters [llength $clusters]
dict set figures spare_cells [llength $cells]
dict set figures tie_nets [llength $nets]
dict set figures cells_added [llength [dict get $changes added]]
dict set figures cells_removed [llength [dict get $changes removed]]
dict set figures start_cells_moved [llength [dict get $changes moved]]
dict set figures start_cells_resized [llength [dict get $changes resized]]
dict set figures fillers_removed $fillers
dict set figures fillers_placed $placed_fillers
write_figures $reports/spare_figures.tsv $figures
set rows {}
foreach inst $cells {
  set box [$inst getBBox]
  lappend rows [list [$inst getName] [[$inst getMaster] getName] \
    [format %.2f [expr {[$box xMin] / 1000.0}]] [format %.2f [expr {[$box yMin] / 1000.0}]]]
}
write_list $reports/spare_cells.tsv "cell\tmaster\tx um\ty um" $rows

# The chains are those of the start
file copy -force $base/reports/scan_chains.tsv $reports/scan_chains.tsv

check_flow_rules 5_3_eco {R0 MX}
check_routed 5_3_eco
foreach figure {cells_removed start_cells_moved start_cells_resized} {
  if {[dict get $figures $figure] > 0} {
    error "spares: $figure is [dict get $figures $figure]"
  }
}
