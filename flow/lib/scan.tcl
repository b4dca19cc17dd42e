# Scan replacement after the floorplan and stitching by location after global placement

proc drivers_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

proc net_of_iterm {iterm} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc net_of_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Removes a net that nothing reads, with the cells that only drove it
proc prune_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  set inputs {}
  foreach driver [drivers_of $net] {
    set cell [$driver getInst]
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $cell
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    prune_dead_net $input
  }
}

# Every flip-flop becomes its scan twin, with the scan enable on SCE and SCD open until stitching
proc scan_replace {scan_master flop_pattern enable_port} {
  set block [ord::get_db_block]
  set scan [[ord::get_db] findMaster $scan_master]
  set enable [net_of_port $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match $flop_pattern [$master getName]]} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0} {
        lappend connections [list [[$iterm getMTerm] getName] $net]
      }
    }
    if {[lsearch -index 0 $connections Q_N] >= 0} {
      error "$name uses Q_N, which $scan_master lacks"
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $scan $name]
    foreach connection $connections {
      [$twin findITerm [lindex $connection 0]] connect [lindex $connection 1]
    }
    [$twin findITerm SCE] connect $enable
    if {$status != "NONE"} {
      $twin setOrient $orient
      $twin setLocation {*}$location
      $twin setPlacementStatus $status
    }
    incr count
  }
  puts "scan: $count flops replaced by $scan_master"
  return $count
}

# Clock root of a flop and the edge it takes, followed back through buffers,
# inverters and clock gates to the first other cell or a port
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set drivers [drivers_of $net]
    if {[llength $drivers] != 1} {
      set root [$net getName]
      break
    }
    set driver [[lindex $drivers 0] getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set root [$driver getName]
      break
    }
  }
  return [list $root [expr {$inverted ? "fall" : "rise"}]]
}

# Serpentine order over horizontal strips, so that neighbours in a chain are neighbours on the die
proc serpentine {insts strip} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($strip * $dbu))}]
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# A chain may leave a domain only from a flop whose Q feeds no other flop of
# its own: never from a synchronizer stage ahead of the last one
proc chain_tail_ok {inst} {
  if {[regexp {sync\.stage[12]} [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm Q] getNet]
  return [expr {$net != "NULL" && [llength [$net getBTerms]] == 0}]
}

# Stitches the scan flops into chains from scan_in[i] to scan_out[i], one for each bit index.
# Domains follow each other in the order of their root, falling edge before rising edge: a step from a
# rising to a falling flop would shift two places in one cycle and shorten the chain by one.
proc scan_stitch {scan_pattern bits latch_master tie_master report} {
  set block [ord::get_db_block]

  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[string match $scan_pattern [[$inst getMaster] getName]]} {
      dict lappend domains [clock_root $inst] $inst
    }
  }
  set order {}
  foreach key [lsort -index 1 -increasing [lsort -index 0 [dict keys $domains]]] {
    # a domain's last flop may hand the chain to another domain, so it must not be a synchronizer's first stage
    set members [serpentine [dict get $domains $key] 40]
    set tail [expr {[llength $members] - 1}]
    while {$tail > 0 && ![chain_tail_ok [lindex $members $tail]]} {
      incr tail -1
    }
    set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]
    foreach inst $members {
      lappend order [list $inst $key]
    }
  }

  set total [llength $order]
  set chain_count [llength $bits]
  set latch [[ord::get_db] findMaster $latch_master]
  set tie [[ord::get_db] findMaster $tie_master]
  set channel [open $report w]
  puts $channel "chain\tflops\tlatches\thead\ttail"
  set start 0
  set latches 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($total * ($chain + 1)) / $chain_count}]
    set members [lrange $order $start [expr {$end - 1}]]
    set start $end

    # no chain ends on a synchronizer's first stage or on a flop that drives a port
    set last [expr {[llength $members] - 1}]
    set tail $last
    while {$tail > 0 && ![chain_tail_ok [lindex $members $tail 0]]} {
      incr tail -1
    }
    if {$tail != $last} {
      set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]
    }

    set bit [lindex $bits $chain]
    set previous_net [net_of_port "scan_in\[$bit\]"]
    set previous_key ""
    set previous_inst ""
    set chain_latches 0
    foreach member $members {
      lassign $member inst key
      set scd [$inst findITerm SCD]
      if {$previous_key != "" && [lindex $key 0] != [lindex $previous_key 0] \
          && [lindex $key 1] == [lindex $previous_key 1]} {
        # lockup latch, open while the launching clock is low
        set name "scan_lockup_${bit}_$chain_latches"
        set lockup [odb::dbInst_create $block $latch $name]
        set high [odb::dbInst_create $block $tie "${name}_tie"]
        set high_net [odb::dbNet_create $block "${name}_reset_b"]
        [$high findITerm L_HI] connect $high_net
        [$lockup findITerm RESET_B] connect $high_net
        [$lockup findITerm D] connect $previous_net
        [$lockup findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
        set previous_net [net_of_iterm [$lockup findITerm Q]]
        lassign [$inst getLocation] x y
        foreach cell [list $lockup $high] {
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
        }
        incr chain_latches
      }
      $scd connect $previous_net
      set previous_net [net_of_iterm [$inst findITerm Q]]
      set previous_key $key
      set previous_inst $inst
    }

    # scan_out leaves its tie-off and takes the last Q
    set port [$block findBTerm "scan_out\[$bit\]"]
    set old [$port getNet]
    if {$old != "NULL"} {
      $port disconnect
      prune_dead_net $old
    }
    $port connect $previous_net

    incr latches $chain_latches
    puts $channel "$bit\t[llength $members]\t$chain_latches\t[[lindex $members 0 0] getName]\t[[lindex $members end 0] getName]"
  }
  close $channel
  puts "scan: $total flops in $chain_count chains, $latches lockup latches"
}
