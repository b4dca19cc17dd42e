# Spare clusters: cells, their ties and the nets between them

# One of each type per cluster, in this order from the aim point along the row
set ::spare_types {sdfrbpq_1 mux2_1 xor2_1 a21oi_1 o21ai_1 and2_1 or2_1 nand2_1 nor2_1 buf_4 buf_1 inv_4 inv_1}
set ::spare_tie_fanout 8

proc read_clusters {path} {
  set clusters {}
  set channel [open $path]
  foreach line [lrange [split [read $channel] "\n"] 1 end] {
    if {[string trim $line] eq ""} {
      continue
    }
    lappend clusters [split $line "\t"]
  }
  close $channel
  return $clusters
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

# Inputs of a cell that a tie holds, supplies aside
proc tied_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# The spares of one cluster, set down in a short run around its aim point for the
# legalizer, which then takes them to the nearest free sites
proc create_cluster {cluster x_um y_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr {round(3.78 * $dbu)}]
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  set cells {}
  set offset 0
  foreach type $::spare_types {
    set master [spare_master sg13g2_$type]
    set inst [odb::dbInst_create $block $master spare_${cluster}_$type]
    $inst setLocation [expr {$x + $offset}] [expr {$y + (([llength $cells] % 3) - 1) * $row_height}]
    $inst setPlacementStatus PLACED
    if {[llength $cells] % 3 == 2} {
      incr offset [$master getWidth]
    }
    lappend cells $inst
  }
  return $cells
}

# Ties for the placed spares of one cluster: the spares, taken from west to east, fill
# groups of at most eight inputs without splitting a cell, and each group gets a tie at
# the middle of its cells for the legalizer. Returns the ties and their groups of pins.
proc create_ties {cluster spares} {
  set block [ord::get_db_block]
  set order [lsort -integer -index 1 [lmap inst $spares {list $inst [lindex [$inst getLocation] 0]}]]
  set groups {}
  set group {}
  foreach entry $order {
    set pins [tied_inputs [lindex $entry 0]]
    if {[llength $group] + [llength $pins] > $::spare_tie_fanout} {
      lappend groups $group
      set group {}
    }
    lappend group {*}$pins
  }
  lappend groups $group
  set ties {}
  foreach group $groups {
    set xs [lmap iterm $group {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $group {lindex [[$iterm getInst] getLocation] 1}]
    set tie [odb::dbInst_create $block [spare_master sg13g2_tielo] spare_${cluster}_tie[llength $ties]]
    $tie setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
      [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    $tie setPlacementStatus PLACED
    lappend ties [list $tie $group]
  }
  return $ties
}

# One net from each tie to its group of inputs
proc tie_cluster {ties} {
  set block [ord::get_db_block]
  set nets {}
  foreach entry $ties {
    lassign $entry tie group
    set net [odb::dbNet_create $block [string map {_tie _low} [$tie getName]]]
    [$tie findITerm L_LO] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
    lappend nets $net
  }
  return $nets
}

# The router keeps a net whose wire is FIXED as it is, so the start's nets are set FIXED
# while the tie nets are routed and ROUTED again afterwards. The wire is written anew
# with the other type, shape for shape; a wire with junctions, shorts or virtual wires,
# which this router never writes, stops the stage.
proc retype_wire {net type} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch $op \
      $odb::dbWireDecoder_PATH {lappend ops [list path [$decoder getLayer]]} \
      $odb::dbWireDecoder_RULE {lappend ops [list rule [$decoder getRule]]} \
      $odb::dbWireDecoder_POINT {lappend ops [list point {*}[$decoder getPoint]]} \
      $odb::dbWireDecoder_POINT_EXT {lappend ops [list point {*}[$decoder getPoint_ext]]} \
      $odb::dbWireDecoder_VIA {lappend ops [list via [$decoder getVia]]} \
      $odb::dbWireDecoder_TECH_VIA {lappend ops [list tech_via [$decoder getTechVia]]} \
      $odb::dbWireDecoder_RECT {lappend ops [list rect {*}[$decoder getRect]]} \
      $odb::dbWireDecoder_ITERM {lappend ops [list iterm [$decoder getITerm]]} \
      $odb::dbWireDecoder_BTERM {lappend ops [list bterm [$decoder getBTerm]]} \
      default {error "spares: net [$net getName] has wire opcode $op"}
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set pending ""
  foreach item $ops {
    set kind [lindex $item 0]
    if {$pending ne ""} {
      if {$kind eq "rule"} {
        $encoder newPath $pending $type [lindex $item 1]
        set pending ""
        continue
      }
      $encoder newPath $pending $type
      set pending ""
    }
    switch $kind {
      path {set pending [lindex $item 1]}
      rule {error "spares: net [$net getName] has a rule outside a path"}
      point {$encoder addPoint {*}[lrange $item 1 end]}
      via {$encoder addVia [lindex $item 1]}
      tech_via {$encoder addTechVia [lindex $item 1]}
      rect {$encoder addRect {*}[lrange $item 1 end]}
      iterm {$encoder addITerm [lindex $item 1]}
      bterm {$encoder addBTerm [lindex $item 1]}
    }
  }
  if {$pending ne ""} {
    $encoder newPath $pending $type
  }
  $encoder end
}

# Nets of one signal type that have wires
proc routed_nets {type} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq $type && [$net getWire] != "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc set_wire_type {nets type} {
  foreach net $nets {
    retype_wire $net $type
  }
  puts "spares: [llength $nets] nets set $type"
}

