# Metal-only fix on a routed level: spare pins joined to the design by the fix table,
# with every cell where it stands and only the changed nets routed
set design $::env(DESIGN_NAME)
source $::env(FLOW_DIR)/$design/setup.tcl
source $::env(FLOW_DIR)/tree_reports.tcl
source $::env(FLOW_DIR)/eco/figures.tcl
source $::env(FLOW_DIR)/spare/spares.tcl
set base $::env(METAL_BASE)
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
set block [ord::get_db_block]

# fix table
set rows {}
set channel [open $::env(METAL_FIX)]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 3} {
    error "metal: fix table line '$line' is not instance, pin and net"
  }
  lappend rows $fields
}
close $channel

# The touched nets are those that gain or lose a pin; every other net keeps its wire
global_route -start_incremental
set touched [dict create]
set created {}
foreach row $rows {
  lassign $row inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst == "NULL"} {
    error "metal: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm == "NULL"} {
    error "metal: $inst_name has no pin $pin_name"
  }
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    if {![string match fix_* $net_name]} {
      error "metal: no net $net_name, and new nets are named fix_*"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    lappend created $net_name
  }
  set old [$iterm getNet]
  if {$old != "NULL"} {
    if {[$old getSigType] in {POWER GROUND}} {
      error "metal: $inst_name/$pin_name is on a supply"
    }
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

# A touched net that is left with one pin or none has nothing to route
set rerouted {}
set emptied {}
dict for {name net} $touched {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    lappend emptied $name
  } else {
    lappend rerouted $name
  }
}
puts "metal: [llength $rows] pins joined, [llength $created] new nets, [llength $rerouted] nets to route"

# Only the touched nets route. The rest are FIXED for the router and freed one by one
# where a new wire finds no way to a pin, clock nets never.
set clock_nets [routed_nets CLOCK]
set signal_nets [routed_nets SIGNAL]
set_wire_type [concat $clock_nets $signal_nets] FIXED
global_route -end_incremental
set freed {}
for {set round 0} {[catch {tee -quiet -variable router_log {route_in_detail 5_3_eco}} message]} {incr round} {
  set shut [regexp -all -inline {No access point for (\S+)/(\S+) } $router_log]
  if {$message ne "DRT-0073" || [llength $shut] == 0 || $round == 20} {
    error "metal: detailed routing failed ($message)"
  }
  set held [lmap net $signal_nets {expr {$net in $freed ? [continue] : $net}}]
  set near {}
  foreach {match inst_name pin_name} $shut {
    lappend near {*}[nets_near_pin $held $inst_name $pin_name 1.0]
    puts "metal: $inst_name/$pin_name shut in"
  }
  set near [lsort -unique $near]
  if {[llength $near] == 0} {
    error "metal: no signal net to free beside the shut-in pins"
  }
  set_wire_type $near ROUTED
  lappend freed {*}$near
}
set_wire_type [lmap net [concat $clock_nets $signal_nets] {expr {$net in $freed ? [continue] : $net}}] ROUTED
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
dict set figures pins_joined [llength $rows]
dict set figures nets_created [llength $created]
dict set figures nets_routed [llength $rerouted]
dict set figures nets_emptied [llength $emptied]
dict set figures signal_nets_freed [llength $freed]
dict set figures cells_added [llength [dict get $changes added]]
dict set figures cells_removed [llength [dict get $changes removed]]
dict set figures cells_moved [llength [dict get $changes moved]]
dict set figures cells_resized [llength [dict get $changes resized]]
write_figures $reports/metal_figures.tsv $figures
write_list $reports/metal_nets.tsv "net\tkind" [concat \
  [lmap name $rerouted {list $name [expr {$name in $created ? "new" : "changed"}]}] \
  [lmap name $emptied {list $name emptied}] \
  [lmap net $freed {list [$net getName] freed}]]

# Wire of the fix's nets by layer
set lengths [dict create]
foreach name $rerouted {
  set net [$block findNet $name]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths "$name\t$layer" $length
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [[$decoder getVia] getName] : [[$decoder getTechVia] getName]}]
      dict incr lengths "$name\tvia:$via" 1
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
write_list $reports/metal_wires.tsv "net\tlayer\tlength um or vias" [lmap key [dict keys $lengths] {
  set value [dict get $lengths $key]
  list $key [expr {[string match *via:* $key] ? $value : [format %.2f [expr {$value / double($dbu)}]]}]
}]

# The chains are those of the start
file copy -force $base/reports/scan_chains.tsv $reports/scan_chains.tsv

# New wires meet the antenna rule by their layers alone, since no diode can be added
dict set figures antenna_violations [check_antennas -report_file $reports/5_3_eco.antenna.rpt]
write_figures $reports/metal_figures.tsv $figures

check_flow_rules 5_3_eco {R0 MX}
check_routed 5_3_eco
if {[dict get $figures antenna_violations] > 0} {
  error "metal: [dict get $figures antenna_violations] antenna violations"
}
foreach figure {cells_added cells_removed cells_moved cells_resized} {
  if {[dict get $figures $figure] > 0} {
    error "metal: $figure is [dict get $figures $figure]"
  }
}
