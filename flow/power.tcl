# Power recovery on a routed level: cells with slack to spare go down in size, and the nets of the
# cells that changed are routed again
set design $::env(DESIGN_NAME)
source $::env(FLOW_DIR)/$design/setup.tcl
source $::env(FLOW_DIR)/tree_reports.tcl
source $::env(FLOW_DIR)/eco/figures.tcl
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
set kept [lsort -unique $kept]
set marked [lmap name $kept {expr {[[[ord::get_db_block] findInst $name] isDoNotTouch] ? [continue] : $name}}]
set_dont_touch [get_cells $kept]
puts "power: [llength $kept] clock and spare cells kept"

# paths near their margins
# The recovery's setup margin is the slack that it leaves every end, and it gives away all above it
# (with a margin above the worst end it repairs instead, and takes the lot back). Every cell on a net
# of the worst paths into ends with under 0.1 ns of setup or 0.2 ns of hold slack is therefore kept as
# it is, so that those nets keep their wires too, and so is every cell that drives an SRAM. Sign-off
# reads the Gray outputs at the slow corner up to 0.015 ns tighter than the flow, and the hold into the
# SRAMs at the fast corner moves by up to 0.015 ns when the wires beside them are routed again.
set guarded {}
foreach {delay limit} {max 0.1 min 0.2} {
  foreach path [find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 100000 -endpoint_path_count 8] {
    foreach point [get_property $path points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      foreach pin [expr {[llength $net] ? [get_pins -quiet -of_objects $net] : {}}] {
        lappend guarded [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
}
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      lappend guarded [get_full_name [get_cells -of_objects $driver]]
    }
  }
}
set guarded [lsort -unique $guarded]
lappend marked {*}[lmap name $guarded {expr {[[[ord::get_db_block] findInst $name] isDoNotTouch] ? [continue] : $name}}]
set_dont_touch [get_cells $guarded]
puts "power: [llength $guarded] cells on paths near their margins kept"

# recovery
# Hold is repaired only where the smaller cells broke it, since the repair's own padding for coupling
# adds buffers that the extracted wires do not need.
set before [layout_snapshot]
set start [start_cells]
remove_fillers
repair_timing -recover_power 100 -setup_margin 0.02
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.05 -hold_missed_only

# The marks go again, so that the saved layout carries only the spares' own
unset_dont_touch [get_cells [lsort -unique $marked]]

# hold cells before the top's output buffers
# At the top the ECO round's buffer removal refuses a hold delay cell that feeds a port buffer.
# Flat timing counts the pass-through outputs from the block's mean register, about 0.17 ns before
# the top's own registers from which the top's budgets count at the slow corner, and bm_out[4] missed
# its late edge there by 0.019 ns behind such a cell, which took 0.71 ns of it. After the recovery,
# each such cell on a path into an output with under 0.3 ns of setup slack goes down to the smallest
# buffer, and back again where that would leave under 0.1 ns of hold slack in either mode.
if {$design eq "eoc_top"} {
  set hold_cells {}
  foreach path [find_timing_paths -path_delay max -to [all_outputs] -slack_max 0.3 -group_path_count 100000] {
    foreach point [get_property $path points] {
      if {[regexp {^(hold\d+)/X$} [get_full_name [get_property $point pin]] -> name]} {
        lappend hold_cells $name
      }
    }
  }
  set swapped 0
  foreach name [lsort -unique $hold_cells] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![string match sg13g2_dlygate* $master]} {
      continue
    }
    set setup [get_property [get_pins $name/X] slack_max]
    replace_cell $cell sg13g2_buf_1
    set hold [get_property [get_pins $name/X] slack_min]
    if {$hold < 0.1} {
      replace_cell $cell $master
      puts [format "power: %s stays %s, hold slack %.3f ns as sg13g2_buf_1" $name $master $hold]
    } else {
      incr swapped
      puts [format "power: %s from %s to sg13g2_buf_1: setup slack %.3f ns to %.3f ns, hold slack %.3f ns" \
        $name $master $setup [get_property [get_pins $name/X] slack_max] $hold]
    }
  }
  puts "power: $swapped hold cells before output buffers down to sg13g2_buf_1"

  # count A's port buffers
  # The top's budgets for count A count from its own registers, which the lines set after the
  # partitions' mean register, so a bit that leaves its partition early can miss its hold at the top's
  # pin at the fast corner although the partition meets its own budget (-0.008 ns at gray_a[43]). Such
  # a port buffer becomes sg13g2_dlygate4sd1_1, 0.05 ns slower at the fast corner and 0.12 ns at the
  # slow one, where it has under 0.03 ns of hold slack and stays back where it would leave under
  # 0.05 ns of setup slack.
  set slowed 0
  foreach port [get_ports gray_a*] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "power: [get_full_name $port] has no single driver"
    }
    set cell [get_cells -of_objects $driver]
    set hold [get_property $driver slack_min]
    if {[get_property $cell ref_name] ne "sg13g2_buf_1" || $hold >= 0.03} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set setup [get_property $driver slack_max]
    replace_cell $cell sg13g2_dlygate4sd1_1
    if {[get_property $driver slack_max] < 0.05} {
      replace_cell $cell sg13g2_buf_1
      puts [format "power: %s stays sg13g2_buf_1, hold slack %.3f ns" [get_full_name $cell] $hold]
    } else {
      incr slowed
      puts [format "power: %s at %s to sg13g2_dlygate4sd1_1: hold slack %.3f ns to %.3f ns, setup slack %.3f ns to %.3f ns" \
        [get_full_name $cell] [get_full_name $port] $hold [get_property $driver slack_min] $setup \
        [get_property $driver slack_max]]
    }
    $inst setDoNotTouch $touch
  }
  puts "power: $slowed port buffers of count A slowed"
}

# Every cell that kept its size keeps its place, so that only the resized cells and their nets move
set resized [dict get [cell_changes $start] resized]
set states [lock_start_cells [dict remove $start {*}$resized]]
detailed_placement
unlock_start_cells $states
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/5_4_power.check_placement.rpt
unroute_touched $before
set changes [cell_changes $start]
set figures [open $::env(REPORTS_DIR)/5_4_power.cells.rpt w]
foreach kind {resized added removed moved} {
  puts $figures "$kind [llength [dict get $changes $kind]]"
  puts "power: [llength [dict get $changes $kind]] cells $kind"
}
close $figures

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
