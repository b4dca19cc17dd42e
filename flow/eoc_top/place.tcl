source $::env(FLOW_DIR)/eoc_top/setup.tcl
load_design $::env(RESULTS_DIR)/2_floorplan.odb
read_constraints

# reset to the partitions
# rst_tdc_n has 2.7 ns of the cycle to reach the partitions' pins, up to 3.3 mm
# from the synchronizer. On the top's own reset tree these pins hung at the far
# ends of the counters' branches, behind 25 loaded buffers, so they get a net of
# their own from the synchronizer.
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins {g_partition[*].u_partition/rst_tdc_n}] \
  -buffer_name partition_reset -net_name partition_reset

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# chains follow the first placement; the lockup latches then find their rows
scan_stitch {sg13g2_sdf*} {32 33 34 35} sg13g2_dllrq_1 sg13g2_tiehi $::env(REPORTS_DIR)/scan_chains.tsv

# port buffers
# A buffer at every switching port, the clock ports aside, whose trees start
# at the test muxes. The buffers of the north ports fill the band, each beside
# its own port and the partition pin right under it. The rest sit at their
# ports and are legalized with the spine; they drive wires up to 2 mm long, so
# they start at sg13g2_buf_4.
set block [ord::get_db_block]
set band [$block findGroup port_band]
set band_box [lindex [[$block findRegion port_band] getBoundaries] 0]
set band_rows [lsort -integer -decreasing -index 0 [lmap row [$block getRows] {
  set box [$row getBBox]
  expr {[$box yMin] >= [$band_box yMin] ? [list [$box yMin] [$row getOrient]] : [continue]}
}]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set north {}
set others {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  if {[string match clk_* [$bterm getName]]} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set north_port [expr {$y >= [$band_box yMin]}]
  set cell [expr {$north_port ? "sg13g2_buf_1" : "sg13g2_buf_4"}]
  # buf_1 takes 0.157 ns of col_ack's 0.15 ns at the slow corner
  if {[string match col_ack* [$bterm getName]]} {
    set cell sg13g2_buf_2
  }
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell -buffer_name port_buffer -net_name port_net
  set inst ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match port_buffer* [[$iterm getInst] getName]]} {
      set inst [$iterm getInst]
    }
  }
  if {$inst == ""} {
    error "no buffer found at port [$bterm getName]"
  }
  if {$north_port} {
    lappend north [list $x $inst]
  } else {
    lappend others [list $x $y $inst]
  }
  $inst setPlacementStatus PLACED
}

# North buffers in port order: each takes the band row where it lands
# nearest its port, rows nearer the edge first on a tie
set next_free [lrepeat [llength $band_rows] [$band_box xMin]]
foreach item [lsort -integer -index 0 $north] {
  lassign $item x inst
  set width [[$inst getMaster] getWidth]
  set wanted [expr {($x - $width / 2) / $site_width * $site_width}]
  set best ""
  for {set row 0} {$row < [llength $band_rows]} {incr row} {
    set at [expr {max($wanted, [lindex $next_free $row])}]
    set cost [expr {$at - $wanted + $row * $site_width}]
    if {$best == "" || $cost < [lindex $best 0]} {
      set best [list $cost $row $at]
    }
  }
  lassign $best cost row at
  lassign [lindex $band_rows $row] y orient
  $inst setOrient $orient
  $inst setLocation $at $y
  lset next_free $row [expr {$at + $width}]
  $band addInst $inst
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] == "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
}
# The others stay too: setup repair would otherwise take a buffer out where
# the port's budget is tight, as it did at lane_ready[0]
foreach item $others {
  lassign $item x y inst
  $inst setDoNotTouch 1
  set core [$block getCoreArea]
  $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}] \
    [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
}
puts "port buffers: [llength $north] in the band, [llength $others] at the other edges"

global_connect
detailed_placement

# spare clusters, once the port buffers stand beside their ports
if {[flow_setting FLOW_SPARE_CLUSTERS] ne ""} {
  source $::env(FLOW_DIR)/spare/spares.tcl
  place_spare_clusters [read_clusters [flow_setting FLOW_SPARE_CLUSTERS]]
}

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
# The reset to the partitions crosses up to 3.3 mm in one cycle, and a repair
# that weighs area against slack left it 0.55 ns short; the spine has room
set_opt_config -area_per_period 20
repair_timing -setup
detailed_placement
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_place.check_placement.rpt
estimate_parasitics -placement

global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/3_place.congestion.rpt
report_stage 3_place

save_stage 3_place
write_def $::env(RESULTS_DIR)/3_place.def
check_flow_rules 3_place {R0}
