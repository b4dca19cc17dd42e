# Detailed routing and its checks

proc route_in_detail {stage} {
  detailed_route -output_drc $::env(REPORTS_DIR)/$stage.drc.rpt \
    -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
}

# Rounds of diodes and rerouting until the router's own check is clean
proc repair_route_antennas {stage} {
  for {set round 0} {$round < 3} {incr round} {
    if {[check_antennas -report_file $::env(REPORTS_DIR)/$stage.antenna.rpt] == 0} {
      return
    }
    repair_antennas -ratio_margin 10
    detailed_placement
    global_connect
    route_in_detail $stage
  }
  check_antennas -report_file $::env(REPORTS_DIR)/$stage.antenna.rpt
}

# A net without wire is still connected where all its pin shapes overlap, as
# where a port lies on a partition's pin of the same net
proc pins_meet {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set first [lindex $boxes 0]
  foreach box [lrange $boxes 1 end] {
    if {[$box xMax] < [$first xMin] || [$first xMax] < [$box xMin]
        || [$box yMax] < [$first yMin] || [$first yMax] < [$box yMin]} {
      return 0
    }
  }
  return 1
}

# Router violations, nets without wires and antenna violations, written to
# STAGE.routed.rpt; any of them stops the flow
proc check_routed {stage} {
  set faults {}
  set violations 0
  set drc $::env(REPORTS_DIR)/$stage.drc.rpt
  if {[file exists $drc]} {
    set channel [open $drc]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  if {$violations > 0} {
    lappend faults "$violations router violations, see $drc"
  }
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] == "NULL" && ![pins_meet $net]} {
      incr unrouted
      lappend faults "unrouted: [$net getName]"
    }
  }
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/$stage.antenna.rpt]
  if {$antennas > 0} {
    lappend faults "$antennas nets break the antenna rule"
  }
  set metrics [open $::env(REPORTS_DIR)/$stage.metrics a]
  puts $metrics "router_violations $violations"
  puts $metrics "unrouted_nets $unrouted"
  puts $metrics "antenna_nets $antennas"
  close $metrics
  set channel [open $::env(REPORTS_DIR)/$stage.routed.rpt w]
  puts $channel [join $faults "\n"]
  close $channel
  puts "routed: $violations router violations, $unrouted unrouted nets, $antennas antenna nets"
  if {[llength $faults] > 0} {
    error "routing checks failed at $stage"
  }
}

# Parasitics of the routed wires at every corner. The extraction rules are
# nominal, so the slow corner takes their capacitance times 1.12 and the fast
# one times 0.88, as sign-off does, by the capacitance unit of its SPEF.
# Vias take the kit's resistance (20 ohm a cut on Via1 to Via4), not the
# platform's setting for estimates, which is a tenth of that.
proc extract_routed {stage} {
  dict for {name ohms} $::kit_cut_resistance {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/$stage.spef
  write_spef $spef
  set channel [open $spef]
  set text [read $channel]
  close $channel
  foreach corner $::env(CORNERS) {
    set scale [dict get {slow 1.12 fast 0.88 typ 1} $corner]
    set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    if {$scaled eq $text && $scale != 1} {
      error "$spef has no capacitance unit of 1 PF to scale"
    }
    set corner_spef $::env(RESULTS_DIR)/${stage}_$corner.spef
    set channel [open $corner_spef w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $corner_spef
  }
  budgets_follow_wires
}

# Where each instance stands and which pins each net has, to find the nets that
# a repair has touched
proc layout_snapshot {} {
  set places [dict create]
  set pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return [list $places $pins]
}

# Drops the wires of every signal net whose pins moved, changed or are new,
# so that the next detailed route connects them again
proc unroute_touched {before} {
  lassign $before places pins
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set names {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [$inst getName]/[[$iterm getMTerm] getName]
      set place [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
      if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] != $place} {
        set moved 1
      }
    }
    if {$moved || ![dict exists $pins $name] || [dict get $pins $name] != [lsort $names]} {
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend touched $name
    }
  }
  puts "eco: [llength $touched] nets to route again"
  return $touched
}
