# Macro queries and placement

proc micron {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Block instances whose master matches the pattern, in natural order of their names
proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Places a macro by its lower-left corner and fixes it
proc place_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [micron $x] [micron $y]
  $inst setPlacementStatus FIRM
}

proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Stacks macros downwards from a top edge; even positions are mirrored so that
# pins face up, odd ones face down. Pairs that face each other get the pin
# channel between them, pairs back to back only the back gap.
proc stack_macros {macros x top pin_channel back_gap} {
  set y $top
  set index 0
  foreach inst $macros {
    lassign [macro_size $inst] width height
    if {$index > 0} {
      set y [expr {$y - (($index % 2) ? $back_gap : $pin_channel)}]
    }
    set y [expr {$y - $height}]
    place_macro $inst $x $y [expr {($index % 2) ? "R0" : "MX"}]
    incr index
  }
  return $y
}
