source $::env(FLOW_DIR)/eoc_top/setup.tcl
load_design $::env(RESULTS_DIR)/1_synth.v
read_constraints

# outline
# A 5:1 strip: four partitions with three 24 um channels make 6321.6 um, so
# the height is 1270.08 um (336 rows). Partitions take 1160.46 um one row below
# the north edge, a 25 um channel and an 80.84 um spine of standard cells the rest.
set partitions [macros_of eoc_partition]
lassign [macro_size [lindex $partitions 0]] partition_width partition_height
set channel 24.0
set width [expr {[llength $partitions] * ($partition_width + $channel) - $channel}]
set height 1270.08
initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
make_kit_tracks
set_signal_layers
report_outline

# partitions in a row along the north edge, in index order from the west
# They stand one row below the edge, so that each north port joins its
# partition pin by a short wire rather than by overlapping shapes, which
# leave the net without parasitics.
set north_gap 3.78
set x 0.0
foreach partition $partitions {
  place_macro $partition $x [expr {$height - $north_gap - $partition_height}] R0
  set x [expr {$x + $partition_width + $channel}]
}
set spine_top [expr {$height - $north_gap - $partition_height - 25.0}]
puts [format "spine %.2f um high" $spine_top]

# no cells in the channels between partitions, nor in the row that touches them
cut_rows -halo_width_x 0 -halo_width_y 4 -row_min_width 30
foreach partition [lrange $partitions 0 end-1] {
  lassign [macro_box $partition] x0 y0 x1 y1
  create_blockage -region [list $x1 $y0 [expr {$x1 + $channel}] $y1]
}

# north: column and Gray ports straight above the partitions' own pins
set north [align_ports_to_block_pins top top Metal2]
puts "[llength $north] ports above partition pins"

# south: the partitions' scan ports straight below their pins, the lanes and
# the rest of the clocks and test pins round clk_tdc at the middle
set south [align_ports_to_block_pins bottom bottom Metal2]
puts "[llength $south] ports below partition pins"
set centre [expr {$width / 2.0}]
set pitch 1.44
set left_of_clock [ports_of {lane_data lane_valid lane_ready}]
set right_of_clock {}
foreach port [ports_of {clk_ser clk_scan rst_tdc_n rst_ser_n rst_ring_n test_mode scan_en scan_in scan_out}] {
  if {[lsearch $south $port] < 0} {
    lappend right_of_clock $port
  }
}
place_pin_row $left_of_clock bottom [expr {$centre - $pitch * ([llength $left_of_clock] + 0.5)}] [expr {$centre - $pitch / 2}] Metal2
place_pin_row [list clk_tdc] bottom [expr {$centre - $pitch / 2}] [expr {$centre + $pitch / 2}] Metal2
place_pin_row $right_of_clock bottom [expr {$centre + $pitch / 2}] [expr {$centre + $pitch * ([llength $right_of_clock] + 0.5)}] Metal2

# west and east: pass-through and ring beside the spine, on two layers to fit its height
set side_top [expr {$height - $north_gap - $partition_height - 2.0}]
place_pin_row [ports_of {clk_ring ring_in_valid ring_in_data bm_in}] left 2.0 $side_top {Metal3 Metal5}
place_pin_row [ports_of {ring_out_valid ring_out_data bm_out}] right 2.0 $side_top {Metal3 Metal5}

# scan flops, ties near their loads
scan_replace sg13g2_sdfrbpq_1 {sg13g2_dfrbpq_*} scan_en
repair_tie_fanout -separation 2

source $::env(FLOW_DIR)/eoc_top/pdn.tcl

report_design_area
save_stage 2_floorplan
check_flow_rules 2_floorplan {R0}
