# Pin rows along the die edge

# Ports of one bus in index order, or the scalar port of that name
proc port_bits {name} {
  set block [ord::get_db_block]
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port == $name} {
      return [list $port]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  if {[llength $bits] == 0} {
    error "no port named $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc ports_of {names} {
  set ports {}
  foreach name $names {
    lappend ports {*}[port_bits $name]
  }
  return $ports
}

# Spreads pins evenly over [from, to] microns of an edge (top, bottom, left,
# right); with several layers the pins take them in turn
proc place_pin_row {pins edge from to layer} {
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2.0}]
  set layers $layer
  foreach pin $pins {
    switch $edge {
      top    { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
      bottom { set location [list $position [expr {[$die yMin] / double($dbu)}]] }
      left   { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
      right  { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
    }
    place_pin -pin_name $pin -layer [lindex $layers 0] -location $location -force_to_die_boundary
    set layers [concat [lrange $layers 1 end] [lindex $layers 0]]
    set position [expr {$position + $step}]
  }
}

# Pin centres of a placed block, as {port x y} in microns of its own die
proc pin_centres {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [lindex [$bpin getBoxes] 0]
      lappend centres [list [$bterm getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  return $centres
}

# The flop behind an input port or in front of an output port, through
# buffers and inverters that serve that port alone
proc port_register {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    if {[[[ord::get_db_block] findBTerm $port] getIoType] == "OUTPUT"} {
      set iterms [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      set input_pin A
    } else {
      set iterms [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }
    if {[llength $iterms] != 1} {
      return ""
    }
    set inst [[lindex $iterms 0] getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm CLK] != "NULL" && [[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return ""
    }
    if {[[[ord::get_db_block] findBTerm $port] getIoType] == "OUTPUT"} {
      set net [[$inst findITerm A] getNet]
    } else {
      set net [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
    }
  }
  return ""
}

# Fixes the registers of ports on the top edge right under their pins,
# row_index rows below the edge, so that the tight bounds on these ports
# do not depend on where global placement would take them
proc place_port_registers {ports row_index} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set y [expr {[$core yMax] - ($row_index + 1) * $row_height}]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set orient ""
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      set orient [$row getOrient]
    }
  }
  set count 0
  foreach port $ports {
    set inst [port_register $port]
    if {$inst == ""} {
      error "no register found at port $port"
    }
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set width [[$inst getMaster] getWidth]
    set x [expr {(([$box xMin] + [$box xMax]) / 2 - $width / 2) / $site_width * $site_width}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr count
  }
  puts "placed $count port registers in row $row_index under the top edge"
}

# Ports wired straight to a pin on one edge (top or bottom) of a placed block,
# and to nothing else, get a pin on the same edge of the die at the same x.
# Returns the ports placed.
proc align_ports_to_block_pins {block_edge die_edge layer} {
  set block [ord::get_db_block]
  set placed {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$iterm getBBox]
      set outline [$inst getBBox]
      set on_edge [expr {$block_edge == "top" ? [$box yMax] == [$outline yMax] : [$box yMin] == [$outline yMin]}]
      if {!$on_edge} {
        continue
      }
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      place_pin_row [list [$bterm getName]] $die_edge $x $x $layer
      lappend placed [$bterm getName]
      break
    }
  }
  return $placed
}
