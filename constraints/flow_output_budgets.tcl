# Output budgets as sign-off times them, for the flow's own sessions
#
# Sign-off's timer takes an output budget's reference register with the same derate as the launching path,
# late for setup and early for hold, and so removes no pessimism. The flow's timer takes it as a capturing
# clock: early for setup, late for hold, with pessimism removal on the shared clock path. On the Gray counts
# that made the flow read hold 0.13 ns worse than sign-off and pad paths that sign-off passes. Once the tree
# is built, each output budget given against a reference register is given again against the clock's edge,
# with the registers' mean arrival taken into it as a number, derated late at the slow corner for setup and
# early at the fast corner for hold, the corners where each check binds.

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

# Mean latency of a clock's registers at one corner, derated like the launching path. The reference
# register that the SDC named was picked before the wires were known, so the mean is taken afresh. In
# the flow, where test_mode is free, clk_scan is read through clk_tdc, whose path it shares from the test
# muxes on, since its own late arrival there also counts the mux select.
proc reference_arrival {clock corner derate} {
  if {$clock eq "clk_scan" && [llength [get_clocks -quiet clk_tdc]]} {
    set clock clk_tdc
  }
  return [expr {$derate * [mean_clock_arrival $clock $corner]}]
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
    if {"-max" in $options} {
      set delay [expr {$delay - [reference_arrival $name $setup_corner 1.05]}]
    } else {
      set delay [expr {$delay - [reference_arrival $name $hold_corner 0.95]}]
    }
    timer_set_output_delay -clock $clock {*}$options $delay $ports
  }
}
