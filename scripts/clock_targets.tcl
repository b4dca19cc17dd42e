# Clock sinks, the clk_tdc tree and Gray count arrivals of the flat timing run, for scripts/check_targets.py
# and scripts/clock_tables.py

# Early and late arrival at a pin of the clock edge given by mark, in ns from the start of the period;
# empty where that edge does not reach the pin
proc edge_arrival {pin clock mark} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {![regexp "\\($clock $mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    return {}
  }
  return [expr {$rise_late ne "---" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}]
}

# Latency of the edge that triggers each register and SRAM clock pin, early and late: a dict of pin
# {kind instance early late edge_time}. An SRAM pin that the clock does not reach belongs to the
# FIFO's port on the other clock.
proc clock_sinks {clock} {
  lassign [lmap time [[lindex [get_clocks $clock] 0] waveform] {sta::time_sta_ui $time}] rise fall
  set sinks [dict create]
  foreach {option mark edge_time} [list -rise_clock {\^} $rise -fall_clock v $fall] {
    foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
      set instance [$pin instance]
      set kind [expr {[string match RM_IHPSG13_* [get_property $instance ref_name]] ? "sram" : "register"}]
      set arrival [edge_arrival $pin $clock $mark]
      if {$arrival eq ""} {
        if {$kind eq "sram"} {
          continue
        }
        error "clock targets: no arrival of $clock at [get_full_name $pin]"
      }
      lassign $arrival early late
      dict set sinks [get_full_name $pin] [list $kind [get_full_name $instance] \
        [expr {$early - $edge_time}] [expr {$late - $edge_time}] $edge_time]
    }
  }
  return $sinks
}

# Pins reached from a regional clock gate's output through the tree's buffers, inverters and nested gates
proc gated_pins {gates} {
  set reached [dict create]
  if {![llength $gates]} {
    return $reached
  }
  set frontier [get_pins -of_objects $gates -filter "direction == output"]
  while {[llength $frontier]} {
    set next {}
    foreach driver $frontier {
      set pins [$driver connected_pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        if {![$pin is_leaf] || ![$pin is_load]} {
          continue
        }
        set name [get_full_name $pin]
        if {[dict exists $reached $name]} {
          continue
        }
        dict set reached $name 1
        if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [get_property [$pin instance] ref_name]]} {
          lappend next {*}[get_pins -of_objects [$pin instance] -filter "direction == output"]
        }
      }
      $pins finish
    }
    set frontier $next
  }
  return $reached
}

# Clock network of one clock from its port: each cell that passes the clock on, with the cell that drives
# its clock input, and each sink pin with the cell in front of it. Antenna diodes are neither.
proc clock_network {clock} {
  set nodes [dict create]
  set leaves [dict create]
  set frontier [list [list [sta::get_port_pin [get_ports $clock]] $clock]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item driver parent
      set pins [$driver connected_pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        if {![$pin is_leaf] || ![$pin is_load] || ![sta::is_clock $pin]} {
          continue
        }
        set instance [$pin instance]
        set name [get_full_name $instance]
        set cell [get_property $instance ref_name]
        if {[regexp {^sg13g2_(buf|inv|mux2|dlygate|slgcp|lgcp)} $cell]} {
          if {[dict exists $nodes $name]} {
            continue
          }
          set outputs [get_pins -of_objects $instance -filter "direction == output"]
          dict set nodes $name [list $cell $parent [lindex $outputs 0]]
          foreach output $outputs {
            lappend next [list $output $name]
          }
        } elseif {![string match sg13g2_antenna* $cell]} {
          dict set leaves [get_full_name $pin] $parent
        }
      }
      $pins finish
    }
    set frontier $next
  }
  return [list $nodes $leaves]
}

