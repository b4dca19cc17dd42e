source $::env(FLOW_DIR)/eoc_partition/setup.tcl
load_design $::env(RESULTS_DIR)/1_synth.v
read_constraints

# outline
# Utilization counts the routed cells and SRAMs against the core, and must be
# 58 %. Routing grows the synthesized netlist by the tree, repair, port buffers
# and diodes: run p09 routed 1,091,551 um2 from 935,140 um2 synthesized, a
# factor of 1.167. The block's 5:1 strip ties the width to the height: four
# partitions and three 24 um channels against the partition height, the top's
# band of port buffers (six rows), a 25 um channel and an 80.84 um spine, so
# w = 1.25 h + 142.65 um.
set growth 1.167
set utilization 0.58
set margin_x 4.8
set margin_y 3.78
set site_width 0.48
set row_height 3.78
set synthesized 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set synthesized [expr {$synthesized + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {$synthesized * $growth / $utilization}]
set offset [expr {142.65 + 1.25 * 2 * $margin_y - 2 * $margin_x}]
set core_height [expr {(-$offset + sqrt($offset * $offset + 5.0 * $core_area)) / 2.5}]
set height [expr {ceil(($core_height + 2 * $margin_y) / $row_height) * $row_height}]
set width [expr {round((1.25 * $height + 142.65) / $site_width) * $site_width}]
# A new layout of a released function keeps the released outline, whatever its synthesis adds
if {[flow_setting FLOORPLAN_OUTLINE] ne ""} {
  lassign [flow_setting FLOORPLAN_OUTLINE] width height
}
puts [format "outline: %.0f um2 synthesized, core of %.0f um2 wanted" $synthesized $core_area]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
make_kit_tracks
set_signal_layers
report_outline

# north edge: one slice of pins for each column, the Gray counts in the middle
set columns [llength [port_bits col_req]]
set gray_span 30.0
set slice [expr {($width - 2 * $margin_x - $gray_span) / $columns}]
set column_ports {col_req col_ack col_pixel col_lead_phase col_lead_gray_a col_lead_gray_b \
  col_trail_phase col_trail_gray_a col_trail_gray_b}
for {set column 0} {$column < $columns} {incr column} {
  set pins {}
  foreach name $column_ports {
    set bits [port_bits $name]
    set per_column [expr {[llength $bits] / $columns}]
    lappend pins {*}[lrange $bits [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
  }
  set from [expr {$margin_x + $column * $slice + ($column >= $columns / 2 ? $gray_span : 0)}]
  place_pin_row $pins top $from [expr {$from + $slice}] Metal2
}
set centre [expr {$width / 2.0}]
place_pin_row [ports_of {gray_a gray_b}] top [expr {$centre - $gray_span / 2}] [expr {$centre + $gray_span / 2}] Metal2

# south edge: readout, events, clocks and test in the middle, clk_tdc at the centre
set left_of_clock [ports_of {ev_hit ev_drop rd_level rd_word rd_valid rd_ready scan_out}]
set right_of_clock [ports_of {clk_ser clk_ring clk_scan rst_tdc_n rst_ser_n rst_ring_n test_mode scan_en scan_in}]
set pitch 1.44
place_pin_row $left_of_clock bottom [expr {$centre - $pitch * ([llength $left_of_clock] + 0.5)}] [expr {$centre - $pitch / 2}] Metal2
place_pin_row [list clk_tdc] bottom [expr {$centre - $pitch / 2}] [expr {$centre + $pitch / 2}] Metal2
place_pin_row $right_of_clock bottom [expr {$centre + $pitch / 2}] [expr {$centre + $pitch * ([llength $right_of_clock] + 0.5)}] Metal2

# south corners: pass-through and ring enter at the west and leave at the east
set corner_pitch 0.96
set west [ports_of {ring_in_valid ring_in_data bm_in}]
set east [ports_of {bm_out ring_out_data ring_out_valid}]
set corner_offset 10.0
place_pin_row $west bottom $corner_offset [expr {$corner_offset + $corner_pitch * [llength $west]}] Metal2
place_pin_row $east bottom [expr {$width - $corner_offset - $corner_pitch * [llength $east]}] [expr {$width - $corner_offset}] Metal2

# SRAM stacks
# FIFOs in pair order, the walk table last; the first half stands left of the
# central channel and the rest right of it, both hanging from the same top edge
# under the north band of column front ends.
set north_band 440.0
set side_gap 9.6
set pin_channel 40.0
set back_gap 8.0
set halo 4.0
set srams [concat [macros_of RM_IHPSG13_2P_*] [macros_of RM_IHPSG13_1P_*]]
set left_count [expr {([llength $srams] + 1) / 2}]
set stack_top [expr {$height - $margin_y - $north_band}]
lassign [macro_size [lindex $srams 0]] sram_width
set left_x [expr {$margin_x + $side_gap}]
set right_x [expr {$width - $margin_x - $side_gap - $sram_width}]
stack_macros [lrange $srams 0 [expr {$left_count - 1}]] $left_x $stack_top $pin_channel $back_gap
stack_macros [lrange $srams $left_count end] $right_x $stack_top $pin_channel $back_gap
puts [format "central channel %.2f um" [expr {$right_x - $left_x - $sram_width}]]

# keep-outs: a hard halo round each SRAM, which also fills the gap between
# back-to-back SRAMs; row pieces under 20 um beside the stacks go
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 20
foreach sram $srams {
  lassign [macro_box $sram] x0 y0 x1 y1
  create_blockage -region [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}

# scan flops, ties near their loads
scan_replace sg13g2_sdfrbpq_1 {sg13g2_dfrbpq_*} scan_en
repair_tie_fanout -separation 2

# column handshake registers under their pins: col_req has 0.9 ns into its
# first synchronizer stage and col_ack 0.6 ns from its flop to the pin
place_port_registers [ports_of col_req] 0
place_port_registers [ports_of col_ack] 1

# Gray count registers in a block under their pins, since the counts have
# 1.1 ns from the clock edge to the pin at the slow corner
place_port_register_block [ports_of {gray_a gray_b}] $centre 2 4

source $::env(FLOW_DIR)/eoc_partition/pdn.tcl

report_design_area
save_stage 2_floorplan
check_flow_rules 2_floorplan {R0 MX}
