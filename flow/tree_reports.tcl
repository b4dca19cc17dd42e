# Clock tree and routing figures of the stages after placement

# Latency of a clock's edge at each register and SRAM clock pin at one corner,
# from the source edge to the pin: {register {pin late}} and {macro {pin late}}.
# Clock gates and latches are left out.
proc clock_sink_latencies {clock corner} {
  lassign [lmap time [[lindex [get_clocks $clock] 0] waveform] {sta::time_sta_ui $time}] rise fall
  set found [dict create register {} macro {}]
  foreach {option mark edge_time} [list -rise_clock {\^} $rise -fall_clock v $fall] {
    foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
      set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macro" : "register"}]
      with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
      if {![regexp "\\($clock $mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
        # the FIFOs' other port is on the other clock
        if {$kind == "macro"} {
          continue
        }
        error "no arrival of $clock at [get_full_name $pin]"
      }
      set late [expr {$rise_late != "---" ? $rise_late : $fall_late}]
      dict set found $kind [get_full_name $pin] [expr {$late - $edge_time}]
    }
  }
  return $found
}

# Insertion delay and spread of each clock at the registers, at each corner,
# beside report_clock_skew, which also counts uncertainty and pairs only
proc report_clock_trees {name} {
  set reports $::env(REPORTS_DIR)
  set channel [open $reports/$name.clock.rpt w]
  set metrics [open $reports/$name.metrics a]
  foreach clock {clk_tdc clk_ser clk_ring} {
    foreach corner $::env(CORNERS) {
      set sinks [clock_sink_latencies $clock $corner]
      foreach kind {register macro} {
        set latencies [dict values [dict get $sinks $kind]]
        if {[llength $latencies] == 0} {
          continue
        }
        set low [tcl::mathfunc::min {*}$latencies]
        set high [tcl::mathfunc::max {*}$latencies]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        set line [format "%-8s %-5s %-8s %5d sinks  latency %.3f .. %.3f ns  mean %.3f  spread %.3f" \
          $clock $corner $kind [llength $latencies] $low $high $mean [expr {$high - $low}]]
        puts $channel $line
        puts "clock: $line"
        if {$kind == "register"} {
          foreach {key value} [list latency_max $high spread [expr {$high - $low}]] {
            puts $metrics [format "%s_%s_%s_ns %.3f" $key $clock $corner $value]
          }
        }
      }
    }
  }
  close $metrics
  puts $channel ""
  close $channel
  report_clock_skew -digits 3 >> $reports/$name.clock.rpt
}

# The channel between the SRAM stacks left and right of the die's centre, in microns
proc central_channel {} {
  set block [ord::get_db_block]
  set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set left {}
  set right {}
  set bottom {}
  set top {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {([$box xMin] + [$box xMax]) / 2 < $centre} {
      lappend left [$box xMax]
    } else {
      lappend right [$box xMin]
    }
    lappend bottom [$box yMin]
    lappend top [$box yMax]
  }
  return [lmap value [list [tcl::mathfunc::max {*}$left] [tcl::mathfunc::min {*}$bottom] \
    [tcl::mathfunc::min {*}$right] [tcl::mathfunc::max {*}$top]] {microns $value}]
}

# Global route usage of each signal layer in a box: {layer capacity usage full over},
# where full counts the gcells whose usage reaches their capacity and over the
# tracks used beyond it
proc route_usage {box} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  lassign [lmap value $box {micron $value}] x0 y0 x1 y1
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set columns {}
  for {set i 0} {$i < [llength $xs]} {incr i} {
    if {[lindex $xs $i] >= $x0 && [lindex $xs $i] < $x1} {
      lappend columns $i
    }
  }
  set rows {}
  for {set j 0} {$j < [llength $ys]} {incr j} {
    if {[lindex $ys $j] >= $y0 && [lindex $ys $j] < $y1} {
      lappend rows $j
    }
  }
  set result {}
  foreach name {Metal2 Metal3 Metal4 Metal5} {
    set layer [[ord::get_db_tech] findLayer $name]
    set capacity 0.0
    set usage 0.0
    set full 0
    set over 0.0
    foreach i $columns {
      foreach j $rows {
        set cell_capacity [$grid getCapacity $layer $i $j]
        set cell_usage [$grid getUsage $layer $i $j]
        set capacity [expr {$capacity + $cell_capacity}]
        set usage [expr {$usage + $cell_usage}]
        if {$cell_capacity > 0 && $cell_usage >= $cell_capacity} {
          incr full
        }
        set over [expr {$over + max(0.0, $cell_usage - $cell_capacity)}]
      }
    }
    lappend result [list $name $capacity $usage $full $over]
  }
  return $result
}

# Overflow of the whole die and usage of the central channel after global
# routing, in NAME.channel.rpt and the metrics
proc report_channel_usage {name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set overflow 0.0
  foreach entry [route_usage [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $value}]] {
    set overflow [expr {$overflow + [lindex $entry 4]}]
  }
  set box [central_channel]
  set channel [open $::env(REPORTS_DIR)/$name.channel.rpt w]
  set metrics [open $::env(REPORTS_DIR)/$name.metrics a]
  puts $metrics [format "overflow %.0f" $overflow]
  puts "channel: overflow [format %.0f $overflow] tracks on the die"
  puts $channel [format "overflow %.0f tracks on the die" $overflow]
  puts $channel [format "central channel %.1f %.1f %.1f %.1f um" {*}$box]
  foreach entry [route_usage $box] {
    lassign $entry layer capacity usage full
    set share [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}]
    set line [format "%-7s capacity %8.0f  usage %8.0f  %5.1f %%  gcells full %d" $layer $capacity $usage $share $full]
    puts $channel $line
    puts "channel: $line"
    puts $metrics [format "channel_usage_%s_pct %.1f" $layer $share]
  }
  close $channel
  close $metrics
}
