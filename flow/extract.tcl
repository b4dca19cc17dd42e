# Parasitics of the final layout at one extraction corner

set corner $::env(EXTRACT_CORNER)
set ::env(CORNERS) $corner
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/setup.tcl
load_design $::env(RESULTS_DIR)/6_final.odb

# The kit's via resistance, and the nominal rules' capacitance scaled to the
# corner by the SPEF's capacitance unit, as in the routing stages
dict for {name ohms} $::kit_cut_resistance {
  [[ord::get_db_tech] findLayer $name] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
set spef $::env(RESULTS_DIR)/6_final_$corner.spef
write_spef $spef
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set channel [open $spef]
set text [read $channel]
close $channel
set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
if {$scaled eq $text && $scale != 1} {
  error "$spef has no capacitance unit of 1 PF to scale"
}
set channel [open $spef w]
puts -nonewline $channel $scaled
close $channel
