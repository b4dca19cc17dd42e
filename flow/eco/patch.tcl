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
      # an SRAM's pin, not its far corner
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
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
# inverted) and its depth in cells; with delays 1 also through the delay cells of hold repair
proc repeated_nets {net {delays 0}} {
  set found [list [list $net 0 0]]
  set seen [dict create [$net getName] 1]
  set queue [list [list $net 0 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current parity depth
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
        lappend found [list $output $next [expr {$depth + 1}]]
        lappend queue [list $output $next [expr {$depth + 1}]]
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

# Worst setup slack through a net's driver, in ns
proc net_slack {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      return [expr {[llength $pin] ? [get_property $pin slack_max] : 1e30}]
    }
  }
  foreach bterm [$net getBTerms] {
    set port [get_ports -quiet [$bterm getName]]
    return [expr {[llength $port] ? [get_property $port slack_max] : 1e30}]
  }
  return 1e30
}

proc macro_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Of the given nets, the nearest to a place within a reach (in database units) that can
# take another load without slowing a path that has under the slack margin. Where some
# already feed the given pin of registers (a reset or scan enable), only those count,
# since their arrival already suits that pin's hold check. An SRAM's output takes no
# new load but a tap buffer beside its pin, since its capacitance limit is small.
proc nearest_with_room {nets place limit {pin ""} {reach ""} {direct 1}} {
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
  set ranked {}
  foreach net $nets {
    set from [net_place $net]
    if {$direct && [macro_driven $net]} {
      continue
    }
    if {$from ne "" && [load_count $net] < $limit} {
      lappend ranked [list [distance $from $place] $net]
    }
  }
  foreach item [lsort -real -index 0 $ranked] {
    lassign $item gap net
    if {$reach ne "" && $gap > $reach} {
      break
    }
    if {$reach eq "" || [net_slack $net] >= $::eco_slack_margin} {
      return $net
    }
  }
  return ""
}

# The net that a pin at a place takes for a reference: new nets as they are, and the
# layout's signals from their nearest repeated copy that has room and slack within the
# reach. Beyond it the pin goes on a new buffer beside the signal's copy, which later
# pins of that signal share, so that long new wires hang only on new nets that the
# repairs may buffer.
proc resolve_ref {ref place {pin ""}} {
  if {[string match net:* $ref]} {
    return [source_net $ref]
  }
  set root [source_net $ref]
  set reach [expr {$::eco_data_reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set net [nearest_with_room [buffered_nets $root] $place $::eco_max_fanout $pin $reach]
  if {$net ne ""} {
    return $net
  }
  set key "[$root getName] $pin"
  if {![dict exists $::eco_tap_nets $key]} {
    dict set ::eco_tap_nets $key [tap_net $root $place $pin]
  }
  return [dict get $::eco_tap_nets $key]
}

# A new buffer that repeats a signal for new loads. It takes its input from the nearest
# copy of the signal that has room and slack, and stands beside that copy's driver.
# Where every copy is full or late, the nearest copy hands over the load that has the most
# setup slack (a scan input where there is one), since that load then pays the buffer's delay.
proc tap_net {root place pin} {
  set block [ord::get_db_block]
  set members [lmap member [buffered_nets $root] {expr {[string match eco_* [$member getName]] ? [continue] : $member}}]
  set net [nearest_with_room $members $place $::eco_max_fanout $pin 1e12 0]
  set moved ""
  if {$net eq ""} {
    foreach member $members {
      set from [net_place $member]
      if {$from ne "" && ($net eq "" || [distance $from $place] < $gap)} {
        set net $member
        set gap [distance $from $place]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [dict exists $::eco_new_cells [$inst getName]]} {
        continue
      }
      set load_pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      set score [expr {[llength $load_pin] ? [get_property $load_pin slack_max] : 0.0}]
      if {$moved eq "" || $score > $best} {
        set moved $iterm
        set best $score
      }
    }
    if {$moved eq ""} {
      error "eco: [$net getName] has no load to hand to a new buffer"
    }
  }
  set index [llength $::eco_taps]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] eco_tap_$index]
  set output [odb::dbNet_create $block eco_tap_net_$index]
  $buffer setLocation {*}[net_place $net]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set handed -
  if {$moved ne ""} {
    set handed "[[$moved getInst] getName]/[[$moved getMTerm] getName]"
    $moved disconnect
    $moved connect $output
  }
  dict set ::eco_new_cells [$buffer getName] 1
  lappend ::eco_taps [list [$buffer getName] [$net getName] $handed]
  return $output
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

# Starting places by a star model: each net of a new cell stands at the mean of its pins,
# and each new cell at the mean of its nets, weighted by 1/(pins - 1), so that wide nets
# such as decoded selects pull little and a gate stays by the register bits it reads.
# The layout's own cells and ports on these nets stay where they are.
proc place_patch {patch cells} {
  set fixed [dict create]
  set members [dict create]
  foreach record [dict get $patch pin] {
    lassign $record cell pin ref
    if {[string match clock:* $ref]} {
      continue
    }
    if {[string match net:* $ref]} {
      dict lappend members $ref $cell
      continue
    }
    # distribution trees such as the resets and scan_en pull no cell towards their root
    set root [source_net $ref]
    if {[llength [buffered_nets $root]] > 3} {
      continue
    }
    set from [net_place $root]
    if {$from ne ""} {
      dict set fixed $ref [list $from]
      dict lappend members $ref $cell
    }
  }
  foreach record [dict get $patch endpoint] {
    lassign $record cell pin ref
    if {[string match net:* $ref]} {
      dict lappend fixed $ref [[inst_of $cell] getLocation]
    }
  }
  foreach record [dict get $patch port] {
    lassign $record port ref
    set place [net_place [[[ord::get_db_block] findBTerm $port] getNet]]
    if {[string match net:* $ref] && $place ne ""} {
      dict lappend fixed $ref $place
    }
  }

  set nets_of [dict create]
  set weights [dict create]
  dict for {net names} $members {
    set names [lsort -unique $names]
    dict set members $net $names
    set pins [expr {[llength $names] + ([dict exists $fixed $net] ? [llength [dict get $fixed $net]] : 0)}]
    if {$pins < 2} {
      continue
    }
    dict set weights $net [expr {1.0 / ($pins - 1)}]
    foreach name $names {
      dict lappend nets_of $name $net
    }
  }

  set places [dict create]
  set all [concat {*}[dict values $fixed]]
  if {[llength $all] == 0} {
    error "eco: no new cell joins the layout"
  }
  set centre [mean_place $all]
  foreach inst $cells {
    set name [$inst getName]
    set points {}
    foreach net [expr {[dict exists $nets_of $name] ? [dict get $nets_of $name] : {}}] {
      if {[dict exists $fixed $net]} {
        lappend points {*}[dict get $fixed $net]
      }
    }
    dict set places $name [expr {[llength $points] ? [mean_place $points] : $centre}]
  }
  for {set round 0} {$round < 50} {incr round} {
    set centres [dict create]
    foreach net [dict keys $weights] {
      set points [expr {[dict exists $fixed $net] ? [dict get $fixed $net] : {}}]
      foreach name [dict get $members $net] {
        lappend points [dict get $places $name]
      }
      dict set centres $net [mean_place $points]
    }
    foreach inst $cells {
      set name [$inst getName]
      if {![dict exists $nets_of $name]} {
        continue
      }
      set x 0.0
      set y 0.0
      set total 0.0
      foreach net [dict get $nets_of $name] {
        set weight [dict get $weights $net]
        lassign [dict get $centres $net] net_x net_y
        set x [expr {$x + $weight * $net_x}]
        set y [expr {$y + $weight * $net_y}]
        set total [expr {$total + $weight}]
      }
      dict set places $name [list [expr {$x / $total}] [expr {$y / $total}]]
    }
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
  set clock_pins [dict create]
  foreach record [dict get $patch pin] {
    lassign $record cell pin ref
    set inst [inst_of $cell]
    if {[string match net:* $ref]} {
      continue
    }
    if {[string match clock:* $ref]} {
      lassign [split $ref :] - edge
      set root [string range $ref [string length "clock:$edge:"] end]
      dict lappend clock_pins [list [expr {[string match port:* $root] ? $root : "pin:$root"}] $edge] $inst
      continue
    }
    set kind [expr {[[$inst getMaster] isSequential] && $pin ne "D" ? $pin : ""}]
    set net [resolve_ref $ref [$inst getLocation] $kind]
    connect_pin $inst $pin $net
  }
  dict for {key flops} $clock_pins {
    hang_clock_pins {*}$key $flops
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
