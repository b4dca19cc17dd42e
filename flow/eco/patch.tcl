# Cones of the patched netlist brought into the routed layout

# Records of the patch file (scripts/eco_changes.py), by kind
proc read_patch {path} {
  set patch [dict create cell {} net {} pin {} endpoint {} port {}]
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    dict lappend patch [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel
  return $patch
}

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc split_pin {text} {
  set slash [string last / $text]
  return [list [string range $text 0 [expr {$slash - 1}]] [string range $text [expr {$slash + 1}] end]]
}

# Where a net's signal comes from: its driving instance or port, in database units
proc net_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# Nets that repeat a net through buffers and inverters, each with its parity (1 where
# inverted); with delays 1 also through the delay cells of hold repair
proc repeated_nets {net {delays 0}} {
  set found [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current parity
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match sg13g2_buf_* $master] || ($delays && [string match sg13g2_dlygate* $master])} {
        set output [[$inst findITerm X] getNet]
        set next $parity
      } elseif {[string match sg13g2_inv_* $master]} {
        set output [[$inst findITerm Y] getNet]
        set next [expr {1 - $parity}]
      } else {
        continue
      }
      if {$output != "NULL" && ![dict exists $seen [$output getName]]} {
        dict set seen [$output getName] 1
        lappend found [list $output $next]
        lappend queue [list $output $next]
      }
    }
  }
  return $found
}

# A net and the nets that repeat it in the same polarity. A port's own net is left out
# where a buffer follows it, since every port keeps its single buffer.
proc buffered_nets {net {delays 0}} {
  set found [lmap item [repeated_nets $net $delays] {expr {[lindex $item 1] ? [continue] : [lindex $item 0]}}]
  if {[llength [$net getBTerms]] > 0 && [llength $found] > 1} {
    set found [lrange $found 1 end]
  }
  return $found
}

# The net of a reference that leaves the patch: port:NAME, pin:CELL/PIN or old:NET
proc source_net {ref} {
  set block [ord::get_db_block]
  set kind [lindex [split $ref :] 0]
  set name [string range $ref [expr {[string length $kind] + 1}] end]
  switch -- $kind {
    port {
      set bterm [$block findBTerm $name]
      if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
        error "eco: no port net $name"
      }
      return [$bterm getNet]
    }
    pin {
      lassign [split_pin $name] cell pin
      set net [[[inst_of $cell] findITerm $pin] getNet]
      if {$net == "NULL"} {
        error "eco: $name has no net"
      }
      return $net
    }
    old {
      set net [$block findNet $name]
      if {$net == "NULL"} {
        error "eco: no net $name in the layout"
      }
      return $net
    }
    net {
      set net [$block findNet $name]
      if {$net == "NULL"} {
        error "eco: the patch names no net $name"
      }
      return $net
    }
  }
  error "eco: unknown reference $ref"
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Of the given nets, the one nearest to a place that can take another load. Where some
# already feed the given pin of registers (a reset or scan enable), only those count,
# since their arrival already suits that pin's hold check.
proc nearest_with_room {nets place limit {pin ""}} {
  if {$pin ne ""} {
    set feeding {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin && [[[$iterm getInst] getMaster] isSequential]} {
          lappend feeding $net
          break
        }
      }
    }
    if {[llength $feeding]} {
      set nets $feeding
    }
  }
  set best ""
  set best_distance ""
  foreach net $nets {
    if {[load_count $net] >= $limit} {
      continue
    }
    set from [net_place $net]
    if {$from eq ""} {
      continue
    }
    set gap [distance $from $place]
    if {$best eq "" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  return $best
}

# The net that a pin at a place takes for a reference: new nets as they are, the
# layout's signals from their nearest repeated copy with room for the load
proc resolve_ref {ref place {pin ""}} {
  if {[string match net:* $ref]} {
    return [source_net $ref]
  }
  set root [source_net $ref]
  set net [nearest_with_room [buffered_nets $root] $place $::eco_max_fanout $pin]
  if {$net eq ""} {
    set net [tap_net $root $place]
  }
  return $net
}

# Where every copy of a signal has its full fanout, the nearest copy hands one load to a
# new buffer, whose output then takes the new loads. The load with the most setup slack
# is handed over (a scan input where there is one), since it pays the buffer's delay.
proc tap_net {root place} {
  set block [ord::get_db_block]
  set net ""
  foreach member [buffered_nets $root] {
    if {[string match eco_* [$member getName]]} {
      continue
    }
    set from [net_place $member]
    if {$from ne "" && ($net eq "" || [distance $from $place] < $gap)} {
      set net $member
      set gap [distance $from $place]
    }
  }
  set moved ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [dict exists $::eco_new_cells [$inst getName]]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    set score [expr {[llength $pin] ? [get_property $pin slack_max] : 0.0}]
    if {$moved eq "" || $score > $best} {
      set moved $iterm
      set best $score
    }
  }
  if {$moved eq ""} {
    error "eco: [$net getName] has no load to hand to a new buffer"
  }
  set index [llength $::eco_taps]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] eco_tap_$index]
  set output [odb::dbNet_create $block eco_tap_net_$index]
  set load [$moved getInst]
  $buffer setLocation {*}[$load getLocation]
  $buffer setPlacementStatus PLACED
  $moved disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $moved connect $output
  dict set ::eco_new_cells [$buffer getName] 1
  lappend ::eco_taps [list [$buffer getName] [$net getName] "[$load getName]/[[$moved getMTerm] getName]"]
  return $output
}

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

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# New cells and nets, with the pins that join new nets; returns the new instances
proc create_patch {patch} {
  set block [ord::get_db_block]
  set cells {}
  foreach record [dict get $patch cell] {
    lassign $record name master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master == "NULL"} {
      error "eco: no cell $master_name"
    }
    if {[$block findInst $name] != "NULL"} {
      error "eco: the layout already has an instance $name"
    }
    lappend cells [odb::dbInst_create $block $master $name]
  }
  foreach record [dict get $patch net] {
    set name [lindex $record 0]
    if {[$block findNet $name] != "NULL" || [$block findInst $name] != "NULL"} {
      error "eco: the layout already has a net or instance named $name"
    }
    odb::dbNet_create $block $name
  }
  foreach record [dict get $patch pin] {
    lassign $record cell pin ref
    if {[string match net:* $ref]} {
      connect_pin [inst_of $cell] $pin [source_net $ref]
    }
  }
  return $cells
}

