# Checks that stop the flow: unbounded endpoints, illegal macros, open supplies

# Endpoints that check_setup calls unconstrained and that no set_max_delay bounds either
proc unbounded_endpoints {report} {
  check_setup -unconstrained_endpoints -verbose > $report.raw
  set unbounded {}
  set channel [open $report.raw]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $name]
    }
    set bounded 0
    foreach path [find_timing_paths -to $pins -path_delay max -group_path_count 1] {
      if {[get_property $path slack] < 1e20} {
        set bounded 1
      }
    }
    if {!$bounded} {
      lappend unbounded $name
    }
  }
  close $channel
  file delete $report.raw
  return $unbounded
}

# Each macro fixed, inside the core, on the manufacturing grid, in an allowed
# orientation, and clear of every other macro
proc illegal_macros {orientations} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[lsearch $orientations [$inst getOrient]] < 0} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other != $inst && [string compare $name [$other getName]] < 0
          && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  return $faults
}

# Supply pins of every instance on the supply nets, and each supply net one connected grid
proc open_supplies {floorplanning} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {[lsearch {POWER GROUND} $type] >= 0 && [$iterm getNet] == "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is open"
      }
    }
  }
  foreach net {VDD VSS} {
    set options [expr {$floorplanning ? "-floorplanning" : ""}]
    if {[catch {check_power_grid -net $net {*}$options -error_file $::env(REPORTS_DIR)/grid_$net.rpt} message]} {
      lappend faults "grid $net: $message"
    }
  }
  return $faults
}

# Writes STAGE.checks.rpt and stops with an error if any check fails. Endpoints
# are judged once the scan chains are stitched, as open scan inputs count as
# unconstrained before.
proc check_flow_rules {stage orientations} {
  set report $::env(REPORTS_DIR)/$stage.checks.rpt
  set floorplanning [expr {$stage == "2_floorplan"}]
  set faults {}
  foreach fault [illegal_macros $orientations] {
    lappend faults "macro: $fault"
  }
  foreach fault [open_supplies $floorplanning] {
    lappend faults "supply: $fault"
  }
  foreach endpoint [expr {$floorplanning ? "" : [unbounded_endpoints $report]}] {
    lappend faults "unconstrained: $endpoint"
  }
  set channel [open $report w]
  puts $channel [join $faults "\n"]
  close $channel
  puts "checks: [llength $faults] faults, see $report"
  if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
      puts "  $fault"
    }
    error "flow checks failed at $stage"
  }
}