# A wire on Metal2 over a spare's pin, or a via that lands on Metal2 there, shuts the pin
# in once the start's nets are FIXED. Such places of the clock nets near the aim points
# are kept free of the spares by placement blockages while they are legalized, since no
# clock net is freed; returns the blockages.
proc block_clock_metal2 {clusters reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set margin [expr {round(0.48 * $dbu)}]
  set aims [lmap row $clusters {list [expr {round([lindex $row 2] * $dbu)}] [expr {round([lindex $row 3] * $dbu)}]}]
  set boxes {}
  set held [routed_nets CLOCK]
  if {[info exists ::env(SPARE_BLOCK_SIGNALS)]} {
    lappend held {*}[routed_nets SIGNAL]
  }
  foreach net $held {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set last ""
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_PATH} {
        set layer [[$decoder getLayer] getName]
        set last ""
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne "" && $layer eq "Metal2"} {
          lappend boxes [list {*}$last {*}$point]
        }
        set last $point
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [[$decoder getVia] getName] : [[$decoder getTechVia] getName]}]
        if {$last ne "" && [regexp {^Via[12]} $via]} {
          lappend boxes [list {*}$last {*}$last]
        }
      }
    }
  }
  set blockages {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set xl [expr {min($x1, $x2) - $margin}]
    set xh [expr {max($x1, $x2) + $margin}]
    set yl [expr {min($y1, $y2) - $margin}]
    set yh [expr {max($y1, $y2) + $margin}]
    set near 0
    foreach aim $aims {
      lassign $aim ax ay
      if {$ax > $xl - $reach && $ax < $xh + $reach && $ay > $yl - $reach && $ay < $yh + $reach} {
        set near 1
        break
      }
    }
    if {$near} {
      lappend blockages [odb::dbBlockage_create $block $xl $yl $xh $yh]
    }
  }
  puts "spares: [llength $blockages] placement blockages over clock Metal2"
  return $blockages
}

# Nets among the given ones with a Metal2 or Metal3 wire, or a via, within reach of an instance pin
proc nets_near_pin {nets inst_name pin_name reach_um} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set xl [expr {[$box xMin] - $reach}]
  set yl [expr {[$box yMin] - $reach}]
  set xh [expr {[$box xMax] + $reach}]
  set yh [expr {[$box yMax] + $reach}]
  set found {}
  foreach net $nets {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set last ""
    set near 0
    while {!$near} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_PATH} {
        set layer [[$decoder getLayer] getName]
        set last ""
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        set from [expr {$last eq "" ? [list $x $y] : $last}]
        lassign $from x0 y0
        if {$layer in {Metal2 Metal3} && min($x0, $x) <= $xh && max($x0, $x) >= $xl
            && min($y0, $y) <= $yh && max($y0, $y) >= $yl} {
          set near 1
        }
        set last [list $x $y]
      }
    }
    if {$near} {
      lappend found $net
    }
  }
  return $found
}

# The group of the region whose box holds a point in microns, or NULL
proc region_group_at {x_um y_um} {
  set block [ord::get_db_block]
  set x [expr {round($x_um * [$block getDbUnitsPerMicron])}]
  set y [expr {round($y_um * [$block getDbUnitsPerMicron])}]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [$block findGroup [$region getName]]
      }
    }
  }
  return NULL
}

# Spare clusters in a layout that is still being placed: the spares of each cluster set down at its aim
# point and legalized with the rest, then their ties beside them. Both are fixed, so that later placement,
# the tree and repairs go round them, and their cells and tie nets are kept from repair. A cluster whose
# aim point lies in a fence joins the fence's group, or the legalizer would push it out.
proc place_spare_clusters {clusters} {
  set spares [dict create]
  set groups [dict create]
  foreach row $clusters {
    lassign $row cluster region x y
    set cells [create_cluster $cluster $x $y]
    set group [region_group_at $x $y]
    if {$group != "NULL"} {
      foreach inst $cells {
        $group addInst $inst
      }
    }
    dict set spares $cluster $cells
    dict set groups $cluster $group
  }
  detailed_placement

  set ties [dict create]
  dict for {cluster cells} $spares {
    foreach inst $cells {
      $inst setPlacementStatus FIRM
    }
    set cluster_ties [create_ties $cluster $cells]
    set group [dict get $groups $cluster]
    if {$group != "NULL"} {
      foreach entry $cluster_ties {
        $group addInst [lindex $entry 0]
      }
    }
    dict set ties $cluster $cluster_ties
  }
  detailed_placement

  set count 0
  dict for {cluster cluster_ties} $ties {
    foreach net [tie_cluster $cluster_ties] {
      $net setDoNotTouch 1
    }
    foreach inst [concat [dict get $spares $cluster] [lmap entry $cluster_ties {lindex $entry 0}]] {
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      incr count
    }
  }
  global_connect
  puts "spares: $count cells in [dict size $spares] clusters, fixed"
}
