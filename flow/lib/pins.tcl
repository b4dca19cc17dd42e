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

# Bottom edge and orientation of the row row_index rows below the core's top edge
proc row_under_top_edge {row_index} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set y [expr {[[$block getCoreArea] yMax] - ($row_index + 1) * $row_height}]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [list $y [$row getOrient]]
    }
  }
  error "no row $row_index rows under the top edge"
}

proc fix_register {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Fixes the registers of ports on the top edge right under their pins,
# row_index rows below the edge, so that the tight bounds on these ports
# do not depend on where global placement would take them
proc place_port_registers {ports row_index} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign [row_under_top_edge $row_index] y orient
  foreach port $ports {
    set inst [port_register $port]
    if {$inst == ""} {
      error "no register found at port $port"
    }
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set width [[$inst getMaster] getWidth]
    set x [expr {(([$box xMin] + [$box xMax]) / 2 - $width / 2) / $site_width * $site_width}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    fix_register $inst $x $y $orient
  }
  puts "placed [llength $ports] port registers in row $row_index under the top edge"
}

# Fixes the registers of ports whose pins stand too close for one row: they
# fill rows first_row onwards under the top edge, centred on centre microns,
# in port order. Two sites between them leave room for the next drive
# strength (sdfrbpq_2 is one site wider), which repair may choose.
proc place_port_register_block {ports centre first_row rows} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set registers {}
  foreach port $ports {
    set inst [port_register $port]
    if {$inst == ""} {
      error "no register found at port $port"
    }
    lappend registers $inst
  }
  set per_row [expr {([llength $registers] + $rows - 1) / $rows}]
  set pitch [expr {[[[lindex $registers 0] getMaster] getWidth] + 2 * $site_width}]
  set left [expr {([micron $centre] - $per_row * $pitch / 2) / $site_width * $site_width}]
  set index 0
  foreach inst $registers {
    lassign [row_under_top_edge [expr {$first_row + $index / $per_row}]] y orient
    fix_register $inst [expr {$left + ($index % $per_row) * $pitch}] $y $orient
    incr index
  }
  puts "placed [llength $registers] port registers in $rows rows from row $first_row"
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