# Starting places: each new cell at the mean of the layout's cells and ports that it
# joins, and of its new neighbours, found by a few rounds of averaging
proc place_patch {patch cells} {
  set anchors [dict create]
  set neighbours [dict create]
  foreach record [dict get $patch pin] {
    lassign $record cell pin ref
    if {[string match net:* $ref] || [string match clock:* $ref]} {
      continue
    }
    # distribution trees such as the resets and scan_en pull no cell towards their root
    set root [source_net $ref]
    if {[llength [buffered_nets $root]] > 3} {
      continue
    }
    set from [net_place $root]
    if {$from ne ""} {
      dict lappend anchors $cell $from
    }
  }
  set targets {}
  foreach record [dict get $patch endpoint] {
    lassign $record cell pin ref
    lappend targets [list [[inst_of $cell] getLocation] $ref]
  }
  foreach record [dict get $patch port] {
    lassign $record port ref
    lappend targets [list [net_place [[[ord::get_db_block] findBTerm $port] getNet]] $ref]
  }
  foreach target $targets {
    lassign $target place ref
    if {![string match net:* $ref] || $place eq ""} {
      continue
    }
    foreach iterm [[source_net $ref] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend anchors [[$iterm getInst] getName] $place
      }
    }
  }
  foreach inst $cells {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] != $inst} {
          dict lappend neighbours $name [[$other getInst] getName]
        }
      }
    }
  }

  set places [dict create]
  set all {}
  foreach inst $cells {
    set name [$inst getName]
    if {[dict exists $anchors $name]} {
      dict set places $name [mean_place [dict get $anchors $name]]
      lappend all {*}[dict get $anchors $name]
    }
  }
  if {[llength $all] == 0} {
    error "eco: no new cell joins the layout"
  }
  set centre [mean_place $all]
  foreach inst $cells {
    if {![dict exists $places [$inst getName]]} {
      dict set places [$inst getName] $centre
    }
  }
  for {set round 0} {$round < 30} {incr round} {
    set next [dict create]
    foreach inst $cells {
      set name [$inst getName]
      set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
      if {[dict exists $neighbours $name]} {
        foreach other [dict get $neighbours $name] {
          if {[dict exists $places $other]} {
            lappend points [dict get $places $other]
          }
        }
      }
      dict set next $name [expr {[llength $points] ? [mean_place $points] : [dict get $places $name]}]
    }
    set places $next
  }
  foreach inst $cells {
    lassign [dict get $places [$inst getName]] x y
    $inst setOrient R0
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
}

proc mean_place {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# The pins that leave the patch, taken on nets near the placed cells; clock pins on the
# nearest leaf of their tree with room. Returns the changed pins of the layout's cells.
proc connect_patch {patch} {
  set block [ord::get_db_block]
  foreach record [dict get $patch pin] {
    lassign $record cell pin ref
    set inst [inst_of $cell]
    if {[string match net:* $ref]} {
      continue
    }
    if {[string match clock:* $ref]} {
      lassign [split $ref :] - edge
      set root [string range $ref [string length "clock:$edge:"] end]
      if {![string match port:* $root]} {
        set root pin:$root
      }
      set net [nearest_with_room [clock_leaves $root $edge] [$inst getLocation] $::eco_max_fanout]
      if {$net eq ""} {
        error "eco: no leaf of $root has room for [$inst getName]"
      }
      lappend ::eco_clock_taps [list [$inst getName] [$net getName] \
        [expr {[distance [net_place $net] [$inst getLocation]] / double([$block getDbUnitsPerMicron])}]]
    } else {
      set kind [expr {[[$inst getMaster] isSequential] && $pin ne "D" ? $pin : ""}]
      set net [resolve_ref $ref [$inst getLocation] $kind]
    }
    connect_pin $inst $pin $net
  }

  set changed {}
  foreach record [dict get $patch endpoint] {
    lassign $record cell pin ref
    set inst [inst_of $cell]
    set kind [expr {[[$inst getMaster] isSequential] && $pin ne "D" ? $pin : ""}]
    connect_pin $inst $pin [resolve_ref $ref [$inst getLocation] $kind]
    lappend changed "$cell/$pin"
  }
  foreach record [dict get $patch port] {
    lassign $record port ref
    set bterm [$block findBTerm $port]
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      error "eco: output $port has no port buffer to take the new signal"
    }
    connect_pin $buffer A [resolve_ref $ref [$buffer getLocation]]
    lappend changed "[$buffer getName]/A"
  }
  return $changed
}

# Gates of the layout whose output lost every load to the patch; they stay where they are
proc dead_gates {start_cells} {
  set dead {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start_cells [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        incr outputs
        if {[$iterm getNet] != "NULL"} {
          incr loads [load_count [$iterm getNet]]
        }
      }
    }
    if {$outputs > 0 && $loads == 0} {
      lappend dead [$inst getName]
    }
  }
  return $dead
}
