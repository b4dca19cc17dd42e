# Top session: flow library and kit views

foreach script [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
  source $script
}
read_libraries $::env(CORNERS)
file mkdir $::env(REPORTS_DIR)
