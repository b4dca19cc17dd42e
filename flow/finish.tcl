# Final layout of a level: DEF for streaming and sign-off, and its netlist
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/setup.tcl
load_design $::env(RESULTS_DIR)/5_3_eco.odb
save_stage 6_final
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
