# Synthesis of one level with gatesyn, driven by the variables of tools/flow.mk

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_DIR)

set_thread_count $::env(SYNTH_THREADS)

# libraries: the cells first, since the first file sets the units, macros last
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty $lib
}

# no pads, tristate drivers, latches or two-output flops, so that every flop has a scan twin
set_dont_use -quiet $::env(SYNTH_DONT_USE)

# Registers pair by name with the RTL: none is dropped or joined for being
# constant or equal to another from reset on, so that sign-off's register
# mapping and the equivalence check see every register of the source
set_register_policy keep
set_keep_registers

read_rtl -top $top -language 1800-2017 {*}$::env(SYNTH_RTL)
foreach box [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
  read_rtl -blackbox $box
}

set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# the kit cells of the clock wrappers stay as written
set kept [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_slgcp_* || ref_name =~ sg13g2_mux2_2"]
if {[llength $kept] > 0} {
  set_dont_touch $kept
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages -removed $out_dir/removed_registers.txt
report_results
report_cell_usage > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
write_netlist $out_dir/1_synth.v

# The layout tools read a hardened block as a cell, which takes no parameters
set boxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
if {[llength $boxes] > 0} {
  set channel [open $out_dir/1_synth.v]
  set netlist [read $channel]
  close $channel
  foreach box $boxes {
    regsub -all "(\\m$box)\\s+#\\((?:\[^()\]|\\(\[^()\]*\\))*\\)\\s+" $netlist {\1 } netlist
  }
  set channel [open $out_dir/1_synth.v w]
  puts -nonewline $channel $netlist
  close $channel
}
