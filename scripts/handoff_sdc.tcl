# Standalone SDC of one level, mode and corner for the chip: every budget's reference arrival as a number

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set source_sdc $::env(HANDOFF_SDC)
set target_sdc $::env(HANDOFF_OUT)

# Routed netlist and parasitics of the corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)

# The level's constraints as sign-off reads them, and the register that each
# at_mean_arrival picks
set channel [open $source_sdc]
set lines [split [read $channel] "\n"]
close $channel
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    set ::reference_variable($variable) $clock
  }
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $source_sdc
foreach variable [array names ::reference_variable] {
  set clock $::reference_variable($variable)
  set words [set $variable]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "at_mean_arrival $clock gave no reference register: $words"
  }
  set ::reference($clock) [get_full_name [lindex $words $at+1]]
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
# The load of a port reaches the nets' reduced models only with the parasitics read again
read_spef $::env(HANDOFF_SPEF)

# Arrival of each clock edge at each reference register, early and late
set notes {}
foreach clock [lsort [array names ::reference]] {
  set pin [get_pins $::reference($clock)]
  set fall [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 1]]
  foreach side {min max} {
    set ::arrival($clock,rise,$side) [get_property $pin arrival_${side}_rise]
    set ::arrival($clock,fall,$side) [expr {[get_property $pin arrival_${side}_fall] - $fall}]
  }
  lappend notes [format "# %s: %s, rise %.4f to %.4f ns, fall %.4f to %.4f ns" $clock $::reference($clock) \
    $::arrival($clock,rise,min) $::arrival($clock,rise,max) $::arrival($clock,fall,min) $::arrival($clock,fall,max)]
  puts "reference $clock $::reference($clock) $::arrival($clock,rise,min) $::arrival($clock,rise,max)"
}

# A delay that counts from a reference register becomes one that counts from the
# clock's edge at the port: the register's arrival on the same side as the check
# is added to an input's delay and taken off an output's.
proc standalone_delay {command words} {
  regexp {^\{\*\}\$(\w+)\s+(.*)$} $words -> variable text
  if {![info exists ::reference_variable($variable)]} {
    error "no reference for \$$variable in: $command $words"
  }
  set clock $::reference_variable($variable)
  set rest [regexp -all -inline {\S+} $text]
  set edge [expr {"-clock_fall" in $rest ? "fall" : "rise"}]
  if {$command == "set_input_delay" && $edge == "fall"} {
    error "an input delay on the falling edge has no reference arrival: $command $words"
  }
  set found 0
  for {set at 0} {$at < [llength $rest]} {incr at} {
    set word [lindex $rest $at]
    if {$word in {-max -min}} {
      set side [string range $word 1 end]
      set value [lindex $rest $at+1]
      if {![string is double -strict $value]} {
        error "budget is not a number: $command $words"
      }
      set shift $::arrival($clock,$edge,$side)
      set value [expr {$command == "set_input_delay" ? $value + $shift : $value - $shift}]
      set rest [lreplace $rest $at+1 $at+1 [format %.4f $value]]
      incr found
    }
  }
  if {$found != 1} {
    error "a budget needs exactly one of -max and -min: $command $words"
  }
  return "$command -clock $clock [join $rest]"
}

# Rewrite the constraints' text
set out {}
set pending ""
foreach line $lines {
  if {$pending != ""} {
    set line "$pending\n$line"
    set pending ""
  }
  if {[string index $line end] == "\\"} {
    set pending $line
    continue
  }
  set trimmed [string trim $line]
  if {[regexp {^source\s+(\S+)$} $trimmed -> file] && [file tail $file] == "sdc.tcl"} {
    continue
  }
  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $trimmed]} {
    continue
  }
  if {[regexp {^(set_input_delay|set_output_delay)\s+(\{\*\}\$\w+\s.*)$} $trimmed -> command words]} {
    lappend out [standalone_delay $command $words]
    continue
  }
  foreach variable [array names ::reference_variable] {
    if {[string first "\$$variable" $line] >= 0} {
      error "\$$variable is used in a way that has no standalone form: $trimmed"
    }
  }
  if {[regexp {^source\s} $trimmed]} {
    error "the constraints source another file: $trimmed"
  }
  lappend out $line
}

set channel [open $target_sdc w]
puts $channel "# $level, $mode mode, $corner corner: standalone constraints for the chip"
puts $channel "# Written by scripts/handoff_sdc.tcl from [file tail $source_sdc] on the routed netlist and parasitics."
puts $channel "# Port budgets count from the clock arrival at one register per clock, given here in ns,"
puts $channel "# and that arrival is already added into each delay below."
puts $channel [join $notes "\n"]
puts $channel ""
puts $channel [string trimright [join $out "\n"]]
puts $channel ""
puts $channel "# The budgets above hold for the propagated clock tree of the routed level"
puts $channel "set_propagated_clock \[all_clocks\]"
puts $channel "set_operating_conditions -analysis_type on_chip_variation"
close $channel
puts "handoff: wrote $target_sdc"
