# Netlist and DEF of one saved stage, for the simulator and the open timer
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/setup.tcl
load_design $::env(RESULTS_DIR)/$::env(ESTIMATE_STAGE).odb
file mkdir $::env(ESTIMATE_DIR)
write_verilog $::env(ESTIMATE_DIR)/$::env(ESTIMATE_STAGE).v
write_def $::env(ESTIMATE_DIR)/$::env(ESTIMATE_STAGE).def
