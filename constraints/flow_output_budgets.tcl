# Output budgets as sign-off times them, for the flow's own sessions
#
# Sign-off's timer takes an output budget's reference register with the same derate as the launching path,
# late for setup and early for hold, and so removes no pessimism. The flow's timer takes it as a capturing
# clock: early for setup, late for hold, with pessimism removal on the shared clock path. On the Gray counts
# that made the flow read hold 0.13 ns worse than sign-off and pad paths that sign-off passes. Once the tree
# is built, each output budget given against a reference register is given again against the clock's edge,
# with the register's arrival taken into it as a number: late at the slow corner for setup and early at the fast
# corner for hold, the corners where each check binds.

set flow_output_budgets {}
if {[info commands timer_set_output_delay] eq ""} {
  rename set_output_delay timer_set_output_delay
}
proc set_output_delay {args} {
  if {"-reference_pin" in $args} {
    lappend ::flow_output_budgets $args
  }
  timer_set_output_delay {*}$args
}

# Arrival of a clock edge at a register pin, early or late at one corner, after the edge. In the flow,
# where test_mode is free, clk_scan is read through clk_tdc, whose path it shares from the test muxes on,
# since its own late arrival there also counts the mux select. In shift mode clk_tdc is held and clk_scan
# is read itself.
proc reference_arrival {pin clock fall corner side} {
  set mark [expr {$fall ? "v" : "^"}]
  set transition [expr {$fall ? "f" : "r"}]
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set names [expr {$clock eq "clk_scan" ? {clk_tdc clk_scan} : [list $clock]}]
  foreach name $names {
    set at [string first "($name $mark) " $text]
    if {$at >= 0 && [regexp "$transition (\\d\\S*):(\\d\\S*)" [string range $text $at end] -> early late]} {
      set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $name] 0] waveform] [expr {$fall ? 1 : 0}]]]
      return [expr {[set $side] - $edge}]
    }
  }
  error "no $clock arrival at [get_full_name $pin] at the $corner corner"
}

# The flow's sessions hold both corners; a session of one corner names it twice
proc restate_output_budgets {{setup_corner slow} {hold_corner fast}} {
  foreach budget $::flow_output_budgets {
    set options {}
    set ports [lindex $budget end]
    set words [lrange $budget 0 end-1]
    while {[llength $words]} {
      set words [lassign $words word]
      switch -- $word {
        -clock {
          set words [lassign $words clock]
        }
        -reference_pin {
          set words [lassign $words reference]
        }
        -max - -min - -clock_fall - -add_delay {
          lappend options $word
        }
        default {
          set delay $word
        }
      }
    }
    set name [get_full_name [lindex [get_clocks $clock] 0]]
    set fall [expr {"-clock_fall" in $options}]
    if {"-max" in $options} {
      set delay [expr {$delay - [reference_arrival $reference $name $fall $setup_corner late]}]
    } else {
      set delay [expr {$delay - [reference_arrival $reference $name $fall $hold_corner early]}]
    }
    timer_set_output_delay -clock $clock {*}$options $delay $ports
  }
}
