# Partition power grid
# Metal1 and Metal5 both run horizontally, so the rails are fed from upright
# TopMetal1 straps through via stacks. Over the SRAMs, Metal5 straps cross the
# macros' upright Metal4 supply pins and join the same TopMetal1 straps. The
# TopMetal1 straps are the partition's supply pins; the top continues them on
# the same pitch and offset.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# One partition and its 24 um channel at the top make 24 pitches
set strap_pitch [expr {([microns [[[ord::get_db_block] getDieArea] dx]] + 24.0) / 24}]
set strap_offset [expr {$strap_pitch / 2}]
set strap_width 2.2

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 over the SRAMs: 2 um straps every 20 um leave four fifths of the
# layer to signals that cross a stack
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
