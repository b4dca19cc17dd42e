# Clock pins of new flops on the layout's own clock trees

# Leaf nets of a clock below its root (a port, mux or gate) in one polarity (rise or
# fall at the root), those whose loads are register clock pins
proc clock_leaves {root edge} {
  set leaves {}
  foreach item [repeated_nets [source_net $root]] {
    lassign $item net parity
    if {$parity != ($edge eq "fall")} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Each flop takes the nearest leaf with room within the reach. The rest are grouped by
# place, up to a full leaf a group, and each group gets a new leaf driver: a copy of
# the nearest leaf's driver on a net of the same depth in the tree (its own parent where
# that has room), so that the new leaf's latency is close to its neighbours'.
proc hang_clock_pins {root edge flops} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::eco_clock_reach * $dbu}]
  set leaves [clock_leaves $root $edge]
  set waiting {}
  foreach flop $flops {
    set place [$flop getLocation]
    set net [nearest_with_room $leaves $place $::eco_max_fanout]
    if {$net eq "" || [distance [net_place $net] $place] > $reach} {
      lappend waiting $flop
      continue
    }
    connect_pin $flop CLK $net
    lappend ::eco_clock_taps [list [$flop getName] [$net getName] [format %.1f [expr {[distance [net_place $net] $place] / double($dbu)}]]]
  }

  set depths [dict create]
  foreach item [repeated_nets [source_net $root]] {
    dict set depths [[lindex $item 0] getName] [lindex $item 2]
  }
  while {[llength $waiting]} {
    set first [lindex $waiting 0]
    set group [lrange [lsort -command [list by_distance [$first getLocation]] $waiting] 0 [expr {$::eco_max_fanout - 1}]]
    set waiting [lmap flop $waiting {expr {$flop in $group ? [continue] : $flop}}]
    set centre [mean_place [lmap flop $group {$flop getLocation}]]

    set model ""
    foreach leaf $leaves {
      if {$model eq "" || [distance [net_place $leaf] $centre] < $gap} {
        set model $leaf
        set gap [distance [net_place $leaf] $centre]
      }
    }
    set driver [driver_of $model]
    if {$driver eq "" || [$driver getInst] eq "" || [llength [$model getBTerms]]} {
      error "eco: $root has no leaf driver to copy for [[lindex $group 0] getName]"
    }
    set cell [$driver getInst]
    set input [lindex [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set parent [$input getNet]
    set level [dict get $depths [$parent getName]]
    set candidates [lmap name [dict keys $depths] {
      expr {[dict get $depths $name] == $level ? [$block findNet $name] : [continue]}
    }]
    set candidates [lmap net $candidates {expr {[clock_level_net $net] ? $net : [continue]}}]
    set feed [expr {[load_count $parent] < $::eco_max_fanout ? $parent : [nearest_with_room $candidates $centre $::eco_max_fanout]}]
    if {$feed eq ""} {
      error "eco: no net of $root at the level of [$parent getName] has room for a new leaf"
    }

    set index [llength $::eco_clock_leaves]
    set buffer [odb::dbInst_create $block [$cell getMaster] eco_clock_$index]
    set leaf [odb::dbNet_create $block eco_clock_net_$index]
    [$buffer findITerm [[$input getMTerm] getName]] connect $feed
    [$buffer findITerm [[$driver getMTerm] getName]] connect $leaf
    lassign $centre x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    dict set ::eco_new_cells [$buffer getName] 1
    foreach flop $group {
      connect_pin $flop CLK $leaf
      lappend ::eco_clock_taps [list [$flop getName] [$leaf getName] [format %.1f [expr {[distance $centre [$flop getLocation]] / double($dbu)}]]]
    }
    lappend ::eco_clock_leaves [list [$buffer getName] [[$cell getMaster] getName] [$feed getName] [$cell getName] [llength $group]]
    lappend leaves $leaf
  }
}

# A net of a clock tree that drives only buffers and inverters of the tree
proc clock_level_net {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

proc by_distance {place a b} {
  return [expr {[distance [$a getLocation] $place] - [distance [$b getLocation] $place]}]
}
