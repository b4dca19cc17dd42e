# Top power grid
# TopMetal1 continues the partitions' straps on the same pitch and offset
# (one partition and its channel are 24 pitches) and feeds the spine's rails
# through via stacks, as in the partitions.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The partitions count their offset from a core 4.8 um inside their die, the top from its die edge
lassign [macro_size [lindex [macros_of eoc_partition] 0]] partition_width
set strap_pitch [expr {($partition_width + 24.0) / 24}]
set strap_offset [expr {$strap_pitch / 2 + 4.8}]
set strap_width 2.2

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
pdngen

# The grid stops short of the partitions' obstructions. Each partition strap
# that reaches the partition's south or north edge is joined to the top strap
# beyond it by a short piece of TopMetal1 across that gap, which also feeds
# the band of port buffers through the partitions.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set bridge [micron 8.0]
foreach partition [macros_of eoc_partition] {
  set south [[$partition getBBox] yMin]
  set north [[$partition getBBox] yMax]
  set transform [$partition getTransform]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || ![$net isSpecial]} {
      continue
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] != $layer} {
          continue
        }
        set box [odb::Rect]
        $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $box
        if {[$box yMin] == $south} {
          odb::dbSBox_create $wire $layer [$box xMin] [expr {$south - $bridge}] [$box xMax] [expr {$south + $bridge}] STRIPE
        }
        if {[$box yMax] == $north} {
          odb::dbSBox_create $wire $layer [$box xMin] [expr {$north - $bridge}] [$box xMax] [expr {$north + $bridge}] STRIPE
        }
      }
    }
  }
}
