# Reading the kit, the design and its constraints

proc read_libraries {corners} {
  read_lef $::env(TECH_LEF)
  kit_cut_resistances
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }

  if {[llength $corners] == 1} {
    foreach lib [corner_libraries [lindex $corners 0]] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# The kit's resistance of each cut layer, before the platform's RC settings
# replace them; the extraction of the routed wires takes these, as sign-off does
proc kit_cut_resistances {} {
  set ::kit_cut_resistance {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] == "CUT"} {
      dict set ::kit_cut_resistance [$layer getName] [$layer getResistance]
    }
  }
}

proc corner_libraries {corner} {
  return $::env([string toupper $corner]_LIB_FILES)
}

proc load_design {file} {
  if {[file extension $file] == ".v"} {
    read_verilog $file
    link_design $::env(DESIGN_NAME)
  } else {
    read_db $file
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_signal_layers
  }
}

# Output budgets count from their reference register's arrival as a number
# (constraints/flow_output_budgets.tcl), so they are given again whenever the
# wires change that arrival
proc budgets_follow_wires {} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    restate_output_budgets
  }
}

# A setting that only a later version's layout gives (scripts/v2.mk), empty where the Makefile sets none
proc flow_setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
}

# Signal tracks on the cell grid (0.48 um sites, 0.42 um ninths of a row), as
# the platform's own pitches miss the cells' pins; the supply layers keep theirs
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Signals route on Metal2 to Metal5 over the cells' Metal1 pins: TopMetal1 carries the
# supply and TopMetal2 is the chip's
proc set_signal_layers {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

proc report_outline {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
}