# Sinks
# The ungated branch's balance gates never close, so they are no regional gates. FLAT_REGIONAL_GATES,
# where given, names the regional gates by their instance names instead, and the bank gates of a later
# version are then no regional gates either.
set clock_mode $::env(FLAT_MODE)
set sink_clocks [expr {$clock_mode eq "func" ? {clk_tdc clk_ser clk_ring} : {clk_scan}}]
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
set regional_names [expr {[info exists ::env(FLAT_REGIONAL_GATES)] ? $::env(FLAT_REGIONAL_GATES) : ""}]
set regional {}
foreach gate $gates {
  set name [string map {\\ {}} [get_full_name $gate]]
  if {$regional_names eq ""} {
    set wanted [expr {![string match *u_balance_* $name]}]
  } else {
    set wanted [tcl::mathop::+ {*}[lmap pattern $regional_names {string match $pattern $name}]]
  }
  if {$wanted} {
    lappend regional $gate
  }
}
set gated [gated_pins $regional]
set channel [open $flat_reports/sinks.tsv w]
puts $channel "gates\t[llength $regional]"
set registers [dict create]
foreach clock $sink_clocks {
  dict for {pin sink} [clock_sinks $clock] {
    lassign $sink kind instance early late edge_time
    puts $channel [format "sink\t%s\t%s\t%s\t%s\t%.4f\t%.4f\t%d" $clock $kind $instance $pin $early $late \
      [dict exists $gated $pin]]
    if {$clock eq "clk_tdc"} {
      dict set registers $instance [list $early $late $edge_time]
    }
  }
}

# The plan also gives the latency at the gates' clock pins
foreach gate [expr {$clock_mode eq "func" ? $gates : {}}] {
  set pin [get_pins -of_objects $gate -filter "name == CLK"]
  set found {}
  foreach clock {clk_tdc clk_ser} {
    set arrival [edge_arrival $pin $clock {\^}]
    if {$arrival ne ""} {
      lappend found $clock $arrival
    }
  }
  if {[llength $found] != 2} {
    error "clock targets: [get_full_name $pin] is reached by [expr {[llength $found] / 2}] of clk_tdc and clk_ser"
  }
  lassign $found clock arrival
  lassign $arrival early late
  puts $channel [format "sink\t%s\tgate\t%s\t%s\t%.4f\t%.4f\t%d" $clock [get_full_name $gate] [get_full_name $pin] \
    $early $late [dict exists $gated [get_full_name $pin]]]
}
puts $channel "# end"
close $channel

if {$clock_mode ne "func"} {
  return
}

# clk_tdc tree
# Every cell of the tree with its driver and the arrival at its output, the latency at each partition's
# clock pin, and the cell in front of every sink
lassign [clock_network clk_tdc] nodes leaves
set channel [open $flat_reports/tree.tsv w]
dict for {name node} $nodes {
  lassign $node cell parent output
  set arrival [edge_arrival $output clk_tdc {\^}]
  if {$arrival eq ""} {
    error "clock targets: no rising clk_tdc edge at [get_full_name $output]"
  }
  puts $channel [format "node\t%s\t%s\t%s\t%.4f\t%.4f" $name $cell $parent {*}$arrival]
}
foreach instance $partition_instances {
  set arrival [edge_arrival [get_pins $instance/clk_tdc] clk_tdc {\^}]
  if {$arrival eq ""} {
    error "clock targets: no rising clk_tdc edge at $instance/clk_tdc"
  }
  puts $channel [format "pin\t%s\t%.4f\t%.4f" $instance/clk_tdc {*}$arrival]
}
dict for {pin parent} $leaves {
  puts $channel "leaf\t$pin\t$parent"
}
puts $channel "# end"
close $channel

# Gray counts
# Each port's arrival from the source edge, and its time from the edge at its register's clock pin, late
# on the longest path and early on the shortest.
set channel [open $flat_reports/gray.tsv w]
foreach port [lsort -dictionary [lmap port [get_ports {gray_a[*] gray_b[*]}] {get_full_name $port}]] {
  set arrivals {}
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -to [get_ports $port]] 0]
    if {$path eq ""} {
      error "clock targets: no $side path to $port"
    }
    set register [get_full_name [[$path startpoint] instance]]
    if {![dict exists $registers $register]} {
      error "clock targets: $port starts at $register, which is no clk_tdc register"
    }
    lappend arrivals [sta::time_sta_ui [$path data_arrival_time]] $register
  }
  lassign $arrivals late_arrival late_register early_arrival early_register
  if {$late_register ne $early_register} {
    error "clock targets: $port has two registers, $late_register and $early_register"
  }
  lassign [dict get $registers $late_register] clock_early clock_late edge_time
  puts $channel [format "gray\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f" $port $late_register $edge_time \
    [expr {$late_arrival - $edge_time}] [expr {$early_arrival - $edge_time}] \
    [expr {$late_arrival - $edge_time - $clock_late}] [expr {$early_arrival - $edge_time - $clock_early}]]
}
puts $channel "# end"
close $channel
