# Flat timing of the block at one corner and mode: the top's netlist with all four partitions

foreach name {FLAT_CORNER FLAT_MODE FLAT_LIBS FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_TOP_SPEF
  FLAT_PARTITION_SPEF FLAT_SDC FLAT_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
}
set flat_reports $::env(FLAT_REPORTS)
file mkdir $flat_reports

# Every file named must exist, so that a missing view stops the run instead of timing without it
proc existing {path} {
  if {![file readable $path]} {
    error "flat timing: cannot read $path"
  }
  return $path
}

# Design
# No LEF is read: the timer then links from Liberty alone and keeps the hierarchy that read_spef -path needs.
foreach lib $::env(FLAT_LIBS) {
  read_liberty [existing $lib]
}
read_verilog [existing $::env(FLAT_PARTITION_NETLIST)]
read_verilog [existing $::env(FLAT_TOP_NETLIST)]
link_design -hier eoc_top

set partition_instances [lsort [lmap cell [get_cells -filter "ref_name == eoc_partition" *] {get_full_name $cell}]]
if {[llength $partition_instances] != 4} {
  error "flat timing: [llength $partition_instances] eoc_partition instances in eoc_top, expected 4"
}

# Parasitics
# "none" leaves the wires out; the checks then fail the run, but still print its figures.
set parasitics {}
if {$::env(FLAT_TOP_SPEF) ne "none"} {
  read_spef [existing $::env(FLAT_TOP_SPEF)]
  lappend parasitics top
}
if {$::env(FLAT_PARTITION_SPEF) ne "none"} {
  foreach instance $partition_instances {
    read_spef -path $instance [existing $::env(FLAT_PARTITION_SPEF)]
  }
  lappend parasitics partitions
}

# Constraints
# With the tree built, the port budgets count from the mean arrival at the registers, as at sign-off.
set ::clock_tree_built 1
read_sdc [existing $::env(FLAT_SDC)]
set_propagated_clock [all_clocks]

# Facts of the run
set channel [open $flat_reports/facts.tsv w]
puts $channel "corner\t$::env(FLAT_CORNER)"
puts $channel "mode\t$::env(FLAT_MODE)"
puts $channel "sdc\t$::env(FLAT_SDC)"
puts $channel "partitions\t[join $partition_instances { }]"
puts $channel "parasitics\t[expr {[llength $parasitics] ? [join $parasitics { }] : {none}}]"
with_output_to_variable annotation {report_parasitic_annotation}
foreach {kind pattern} {unannotated {Found (\d+) unannotated drivers} partial {Found (\d+) partially unannotated drivers}} {
  set count [expr {[regexp $pattern $annotation -> found] ? $found : 0}]
  puts $channel "${kind}_drivers\t$count"
}
puts $channel "# end"
close $channel

# Worst slack of each path group
set channel [open $flat_reports/slack.tsv w]
foreach {check side} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    puts $channel [format "%s\t%s\t%.4f\t%s" $check [$path path_group] [sta::time_sta_ui [$path slack]] \
      [get_full_name [$path pin]]]
  }
}
puts $channel "# end"
close $channel
report_checks -path_delay max -group_path_count 1 -digits 3 -format full_clock_expanded > $flat_reports/setup.rpt
report_checks -path_delay min -group_path_count 1 -digits 3 -format full_clock_expanded > $flat_reports/hold.rpt

# Clock tree and Gray count figures
if {$::env(FLAT_MODE) eq "func"} {
  source [file join [file dirname [info script]] clock_targets.tcl]
}

puts "flat timing: $::env(FLAT_MODE) at $::env(FLAT_CORNER) done"
