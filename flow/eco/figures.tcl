# Figures of an ECO against the layout it started from

proc corner_slacks {} {
  set slacks [dict create]
  foreach corner $::env(CORNERS) {
    dict set slacks setup_$corner [format %.3f [sta::worst_slack -max -scene $corner]]
    dict set slacks hold_$corner [format %.3f [sta::worst_slack -min -scene $corner]]
  }
  return $slacks
}

# Place, orientation and cell of every instance but the fillers
proc start_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isFiller]} {
      dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
  }
  return $cells
}

# Instances added, removed, moved or given another cell since the start, fillers aside
proc cell_changes {start} {
  set added {}
  set seen [dict create]
  set moved {}
  set resized {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $start $name]} {
      lappend added $name
      continue
    }
    dict set seen $name 1
    lassign [dict get $start $name] location orient master
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      lappend moved $name
    }
    if {$master ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
  }
  set removed [lmap name [dict keys $start] {expr {[dict exists $seen $name] ? [continue] : $name}}]
  return [dict create added $added removed $removed moved $moved resized $resized]
}

# Holds every start cell in place for the placer and the repairs; returns their former states
proc lock_start_cells {start} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
      dict set states $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  return $states
}

proc unlock_start_cells {states} {
  set block [ord::get_db_block]
  dict for {name status} $states {
    [$block findInst $name] setPlacementStatus $status
  }
}

# Repairs may change only what the patch brought: every start cell and every net of the
# start (start_nets, a dict by name) is set dont_touch. Returns what was marked, for release_start.
proc protect_start {start start_nets} {
  set block [ord::get_db_block]
  set marked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend marked $inst
    }
  }
  foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend marked $net
    }
  }
  return $marked
}

proc release_start {marked} {
  foreach object $marked {
    $object setDoNotTouch 0
  }
}

proc write_figures {path figures} {
  set channel [open $path w]
  dict for {name value} $figures {
    puts $channel "$name\t$value"
    puts "eco figure: $name $value"
  }
  close $channel
}

proc write_list {path header rows} {
  set channel [open $path w]
  puts $channel $header
  foreach row $rows {
    puts $channel [join $row "\t"]
  }
  close $channel
}
