# Power of one stage of a level at the typical corner, with the activity of a simulation of that stage's
# netlist: openroad -exit scripts/power_estimate.tcl, with the ESTIMATE_* variables of scripts/v2.mk

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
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
# The simulator writes one line for each net of the scope, as (name (T0 t) (T1 t) (TX t) (TC n)), and
# read_saif looks for the pins of each instance instead, so it finds only the ports. Every pin of a net
# takes the net's toggle rate and duty here. The names drop the backslashes of their escapes on both sides.
set channel [open $::env(ESTIMATE_SAIF)]
set saif [read $channel]
close $channel
set scope {}
foreach {line name} [regexp -all -inline -line {^\(INSTANCE (\S+)$} $saif] {
  lappend scope [string map {\\ {}} $name]
}
if {$scope ne [split $::env(ESTIMATE_SCOPE) .]} {
  error "estimate: the activity file's scope is $scope, not $::env(ESTIMATE_SCOPE)"
}
if {![regexp {\(TIMESCALE\s+(\d+)\s*(\w+)\)} $saif -> scale unit] || ![regexp {\(DURATION\s+(\d+)\)} $saif -> duration]} {
  error "estimate: no time scale or duration in $::env(ESTIMATE_SAIF)"
}
set nanoseconds [expr {$duration * $scale * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
set activity [dict create]
foreach {line name low high unknown toggles} \
    [regexp -all -inline -line {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $saif] {
  set known [expr {$low + $high}]
  dict set activity [string map {\\ {}} $name] \
    [list [expr {$toggles / $nanoseconds}] [expr {$known > 0 ? double($high) / $known : 0.0}]]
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
set report $::env(ESTIMATE_REPORT)
report_power -digits 4 > $report.rpt
set channel [open $report.rpt]
set text [read $channel]
close $channel
set figures [open $report.metrics w]
foreach {group figure} {Clock clock Sequential sequential Combinational combinational Macro macro Total ""} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
    error "estimate: no $group row in $report.rpt"
  }
  set name [expr {$figure eq "" ? "power_mw" : "${figure}_power_mw"}]
  puts $figures [format "%s %.4f" $name [expr {$total * 1e3}]]
  puts [format "estimate: %-24s %8.4f mW" $name [expr {$total * 1e3}]]
  if {$group eq "Total"} {
    foreach {kind value} [list internal $internal switching $switching leakage $leakage] {
      puts $figures [format "%s_power_mw %.4f" $kind [expr {$value * 1e3}]]
    }
  }
}
puts $figures [format "clock_pin_slew_ps %.1f" [expr {$worst_slew * 1e3}]]

# Cells that drive clock nets, by master: count and mW
set by_master [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set total [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    lassign [expr {[dict exists $by_master $master] ? [dict get $by_master $master] : {0 0.0}}] count milliwatts
    dict set by_master $master [list [incr count] [expr {$milliwatts + $total * 1e3}]]
  }
}
dict for {master entry} [lsort -stride 2 -index 0 $by_master] {
  lassign $entry count milliwatts
  puts $figures [format "clock_cells_%s %d %.4f" $master $count $milliwatts]
}
puts [format "estimate: worst clock pin slew %.1f ps" [expr {$worst_slew * 1e3}]]
close $figures
