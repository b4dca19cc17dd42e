# Views of a routed level: abstract LEF and a timing model of one corner.
# Each corner needs its own session, or every model takes the slow corner's delays.

set corner $::env(ABSTRACT_CORNER)
set ::env(CORNERS) $corner
set design $::env(DESIGN_NAME)
source $::env(FLOW_DIR)/$design/setup.tcl
load_design $::env(RESULTS_DIR)/6_final.odb

# The model is timed from the functional constraints without the driving cell,
# which would otherwise count into every arc from the ports
set sdc $::env(RESULTS_DIR)/abstract.sdc
set source [open $::env(ABSTRACT_SDC)]
set target [open $sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target
# The clocks are propagated through the built tree, so that every arc of the
# model takes in the level's own insertion delay
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# The slow and fast corners take their scaled copies of the extraction, the
# typical corner the extraction itself
set routed 5_3_eco
if {[info exists ::env(ROUTED_STAGE)]} {
  set routed $::env(ROUTED_STAGE)
}
if {$corner eq "typ"} {
  read_spef $::env(RESULTS_DIR)/$routed.spef
} else {
  read_spef $::env(RESULTS_DIR)/${routed}_$corner.spef
}

write_timing_model -library_name ${design}_$corner $::env(RESULTS_DIR)/${design}_$corner.lib
# The mean latency of each clock's registers behind the clock pin, without derates, as sign-off's budgets
# take it. The top puts its own registers at this mean behind the partitions' pins.
set means [open $::env(RESULTS_DIR)/${design}_means_$corner.txt w]
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  puts $means [format "%s %.4f" $clock [mean_clock_arrival $clock]]
}
close $means
if {$corner == "slow"} {
  # Supply pins on TopMetal1 alone
  # The chip joins the block from TopMetal2, so the rail ends on Metal1 at the outline
  # are left out of the pins. At the top the partitions' TopMetal1 straps are taken in,
  # since the chip drops its vias onto them as well as onto the spine's.
  set block [ord::get_db_block]
  set top_metal [[ord::get_db_tech] findLayer TopMetal1]
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] == $top_metal} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    foreach inst [$block getInsts] {
      set iterm [$inst findITerm $name]
      if {![[$inst getMaster] isBlock] || $iterm == "NULL"} {
        continue
      }
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if {$layer == $top_metal} {
          lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
    if {[llength $boxes] == 0} {
      error "abstract: $name has no shape on TopMetal1"
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach box [lsort -unique $boxes] {
      odb::dbBox_create $bpin $top_metal {*}$box
    }
    $bpin setPlacementStatus FIRM
    puts "abstract: $name pin with [llength [lsort -unique $boxes]] shapes on TopMetal1"
  }

  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
}
