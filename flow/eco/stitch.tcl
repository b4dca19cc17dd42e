# New scan flops into the chains beside them, and a trace of every chain

proc is_scan_flop {inst} {
  return [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]
}

# The cell that drives a pin, through buffers
proc driver_through_buffers {iterm} {
  set net [$iterm getNet]
  while {$net != "NULL"} {
    set drivers [drivers_of $net]
    if {[llength $drivers] != 1} {
      return ""
    }
    set inst [[lindex $drivers 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Each new flop goes between two neighbours of its own clock root and edge, after the
# nearest flop that may hand on a chain, so that no chain changes domain or gets a new tail
proc stitch_new_flops {flops} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach flop $flops {
    dict set new [$flop getName] 1
  }
  set roots [dict create]
  set links {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || [dict exists $new [$inst getName]]} {
      continue
    }
    set source [driver_through_buffers [$inst findITerm SCD]]
    if {$source eq "" || ![is_scan_flop $source] || ![chain_tail_ok $source]} {
      continue
    }
    foreach cell [list $source $inst] {
      if {![dict exists $roots [$cell getName]]} {
        dict set roots [$cell getName] [clock_root $cell]
      }
    }
    if {[dict get $roots [$source getName]] eq [dict get $roots [$inst getName]]} {
      lappend links [list $source $inst [dict get $roots [$inst getName]]]
    }
  }

  set inserted {}
  foreach flop $flops {
    set root [clock_root $flop]
    set place [$flop getLocation]
    set best ""
    foreach link $links {
      lassign $link source target key
      if {$key ne $root} {
        continue
      }
      set gap [distance [$source getLocation] $place]
      if {$best eq "" || $gap < $best_gap} {
        set best $link
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      error "eco: no chain link on [join $root] for [$flop getName]"
    }
    lassign $best source target key
    set scan_in [$target findITerm SCD]
    set shared [$scan_in getNet]
    $scan_in disconnect
    connect_pin $flop SCD $shared
    $scan_in connect [net_of_iterm [$flop findITerm Q]]
    set index [lsearch -exact $links $best]
    set links [lreplace $links $index $index [list $source $flop $key] [list $flop $target $key]]
    lappend inserted [list [$flop getName] [$source getName] [$target getName]]
  }
  return $inserted
}

# Scan inputs and latch data inputs that a net reaches, through buffers, and the scan outputs
proc chain_successors {net} {
  set found {}
  foreach member [concat [list $net] [buffered_nets $net 1]] {
    foreach iterm [$member getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {([is_scan_flop $inst] && $pin eq "SCD") || ([string match sg13g2_dll* [[$inst getMaster] getName]] && $pin eq "D")} {
        lappend found $inst
      }
    }
    foreach bterm [$member getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
  }
  return [lsort -unique $found]
}

# Follows every chain from scan_in to scan_out and writes their lengths; stops at a
# chain that forks, ends elsewhere or leaves a scan flop out
proc trace_chains {bits report} {
  set block [ord::get_db_block]
  set channel [open $report w]
  puts $channel "chain\tflops\tlatches\thead\ttail"
  set total 0
  foreach bit $bits {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set flops 0
    set latches 0
    set head ""
    set tail ""
    while {1} {
      set next [chain_successors $net]
      if {[llength $next] != 1} {
        close $channel
        error "eco: chain $bit reaches [llength $next] scan inputs after [expr {$tail eq {} ? {scan_in} : $tail}]"
      }
      set item [lindex $next 0]
      if {[string match *dbBTerm* $item]} {
        if {[$item getName] ne "scan_out\[$bit\]"} {
          close $channel
          error "eco: chain $bit ends at [$item getName]"
        }
        break
      }
      if {[is_scan_flop $item]} {
        incr flops
        if {$head eq ""} {
          set head [$item getName]
        }
        set tail [$item getName]
      } else {
        incr latches
      }
      if {$flops + $latches > 100000} {
        close $channel
        error "eco: chain $bit loops"
      }
      set net [[$item findITerm Q] getNet]
    }
    puts $channel "$bit\t$flops\t$latches\t$head\t$tail"
    incr total $flops
  }
  close $channel
  set expected 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      incr expected
    }
  }
  if {$total != $expected} {
    error "eco: the chains hold $total of $expected scan flops"
  }
  puts "scan: $total flops in [llength $bits] chains, traced"
  return $total
}
