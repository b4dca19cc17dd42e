# Views of the routed partition for the top: abstract LEF and a timing model of one corner.
# Each corner needs its own session, or every model takes the slow corner's delays.

set corner $::env(ABSTRACT_CORNER)
set ::env(CORNERS) $corner
source $::env(FLOW_DIR)/eoc_partition/setup.tcl
load_design $::env(RESULTS_DIR)/6_final.odb

# The model is timed from the functional constraints without the driving cell,
# which would otherwise count into every arc from the ports
set sdc $::env(RESULTS_DIR)/abstract.sdc
set source [open $::env(ABSTRACT_SDC)]
set target [open $sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $sdc
read_spef $::env(RESULTS_DIR)/5_3_eco.spef

write_timing_model -library_name eoc_partition_$corner $::env(RESULTS_DIR)/eoc_partition_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/eoc_partition.lef
}
