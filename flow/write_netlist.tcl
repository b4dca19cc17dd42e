# Netlist of the placed level, for the equivalence check
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/setup.tcl
load_design $::env(RESULTS_DIR)/3_place.odb
write_verilog $::env(RESULTS_DIR)/3_place.v
