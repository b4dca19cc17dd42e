# Final layout of a level: DEF for streaming and sign-off, and its netlist
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/setup.tcl
# The last routed stage is the ECO round unless the Makefile names a later one
set routed 5_3_eco
if {[info exists ::env(ROUTED_STAGE)]} {
  set routed $::env(ROUTED_STAGE)
}
load_design $::env(RESULTS_DIR)/$routed.odb
save_stage 6_final
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
