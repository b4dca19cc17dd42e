source $::env(FLOW_DIR)/eoc_top/setup.tcl
load_design $::env(RESULTS_DIR)/1_synth.v
read_constraints

# outline
# A 5:1 strip. From the south: an 80.84 um spine of standard cells, a 25 um
# channel, the partitions in a row with 24 um channels between them, and a
# band of six rows along the north edge for the buffers of the north ports.
# The partition's floorplan sizes it so that the strip comes out 5:1.
set partitions [macros_of eoc_partition]
lassign [macro_size [lindex $partitions 0]] partition_width partition_height
set channel 24.0
set row_height 3.78
set spine_top 80.84
set partition_bottom [expr {$spine_top + 25.0}]
set band_rows 6
set width [expr {[llength $partitions] * ($partition_width + $channel) - $channel}]
set height [expr {$partition_bottom + $partition_height + $band_rows * $row_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
make_kit_tracks
set_signal_layers
report_outline

# partitions in a row under the band, in index order from the west
set x 0.0
foreach partition $partitions {
  place_macro $partition $x $partition_bottom R0
  set x [expr {$x + $partition_width + $channel}]
}
puts [format "spine %.2f um high" $spine_top]

# band of port buffers
# The row that touches the partitions is cut with the keep-out below, so the
# band holds five rows. It is a fence: only the buffers of the north ports and
# their diodes are placed in it, each beside its own port.
set block [ord::get_db_block]
set band_bottom [expr {$partition_bottom + $partition_height + $row_height}]
set band [odb::dbRegion_create $block port_band]
$band setRegionType EXCLUSIVE
odb::dbBox_create $band 0 [micron $band_bottom] [micron $width] [micron $height]
odb::dbGroup_create $band port_band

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
set side_top [expr {$partition_bottom - 2.0}]
place_pin_row [ports_of {clk_ring ring_in_valid ring_in_data bm_in}] left 2.0 $side_top {Metal3 Metal5}
place_pin_row [ports_of {ring_out_valid ring_out_data bm_out}] right 2.0 $side_top {Metal3 Metal5}

# scan flops, ties near their loads
scan_replace sg13g2_sdfrbpq_1 {sg13g2_dfrbpq_*} scan_en
repair_tie_fanout -separation 2

source $::env(FLOW_DIR)/eoc_top/pdn.tcl

report_design_area
save_stage 2_floorplan
check_flow_rules 2_floorplan {R0}
