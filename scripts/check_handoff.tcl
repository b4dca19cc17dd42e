# Fresh timer session on a standalone SDC: worst setup and hold, overall and per path group

set level $::env(CHECK_LEVEL)
set reports $::env(CHECK_REPORTS)
file mkdir $reports

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_verilog $::env(CHECK_NETLIST)
link_design $level
read_spef $::env(CHECK_SPEF)

# The comparer reads the timer's messages between these two lines for rejected SDC lines
puts "check: reading $::env(CHECK_SDC)"
if {[catch {read_sdc -echo $::env(CHECK_SDC)} message]} {
  puts "check: SDC rejected: $message"
  exit 1
}
puts "check: SDC read"

# Recovery and removal are timed as in sign-off. They are settings of the timer, not of the SDC.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(CHECK_SPEF)

set channel [open $reports/worst.txt w]
foreach side {max min} {
  puts $channel "worst $side [format %.6f [sta::worst_slack -$side]]"
}
close $channel
report_checks -path_delay max -group_path_count 1 -format end -digits 6 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 1 -format end -digits 6 > $reports/hold.rpt
puts "check: reports in $reports"
