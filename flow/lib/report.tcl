# Stage figures: slack per clock, area, outline, congestion

proc clock_slack {clock} {
  set worst ""
  set total 0.0
  foreach path [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst == ""} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total]
}

# Cells and macros over the core, as the placer reports it, and standard cells over the rows
proc design_utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set size [expr {[$master getWidth] * double([$master getHeight])}]
    set area [expr {$area + $size}]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + $size}]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy])}]
  return [list [expr {$area / $dbu / $dbu}] [expr {100.0 * $area / $core_area}] \
    [expr {$cell_area / $dbu / $dbu}] [expr {100.0 * $cell_area / $row_area}]]
}

# Writes NAME.metrics (one figure a line) and prints the same figures
proc report_stage {name} {
  set reports $::env(REPORTS_DIR)
  set figures [dict create stage $name]

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  dict set figures die_width_um [format %.2f [expr {[$die dx] / double($dbu)}]]
  dict set figures die_height_um [format %.2f [expr {[$die dy] / double($dbu)}]]
  lassign [design_utilization] area utilization cell_area row_utilization
  dict set figures area_um2 [format %.0f $area]
  dict set figures utilization_pct [format %.1f $utilization]
  dict set figures std_cell_area_um2 [format %.0f $cell_area]
  dict set figures row_utilization_pct [format %.1f $row_utilization]
  dict set figures instances [llength [$block getInsts]]

  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    lassign [clock_slack $clock_name] worst total
    if {$worst == ""} {
      continue
    }
    dict set figures wns_${clock_name}_ns [format %.3f $worst]
    dict set figures tns_${clock_name}_ns [format %.3f $total]
  }
  dict set figures wns_ns [format %.3f [sta::worst_slack -max]]
  dict set figures tns_ns [format %.3f [sta::total_negative_slack -max]]
  dict set figures hold_ns [format %.3f [sta::worst_slack -min]]

  report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 3 > $reports/$name.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/$name.hold.rpt
  check_setup -verbose > $reports/$name.check_setup.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.electrical.rpt

  set channel [open $reports/$name.metrics w]
  dict for {key value} $figures {
    puts $channel "$key $value"
    puts "figure: $key $value"
  }
  close $channel
}
