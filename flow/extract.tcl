# Parasitics of the final layout at one extraction corner

set corner $::env(EXTRACT_CORNER)
set ::env(CORNERS) $corner
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/setup.tcl
load_design $::env(RESULTS_DIR)/6_final.odb

extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(RESULTS_DIR)/6_final_$corner.spef
