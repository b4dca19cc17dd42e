# Power of one stage of a level at the typical corner, with the activity of a simulation of that stage's
# netlist: openroad -exit scripts/power_estimate.tcl, with the ESTIMATE_* variables of scripts/v2.mk

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
# The timer gives no activity to the nets behind a macro's clocked outputs, whatever is set on them
# (5,455 pins of the 1.3 top read unknown, the pass-through's buffers among them, and the top's own
# figure came 3.5 mW low). Each macro's view is read from a copy beside the report with its clocked
# arcs taken as combinational, which leaves its own power as it is.
foreach lib $::env(TYP_LIB_FILES) {
  if {[string match sg13g2_stdcell_* [file tail $lib]]} {
    read_liberty $lib
    continue
  }
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set copy [file dirname $::env(ESTIMATE_REPORT)]/[file tail $lib]
  set channel [open $copy w]
  puts -nonewline $channel [regsub -all {timing_type\s*:\s*(rising|falling)_edge\s*;} $text {timing_type : combinational ;}]
  close $channel
  read_liberty $copy
}
read_def $::env(ESTIMATE_DEF)

# Functional mode, as sign-off's power check. Behind a built tree the clocks are propagated, so that
# every clock pin sees the slew of its leaf; before it they are ideal and the tree is not counted.
set tree_built $::env(ESTIMATE_TREE)
set ::clock_tree_built $tree_built
read_sdc $::env(ESTIMATE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$::env(ESTIMATE_SPEF) ne ""} {
  read_spef $::env(ESTIMATE_SPEF)
} else {
  estimate_parasitics -placement
}

# Activity
# The simulator writes, for each instance of the scope and below, one line for each net, as
# (name (T0 t) (T1 t) (TX t) (TC n)), and read_saif looks for the pins of each leaf instance instead,
# so it finds only the ports. Every pin of a net of the scope takes the net's toggle rate and duty here.
# Names drop the backslashes of their escapes on both sides, and an instance of the file may hold dots
# (g_partition[0].u_partition), so paths compare as text.
set channel [open $::env(ESTIMATE_SAIF)]
set saif [read $channel]
close $channel
if {![regexp {\(TIMESCALE\s+(\d+)\s*(\w+)\)} $saif -> scale unit] || ![regexp {\(DURATION\s+(\d+)\)} $saif -> duration]} {
  error "estimate: no time scale or duration in $::env(ESTIMATE_SAIF)"
}
set nanoseconds [expr {$duration * $scale * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
set activity [dict create]
set path {}
set scopes {}
foreach line [split $saif "\n"] {
  if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
    lappend path [string map {\\ {}} $name]
    lappend scopes [join $path .]
  } elseif {$line eq "(NET"} {
    lappend path ""
  } elseif {$line eq ")"} {
    set path [lrange $path 0 end-1]
  } elseif {[lindex $path end] eq "" && [join [lrange $path 0 end-1] .] eq $::env(ESTIMATE_SCOPE)
            && [regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name low high unknown toggles]} {
    set known [expr {$low + $high}]
    dict set activity [string map {\\ {}} $name] \
      [list [expr {$toggles / $nanoseconds}] [expr {$known > 0 ? double($high) / $known : 0.0}]]
  }
}
if {$::env(ESTIMATE_SCOPE) ni $scopes} {
  error "estimate: the activity file has no instance $::env(ESTIMATE_SCOPE), only [lrange $scopes 0 5]"
}
set missing {}
set annotated 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] == 0} {
    continue
  }
  set key [string map {\\ {}} [$net getName]]
  if {![dict exists $activity $key]} {
    lappend missing [$net getName]
    continue
  }
  lassign [dict get $activity $key] density duty
  set_power_activity -pins [get_pins -of_objects [get_nets [$net getName]]] -density $density -duty $duty
  incr annotated
}
puts "estimate: [dict size $activity] nets in the activity file, $annotated nets of the layout annotated"
if {[llength $missing] > 0} {
  error "estimate: [llength $missing] nets of the layout have no activity, such as [lrange $missing 0 4]"
}

# Slew at the registers' clock pins, which sign-off bounds at the typical corner
set worst_slew 0.0
foreach pin [all_registers -clock_pins] {
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}

# Groups as sign-off names them, in mW
# A cell that drives a clock net of the layout is clock, a register or latch of the kit (sg13g2_*df*,
# sg13g2_dll*, sg13g2_dlh*) sequential, a macro (an SRAM, a partition at the top) macro, and the rest
# combinational. The groups are taken from the layout rather than from the timer's clock network: at
# the top, with the partitions' arcs taken as combinational (see scripts/v2.mk), the timer would count
# the pass-through's buffers as clock.
set report $::env(ESTIMATE_REPORT)
report_power -digits 4 > $report.rpt
set clock_cells [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set clock_cells [[$iterm getInst] getName] 1
      }
    }
  }
}
set sums [dict create]
set by_master [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage total
  if {[$master isBlock]} {
    set group macro
  } elseif {[dict exists $clock_cells [$inst getName]]} {
    set group clock
    lassign [expr {[dict exists $by_master [$master getName]] ? [dict get $by_master [$master getName]] : {0 0.0}}] count milliwatts
    dict set by_master [$master getName] [list [incr count] [expr {$milliwatts + $total * 1e3}]]
  } elseif {[regexp {^sg13g2_(s?df|dl[lh])} [$master getName]]} {
    set group sequential
  } else {
    set group combinational
  }
  foreach {kind value} [list $group $total internal $internal switching $switching leakage $leakage total $total] {
    dict set sums $kind [expr {([dict exists $sums $kind] ? [dict get $sums $kind] : 0.0) + $value}]
  }
}
set figures [open $report.metrics w]
foreach {kind name} {clock clock_power_mw sequential sequential_power_mw combinational combinational_power_mw
    macro macro_power_mw total power_mw internal internal_power_mw switching switching_power_mw
    leakage leakage_power_mw} {
  set value [expr {[dict exists $sums $kind] ? [dict get $sums $kind] * 1e3 : 0.0}]
  puts $figures [format "%s %.4f" $name $value]
  puts [format "estimate: %-24s %8.4f mW" $name $value]
}
puts $figures [format "clock_pin_slew_ps %.1f" [expr {$worst_slew * 1e3}]]

# Cells that drive clock nets, by master: count and mW
dict for {master entry} [lsort -stride 2 -index 0 $by_master] {
  lassign $entry count milliwatts
  puts $figures [format "clock_cells_%s %d %.4f" $master $count $milliwatts]
}
puts [format "estimate: worst clock pin slew %.1f ps" [expr {$worst_slew * 1e3}]]
close $figures
